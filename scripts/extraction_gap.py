#!/usr/bin/env python3
"""Setup slack of the same layout under two extractions, endpoint by endpoint.

Reads two JSON reports of scripts/worst_paths.tcl, the first on the flow's extraction and the
second on sign-off's, and prints the difference on the input port paths and on the register
paths of clk_core, with the worst endpoints of each.
"""
import argparse
import json
import statistics
import sys


def endpoints(path):
    checks = json.load(open(path)).get("checks")
    if not checks:
        sys.exit(f"no paths in {path}")
    table = {}
    for check in checks:
        if check.get("path_group") != "clk_core" or check.get("path_type") != "max":
            continue
        table[check["endpoint"]] = (check["startpoint"], check["slack"] * 1e12)
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow")
    parser.add_argument("signoff")
    parser.add_argument("--worst", type=int, default=200, help="endpoints of each kind, by sign-off slack")
    parser.add_argument("--show", type=int, default=5)
    args = parser.parse_args()

    flow = endpoints(args.flow)
    signoff = endpoints(args.signoff)
    common = [name for name in signoff if name in flow]
    if not common:
        sys.exit("no endpoint in both reports")
    for kind, is_kind in (("input port paths", lambda start: "/" not in start),
                          ("register paths", lambda start: "/" in start)):
        rows = sorted((signoff[name][1], flow[name][1], name, signoff[name][0])
                      for name in common if is_kind(signoff[name][0]))[:args.worst]
        if not rows:
            print(f"{kind}: none")
            continue
        gaps = [flow_slack - signoff_slack for signoff_slack, flow_slack, _, _ in rows]
        print(f"{kind}: {len(rows)} worst endpoints at sign-off, worst slack {rows[0][0]:+.1f} ps at sign-off "
              f"and {min(r[1] for r in rows):+.1f} ps in the flow; flow minus sign-off {min(gaps):+.1f} to "
              f"{max(gaps):+.1f} ps, mean {statistics.mean(gaps):+.1f} ps")
        for signoff_slack, flow_slack, name, start in rows[:args.show]:
            print(f"    {signoff_slack:+7.1f} {flow_slack:+7.1f} {flow_slack - signoff_slack:+6.1f}  {start} -> {name}")


if __name__ == "__main__":
    main()
