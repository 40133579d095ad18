#!/usr/bin/env python3
"""Clock insertion and skew per clock and corner, and the spread of the port registers' arrivals."""

import argparse
import csv
import statistics
import sys
from collections import defaultdict

CORE_PERIOD_PS = 709.0
PORT_SPREAD_PS = round(0.05 * CORE_PERIOD_PS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals", help="table written by scripts/clock_arrivals.tcl")
    args = parser.parse_args()

    arrivals = defaultdict(list)
    ports = defaultdict(list)
    with open(args.arrivals) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            time = float(row["arrival_ps"])
            arrivals[(row["clock"], row["corner"])].append(time)
            if row["edge"] in ("west", "east"):
                ports[row["corner"]].append((row["edge"], time, row["pin"]))

    failed = 0
    print(f"{'clock':8} {'corner':6} {'registers':>9} {'min ps':>8} {'mean ps':>8} {'max ps':>8} {'skew ps':>8}")
    for (clock, corner), times in sorted(arrivals.items()):
        print(f"{clock:8} {corner:6} {len(times):9d} {min(times):8.1f} {statistics.mean(times):8.1f} "
              f"{max(times):8.1f} {max(times) - min(times):8.1f}")

    if not ports:
        print("FAIL port registers: none found")
        failed += 1
    for corner, entries in sorted(ports.items()):
        mean = statistics.mean(arrivals[("clk_core", corner)])
        times = [time for _, time, _ in entries]
        spread = max(times) - min(times)
        late = max(entries, key=lambda entry: entry[1])
        early = min(entries, key=lambda entry: entry[1])
        counts = {edge: sum(1 for e, _, _ in entries if e == edge) for edge in ("west", "east")}
        ok = spread <= PORT_SPREAD_PS
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} port registers at {corner}: {counts['west']} west and {counts['east']} east "
              f"within {spread:.1f} ps against {PORT_SPREAD_PS:.1f} ps, {early[1] - mean:+.1f} to {late[1] - mean:+.1f} ps "
              f"from the mean of clk_core (earliest {early[2]}, latest {late[2]})")

    print(f"{'CLOCKS FAIL' if failed else 'CLOCKS PASS'} ({failed} failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
