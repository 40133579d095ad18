#!/usr/bin/env python3
"""Clock insertion and skew per clock and corner, the spread of the port registers' arrivals, and
the mean insertion of clk_core against release 1.1's."""

import argparse
import csv
import os
import statistics
import sys
from collections import defaultdict

# The chip's clock tree is balanced against release 1.1's mean clk_core insertion (sign-off
# extraction), so either speed grade must stay within 10 ps of it at SS and FF.
RELEASE_MEAN_PS = {"slow": 317.6, "fast": 208.6}
MEAN_TOLERANCE_PS = 10.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals", help="table written by scripts/clock_arrivals.tcl")
    args = parser.parse_args()
    if "CORE_PERIOD" not in os.environ:
        print("FAIL core period: CORE_PERIOD is not set")
        print("CLOCKS FAIL (1 failed)")
        return 1
    core_period = float(os.environ["CORE_PERIOD"])
    port_spread = 0.05 * core_period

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
        ok = spread <= port_spread
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} port registers at {corner}: {counts['west']} west and {counts['east']} east "
              f"within {spread:.1f} ps against {port_spread:.1f} ps, {early[1] - mean:+.1f} to {late[1] - mean:+.1f} ps "
              f"from the mean of clk_core (earliest {early[2]}, latest {late[2]})")

    for corner, reference in RELEASE_MEAN_PS.items():
        times = arrivals.get(("clk_core", corner))
        if not times:
            print(f"FAIL clk_core mean insertion at {corner}: no registers")
            failed += 1
            continue
        mean = statistics.mean(times)
        ok = abs(mean - reference) <= MEAN_TOLERANCE_PS
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} clk_core mean insertion at {corner}: {mean:.1f} ps against release 1.1's "
              f"{reference:.1f} ps, {mean - reference:+.1f} ps (limit {MEAN_TOLERANCE_PS:.0f} ps)")

    print(f"{'CLOCKS FAIL' if failed else 'CLOCKS PASS'} ({failed} failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
