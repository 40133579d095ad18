#!/usr/bin/env python3
"""Spare cells of a Greenshank-PAU layout against the floorplan document's table of one group."""

import argparse
import collections
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import Report, read_def, read_used  # noqa: E402

PREFIX = "spare_"
TABLE_TITLE = "Spare cells of one group"
OUTPUTS = {"Y", "QN", "L", "H", "GCLK"}
SUPPLIES = {"VDD", "VSS"}
REACH_UM = 30.0
CLOCKS = {"register port": "clk_cfg", "sensor controller": "clk_ts"}
KIND = re.compile(rf"{PREFIX}(g\d+)_(\w+?)(?:_(\d+))?")


def read_table(path):
    """Rows of the list-table of one group: name, kind, cell, count, tie net."""
    text = Path(path).read_text()
    match = re.search(rf"^\.\. list-table:: {TABLE_TITLE}\n(.*?)(?=\n\S)", text, re.S | re.M)
    if not match:
        sys.exit(f"{path} has no table '{TABLE_TITLE}'")
    rows = []
    for row in re.split(r"\n   \* - ", match.group(1))[1:]:
        cells = [re.sub(r"\s+", " ", cell).strip() for cell in re.split(r"\n     - ", row)]
        if len(cells) != 5:
            sys.exit(f"table row with {len(cells)} cells: {cells}")
        rows.append(cells)
    header, *body = rows
    if header[0] != "Name" or not body:
        sys.exit(f"table '{TABLE_TITLE}' has no rows under its header")
    table = {}
    for name, kind, cell, count, tied in body:
        tie = re.match(r"``(\w+)``", tied)
        table[name.strip("`")] = {"kind": kind, "cell": cell.strip("`"), "count": int(count),
                                  "tie": tie.group(1) if tie else None}
    return table


def clock_source(design, flop, pin_net, drivers):
    """Port that clocks a flop, and whether a clock gate lies on the way."""
    components = design["components"]
    net = pin_net.get((flop, "CLK"))
    gated = False
    for _ in range(64):
        if net is None:
            return None, gated
        driver = drivers.get(net)
        if driver is None:
            return None, gated
        inst, pin = driver
        if inst == "PIN":
            return pin, gated
        master = components[inst][0]
        if master.startswith("ICG"):
            gated = True
            net = pin_net.get((inst, "CLK"))
        elif master.startswith(("BUF", "INV", "HB", "CKINV")):
            net = pin_net.get((inst, "A"))
        else:
            return None, gated
    return None, gated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final layout DEF")
    parser.add_argument("--plan", default="doc/floorplan.rst", help="document with the table of one group")
    parser.add_argument("--groups", required=True, help="the spare stage's group list (reports/spare_groups.tsv)")
    parser.add_argument("--start", help="the spare stage's DEF, against which places and cells must be unchanged")
    parser.add_argument("--used", help="spare cells that an ECO took (the stage's spares_used.tsv), which must drive a load")
    args = parser.parse_args()
    used = read_used(args.used)

    table = read_table(args.plan)
    design = read_def(args.def_file)
    components = design["components"]
    nets = design["nets"]
    report = Report()

    # Spares that an ECO renamed are found under their new names and counted under their spare
    # names. A listed name that the layout lacks, or a spare name that it still has, leaves the
    # spare missing, so the checks below fail on it.
    renamed = {name: spare for spare, name in used.items() if name != spare}
    stale = sorted(spare for spare, name in used.items() if name != spare and (spare in components or name not in components))
    for name, spare in renamed.items():
        if spare in components or name not in components:
            continue
        components[spare] = components.pop(name)
        for net, terminals in nets.items():
            nets[net] = [(spare if inst == name else inst, pin) for inst, pin in terminals]

    pin_net = {}
    drivers = {}
    for net, terminals in nets.items():
        for inst, pin in terminals:
            pin_net[(inst, pin)] = net
            if inst == "PIN" or pin in OUTPUTS:
                drivers[net] = (inst, pin)

    listed = {}
    for line in Path(args.groups).read_text().splitlines()[1:]:
        fields = line.split("\t")
        listed[fields[0]] = {"reason": fields[1], "clock": fields[2]}

    # Count by group and kind
    spares = {name: value for name, value in components.items() if name.startswith(PREFIX)}
    groups = collections.defaultdict(lambda: collections.defaultdict(list))
    unnamed = []
    for name in spares:
        match = re.fullmatch(rf"{PREFIX}(g\d+)_(\w+?)(?:_(\d+))?", name)
        if not match or match.group(2) not in table:
            unnamed.append(name)
            continue
        groups[PREFIX + match.group(1)][match.group(2)].append(name)
    report.check("spare names", not unnamed, f"{len(spares)} spare cells, {len(unnamed)} not of the table {unnamed[:3]}")
    report.check("spare groups", set(groups) == set(listed) and groups,
                 f"{len(groups)} groups in the layout, {len(listed)} placed by the stage, "
                 f"missing {sorted(set(listed) - set(groups))[:3]}")
    short = []
    wrong_cell = []
    for group in sorted(listed):
        for kind, row in table.items():
            found = groups[group][kind]
            if len(found) != row["count"]:
                short.append(f"{group} {kind} {len(found)} of {row['count']}")
            wrong_cell += [name for name in found if components[name][0] != row["cell"]]
    per_group = sum(row["count"] for row in table.values())
    report.check("spare mix", not short,
                 f"{len(listed)} groups of {per_group} cells by the table, {len(spares)} in all, "
                 f"{len(short)} counts off {short[:3]}")
    report.check("spare cells", not wrong_cell, f"{len(wrong_cell)} cells not of the table's cell {wrong_cell[:3]}")

    # Ties and open outputs
    bad_ties = []
    driving = []
    for group, kinds in groups.items():
        for kind, names in kinds.items():
            row = table[kind]
            for name in names:
                if name in used:
                    continue
                for (inst, pin), net in ((key, value) for key, value in pin_net.items() if key[0] == name):
                    if pin in SUPPLIES:
                        continue
                    if pin in OUTPUTS:
                        loads = [t for t in nets[net] if t != (inst, pin)]
                        if row["tie"] is not None and loads:
                            driving.append(f"{name}/{pin}")
                        elif row["tie"] is None and not all(t[0].startswith(group + "_") for t in loads):
                            bad_ties.append(f"{net} leaves {group}")
                    elif pin != "CLK" and drivers.get(net) != (f"{group}_{row['tie']}", "H" if "hi" in row["tie"] else "L"):
                        bad_ties.append(f"{name}/{pin}")
    inputs = sum(1 for (inst, pin) in pin_net
                 if inst in spares and inst not in used and pin not in SUPPLIES | OUTPUTS | {"CLK"})
    report.check("spare ties", not bad_ties, f"{inputs} spare inputs on their group's tie nets, {len(bad_ties)} not {bad_ties[:3]}")
    report.check("spare outputs", not driving, f"{len(driving)} spare outputs drive a load {driving[:3]}")

    # Spares that an ECO took
    if used:
        idle = []
        for name in sorted(used):
            outputs = [net for (inst, pin), net in pin_net.items() if inst == name and pin in OUTPUTS]
            if name not in spares or not any(len(nets[net]) > 1 for net in outputs):
                idle.append(name)
        kinds_used = collections.Counter(KIND.fullmatch(name).group(2) for name in used if KIND.fullmatch(name))
        idle = sorted(set(idle) | set(stale))
        report.check("spares used", not idle,
                     f"{len(used)} spares taken by the ECO {dict(sorted(kinds_used.items()))}, "
                     f"{len(renamed) - len(stale)} found under a new name, "
                     f"{len(idle)} missing or driving nothing {idle[:3]}")

    # Clocks
    wrong_clock = []
    flops = 0
    clocks = collections.Counter()
    for group, kinds in groups.items():
        expected = CLOCKS.get(listed.get(group, {}).get("reason"), "clk_core")
        for name in kinds["flop"]:
            flops += 1
            port, gated = clock_source(design, name, pin_net, drivers)
            clocks[port] += 1
            if port != expected or gated or listed[group]["clock"] != expected:
                wrong_clock.append(f"{name} on {port}{' gated' if gated else ''}, expected {expected}")
    report.check("spare clocks", not wrong_clock and flops,
                 f"{flops} spare flops, {dict(clocks)}, {len(wrong_clock)} off {wrong_clock[:3]}")

    # Places
    if args.start:
        start = read_def(args.start)["components"]
        moved = [name for name in spares if start.get(name) != components[name]]
        report.check("spare places", not moved and len(start) and all(n in spares for n in start if n.startswith(PREFIX)),
                     f"{len(moved)} spare cells moved, resized or not fixed since the spare stage {moved[:3]}")
    unfixed = [name for name, value in spares.items() if value[1] not in ("FIXED", "FIRM")]
    report.check("spare fixed", not unfixed, f"{len(unfixed)} spare cells not fixed {unfixed[:3]}")

    # Reach
    centres = []
    for group, kinds in groups.items():
        places = [components[name][2:4] for names in kinds.values() for name in names]
        centres.append((sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places)))
    farthest = 0.0
    where = None
    for name, (master, status, x, y, orient) in components.items():
        if x is None or name.startswith(PREFIX) or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        if master.startswith(("fake", "thermal")):
            continue
        distance = min((math.hypot(x - cx, y - cy) for cx, cy in centres), default=math.inf)
        if distance > farthest:
            farthest, where = distance, (name, x, y)
    report.check("spare reach", farthest <= REACH_UM,
                 f"every cell within {farthest:.1f} um of a group centre (limit {REACH_UM:.0f} um), farthest {where}")

    print(f"SPARES {'PASS' if not report.failed else 'FAIL'} ({report.failed} failed)")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
