#!/usr/bin/env python3
"""Spare cell power at TT by kind, from the per-instance report of scripts/spare_power.tcl.

The flops' clock pins also load the leaf nets. That share is counted from the Liberty pin
capacitance, at two transitions a cycle, and added to the cells' own internal and leakage power.
"""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(spare_g\d+_\S+)$")
TOTAL = re.compile(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")
KIND = re.compile(r"^spare_g\d+_([a-z0-9]+(?:_flops)?)(?:_\d+)?$")


def clock_pin_capacitance(liberty, cell):
    """Capacitance of the CLK pin of one cell in a Liberty file, in the file's unit (fF)."""
    text = open(liberty).read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        sys.exit(f"no cell {cell} in {liberty}")
    pin = text.find("pin (CLK)", start)
    match = re.search(r"(?<!\w)capacitance\s*:\s*([\d.]+)", text[pin:pin + 2000])
    if pin < 0 or not match:
        sys.exit(f"no CLK capacitance of {cell}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--liberty", required=True, help="TT Liberty of the spare flop")
    parser.add_argument("--flop", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--voltage", type=float, default=0.7)
    args = parser.parse_args()

    kinds = collections.defaultdict(lambda: [0, 0.0, 0.0])
    block_total = None
    for line in open(args.report):
        match = INSTANCE.match(line)
        if match:
            internal, _, leakage, _, name = match.groups()
            kind = KIND.match(name)
            if not kind:
                sys.exit(f"unparsed spare name {name}")
            entry = kinds[kind.group(1)]
            entry[0] += 1
            entry[1] += float(internal)
            entry[2] += float(leakage)
            continue
        match = TOTAL.match(line)
        if match:
            block_total = float(match.group(4))
        elif "spare_" in line:
            sys.exit(f"unparsed line: {line.strip()}")
    if not kinds or block_total is None:
        sys.exit("no spare cells or no block total in the report")

    print(f"{'kind':<12} {'cells':>6} {'internal uW':>12} {'leakage uW':>11}")
    for kind, (count, internal, leakage) in sorted(kinds.items()):
        print(f"{kind:<12} {count:>6} {internal * 1e6:>12.2f} {leakage * 1e6:>11.4f}")
    cells = sum(entry[0] for entry in kinds.values())
    internal = sum(entry[1] for entry in kinds.values())
    leakage = sum(entry[2] for entry in kinds.values())
    flops = kinds["flop"][0]
    capacitance = clock_pin_capacitance(args.liberty, args.flop) * 1e-15
    frequency = 1e12 / args.period_ps
    pins = flops * capacitance * args.voltage ** 2 * frequency
    total = internal + leakage + pins
    print(f"{'all':<12} {cells:>6} {internal * 1e6:>12.2f} {leakage * 1e6:>11.4f}")
    print(f"clock pins of {flops} flops on the leaf nets: {pins * 1e6:.2f} uW "
          f"({capacitance * 1e15:.3f} fF each at {frequency / 1e9:.2f} GHz and {args.voltage} V)")
    print(f"spare cells in all: {total * 1e6:.1f} uW, {100 * total / block_total:.3f}% of the block's "
          f"{block_total * 1e3:.1f} mW at this session's default activity")


if __name__ == "__main__":
    main()
