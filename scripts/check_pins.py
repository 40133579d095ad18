#!/usr/bin/env python3
"""Pins of a block abstract against a reference pin table.

`table LEF` prints the abstract's pins (name, direction, use, layer and rectangles, with the
edge each signal pin lies on) as the reference table. `compare TABLE LEF` checks that the
abstract has exactly the table's pins, each with the same direction, layer and shapes, so that
names, edges, positions, layers and order all stay. It also checks the outline.
"""
import argparse
import re
import sys


def read_abstract(path):
    size = None
    pins = {}
    name = None
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and name is None:
                size = (words[1], words[3])
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = {"direction": "", "use": "", "shapes": []}
            elif name is not None and words[0] == "DIRECTION":
                pins[name]["direction"] = words[1]
            elif name is not None and words[0] == "USE":
                pins[name]["use"] = words[1]
            elif name is not None and words[0] == "LAYER":
                layer = words[1]
            elif name is not None and words[0] == "RECT":
                pins[name]["shapes"].append((layer, *words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return size, pins


def edge_of(shapes, size):
    width, height = float(size[0]), float(size[1])
    layer, x0, y0, x1, y1 = shapes[0]
    x0, y0, x1, y1 = map(float, (x0, y0, x1, y1))
    if x0 <= 0.0:
        return "west"
    if x1 >= width:
        return "east"
    if y0 <= 0.0:
        return "south"
    if y1 >= height:
        return "north"
    return "inside"


def table(args):
    size, pins = read_abstract(args.lef)
    if size is None or not pins:
        raise SystemExit(f"no outline or pins in {args.lef}")
    print(f"# Pin table of {args.lef}, written by scripts/check_pins.py table")
    print(f"outline\t{size[0]}\t{size[1]}")
    for name in sorted(pins):
        pin = pins[name]
        edge = edge_of(pin["shapes"], size) if pin["use"] == "SIGNAL" else "-"
        shapes = ";".join(" ".join(shape) for shape in pin["shapes"])
        print(f"pin\t{name}\t{pin['direction']}\t{pin['use']}\t{edge}\t{shapes}")
    return 0


def compare(args):
    reference = {}
    outline = None
    with open(args.table) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "outline":
                outline = (fields[1], fields[2])
            elif fields[0] == "pin" and len(fields) == 6:
                reference[fields[1]] = fields[2:]
            else:
                print(f"FAIL table line not read: {line.rstrip()}")
                return 1
    if outline is None or not reference:
        print("FAIL table has no outline or pins")
        return 1
    size, pins = read_abstract(args.lef)
    failed = 0
    if size != outline:
        print(f"FAIL outline {size} against {outline}")
        failed += 1
    missing = sorted(set(reference) - set(pins))
    added = sorted(set(pins) - set(reference))
    for name in missing:
        print(f"FAIL pin {name} missing")
    for name in added:
        print(f"FAIL pin {name} not in the reference")
    failed += len(missing) + len(added)
    changed = 0
    for name in sorted(set(reference) & set(pins)):
        pin = pins[name]
        edge = edge_of(pin["shapes"], size) if pin["use"] == "SIGNAL" and size else "-"
        shapes = ";".join(" ".join(shape) for shape in pin["shapes"])
        if [pin["direction"], pin["use"], edge, shapes] != reference[name]:
            if changed < 20:
                print(f"FAIL pin {name}: {pin['direction']} {pin['use']} {edge} {shapes} "
                      f"against {' '.join(reference[name])}")
            changed += 1
    failed += changed
    signals = sum(1 for fields in reference.values() if fields[1] == "SIGNAL")
    print(f"{len(reference)} pins in the reference ({signals} signal), {len(pins)} in the abstract, "
          f"{changed} changed, {len(missing)} missing, {len(added)} added")
    print("PINS FAIL" if failed else "PINS PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    table_parser = commands.add_parser("table")
    table_parser.add_argument("lef")
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("table")
    compare_parser.add_argument("lef")
    args = parser.parse_args()
    return table(args) if args.command == "table" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
