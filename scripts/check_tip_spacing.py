#!/usr/bin/env python3
"""Measures the gaps at short edges on M1 to M3 of a GDS against the kit's edge-length spacing rules."""

import argparse
import re
import sys

import klayout.db as db

# Layer numbers of the platform's layer map
LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}

# The kit's cells and macros; gaps wholly inside or between them are the kit's own
LIBRARY_CELLS = re.compile(r"_ASAP7_75t_|^fakeram|^fakeregfile|^thermal_sensor")

SHORT_NM = 36
NARROW_NM = 24
WIDEST_LIMIT_NM = 31
SHOWN = 20


def limit_nm(first, second):
    """The spacing that the design rule manual asks between two edges of these lengths (rules S.2 to S.5)."""
    shorter, longer = sorted((first, second))
    if longer > SHORT_NM:
        return "S.2", 25
    if shorter >= NARROW_NM:
        return "S.3", 27
    if longer < NARROW_NM:
        return "S.4", 31
    return "S.5", 31


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", default="greenshank_pau")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL tip spacing: cannot read {args.gds}: {error}")
        return 1
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL tip spacing: {args.gds} has no cell {args.top}")
        return 1
    nm = 0.001 / layout.dbu
    library = [cell.cell_index() for cell in layout.each_cell() if LIBRARY_CELLS.search(cell.name)]

    failed = False
    for name, (number, datatype) in LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            print(f"FAIL {name}: no shapes on layer {number}/{datatype}")
            failed = True
            continue
        metal = db.Region(top.begin_shapes_rec(index))
        metal.merge()

        # Shapes drawn by the layout: wires, vias' landings and the grid, outside the kit's cells
        search = top.begin_shapes_rec(index)
        search.unselect_cells(library)
        own = db.Region(search)
        if metal.is_empty():
            print(f"FAIL {name}: no shapes on layer {number}/{datatype}")
            failed = True
            continue

        # Every facing pair closer than the widest limit, with whole edges so their lengths are the polygons'
        pairs = metal.space_check(round(WIDEST_LIMIT_NM * nm), True, db.Metrics.Projection)
        pairs = pairs.with_length(0, round(SHORT_NM * nm) + 1, False).interacting(own.sized(1))
        faults = {}
        measured = 0
        for pair in pairs.each():
            measured += 1
            short, other = sorted((pair.first, pair.second), key=lambda edge: edge.length())
            if short.length() / nm > SHORT_NM:
                continue
            rule, limit = limit_nm(short.length() / nm, other.length() / nm)
            gap = pair.distance() / nm
            if gap < limit - 0.01:
                faults[(short.p1.x, short.p1.y, short.p2.x, short.p2.y)] = (f"{name}.{rule}", gap, limit, short, other)
        print(f"{'FAIL' if faults else 'PASS'} {name}: {len(faults)} short edges closer than the rule to another edge, "
              f"among {measured} facing pairs within {WIDEST_LIMIT_NM} nm with a short edge that touch the layout's "
              f"own shapes")
        for rule, gap, limit, short, other in sorted(faults.values(), key=lambda fault: fault[1])[:SHOWN]:
            middle = short.bbox().center()
            print(f"  {rule} gap {gap:.1f} nm < {limit} nm from a {short.length() / nm:.0f} nm edge at "
                  f"({middle.x * layout.dbu:.3f}, {middle.y * layout.dbu:.3f}) um to a {other.length() / nm:.0f} nm edge")
        failed = failed or bool(faults)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
