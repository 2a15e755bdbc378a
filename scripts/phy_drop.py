#!/usr/bin/env python3
import argparse
import csv
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
parser.add_argument("--instances", nargs="+", default=["u_rx_phy", "u_tx_phy"])
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--limit-pct", type=float, default=1.7)
args = parser.parse_args()

failures = []
lines = []
for net in ("VDD", "VSS"):
    path = pathlib.Path(args.ir) / f"{net}.voltage.csv"
    if not path.is_file():
        failures.append(f"{path} is missing")
        continue
    worst = {}
    with path.open() as file:
        rows = csv.DictReader(file)
        for row in rows:
            instance = row["Instance"].replace("\\", "")
            if instance not in args.instances:
                continue
            volts = float(row["Voltage"])
            drop = args.supply - volts if net == "VDD" else volts
            if instance not in worst or drop > worst[instance][0]:
                worst[instance] = (drop, row["Terminal"], row["Layer"], row["X location"], row["Y location"])
    for instance in args.instances:
        if instance not in worst:
            failures.append(f"{net}: no pin of {instance} in {path}")
            continue
        drop, terminal, layer, x, y = worst[instance]
        percent = 100 * drop / args.supply
        lines.append(f"{instance} {net} worst drop {1000 * drop:.2f} mV ({percent:.3f}%) at {terminal} on {layer} ({x}, {y})")
        if percent > args.limit_pct:
            failures.append(f"{instance} {net} drops {percent:.3f}%, more than {args.limit_pct}%")

for line in lines:
    print(line)
for failure in failures:
    print(f"FAIL {failure}")
print("PHY DROP FAIL" if failures else "PHY DROP PASS")
sys.exit(1 if failures else 0)
