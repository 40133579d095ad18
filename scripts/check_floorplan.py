#!/usr/bin/env python3
"""Holds a placed Greenshank-PAU DEF and the layout scripts to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

UTILISATION_TARGET = 62.0
UTILISATION_TOLERANCE = 2.0
ASPECT = 1.3
SENSOR_CENTRE = (0.60, 0.35)
SENSOR_TOLERANCE_UM = 0.5
KEEPOUT_UM = 6.0
SCAN_CHAINS = 16
SPARE_PREFIX = "spare_"
FILL_PREFIXES = ("FILLER", "DECAP")

WEST = ("fab_",)
EAST = ("mem_",)
SOUTH = ("cfg_", "ts_alarm", "clk_", "rst_", "scan_")
NORTH_DATA = ("fab_req_data", "mem_req_data")
SOUTH_DATA = ("fab_cpl_data", "mem_rsp_data")


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die

    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = (master, status, float(x) / units, float(y) / units, orient)
        elif re.search(r"-\s+\S+\s+\S+", statement):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", statement).groups()
            components[name] = (master, "UNPLACED", None, None, None)
    design["components"] = components

    pins = {}
    for statement in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        layer = re.search(r"LAYER (\S+)", statement)
        place = re.search(r"(PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement)
        if name and layer and place:
            pins[name.group(1)] = (layer.group(1), float(place.group(2)) / units, float(place.group(3)) / units)
    design["pins"] = pins

    nets = {}
    for statement in section(text, "NETS").split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        if not name:
            continue
        body = statement.split("+")[0]
        nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        if re.search(r"(ROUTED|NEW)\s+M[89]\b", statement):
            nets[name.group(1)].append(("__wire__", "M8/M9"))
    design["nets"] = nets

    blockages = []
    for statement in section(text, "BLOCKAGES").split(";"):
        rect = re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
        if not rect:
            continue
        box = [float(v) / units for v in rect.groups()]
        layer = re.search(r"LAYER (\S+)", statement)
        kind = layer.group(1) if layer else ("PLACEMENT" if "PLACEMENT" in statement else "")
        blockages.append((kind, box))
    design["blockages"] = blockages

    design["tracks"] = [(axis, int(start), int(count), int(step), layer)
                        for axis, start, count, step, layer in
                        re.findall(r"^TRACKS (\w) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M)]
    design["units"] = units
    return design


def box_of(component, sizes):
    master, _, x, y, orient = component
    width, height, _ = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def overlaps(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def covers(outer, inner, slack=0.0):
    return (outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + slack + 1e-6
            and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6)


def check_outline(design, sizes, report):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    report.check("outline", abs(height / width - ASPECT) <= 0.27 / width,
                 f"{width:.2f} x {height:.2f} um, height {height / width:.3f} times the width")

    cells = macros = 0.0
    unknown = set()
    for name, component in design["components"].items():
        master = component[0]
        if master not in sizes:
            unknown.add(master)
            continue
        if master.startswith(FILL_PREFIXES):
            continue
        width_um, height_um, kind = sizes[master]
        if kind == "BLOCK":
            macros += width_um * height_um
        else:
            cells += width_um * height_um
    report.check("masters", not unknown, f"{len(unknown)} masters without a LEF size {sorted(unknown)[:5]}")
    utilisation = 100.0 * (cells + macros) / (width * height)
    report.check("utilisation", abs(utilisation - UTILISATION_TARGET) <= UTILISATION_TOLERANCE,
                 f"{utilisation:.1f}% (cells {cells:.0f} um2, macros {macros:.0f} um2), "
                 f"target {UTILISATION_TARGET:.0f}% within {UTILISATION_TOLERANCE:.0f} points")

    unplaced = [name for name, component in design["components"].items() if component[1] == "UNPLACED"]
    report.check("placed", not unplaced, f"{len(unplaced)} components unplaced {unplaced[:3]}")


def check_sensor(design, sizes, report):
    x0, y0, x1, y1 = design["die"]
    sensors = [(name, c) for name, c in design["components"].items() if c[0] == "thermal_sensor"]
    if len(sensors) != 1:
        report.check("sensor", False, f"{len(sensors)} sensor instances")
        return
    name, sensor = sensors[0]
    box = box_of(sensor, sizes)
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    target = (x0 + SENSOR_CENTRE[0] * (x1 - x0), y0 + SENSOR_CENTRE[1] * (y1 - y0))
    error = max(abs(centre[0] - target[0]), abs(centre[1] - target[1]))
    report.check("sensor centre", error <= SENSOR_TOLERANCE_UM and sensor[4] == "N",
                 f"({centre[0]:.2f}, {centre[1]:.2f}) against ({target[0]:.2f}, {target[1]:.2f}), "
                 f"orientation {sensor[4]}")

    keepout = [box[0] - KEEPOUT_UM, box[1] - KEEPOUT_UM, box[2] + KEEPOUT_UM, box[3] + KEEPOUT_UM]
    intruders = [other for other, c in design["components"].items()
                 if other != name and c[2] is not None and c[0] in sizes and overlaps(box_of(c, sizes), keepout)]
    report.check("sensor keep-out", not intruders,
                 f"{len(intruders)} instances within {KEEPOUT_UM:.0f} um of the sensor {intruders[:3]}")
    blocked = any(kind == "PLACEMENT" and covers(rect, keepout) for kind, rect in design["blockages"])
    report.check("keep-out blockage", blocked, "placement blockage over the sensor and its keep-out")

    # The M5 blockage may start above the sensor's own pins on its south edge.
    for layer in ("M1", "M2", "M3", "M4", "M5"):
        slack = 0.3 if layer == "M5" else 0.0
        blocked = any(kind == layer and covers(rect, box, slack) for kind, rect in design["blockages"])
        report.check(f"sensor {layer} blockage", blocked, f"routing blockage on {layer} over the sensor")


def check_macros(design, sizes, report):
    macros = [(name, c) for name, c in design["components"].items()
              if c[0] in sizes and sizes[c[0]][2] == "BLOCK"]
    wrong = [f"{name} {c[4]}" for name, c in macros if c[4] not in ("N", "FN")]
    loose = [name for name, c in macros if c[1] not in ("FIXED", "FIRM")]
    report.check("macro orientation", macros and not wrong,
                 f"{len(macros)} macros, {len(wrong)} not R0 or MY {wrong[:3]}")
    report.check("macro status", not loose, f"{len(loose)} macros not fixed {loose[:3]}")
    boxes = [(name, box_of(c, sizes)) for name, c in macros]
    x0, y0, x1, y1 = design["die"]
    outside = [name for name, box in boxes if not covers([x0, y0, x1, y1], box)]
    clashes = [(a, b) for i, (a, box_a) in enumerate(boxes) for b, box_b in boxes[i + 1:] if overlaps(box_a, box_b)]
    report.check("macro overlap", not outside and not clashes,
                 f"{len(outside)} outside the die, {len(clashes)} overlapping pairs {clashes[:2]}")


def bit_order(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def check_pins(design, report):
    x0, y0, x1, y1 = design["die"]
    pins = design["pins"]
    misplaced = []
    for name, (layer, x, y) in pins.items():
        if name.startswith(WEST):
            ok = abs(x - x0) < 0.1
        elif name.startswith(EAST):
            ok = abs(x - x1) < 0.1
        elif name.startswith(SOUTH):
            ok = abs(y - y0) < 0.1
        else:
            continue
        if not ok:
            misplaced.append(name)
    signal = [n for n in pins if n.startswith(WEST + EAST + SOUTH)]
    report.check("pin sides", signal and not misplaced,
                 f"{len(signal)} pins, {len(misplaced)} on the wrong edge {misplaced[:3]}")

    middle = (y0 + y1) / 2
    for field in NORTH_DATA + SOUTH_DATA:
        bits = sorted((n for n in pins if n.startswith(field + "[")), key=bit_order)
        if not bits:
            report.check(f"{field} pins", False, "no pins")
            continue
        ys = [pins[n][2] for n in bits]
        in_half = all(y > middle for y in ys) if field in NORTH_DATA else all(y < middle for y in ys)
        layers = [pins[n][0] for n in bits]
        alternate = set(layers) <= {"M4", "M6"} and all(a != b for a, b in zip(layers, layers[1:]))
        report.check(f"{field} pins", in_half and alternate,
                     f"{len(bits)} bits between y {min(ys):.1f} and {max(ys):.1f}, "
                     f"{'alternating M4 and M6' if alternate else 'not alternating M4 and M6'}")


def check_scan(design, report, used_spares=None):
    nets = design["nets"]
    components = design["components"]
    pin_net = {}
    for net, terminals in nets.items():
        for inst, pin in terminals:
            pin_net[(inst, pin)] = net

    def reached(net, chain):
        # Scan inputs and the scan output behind repair buffers and inverters
        flops, out, todo, visited = [], False, [net], set()
        while todo:
            current = todo.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN" and pin == f"scan_out[{chain}]":
                    out = True
                elif pin == "SI":
                    flops.append(inst)
                elif pin == "A" and components.get(inst, ("",))[0].startswith(("BUF", "INV", "HB", "CKINVDC")):
                    todo.append(pin_net.get((inst, "Y")))
        return flops, out

    seen = set()
    lengths = []
    broken = []
    for chain in range(SCAN_CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        ended = False
        while net is not None and length <= len(components):
            flops, out = reached(net, chain)
            if out and not flops:
                ended = True
                break
            if len(flops) != 1 or flops[0] in seen:
                break
            seen.add(flops[0])
            length += 1
            net = pin_net.get((flops[0], "QN"))
        lengths.append(length)
        if not ended or length == 0:
            broken.append(chain)
    # Spare flops stay out of the chains and of the count, and none may be stitched.
    # Spare flops that an ECO took are functional flops and belong in a chain, under the name that
    # the ECO's list gives them.
    used = set((used_spares or {}).values())
    scan_flops = [n for n, c in components.items()
                  if c[0].startswith("SDFH") and (not n.startswith(SPARE_PREFIX) or n in used)]
    spare_flops = [n for n, c in components.items()
                   if c[0].startswith("SDFH") and n.startswith(SPARE_PREFIX) and n not in used]
    plain_flops = [n for n, c in components.items() if c[0].startswith(("DFFHQN", "DFFLQN", "DFFHQx"))]
    stitched_spares = [n for n in spare_flops if n in seen]
    report.check("scan chains", not broken and len(seen) == len(scan_flops) + len(stitched_spares) and scan_flops,
                 f"{SCAN_CHAINS - len(broken)} of {SCAN_CHAINS} chains run from scan_in to scan_out, "
                 f"{len(seen) - len(stitched_spares)} of {len(scan_flops)} scan flops stitched, "
                 f"lengths {min(lengths)} to {max(lengths)}")
    report.check("spare flops", not stitched_spares,
                 f"{len(spare_flops)} spare flops left out, {len(stitched_spares)} in a chain {stitched_spares[:3]}")
    report.check("scan flops", not plain_flops, f"{len(plain_flops)} flops without scan {plain_flops[:3]}")
    if used_spares:
        listed_flops = {spare: name for spare, name in used_spares.items() if "_flop_" in spare}
        absent = sorted(name for name in listed_flops.values() if name not in components)
        loose = sorted(name for name in listed_flops.values() if name in components and name not in seen)
        renamed = sum(1 for spare, name in listed_flops.items() if name != spare)
        report.check("used spare flops", not absent and not loose,
                     f"{len(listed_flops)} spare flops taken by the ECO, {renamed} under a new name, "
                     f"{len(absent)} not in the layout {absent[:3]}, {len(loose)} out of the chains {loose[:3]}")


def check_layers(design, flow_dir, report):
    settings = []
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        settings += re.findall(r"set_routing_layers\s+.*?-signal\s+(M\d)-(M\d)", open(path).read())
    ok = bool(settings) and all(int(low[1]) >= 1 and high == "M7" for low, high in settings)
    report.check("routing layers", ok, f"signal layers in the scripts {['-'.join(s) for s in settings]}")

    pitch = int(round(0.064 * design["units"]))
    m7 = [t for t in design["tracks"] if t[4] == "M7" and t[0] == "X"]
    offsets = sorted(t[1] % (3 * pitch) for t in m7)
    reserved = (len(m7) == 2 and all(t[3] == 3 * pitch for t in m7) and offsets[1] - offsets[0] == pitch)
    report.check("M7 reservation", reserved,
                 f"M7 tracks {[(t[1], t[3]) for t in m7]}, every third track left to chip routes")

    top = [net for net, terminals in design["nets"].items() if ("__wire__", "M8/M9") in terminals]
    report.check("supply layers", not top, f"{len(top)} signal nets wired on M8 or M9 {top[:3]}")


def read_used(path):
    """Spare cells taken by an ECO, from the spare name in the first column to the instance name in
    the sixth (the stage's spares_used.tsv), header aside. Without a sixth column a spare keeps its name."""
    if path is None:
        return {}
    names = {}
    for line in open(path).read().splitlines()[1:]:
        fields = line.split("\t")
        name = fields[0]
        if not name.startswith(SPARE_PREFIX):
            sys.exit(f"{path}: not a spare cell: {line}")
        names[name] = fields[5] if len(fields) > 5 and fields[5] else name
    if not names:
        sys.exit(f"{path} lists no spare cell")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--flow", default=os.path.join(os.path.dirname(__file__), "..", "flow"))
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("--used", help="spare cells that an ECO took, one a line in the first column (the stage's spares_used.tsv)")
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

    report = Report()
    check_outline(design, sizes, report)
    check_sensor(design, sizes, report)
    check_macros(design, sizes, report)
    check_pins(design, report)
    check_scan(design, report, read_used(args.used))
    check_layers(design, args.flow, report)
    print(f"{'FLOORPLAN FAIL' if report.failed else 'FLOORPLAN PASS'} ({report.failed} failed)")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
