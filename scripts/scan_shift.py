#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys
from pathlib import Path

TOKEN = re.compile(r"""\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S))""")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DIRECTIONS = ("input", "output", "inout")

SCAN_FLOP = re.compile(r"^SDF[HL]x")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(DFF|DHL|DLL|SDF)")


def tokenize(text):
    tokens = []
    for escaped, name, number, punct in TOKEN.findall(COMMENT.sub(" ", text)):
        if escaped:
            tokens.append(("id", escaped[1:]))
        elif name:
            tokens.append(("id", name))
        elif number:
            tokens.append(("num", number))
        elif punct:
            tokens.append(("p", punct))
    return tokens


def constant_bits(text):
    if "'" not in text:
        return [str(int(text) & 1)]
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    bits_per_digit = {"b": 1, "o": 3, "h": 4, "d": 0}[base]
    if bits_per_digit:
        bits = "".join(bin(int(d, 16))[2:].zfill(bits_per_digit) if d not in "xXzZ?" else d * bits_per_digit for d in digits)
    else:
        bits = bin(int(digits))[2:]
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + bit.lower() for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.connections = {}
        self.parent = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # a constant or a port names the merged net
        if second.startswith("1'b") or second in self.port_direction_bits:
            first, second = second, first
        self.parent[second] = first


def parse_declarations(module, tokens, start, end):
    position = start
    while position < end:
        kind, text = tokens[position]
        if kind == "id" and text in DIRECTIONS + ("wire", "reg", "logic"):
            direction = text if text in DIRECTIONS else None
            position += 1
            bounds = None
            while position < end:
                kind, text = tokens[position]
                if kind == "id" and text in ("wire", "reg", "logic", "signed", "tri"):
                    position += 1
                elif text == "[":
                    close = position
                    while tokens[close][1] != "]":
                        close += 1
                    inner = [value for _, value in tokens[position + 1:close]]
                    if len(inner) == 3 and inner[1] == ":" and inner[0].isdigit() and inner[2].isdigit():
                        bounds = (int(inner[0]), int(inner[2]))
                    position = close + 1
                elif kind == "id" and text not in DIRECTIONS:
                    if bounds:
                        module.ranges[text] = bounds
                    if direction:
                        module.ports[text] = direction
                    position += 1
                elif text == ",":
                    position += 1
                else:
                    break
        else:
            position += 1


def split_modules(tokens):
    position = 0
    while position < len(tokens):
        if tokens[position] == ("id", "module"):
            close = position
            while tokens[close] != ("id", "endmodule"):
                close += 1
            yield position, close
            position = close
        position += 1


def parse_interfaces(path, library):
    tokens = tokenize(Path(path).read_text())
    for start, end in split_modules(tokens):
        module = Module(tokens[start + 1][1])
        parse_declarations(module, tokens, start + 2, end)
        library[module.name] = module


def expression_bits(module, tokens):
    if tokens and tokens[0][1] == "{":
        bits = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token[1] == "{":
                depth += 1
            elif token[1] == "}":
                depth -= 1
            if token[1] == "," and depth == 0:
                bits += expression_bits(module, part)
                part = []
            else:
                part.append(token)
        return bits + expression_bits(module, part)
    if not tokens:
        return []
    if tokens[0][0] == "num":
        return constant_bits(tokens[0][1])
    name = tokens[0][1]
    if len(tokens) == 1:
        return module.bits(name)
    inner = [value for _, value in tokens[2:-1]]
    if len(inner) == 1:
        return [f"{name}[{inner[0]}]"]
    high, low = int(inner[0]), int(inner[2])
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def parse_netlist(path, library):
    tokens = tokenize(Path(path).read_text())
    names = []
    for start, end in split_modules(tokens):
        module = Module(tokens[start + 1][1])
        parse_declarations(module, tokens, start + 2, end)
        module.port_direction_bits = {bit: direction for port, direction in module.ports.items() for bit in module.bits(port)}
        for bit in module.port_direction_bits:
            module.find(bit)

        # statements of the body
        header_end = start
        while tokens[header_end][1] != ";":
            header_end += 1
        statement = []
        assigns = []
        for token in tokens[header_end + 1:end]:
            if token[1] != ";":
                statement.append(token)
                continue
            if statement and statement[0][0] == "id" and statement[0][1] == "assign":
                equals = [value for _, value in statement].index("=")
                assigns.append((statement[1:equals], statement[equals + 1:]))
            elif len(statement) > 2 and statement[0][0] == "id" and statement[1][0] == "id" and statement[2][1] == "(" \
                    and statement[0][1] not in DIRECTIONS + ("wire", "reg", "supply0", "supply1", "tri"):
                master, instance = statement[0][1], statement[1][1]
                pins = {}
                position = 3
                while position < len(statement):
                    if statement[position][1] == "." and statement[position + 1][0] == "id":
                        pin = statement[position + 1][1]
                        depth = 0
                        close = position + 2
                        while True:
                            if statement[close][1] == "(":
                                depth += 1
                            elif statement[close][1] == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            close += 1
                        pins[pin] = statement[position + 3:close]
                        position = close + 1
                    else:
                        position += 1
                module.instances[instance] = (master, pins)
            statement = []
        for left, right in assigns:
            for first, second in zip(expression_bits(module, left), expression_bits(module, right)):
                module.join(first, second)
        library[module.name] = module
        names.append(module.name)
    return names


def connect(library, modules):
    for name in modules:
        module = library[name]
        expanded = {}
        for instance, (master, pins) in module.instances.items():
            definition = library.get(master)
            bits = {}
            for pin, expression in pins.items():
                nets = expression_bits(module, expression)
                if definition is not None and pin in definition.ports:
                    pin_bits = definition.bits(pin)
                else:
                    pin_bits = [pin] if len(nets) == 1 else [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
                for pin_bit, net in zip(pin_bits[-len(nets):] if nets else [], nets):
                    net = module.find(net)
                    bits[pin_bit] = net
                    module.connections.setdefault(net, []).append((instance, pin_bit))
            expanded[instance] = (master, bits)
        module.instances = expanded
        module.output_nets = {}
        module.input_nets = {}
        for bit, direction in module.port_direction_bits.items():
            if direction == "output":
                module.output_nets.setdefault(module.find(bit), []).append(bit)
            elif direction == "input":
                module.input_nets[module.find(bit)] = bit


class Design:
    def __init__(self, library, top):
        self.library = library
        self.top = top
        self.modules = {}
        self.resolve((), top)
        self.clock_memo = {}
        self.scan_outputs = set(self.modules[()].bits("scan_out"))

    def resolve(self, path, name):
        self.modules[path] = self.library[name]
        for instance, (master, _) in self.library[name].instances.items():
            if getattr(self.library.get(master), "port_direction_bits", None) is not None:
                self.resolve(path + (instance,), master)

    def direction(self, master, pin):
        definition = self.library.get(master)
        if definition is None:
            return None
        base = pin.split("[")[0]
        return definition.ports.get(base)

    def is_hierarchical(self, master):
        return getattr(self.library.get(master), "port_direction_bits", None) is not None

    def name(self, path, instance):
        return "/".join(path + (instance,))

    def loads(self, path, net, parity):
        found = []
        stack = [(path, net, parity)]
        seen = set()
        while stack:
            path, net, parity = stack.pop()
            if (path, net) in seen:
                continue
            seen.add((path, net))
            module = self.modules[path]
            for instance, pin in module.connections.get(net, []):
                master, pins = module.instances[instance]
                if self.is_hierarchical(master):
                    if self.direction(master, pin) == "input":
                        child = path + (instance,)
                        stack.append((child, self.modules[child].find(pin), parity))
                    continue
                if self.direction(master, pin) != "input":
                    continue
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", path, instance, parity))
                elif BUFFER.match(master) and pin == "A":
                    stack.append((path, pins["Y"], parity))
                elif INVERTER.match(master) and pin == "A":
                    stack.append((path, pins["Y"], parity ^ 1))
            for bit in module.output_nets.get(net, []):
                if not path:
                    if bit in self.scan_outputs:
                        found.append(("port", path, bit, parity))
                    continue
                outer = self.modules[path[:-1]].instances[path[-1]][1].get(bit)
                if outer is not None:
                    stack.append((path[:-1], outer, parity))
        return found

    def driver(self, path, net):
        while True:
            module = self.modules[path]
            if net in module.input_nets:
                bit = module.input_nets[net]
                if not path:
                    return ("port", path, bit)
                outer = self.modules[path[:-1]].instances[path[-1]][1].get(bit)
                if outer is None:
                    return ("undriven", path, bit)
                path, net = path[:-1], outer
                continue
            if net.startswith("1'b"):
                return ("constant", path, net)
            for instance, pin in module.connections.get(net, []):
                master, _ = module.instances[instance]
                if self.direction(master, pin) != "output":
                    continue
                if self.is_hierarchical(master):
                    child = path + (instance,)
                    path, net = child, self.modules[child].find(pin)
                    break
                return ("cell", path, instance)
            else:
                return ("undriven", path, net)

    def source(self, path, net, through_gates=True):
        key = (path, net, through_gates)
        if key in self.clock_memo:
            return self.clock_memo[key]
        visited = []
        result = None
        while result is None:
            if (path, net, through_gates) in self.clock_memo:
                result = self.clock_memo[(path, net, through_gates)]
                break
            visited.append((path, net, through_gates))
            kind, where, item = self.driver(path, net)
            if kind != "cell":
                result = item if kind == "port" and not where else f"{kind} {'/'.join(where + (item,))}"
                break
            master, pins = self.modules[where].instances[item]
            if through_gates and CLOCK_GATE.match(master):
                path, net = where, pins["CLK"]
            elif BUFFER.match(master) or INVERTER.match(master):
                path, net = where, pins["A"]
            else:
                result = f"cell {self.name(where, item)} ({master})"
        for key in visited:
            self.clock_memo[key] = result
        return result

    def driver_count(self, path, net):
        if net is None:
            return 0
        module = self.modules[path]
        return sum(1 for instance, pin in module.connections.get(net, [])
                   if self.direction(module.instances[instance][0], pin) == "output")

    def output_pin(self, master):
        for pin, direction in self.library[master].ports.items():
            if direction == "output":
                return pin
        raise KeyError(master)

    def all_instances(self):
        for path, module in self.modules.items():
            for instance, (master, pins) in module.instances.items():
                yield path, instance, master, pins


def trace_chain(design, scan_in):
    chain = []
    parity = 0
    path, net = (), design.modules[()].find(scan_in)
    members = set()
    while True:
        links = design.loads(path, net, parity)
        if not links:
            where = design.name(*chain[-1][:2]) if chain else scan_in
            return chain, parity, None, f"broken after {where}"
        if len(links) > 1:
            names = ", ".join(design.name(link[1], link[2]) for link in links[:4])
            return chain, parity, None, f"forks after {design.name(*chain[-1][:2]) if chain else scan_in} into {names}"
        kind, path, item, parity = links[0]
        if kind == "port":
            drivers = design.driver_count(path, design.modules[path].find(item))
            if drivers > 1:
                return chain, parity, item, f"{item} has {drivers} drivers"
            return chain, parity, item, None
        if (path, item) in members:
            return chain, parity, None, f"loops at {design.name(path, item)}"
        members.add((path, item))
        master, pins = design.modules[path].instances[item]
        pin = design.output_pin(master)
        chain.append((path, item, master))
        if pin == "QN":
            parity ^= 1
        net = pins.get(pin)
        if net is None:
            return chain, parity, None, f"{design.name(path, item)} has no output net"
        if design.driver_count(path, net) > 1:
            return chain, parity, None, f"the output of {design.name(path, item)} has {design.driver_count(path, net)} drivers"


def write_bench(work, top, design, chains, steps, pattern, clocks):
    module = design.modules[()]
    scan_bits = module.bits("scan_in")
    width = len(scan_bits)
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", "",
             "  reg clock = 1'b0;", f"  reg [{width - 1}:0] scan_in;", f"  wire [{width - 1}:0] scan_out;",
             f"  reg [{width - 1}:0] pattern [0:{steps - 1}];", f"  integer length [0:{width - 1}];",
             f"  integer parity [0:{width - 1}];", f"  integer checked [0:{width - 1}];",
             f"  integer errors [0:{width - 1}];", f"  integer first [0:{width - 1}];", "  integer step;",
             "  integer chain;", "  reg expected;", "", "  always #5 clock = !clock;", "", f"  {top} dut ("]
    ports = []
    for port, direction in module.ports.items():
        if port == "scan_in":
            ports.append(f"    .{port} (scan_in)")
        elif port == "scan_out":
            ports.append(f"    .{port} (scan_out)")
        elif direction != "input":
            ports.append(f"    .{port} ()")
        else:
            count = len(module.bits(port))
            if port in clocks:
                value = "clock" if count == 1 else f"{{{count}{{clock}}}}"
            elif port in ("scan_en", "test_mode") or port.endswith("rst_n"):
                value = f"{{{count}{{1'b1}}}}"
            else:
                value = f"{{{count}{{1'b0}}}}"
            ports.append(f"    .{port} ({value})")
    lines += [",\n".join(ports), "  );", ""]
    (work / "pattern.mem").write_text("".join(
        "".join(str(pattern[chain][step]) for chain in reversed(range(width))) + "\n" for step in range(steps)))
    lines += ["  initial begin", f"    $readmemb(\"{(work / 'pattern.mem').resolve()}\", pattern);"]
    for index, chain in enumerate(chains):
        lines.append(f"    length[{index}] = {len(chain['flops'])};")
        lines.append(f"    parity[{index}] = {chain['parity']};")
    lines += [f"    for (chain = 0; chain < {width}; chain = chain + 1) begin",
              "      checked[chain] = 0;", "      errors[chain] = 0;", "      first[chain] = -1;", "    end",
              "    scan_in = pattern[0];", "",
              "    // scan_out is sampled at the falling edge, when the last flop shows the bit shifted at the rise before",
              f"    for (step = 0; step < {steps}; step = step + 1) begin", "      @(negedge clock);",
              f"      for (chain = 0; chain < {width}; chain = chain + 1) begin",
              "        if (length[chain] > 0 && step + 1 >= length[chain]) begin",
              "          expected = pattern[step + 1 - length[chain]][chain] ^ parity[chain];",
              "          checked[chain] = checked[chain] + 1;", "          if (scan_out[chain] !== expected) begin",
              "            if (first[chain] < 0)", "              first[chain] = step;",
              "            errors[chain] = errors[chain] + 1;", "          end", "        end", "      end",
              f"      if (step + 1 < {steps})", "        scan_in = pattern[step + 1];", "    end", "",
              f"    for (chain = 0; chain < {width}; chain = chain + 1)",
              "      $display(\"chain %0d checked %0d errors %0d first %0d\", chain, checked[chain], errors[chain], first[chain]);",
              "    $display(\"shift done\");", "    $finish;", "  end", "", "endmodule", ""]
    bench = work / "scan_shift_tb.v"
    bench.write_text("\n".join(lines))
    return bench


SEQUENTIAL = [
    (re.compile(r"^DFFH"), "  always @(posedge CLK)\n    {out} <= #0.02 {inv}D;\n"),
    (re.compile(r"^DFFL"), "  always @(negedge CLK)\n    {out} <= #0.02 {inv}D;\n"),
    (re.compile(r"^SDFH"), "  always @(posedge CLK)\n    {out} <= #0.02 {inv}(SE ? SI : D);\n"),
    (re.compile(r"^SDFL"), "  always @(negedge CLK)\n    {out} <= #0.02 {inv}(SE ? SI : D);\n"),
    (re.compile(r"^DHL"), "  always @(CLK or D)\n    if (CLK !== 1'b0)\n      {out} <= #0.02 CLK === 1'b1 || {out} === D ? D : 1'bx;\n"),
    (re.compile(r"^DLL"), "  always @(CLK or D)\n    if (CLK !== 1'b1)\n      {out} <= #0.02 CLK === 1'b0 || {out} === D ? D : 1'bx;\n"),
]

ASYNC_FLOP = """  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN)
      QN <= #0.02 1'b1;
    else if (!SETN)
      QN <= #0.02 1'b0;
    else
      QN <= #0.02 !D;
"""

CLOCK_GATE_BODY = """  reg open;

  always @(CLK or ENA or SE)
    if (CLK !== 1'b1)
      open = CLK === 1'b0 ? ENA | SE : 1'bx;

  assign GCLK = CLK & open;
"""


def liberty_cells(path):
    text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
    starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
    for index, match in enumerate(starts):
        body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
        pins = []
        pin_starts = list(re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", body))
        for number, pin in enumerate(pin_starts):
            pin_body = body[pin.end():pin_starts[number + 1].start() if number + 1 < len(pin_starts) else len(body)]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
            if direction and direction.group(1) == "internal":
                continue
            pins.append((pin.group(1), direction.group(1) if direction else "input", function.group(1) if function else None))
        yield match.group(1), pins


def verilog_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return {"0": "1'b0", "1": "1'b1"}.get(expression.strip(), expression)


def write_cells(path):
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/asap7"
    modules = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        library = sorted(glob.glob(str(platform / f"lib/NLDM/asap7sc7p5t_{group}_RVT_SS_nldm_*.lib*")))[0]
        for cell, pins in liberty_cells(library):
            names = ", ".join(pin for pin, _, _ in pins)
            lines = [f"module {cell} ({names});"]
            lines += [f"  {direction} {pin};" for pin, direction, _ in pins]
            outputs = [(pin, function) for pin, direction, function in pins if direction == "output"]
            template = next((body for pattern, body in SEQUENTIAL if pattern.match(cell)), None)
            if cell.startswith("DFFASRHQN"):
                lines += ["  reg QN;", "", ASYNC_FLOP.rstrip("\n")]
            elif cell.startswith("ICG"):
                lines += ["", CLOCK_GATE_BODY.rstrip("\n")]
            elif template:
                out = outputs[0][0]
                lines += [f"  reg {out};", "", template.format(out=out, inv="~" if out == "QN" else "").rstrip("\n")]
            else:
                lines.append("")
                lines += [f"  assign {pin} = {verilog_function(function)};" for pin, function in outputs if function]
            modules.append("\n".join(lines) + "\nendmodule\n")

    # physical cells that Liberty does not describe
    known = {module.split()[1] for module in modules}
    empty = (platform / "verilog/stdcell/empty.v").read_text()
    for cell in re.findall(r"^module\s+(\w+)", empty, re.M):
        if cell not in known:
            modules.append(f"module {cell};\nendmodule\n")

    text = "`timescale 1ns/1ps\n\n" + "\n".join(modules)
    with open(path, "w") as output:
        for flavor in ("R", "L", "SL"):
            output.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a netlist")
    parser.add_argument("--write-cells", help="write cell models from the kit's Liberty and stop")
    parser.add_argument("--top")
    parser.add_argument("--netlist", action="append", help="netlist files, the top's first")
    parser.add_argument("--cells", help="cell models")
    parser.add_argument("--models", action="append", default=[], help="macro and black-box models")
    parser.add_argument("--clocks", help="expected source port of each chain, comma separated")
    parser.add_argument("--work")
    parser.add_argument("--extra", type=int, default=200, help="bits checked beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.write_cells:
        write_cells(args.write_cells)
        return 0
    if not (args.top and args.netlist and args.cells and args.work):
        parser.error("--top, --netlist, --cells and --work are needed")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    library = {}
    for path in [args.cells] + args.models:
        parse_interfaces(path, library)
    modules = []
    for path in args.netlist:
        if not Path(path).is_file():
            print(f"SCAN SHIFT FAIL: no netlist {path}")
            return 1
        modules += parse_netlist(path, library)
    connect(library, modules)
    if args.top not in modules:
        print(f"SCAN SHIFT FAIL: {args.top} is not in the netlists")
        return 1
    design = Design(library, args.top)
    top = design.modules[()]
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        print(f"SCAN SHIFT FAIL: {args.top} has no scan_in or scan_out port")
        return 1
    scan_in_bits = top.bits("scan_in")
    scan_out_bits = top.bits("scan_out")
    expected_clocks = args.clocks.split(",") if args.clocks else None
    if expected_clocks and len(expected_clocks) != len(scan_in_bits):
        print(f"SCAN SHIFT FAIL: {len(expected_clocks)} expected clocks for {len(scan_in_bits)} chains")
        return 1

    # chains, from the bit order of scan_in, lowest first
    failures = 0
    chains = []
    chained = set()
    for index, scan_in in enumerate(reversed(scan_in_bits)):
        scan_out = list(reversed(scan_out_bits))[index]
        flops, parity, end, problem = trace_chain(design, scan_in)
        chain = {"flops": flops, "parity": parity, "problems": []}
        if problem:
            chain["problems"].append(problem)
        elif end != scan_out:
            chain["problems"].append(f"ends at {end}, not {scan_out}")
        if not flops:
            chain["problems"].append("holds no flop")
        sources = {}
        for path, instance, master in flops:
            clock = design.source(path, design.modules[path].instances[instance][1]["CLK"])
            sources.setdefault(clock, []).append(design.name(path, instance))
            enable = design.source(path, design.modules[path].instances[instance][1]["SE"], through_gates=False)
            if enable != "scan_en":
                chain["problems"].append(f"{design.name(path, instance)} takes SE from {enable}")
                break
            chained.add((path, instance))
        if len(sources) > 1:
            detail = ", ".join(f"{clock} ({len(names)}, e.g. {names[0]})" for clock, names in sources.items())
            chain["problems"].append(f"mixes clocks {detail}")
        chain["sources"] = sources
        chain["clock"] = next(iter(sources)) if len(sources) == 1 else "mixed"
        if expected_clocks and sources and chain["clock"] != expected_clocks[index]:
            chain["problems"].append(f"clocked by {chain['clock']}, expected {expected_clocks[index]}")
        chains.append(chain)

    # flops outside every chain
    scan_flops = [(path, instance) for path, instance, master, _ in design.all_instances() if SCAN_FLOP.match(master)]
    other_flops = [design.name(path, instance) for path, instance, master, _ in design.all_instances()
                   if FLOP.match(master) and not SCAN_FLOP.match(master)]
    unchained = [design.name(path, instance) for path, instance in scan_flops if (path, instance) not in chained]

    # shift
    steps = max(len(chain["flops"]) for chain in chains) + args.extra
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(steps)] for _ in chains]
    bench = write_bench(work, args.top, design, chains, steps, pattern,
                        {clock for chain in chains for clock in chain["sources"] if clock in top.ports})
    compile_log = work / "compile.log"
    command = ["iverilog", "-g2005", "-s", "scan_shift_tb", "-o", str(work / "scan_shift.vvp"), str(bench)] \
        + args.netlist + args.models + [args.cells]
    with open(compile_log, "w") as log:
        compiled = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode == 0
    results = {}
    if compiled:
        run = subprocess.run(["vvp", "-n", str(work / "scan_shift.vvp")], capture_output=True, text=True)
        (work / "run.log").write_text(run.stdout + run.stderr)
        for match in re.finditer(r"^chain (\d+) checked (\d+) errors (\d+) first (-?\d+)", run.stdout, re.M):
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    else:
        print(f"scan_shift: the bench does not compile, see {compile_log}")

    for index, chain in enumerate(chains):
        problems = list(chain["problems"])
        if index not in results:
            problems.append("not simulated")
        else:
            checked, errors, first = results[index]
            if checked == 0:
                problems.append("no bit checked")
            elif errors:
                problems.append(f"{errors} of {checked} bits wrong, first at shift {first}")
        verdict = "FAIL" if problems else "PASS"
        failures += bool(problems)
        print(f"chain {index} clock {chain['clock']} length {len(chain['flops'])} inversions {chain['parity']} "
              f"{verdict}{': ' + '; '.join(problems) if problems else ''}")
    print(f"scan flops {len(scan_flops)}, outside every chain {len(unchained)}; other flops and latches {len(other_flops)}")
    for name in unchained[:10]:
        print(f"  unchained {name}")
    if unchained:
        failures += 1
    print(f"SCAN SHIFT {'FAIL' if failures else 'PASS'}: {len(chains)} chains, {steps} shifts")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
