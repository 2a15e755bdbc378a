#!/usr/bin/env python3
"""Summary of scripts/clock_estimate.tcl's two files: the trunk buffers in order of arrival, the macro and
partition clock pins, and the register clock pins by module, each with its arrival under the placement estimate,
under the global-route estimate, and the difference (ps, SS). A measurement with no verdict; it fails only when
a file is missing, empty or unreadable, or the two files name different pins."""
import re
import statistics
import sys


def read(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) < 3 or fields[0] not in ("sink", "macro", "buffer"):
                sys.exit(f"{path}:{number}: unreadable line: {line.strip()}")
            rows[(fields[0], fields[1])] = (float(fields[2]), fields[3:])
    if not rows:
        sys.exit(f"{path}: empty")
    return rows


def main():
    placement, routed = read(sys.argv[1]), read(sys.argv[2])
    if placement.keys() != routed.keys():
        sys.exit("the two estimates name different pins")
    print("trunk buffers (input pin), in order of arrival")
    trunk = [key for key in placement if key[0] == "buffer" and re.match(r"(tap_)?trunk_", key[1])]
    for key in sorted(trunk, key=lambda key: placement[key][0]):
        x, y = placement[key][1]
        print(f"  {key[1]:32} at ({float(x):6.1f}, {float(y):6.1f}) um  {placement[key][0]:7.1f} "
              f"{routed[key][0]:7.1f}  {routed[key][0] - placement[key][0]:+7.1f}")
    print("macro and partition clock pins")
    for key in sorted(key for key in placement if key[0] == "macro"):
        print(f"  {key[1]:40} {placement[key][0]:7.1f} {routed[key][0]:7.1f}  "
              f"{routed[key][0] - placement[key][0]:+7.1f}")
    print("register clock pins by module: count, mean placement, mean global route, difference mean, min, max")
    groups = {}
    for key in placement:
        if key[0] != "sink":
            continue
        module = re.split(r"[./\[]", key[1])[0]
        groups.setdefault(module, []).append(routed[key][0] - placement[key][0])
        groups.setdefault("all", []).append(routed[key][0] - placement[key][0])
    for module, deltas in sorted(groups.items(), key=lambda item: -len(item[1])):
        keys = [key for key in placement if key[0] == "sink" and
                (module == "all" or re.split(r"[./\[]", key[1])[0] == module)]
        print(f"  {module:24} {len(deltas):5} {statistics.mean(placement[k][0] for k in keys):7.1f} "
              f"{statistics.mean(routed[k][0] for k in keys):7.1f}  {statistics.mean(deltas):+7.1f} "
              f"{min(deltas):+7.1f} {max(deltas):+7.1f}")


if __name__ == "__main__":
    main()
