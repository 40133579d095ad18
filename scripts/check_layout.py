#!/usr/bin/env python3
"""Holds a routed Greenshank-PAU DEF to the targets that sign-off does not measure."""

import argparse
import glob
import os
import re
import sys

from check_floorplan import KEEPOUT_UM, Report, box_of, overlaps, read_def, read_lef_sizes, section

SLVT_SHARE = 28.0
UTILISATION_TARGET = 62.0
UTILISATION_TOLERANCE = 2.0
M7_PITCH_UM = 0.064
M7_FIRST_TRACK_UM = 0.016
SENSOR_LAYERS = ("M1", "M2", "M3", "M4", "M5")
UNCOUNTED = ("FILLER", "DECAP", "TAPCELL")


def signal_wires(text, units):
    """Every routed segment of a signal net, as (net, layer, x0, y0, x1, y1) in um."""
    wires = []
    for statement in section(text, "NETS").split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        if not name:
            continue
        for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)((?:\s+\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\))+)",
                                        statement):
            coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            previous = None
            for x, y in coordinates:
                if previous is None:
                    current = (float(x), float(y))
                else:
                    current = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                    wires.append((name.group(1), layer, *[v / units for v in (*previous, *current)]))
                previous = current
    return wires


def check_cells(design, sizes, report):
    cells = [c for c in design["components"].values()
             if c[0] in sizes and sizes[c[0]][2] != "BLOCK" and not c[0].startswith(UNCOUNTED)]
    slvt = [c for c in cells if c[0].endswith("_SL")]
    share = 100.0 * len(slvt) / len(cells) if cells else 100.0
    report.check("SLVT share", cells and share <= SLVT_SHARE,
                 f"{len(slvt)} of {len(cells)} cells, {share:.1f}% against {SLVT_SHARE:.0f}%")

    x0, y0, x1, y1 = design["die"]
    area = 0.0
    for component in design["components"].values():
        master = component[0]
        if master in sizes and not master.startswith(("FILLER", "DECAP")):
            area += sizes[master][0] * sizes[master][1]
    utilisation = 100.0 * area / ((x1 - x0) * (y1 - y0))
    report.check("utilisation", abs(utilisation - UTILISATION_TARGET) <= UTILISATION_TOLERANCE,
                 f"{utilisation:.1f}% of the core in cells, taps and macros, "
                 f"target {UTILISATION_TARGET:.0f}% within {UTILISATION_TOLERANCE:.0f} points")


def crosses(wire, box):
    """True where a segment, or a point of it, lies strictly inside the box."""
    x0, y0, x1, y1 = min(wire[0], wire[2]), min(wire[1], wire[3]), max(wire[0], wire[2]), max(wire[1], wire[3])
    return x0 < box[2] and x1 > box[0] and y0 < box[3] and y1 > box[1]


def check_m7(wires, report):
    # Tracks 0 and 1 of every three are the block's; track 2 is left to chip routes.
    on_reserved = []
    counted = 0
    for net, layer, wx0, wy0, wx1, wy1 in wires:
        if layer != "M7":
            continue
        counted += 1
        first = int((min(wx0, wx1) - M7_FIRST_TRACK_UM) / M7_PITCH_UM) - 1
        last = int((max(wx0, wx1) - M7_FIRST_TRACK_UM) / M7_PITCH_UM) + 1
        for track in range(first, last + 1):
            if track % 3 != 2:
                continue
            x = M7_FIRST_TRACK_UM + track * M7_PITCH_UM
            if min(wx0, wx1) - 0.016 < x < max(wx0, wx1) + 0.016:
                on_reserved.append(f"{net} at x {x:.3f}")
                break
    report.check("M7 reservation", not on_reserved,
                 f"{counted} M7 wires, {len(on_reserved)} on or across the reserved tracks {on_reserved[:3]}")


def check_sensor(design, sizes, wires, report):
    sensors = [(name, c) for name, c in design["components"].items() if c[0] == "thermal_sensor"]
    if len(sensors) != 1:
        report.check("sensor", False, f"{len(sensors)} sensor instances")
        return
    name, sensor = sensors[0]
    box = box_of(sensor, sizes)
    keepout = [box[0] - KEEPOUT_UM, box[1] - KEEPOUT_UM, box[2] + KEEPOUT_UM, box[3] + KEEPOUT_UM]
    intruders = [other for other, c in design["components"].items()
                 if other != name and c[2] is not None and c[0] in sizes and overlaps(box_of(c, sizes), keepout)]
    report.check("sensor keep-out cells", not intruders,
                 f"{len(intruders)} instances within {KEEPOUT_UM:.0f} um of the sensor {intruders[:3]}")

    # Wires that only reach the sensor's own pins at its south edge are its connections, not crossings.
    inner = [box[0], box[1] + 0.3, box[2], box[3]]
    crossing = [f"{net} on {layer}" for net, layer, wx0, wy0, wx1, wy1 in wires
                if layer in SENSOR_LAYERS and crosses((wx0, wy0, wx1, wy1), inner)]
    report.check("sensor M1 to M5", not crossing,
                 f"{len(crossing)} signal wires on M1 to M5 over the sensor {crossing[:3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="*", default=None)
    args = parser.parse_args()

    lefs = args.lef
    if lefs is None:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lefs = (glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
                + [os.path.join(platform, f"{m}.lef") for m in
                   ("fakeram7_256x34", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")]
                + [os.path.join(os.path.dirname(__file__), "..", "views", "thermal_sensor.lef")])
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    wires = signal_wires(open(args.def_file).read(), design["units"])

    report = Report()
    report.check("routed", bool(wires), f"{len(wires)} signal wire segments")
    check_cells(design, sizes, report)
    check_m7(wires, report)
    check_sensor(design, sizes, wires, report)
    print(f"{'LAYOUT FAIL' if report.failed else 'LAYOUT PASS'} ({report.failed} failed)")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
