#!/usr/bin/env python3
"""Group the worst setup paths of a layout on clk_core by cause.

Reads the JSON of scripts/worst_paths.tcl and prints one line a path (slack, start, end, logic
and buffer stages, the largest fanout on the path) and then the paths grouped by the register
groups at both ends, with the worst slack and the count of each group.
"""
import argparse
import json
import re
from collections import OrderedDict


def register_group(pin):
    """Register or macro name without bit indices and pin, lanes folded."""
    name = pin.rsplit("/", 1)[0]
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"\\", "", name)
    return name


def describe(check):
    points = check["source_path"]
    cells = OrderedDict()
    fanout = 0
    macro_delay = 0.0
    for point in points:
        if point.get("fanout"):
            fanout = max(fanout, point["fanout"])
        instance = point.get("instance")
        if instance and instance not in cells:
            cells[instance] = point["cell"]
    logic = 0
    buffers = 0
    for instance, cell in cells.items():
        if cell.startswith(("fakeram", "fakeregfile", "thermal")):
            continue
        if instance.startswith(("rebuffer", "split", "buffer", "wire", "max_cap", "max_length")) \
                or re.match(r"(BUF|INV)x", cell):
            buffers += 1
        else:
            logic += 1
    start_cell = points[0].get("cell", "")
    if start_cell.startswith(("fakeram", "fakeregfile")) and check.get("source_clock_path"):
        macro_delay = (points[0]["arrival"] - check["source_clock_path"][-1]["arrival"]) * 1e12
    return {
        "slack": check["slack"] * 1e12,
        "start": register_group(check["startpoint"]),
        "end": register_group(check["endpoint"]),
        "logic": logic - 2 if logic >= 2 else logic,
        "buffers": buffers,
        "fanout": fanout,
        "macro": macro_delay,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("json")
    parser.add_argument("--paths", action="store_true", help="print every path too")
    args = parser.parse_args()
    with open(args.json) as handle:
        checks = [check for check in json.load(handle)["checks"] if check.get("path_group") == "clk_core"]
    if not checks:
        raise SystemExit("no paths in " + args.json)
    paths = [describe(check) for check in checks]
    if args.paths:
        for path in paths:
            print(f"{path['slack']:8.1f}  {path['start']} -> {path['end']}  logic {path['logic']} "
                  f"buffers {path['buffers']} fanout {path['fanout']} macro {path['macro']:.0f}")
    groups = OrderedDict()
    for path in paths:
        key = (path["start"], path["end"])
        groups.setdefault(key, []).append(path)
    print(f"{len(paths)} paths, worst {paths[0]['slack']:.1f} ps, last {paths[-1]['slack']:.1f} ps")
    print(f"{'worst':>7} {'count':>5} {'logic':>5} {'bufs':>4} {'fanout':>6}  start -> end")
    for (start, end), members in groups.items():
        worst = min(member["slack"] for member in members)
        logic = max(member["logic"] for member in members)
        buffers = max(member["buffers"] for member in members)
        fanout = max(member["fanout"] for member in members)
        print(f"{worst:7.1f} {len(members):5d} {logic:5d} {buffers:4d} {fanout:6d}  {start} -> {end}")


if __name__ == "__main__":
    main()
