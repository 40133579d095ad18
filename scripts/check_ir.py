#!/usr/bin/env python3
"""Holds the sensor supply's static drop, from a sign-off run's IR results, to 2% of the supply."""

import argparse
import csv
import os
import sys

LIMIT_PCT = 2.0
NET = "VDDA_TS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_folder", help="the ir folder of a sign-off run, such as build/so_full/ir")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts at the analysed corner")
    args = parser.parse_args()

    path = os.path.join(args.ir_folder, f"{NET}.voltage.csv")
    if not os.path.exists(path):
        print(f"FAIL {NET}: no {path}")
        return 1
    with open(path) as stream:
        rows = [row for row in csv.DictReader(stream) if row.get("Voltage", "").strip()]
    if not rows:
        print(f"FAIL {NET}: {path} holds no voltages")
        return 1

    worst = min(rows, key=lambda row: float(row["Voltage"]))
    drop = args.supply - float(worst["Voltage"])
    share = 100.0 * drop / args.supply
    sensor = [row for row in rows if row["Instance"].replace("\\", "").startswith("u_sensor")]
    at_sensor = max((args.supply - float(row["Voltage"]) for row in sensor), default=float("nan"))
    ok = share <= LIMIT_PCT
    print(f"{'PASS' if ok else 'FAIL'} {NET}: worst drop {drop * 1e3:.2f} mV ({share:.2f}%) at {worst['Instance']} "
          f"({worst['X location']}, {worst['Y location']}), {at_sensor * 1e3:.2f} mV at the sensor's pins, "
          f"limit {LIMIT_PCT:.0f}% of {args.supply} V over {len(rows)} nodes")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
