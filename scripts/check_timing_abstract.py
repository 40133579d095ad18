#!/usr/bin/env python3
"""Timing abstract against the layout, by the worst port slack of each group, direction, check and corner."""

import argparse
import fnmatch
import math
import re
import sys

# The abstract holds each port's net as a lumped capacitance and looks its arcs up by the slew at
# the port, where the flat timing sees the driver's effective capacitance behind the net's
# resistance. On the longest port nets (19 fF) that moves a port's slack by up to 12 ps at SS,
# and table interpolation adds under 1 ps, so the limit is about 2% of the core period.
TOLERANCE_PS = 15.0

CORNERS = ("slow", "fast")
GROUPS = (
    ("fabric", "fab_*"),
    ("memory", "mem_*"),
    ("register", "cfg_*"),
    ("alarm", "ts_alarm"),
    ("scan", "scan_*"),
)
EXPECTED = (
    ("fabric", "input"), ("fabric", "output"),
    ("memory", "input"), ("memory", "output"),
    ("register", "input"), ("register", "output"),
    ("alarm", "output"),
    ("scan", "input"), ("scan", "output"),
)
CHECKS = ("setup", "hold")
HEADER = ["port", "direction", "clock", "setup_ps", "hold_ps"]
SLACK = re.compile(r"^-?(\d+(\.\d*)?|\.\d+)([eE][-+]?\d+)?$")


def read_table(path, failures):
    """{port: (direction, clock, {check: slack})} from a session's table; INF for no path."""
    ports = {}
    try:
        stream = open(path)
    except OSError as error:
        failures.append(f"{path}: {error.strerror}")
        return ports
    with stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        failures.append(f"{path}:1: header is not {' '.join(HEADER)}")
        return ports
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or fields[1] not in ("input", "output") or not fields[2] \
                or not all(field in ("INF", "-INF") or SLACK.match(field) for field in fields[3:]):
            failures.append(f"{path}:{number}: unparsed line: {line!r}")
            continue
        port, direction, clock = fields[:3]
        if port in ports:
            failures.append(f"{path}:{number}: {port} listed twice")
            continue
        slacks = {check: float(field.replace("INF", "inf")) for check, field in zip(CHECKS, fields[3:])}
        ports[port] = (direction, clock, slacks)
    if not ports:
        failures.append(f"{path}: no ports")
    return ports


def group_of(port):
    for name, pattern in GROUPS:
        if fnmatch.fnmatchcase(port, pattern):
            return name
    return None


def show(slack):
    return f"{slack:9.1f}" if math.isfinite(slack) else f"{'INF':>9}"


def compare(corner, abstract, layout, tolerance, failures, notes):
    """Print one line per group, direction and check; return the number of lines printed."""
    for port in sorted(set(layout) - set(abstract)):
        failures.append(f"{corner}: {port} is missing from the abstract")
    for port in sorted(set(abstract) - set(layout)):
        failures.append(f"{corner}: {port} is in the abstract but not in the layout")

    members = {}
    for port in sorted(set(abstract) & set(layout)):
        direction, clock, abstract_slack = abstract[port]
        layout_direction, layout_clock, layout_slack = layout[port]
        if (direction, clock) != (layout_direction, layout_clock):
            failures.append(f"{corner}: {port} is {direction} on {clock} in the abstract and "
                            f"{layout_direction} on {layout_clock} in the layout")
            continue

        # Hold is left out only where the SDC bounds a port by set_max_delay alone.
        for check in CHECKS:
            bounded_hold = clock == "-" and check == "hold"
            open_ends = [view for view, slack in (("abstract", abstract_slack[check]), ("layout", layout_slack[check]))
                         if not math.isfinite(slack)]
            if open_ends and not (bounded_hold and len(open_ends) == 2):
                failures.append(f"{corner}: unconstrained port {port} {check} in the {' and '.join(open_ends)}")

        group = group_of(port)
        if clock == "-":
            setup = abstract_slack["setup"] - layout_slack["setup"]
            notes.append(f"NOTE {corner:4} {port:<22} {direction:6} setup {show(abstract_slack['setup'])} "
                         f"{show(layout_slack['setup'])} {setup:+9.1f}")
            continue
        if group is None:
            failures.append(f"{corner}: {port} belongs to no port group")
            continue
        members.setdefault((group, direction), []).append(port)

    count = 0
    for group, direction in EXPECTED:
        ports = members.get((group, direction), [])
        for check in CHECKS:
            pairs = [(port, abstract[port][2][check], layout[port][2][check]) for port in ports]
            pairs = [pair for pair in pairs if math.isfinite(pair[1]) and math.isfinite(pair[2])]
            if not pairs:
                failures.append(f"{corner}: group {group} {direction} {check} is missing")
                print(f"FAIL {corner:4} {group:8} {direction:6} {check:5} {'-':>9} {'-':>9} {'-':>9} {'-':>9}")
                count += 1
                continue
            abstract_worst = min(slack for _, slack, _ in pairs)
            layout_worst = min(slack for _, _, slack in pairs)
            difference = abstract_worst - layout_worst
            port, largest = max(((port, a - b) for port, a, b in pairs), key=lambda item: abs(item[1]))
            ok = abs(difference) <= tolerance and abs(largest) <= tolerance
            if not ok:
                failures.append(f"{corner}: group {group} {direction} {check} differs by {difference:+.1f} ps, "
                                f"{largest:+.1f} ps at {port}, over {tolerance:.0f} ps")
            print(f"{'PASS' if ok else 'FAIL'} {corner:4} {group:8} {direction:6} {check:5} {show(abstract_worst)} "
                  f"{show(layout_worst)} {difference:+9.1f} {largest:+9.1f}  {port} ({len(pairs)} ports)")
            count += 1
    return count


def run_compare(args):
    corners = {corner: (abstract, layout) for corner, abstract, layout in args.corner or []}
    failures = []
    for corner in CORNERS:
        if corner not in corners:
            failures.append(f"corner {corner} is not given")
    for corner in corners:
        if corner not in CORNERS:
            failures.append(f"corner {corner} is not one of {', '.join(CORNERS)}")

    print(f"{'':4} {'corner':4} {'group':8} {'dir':6} {'check':5} {'abstract':>9} {'layout':>9} "
          f"{'diff ps':>9} {'port ps':>9}  largest port difference")
    notes = []
    lines = 0
    for corner in CORNERS:
        if corner not in corners:
            continue
        abstract_path, layout_path = corners[corner]
        abstract = read_table(abstract_path, failures)
        layout = read_table(layout_path, failures)
        if abstract and layout:
            lines += compare(corner, abstract, layout, args.tolerance, failures, notes)

    # Reset and scan enable ports
    # The SDC bounds them with set_max_delay -ignore_clock_latency. The abstract's setup arc
    # includes the capture clock's insertion delay, which such a bound can't take out, so the
    # abstract is optimistic there by about that delay. They are listed, not judged.
    if notes:
        print("\nPorts bounded by set_max_delay -ignore_clock_latency, not judged (abstract, layout, difference in ps):")
        print("\n".join(notes))

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"TIMING ABSTRACT FAIL ({len(failures)} failed)")
        return 1
    print(f"TIMING ABSTRACT PASS ({lines} lines within {args.tolerance:.0f} ps)")
    return 0


def run_drop(args):
    """Copy a Liberty file without one timing group of one pin."""
    with open(args.liberty) as stream:
        lines = stream.readlines()
    pin_line = re.compile(r'^\s*pin\s*\(\s*"?' + re.escape(args.pin) + r'"?\s*\)\s*\{')
    start = next((number for number, line in enumerate(lines) if pin_line.match(line)), None)
    if start is None:
        print(f"{args.liberty}: no pin {args.pin}", file=sys.stderr)
        return 1

    depth = 0
    group_start = None
    for number in range(start, len(lines)):
        line = lines[number]
        if group_start is None and re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
            group_start, group_depth = number, depth
        depth += line.count("{") - line.count("}")
        if group_start is not None and depth == group_depth:
            body = "".join(lines[group_start:number + 1])
            if re.search(r"timing_type\s*:\s*" + re.escape(args.type) + r"\s*;", body):
                del lines[group_start:number + 1]
                with open(args.output, "w") as stream:
                    stream.writelines(lines)
                print(f"{args.output}: {args.pin} without its {args.type} group "
                      f"(lines {group_start + 1} to {number + 1} of {args.liberty})")
                return 0
            group_start = None
        if depth == 0:
            break
    print(f"{args.liberty}: pin {args.pin} has no {args.type} group", file=sys.stderr)
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("compare", help="compare the sessions' tables of port slack")
    check.add_argument("--corner", nargs=3, action="append", metavar=("CORNER", "ABSTRACT", "LAYOUT"),
                       help="tables written by check_timing_abstract.tcl, one pair for each corner")
    check.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="ps")
    check.set_defaults(run=run_compare)

    drop = commands.add_parser("drop", help="copy an abstract without one timing group")
    drop.add_argument("liberty")
    drop.add_argument("output")
    drop.add_argument("--pin", required=True)
    drop.add_argument("--type", required=True, help="timing_type of the group, such as setup_rising")
    drop.set_defaults(run=run_drop)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
