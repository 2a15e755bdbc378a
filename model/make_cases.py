#!/usr/bin/env python3
import argparse
import os

import lab_model as lab
from lab_model import OP_READ, OP_WRITE, FULL_ENABLES, encode_command

EXTERNAL = 0x00010000


def pattern(seed):
    value = 0
    for byte in range(16):
        value |= ((seed * 37 + byte * 11 + 5) & 0xFF) << (8 * byte)
    return value


class Case:
    def __init__(self, name, text):
        self.name = name
        self.text = text
        self.words = []
        self.notes = []
        self.tag = 0

    def add(self, opcode, address, enables=0, data=0, note="", corrupt=None):
        word = encode_command(opcode, self.tag, address, enables, data)
        if corrupt is not None:
            word ^= 1 << corrupt
        self.words.append(word)
        self.notes.append(note)
        self.tag = (self.tag + 1) & 0xFFF

    def write(self, address, data, enables=FULL_ENABLES, note=""):
        self.add(OP_WRITE, address, enables, data, note)

    def read(self, address, note=""):
        self.add(OP_READ, address, note=note)

    def save(self, folder):
        model = lab.Lab()
        responses = model.run(self.words)
        header = ["// %s" % line for line in self.text]
        header.append("// one 256-bit word a line, in delivery order; the array ends at the first all-zero word")

        lines = list(header)
        for word, note in zip(self.words, self.notes):
            lines.append("%064X%s" % (word, "  // " + note if note else ""))
        with open(os.path.join(folder, self.name + "_cmd.hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")

        lines = list(header)
        for response in responses:
            lines.append("%064X" % response)
        lines.append("// CMD_ERRORS %d, MEM_ERRORS %d afterwards" % (model.cmd_errors, model.mem_errors))
        with open(os.path.join(folder, self.name + "_rsp.hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return len(self.words)


def read_after_partial():
    case = Case("read_after_partial", [
        "full write, partial write and read of one address on consecutive words,",
        "then the same with the read held at dispatch behind the partial write",
        "and commands to other banks queued behind it; WINDOW_BASE 0",
    ])
    a = 0x010
    b = 0x022
    c = 0x133
    case.write(a, pattern(1), note="W1 full A")
    case.write(a, pattern(2), 0x00F0, note="W2 partial A")
    case.read(a, note="R A: W1 with bytes 4 to 7 of W2")

    case.write(b, pattern(3), note="full B, bank 2")
    case.write(c, pattern(4), note="full C, bank 3")
    case.write(b, pattern(5), 0x8001, note="partial B")
    case.read(b, note="R B waits for the partial write")
    case.read(c, note="queued behind R B")
    case.read(a, note="queued behind R B")

    case.write(c, pattern(6), 0x0F0F, note="partial C")
    case.write(c, pattern(7), note="full C after the partial write")
    case.read(c, note="forwarded from the youngest write")
    case.write(a, pattern(8), 0x0000, note="write with no byte enabled")
    case.read(a, note="unchanged")
    return case


def late_returns():
    case = Case("late_returns", [
        "reads to every bank issued behind read-modify-writes in banks 0 and 2,",
        "which share return tap 0; every response in order, none lost",
    ])
    rows = [0x040, 0x044, 0x041, 0x045, 0x042, 0x046, 0x043, 0x047]
    for index, address in enumerate(rows):
        case.write(address, pattern(20 + index), note="fill bank %d" % (address & 3))
    for round_index in range(4):
        case.write(0x040, pattern(30 + round_index), 0x0003, note="partial bank 0")
        case.write(0x042, pattern(40 + round_index), 0x0300, note="partial bank 2")
        case.read(0x044, note="bank 0 behind its read-modify-write")
        case.read(0x046, note="bank 2 behind its read-modify-write")
        case.read(0x041, note="bank 1")
        case.read(0x043, note="bank 3")
        case.read(0x045, note="bank 1")
        case.read(0x047, note="bank 3")
    for address in rows:
        case.read(address)
    return case


def external_forward():
    case = Case("external_forward", [
        "full external write then read while later writes reuse its write",
        "buffer slot, the same on-die, and a partial external write; WINDOW_BASE 0",
    ])
    x = EXTERNAL + 0x100
    y = EXTERNAL + 0x200
    a = 0x020
    case.write(x, pattern(50), note="full external write X")
    case.read(x, note="R X forwarded")
    case.write(a, pattern(51), note="full on-die write A")
    case.read(a, note="R A forwarded")
    for index in range(72):
        case.write(0x400 + index, pattern(60 + index), note="fill entries and reuse slots" if index == 0 else "")
    case.read(x, note="R X from the controller")
    case.read(a, note="R A from its bank")

    case.write(y, pattern(52), note="full external write Y")
    case.write(y, pattern(53), 0xFF00, note="partial external write Y")
    case.read(y, note="R Y waits, then the controller's same-address order")
    case.write(y, pattern(54), note="full external write Y")
    case.read(y, note="R Y forwarded")
    return case


def crc_error():
    case = Case("crc_error", [
        "commands with a bad CRC and with an invalid opcode are answered in",
        "order and not executed; WINDOW_BASE 0",
    ])
    a = 0x030
    case.write(a, pattern(70), note="full A")
    case.add(OP_WRITE, a, FULL_ENABLES, pattern(71), note="bad CRC, write data bit flipped", corrupt=100)
    case.read(a, note="A unchanged")
    case.add(OP_READ, a, note="bad CRC, CRC bit flipped", corrupt=3)
    case.add(OP_READ, a, note="bad CRC, tag bit flipped: answered with the received tag", corrupt=241)
    case.add(0x7, a, FULL_ENABLES, pattern(72), note="invalid opcode 4'h7")
    case.add(0x0, a, FULL_ENABLES, pattern(73), note="invalid opcode 4'h0")
    case.read(a, note="A still unchanged")
    case.add(OP_WRITE, a, FULL_ENABLES, pattern(74), note="bad CRC, reserved bit flipped", corrupt=40)
    case.read(a, note="A still unchanged")
    return case


def main():
    parser = argparse.ArgumentParser(description="write the directed cases")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for make in (read_after_partial, late_returns, external_forward, crc_error):
        case = make()
        count = case.save(args.out)
        print("%s: %d commands" % (case.name, count))


if __name__ == "__main__":
    main()
