#!/usr/bin/env python3
"""Holds the block's LEF abstract to the M7 reservation and to the routed DEF's M7 shapes."""

import argparse
import glob
import os
import re
import sys

from check_floorplan import Report

LAYER = "M7"
FIRST_TRACK_UM = 0.016
TRACKS_PER_GROUP = 3
RESERVED_INDEX = 2
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class Unparsed(Exception):
    pass


def to_dbu(value, units):
    return round(float(value) * units)


def orient_offset(orientation, x, y):
    """A shape's point turned about its own origin, as DEF orients vias."""
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orientation]


def oriented(rect, orientation):
    x0, y0 = orient_offset(orientation, rect[0], rect[1])
    x1, y1 = orient_offset(orientation, rect[2], rect[3])
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def placed(rect, orientation, width, height, x, y):
    """A master's shape placed at (x, y) in a DEF orientation, for a master of width by height."""
    def point(px, py):
        return {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
                "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px)}[orientation]
    x0, y0 = point(rect[0], rect[1])
    x1, y1 = point(rect[2], rect[3])
    return (x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1))


# Technology

def read_tech(path, units):
    text = open(path).read()
    body = re.search(rf"^LAYER {LAYER}\s*$(.*?)^END {LAYER}\s*$", text, re.S | re.M).group(1)
    rules = {"width": to_dbu(re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M).group(1), units),
             "pitch": to_dbu(re.search(r"^\s*PITCH\s+([\d.]+)\s*;", body, re.M).group(1), units)}
    spacing = to_dbu(re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M).group(1), units)
    rows = [(0, spacing)]
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)\s+(WIDTH.*?);", body, re.S)
    if table:
        if len(table.group(1).split()) != 1:
            raise Unparsed(f"{path}: {LAYER} spacing table with several run lengths")
        rows = [(to_dbu(w, units), to_dbu(s, units))
                for w, s in re.findall(r"WIDTH\s+([\d.]+)\s+([\d.]+)", table.group(2))]
    rules["rows"] = rows
    vias = {}
    for name, via_body in re.findall(r"^VIA (\S+).*?$(.*?)^END \1", text, re.S | re.M):
        vias[name] = via_rects(via_body, units)
    return rules, vias


def via_rects(body, units):
    rects = []
    layer = None
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer == LAYER:
            rects.append(tuple(to_dbu(v, units) for v in words[-4:]))
    return rects


def spacing_for(rules, width):
    """Spacing that a shape of this width asks of its neighbours on the layer."""
    spacing = rules["rows"][0][1]
    for row_width, row_spacing in rules["rows"]:
        if width > row_width or row_width == 0:
            spacing = row_spacing
    return spacing


# Abstract

def read_abstract(path, units):
    abstract = {"obstructions": [], "pins": [], "origin": (0, 0), "size": None, "macro": None}
    context = None
    layer = None
    options = {}
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        for statement in [s.strip() for s in line.split(";") if s.strip()]:
            words = statement.split()
            keyword = words[0]
            if keyword == "MACRO":
                abstract["macro"] = words[1]
            elif keyword == "SIZE" and context is None:
                abstract["size"] = (to_dbu(words[1], units), to_dbu(words[3], units))
            elif keyword == "ORIGIN" and context is None:
                abstract["origin"] = (to_dbu(words[1], units), to_dbu(words[2], units))
            elif keyword == "OBS":
                context, layer = "obstructions", None
            elif keyword == "PORT":
                context, layer = "pins", None
            elif keyword == "END" and context is not None:
                context = None
            elif keyword == "LAYER" and context is not None:
                layer = words[1]
                options = dict(zip(words[2::2], [to_dbu(v, units) for v in words[3::2]]))
                if set(options) - {"SPACING", "DESIGNRULEWIDTH"}:
                    raise Unparsed(f"{path}:{number}: {statement}")
            elif keyword == "RECT" and context is not None:
                if layer == LAYER:
                    values = words[3:] if words[1] == "MASK" else words[1:]
                    abstract[context].append((tuple(to_dbu(v, units) for v in values), dict(options)))
            elif keyword in ("POLYGON", "VIA") and context is not None:
                if layer == LAYER or keyword == "VIA":
                    raise Unparsed(f"{path}:{number}: {statement}")
            elif context is not None and keyword not in ("WIDTH", "CLASS"):
                raise Unparsed(f"{path}:{number}: {statement}")
    if abstract["macro"] is None or abstract["size"] is None:
        raise Unparsed(f"{path}: no macro with a size")
    return abstract


# Routed DEF

def read_def_shapes(path, tech_vias, rules, masters):
    """The layer's shapes in the routed DEF, by kind, as integer rectangles."""
    shapes = {"wires": [], "via landings": [], "patches": [], "supply wires": [], "pins": [], "cells": [], "fill": []}
    design = {"vias": dict(tech_vias), "rules": {}, "masters_placed": 0,
              "layer_vias": {name for name, rects in tech_vias.items() if rects}}
    section = None
    statement = []
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(v) for v in re.findall(r"-?\d+", line)]
                    design["die"] = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                else:
                    match = re.match(r"(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|SPECIALNETS|NETS|FILLS) \d+ ;", line)
                    if match:
                        section = match.group(1)
                continue
            if line.startswith(f"END {section}"):
                section = None
                continue
            if section == "COMPONENTS" and not masters:
                continue
            statement.append(line)
            if not line.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "VIAS":
                read_via(text, design)
            elif section == "NONDEFAULTRULES":
                match = re.match(r"-\s+(\S+)", text)
                width = re.search(rf"\+ LAYER {LAYER} WIDTH (\d+)", text)
                if match and width:
                    design["rules"][match.group(1)] = int(width.group(1))
            elif section == "COMPONENTS":
                read_component(text, masters, shapes, design)
            elif section == "PINS":
                read_pin(text, shapes, design)
            elif section == "FILLS":
                if re.search(rf"\bLAYER {LAYER}\b", text):
                    if "POLYGON" in text:
                        raise Unparsed(f"{path}: fill polygon on {LAYER}")
                    for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                        x0, y0, x1, y1 = map(int, rect)
                        shapes["fill"].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif section in ("NETS", "SPECIALNETS"):
                if LAYER in text or any(name in text for name in design["layer_vias"]):
                    read_net(text, section == "SPECIALNETS", shapes, design, rules)
        if section is not None or statement:
            raise Unparsed(f"{path}: ends inside {section}")
    return shapes, design


def read_via(text, design):
    match = re.match(r"-\s+(\S+)", text)
    if not match:
        return
    name = match.group(1)
    rects = [tuple(map(int, r)) for r in re.findall(
        rf"\+ RECT {LAYER}\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
    if "+ POLYGON" in text and re.search(rf"\+ POLYGON {LAYER}\b", text):
        raise Unparsed(f"via {name}: polygon on {LAYER}")
    layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", text)
    if layers and LAYER in layers.groups():
        value = {key: [int(v) for v in re.search(rf"\+ {key}((?:\s+-?\d+)+)", text).group(1).split()]
                 for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE")}
        rows, columns = (int(v) for v in re.search(r"\+ ROWCOL (\d+) (\d+)", text).groups()) \
            if "+ ROWCOL" in text else (1, 1)
        origin = [int(v) for v in re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", text).groups()] \
            if "+ ORIGIN" in text else [0, 0]
        offset = [int(v) for v in re.search(r"\+ OFFSET((?:\s+-?\d+){4})", text).group(1).split()] \
            if "+ OFFSET" in text else [0, 0, 0, 0]
        half_width = (columns * value["CUTSIZE"][0] + (columns - 1) * value["CUTSPACING"][0]) / 2
        half_height = (rows * value["CUTSIZE"][1] + (rows - 1) * value["CUTSPACING"][1]) / 2
        side = 0 if layers.group(1) == LAYER else 1
        enclosure = value["ENCLOSURE"][2 * side:2 * side + 2]
        shift = offset[2 * side:2 * side + 2]
        rects.append((round(origin[0] + shift[0] - half_width - enclosure[0]),
                      round(origin[1] + shift[1] - half_height - enclosure[1]),
                      round(origin[0] + shift[0] + half_width + enclosure[0]),
                      round(origin[1] + shift[1] + half_height + enclosure[1])))
    design["vias"][name] = rects
    if rects:
        design["layer_vias"].add(name)


def read_component(text, masters, shapes, design):
    match = re.match(r"-\s+\S+\s+(\S+)", text)
    if not match or match.group(1) not in masters:
        return
    width, height, rects = masters[match.group(1)]
    place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
    if not place:
        return
    x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
    design["masters_placed"] += 1
    shapes["cells"].extend(placed(rect, orientation, width, height, x, y) for rect in rects)


def read_pin(text, shapes, design):
    if not re.search(r"\b(LAYER|POLYGON|VIA) ", text):
        return
    for port in re.split(r"\+ PORT", text):
        if re.search(rf"\+ POLYGON {LAYER}\b", port) or "+ VIA " in port:
            raise Unparsed(f"pin {text.split()[1]}: polygon or via in a port")
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
        for rect in re.findall(rf"\+ LAYER {LAYER}(?:\s+\+\s+\w+\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                               rf"\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
            if not place:
                raise Unparsed(f"pin {text.split()[1]}: {LAYER} shape without a placement")
            box = oriented(tuple(map(int, rect)), place.group(3))
            x, y = int(place.group(1)), int(place.group(2))
            shapes["pins"].append((box[0] + x, box[1] + y, box[2] + x, box[3] + y))


def read_net(text, special, shapes, design, rules):
    tokens = re.findall(r"[()]|[^\s()]+", text)
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
    default_width = design["rules"].get(rule.group(1), rules["width"]) if rule and not special else rules["width"]
    wires = shapes["supply wires"] if special else shapes["wires"]
    index = 0
    count = len(tokens)

    def point(at):
        """A routing point ( x y [ext] ) at the index; returns the values and the next index."""
        end = tokens.index(")", at)
        return tokens[at + 1:end], end + 1

    while index < count:
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD", "NOSHIELD") and index + 1 < count:
            index += 1
            if token == "SHIELD":
                index += 1
            layer = tokens[index]
            index += 1
            width = default_width
            if special:
                width = int(tokens[index])
                index += 1
            while index < count:
                if tokens[index] == "TAPER":
                    index += 1
                elif tokens[index] in ("TAPERRULE", "STYLE"):
                    index += 2
                elif tokens[index] == "+" and index + 1 < count and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                else:
                    break
            previous = None
            while index < count:
                token = tokens[index]
                if token == "(":
                    values, index = point(index)
                    if previous is None:
                        x, y = int(values[0]), int(values[1])
                        extension = int(values[2]) if len(values) > 2 else None
                        previous = (x, y, extension)
                        continue
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) > 2 else None
                    if layer == LAYER and width > 0:
                        wires.append(segment(previous, (x, y, extension), width))
                    previous = (x, y, extension)
                elif token == "MASK":
                    index += 2
                elif token == "RECT":
                    values, index = point(index + 1)
                    if layer == LAYER and previous is not None:
                        dx0, dy0, dx1, dy1 = map(int, values)
                        shapes["patches"].append((previous[0] + dx0, previous[1] + dy0,
                                                  previous[0] + dx1, previous[1] + dy1))
                elif token == "VIRTUAL":
                    values, index = point(index + 1)
                    previous = (int(values[0]) if values[0] != "*" else previous[0],
                                int(values[1]) if values[1] != "*" else previous[1], None)
                elif token in ("NEW", "+", ";") or token in ("ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD"):
                    break
                else:
                    index = place_via(tokens, index, previous, shapes, design)
            continue
        if token == "+" and index + 1 < count and tokens[index + 1] in ("RECT", "POLYGON", "VIA") and special:
            kind = tokens[index + 1]
            if kind == "POLYGON" and tokens[index + 2] == LAYER:
                raise Unparsed(f"net {tokens[1]}: polygon on {LAYER}")
            if kind == "RECT" and tokens[index + 2] == LAYER:
                first, after = point(index + 3)
                second, after = point(after)
                x0, y0, x1, y1 = int(first[0]), int(first[1]), int(second[0]), int(second[1])
                shapes["supply wires"].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            if kind == "VIA" and design["vias"].get(tokens[index + 2]):
                raise Unparsed(f"net {tokens[1]}: via statement with {LAYER} shapes")
        index += 1


def segment(start, end, width):
    half = width // 2
    if start[0] != end[0] and start[1] != end[1]:
        raise Unparsed(f"diagonal {LAYER} wire at {start[:2]}")
    # Wires run past their ends by half their width unless the DEF gives an extension. Supply
    # wires are taken the same way, which can only make them larger.
    start_extension = half if start[2] is None else start[2]
    end_extension = half if end[2] is None else end[2]
    if start[0] == end[0]:
        low, high = sorted([(start[1], start_extension), (end[1], end_extension)])
        return (start[0] - half, low[0] - low[1], start[0] + half, high[0] + high[1])
    low, high = sorted([(start[0], start_extension), (end[0], end_extension)])
    return (low[0] - low[1], start[1] - half, high[0] + high[1], start[1] + half)


def place_via(tokens, index, previous, shapes, design):
    name = tokens[index]
    if name not in design["vias"]:
        raise Unparsed(f"unknown via or keyword {name}")
    index += 1
    orientation = "N"
    if index < len(tokens) and tokens[index] in ORIENTATIONS:
        orientation = tokens[index]
        index += 1
    columns = rows = 1
    step_x = step_y = 0
    if index < len(tokens) and tokens[index] == "DO":
        columns, rows, step_x, step_y = (int(tokens[index + 1]), int(tokens[index + 3]),
                                         int(tokens[index + 5]), int(tokens[index + 6]))
        index += 7
    rects = design["vias"][name]
    if rects and previous is None:
        raise Unparsed(f"via {name} without a point")
    for column in range(columns):
        for row in range(rows):
            x = previous[0] + column * step_x
            y = previous[1] + row * step_y
            for rect in rects:
                box = oriented(rect, orientation)
                shapes["via landings"].append((box[0] + x, box[1] + y, box[2] + x, box[3] + y))
    return index


def read_masters(paths, units):
    """Masters that have shapes on the layer: width, height and their rectangles."""
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            if not re.search(rf"LAYER {LAYER}\b", body):
                continue
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            origin = re.search(r"ORIGIN (-?[\d.]+) (-?[\d.]+)", body)
            shift = (to_dbu(origin.group(1), units), to_dbu(origin.group(2), units)) if origin else (0, 0)
            rects = []
            layer = None
            for statement in body.split(";"):
                words = statement.split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer == LAYER:
                    x0, y0, x1, y1 = (to_dbu(v, units) for v in words[-4:])
                    rects.append((x0 + shift[0], y0 + shift[1], x1 + shift[0], y1 + shift[1]))
                elif words[0] == "POLYGON" and layer == LAYER:
                    raise Unparsed(f"{path}: {name} has a polygon on {LAYER}")
            masters[name] = (to_dbu(size.group(1), units), to_dbu(size.group(2), units), rects)
    return masters


# Checks

def check_reserved(abstract, design, rules, report):
    x0, y0, x1, y1 = design["die"]
    blockers = [(rect, options) for rect, options in abstract["obstructions"] + abstract["pins"]
                if rect[3] > y0 and rect[1] < y1]
    half = rules["width"] // 2
    step = TRACKS_PER_GROUP * rules["pitch"]
    track = x0 + round(FIRST_TRACK_UM * design["units"]) + RESERVED_INDEX * rules["pitch"]
    tracks = blocked = 0
    examples = []
    while track + half <= x1:
        tracks += 1
        for rect, options in blockers:
            if "SPACING" in options:
                spacing = options["SPACING"]
            else:
                spacing = spacing_for(rules, options.get("DESIGNRULEWIDTH", min(rect[2] - rect[0], rect[3] - rect[1])))
            gap = max(rect[0] - (track + half), (track - half) - rect[2])
            if gap < spacing:
                blocked += 1
                if len(examples) < 3:
                    where = "under" if gap < 0 else f"{gap / design['units']:.3f} um from"
                    examples.append(f"x {track / design['units']:.3f} {where} the shape from "
                                    f"{rect[0] / design['units']:.3f} to {rect[2] / design['units']:.3f}, "
                                    f"which needs {spacing / design['units']:.3f} um")
                break
        track += step
    report.check(f"reserved {LAYER} tracks", tracks > 0 and blocked == 0,
                 f"{tracks - blocked} of {tracks} tracks free of the abstract's shapes over the whole block"
                 + (f", blocked at {'; '.join(examples)}" if examples else ""))


def check_spacing_width(abstract, shapes, design, rules, report):
    narrow = max((min(r[2] - r[0], r[3] - r[1]) for kind in shapes.values() for r in kind), default=0)
    needed = spacing_for(rules, narrow)
    kept = []
    for rect, options in abstract["obstructions"]:
        if "SPACING" in options:
            kept.append(options["SPACING"])
        else:
            kept.append(spacing_for(rules, options.get("DESIGNRULEWIDTH", min(rect[2] - rect[0], rect[3] - rect[1]))))
    least = min(kept, default=0)
    report.check(f"{LAYER} obstruction spacing", bool(kept) and least >= needed,
                 f"neighbours keep {least / design['units']:.3f} um from the obstruction, and the block's widest "
                 f"{LAYER} shape ({narrow / design['units']:.3f} um) needs {needed / design['units']:.3f} um")


def uncovered_part(shape, covers):
    pieces = [shape]
    for cover in covers:
        remaining = []
        for piece in pieces:
            if cover[0] >= piece[2] or cover[2] <= piece[0] or cover[1] >= piece[3] or cover[3] <= piece[1]:
                remaining.append(piece)
                continue
            if piece[0] < cover[0]:
                remaining.append((piece[0], piece[1], cover[0], piece[3]))
            if piece[2] > cover[2]:
                remaining.append((cover[2], piece[1], piece[2], piece[3]))
            middle = (max(piece[0], cover[0]), min(piece[2], cover[2]))
            if piece[1] < cover[1]:
                remaining.append((middle[0], piece[1], middle[1], cover[1]))
            if piece[3] > cover[3]:
                remaining.append((middle[0], cover[3], middle[1], piece[3]))
        pieces = remaining
        if not pieces:
            break
    return pieces


def check_covered(abstract, shapes, design, masters, report):
    covers = [rect for rect, _ in abstract["obstructions"] + abstract["pins"]]
    bucket = round(design["units"])
    index = {}
    for cover in covers:
        for key in range(cover[0] // bucket, cover[2] // bucket + 1):
            index.setdefault(key, []).append(cover)
    missed = {}
    examples = []
    for kind, rects in shapes.items():
        for shape in rects:
            near = {c for key in range(shape[0] // bucket, shape[2] // bucket + 1) for c in index.get(key, [])}
            if uncovered_part(shape, near):
                missed[kind] = missed.get(kind, 0) + 1
                if len(examples) < 3:
                    examples.append(f"{kind} ({shape[0] / design['units']:.3f}, {shape[1] / design['units']:.3f})"
                                    f" to ({shape[2] / design['units']:.3f}, {shape[3] / design['units']:.3f})")
    counts = ", ".join(f"{len(rects)} {kind}" for kind, rects in shapes.items())
    counts += f" from {design['masters_placed']} instances of {masters} masters with {LAYER} shapes"
    total = sum(len(rects) for rects in shapes.values())
    report.check(f"{LAYER} shapes covered", total > 0 and not missed,
                 f"{counts}; {sum(missed.values())} not under an obstruction or pin of the abstract"
                 + (f", first {'; '.join(examples)}" if examples else ""))


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract")
    parser.add_argument("def_file")
    parser.add_argument("--tech", default=os.path.join(platform, "asap7_tech_1x_201209.lef"))
    parser.add_argument("--lef", nargs="*", default=None, help="LEF files of the cells and macros")
    args = parser.parse_args()

    lefs = args.lef
    if lefs is None:
        lefs = (glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
                + [os.path.join(platform, f"{m}.lef") for m in
                   ("fakeram7_256x34", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")]
                + [os.path.join(os.path.dirname(__file__), "..", "views", "thermal_sensor.lef")])

    report = Report()
    try:
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(args.def_file).read(4096)).group(1))
        rules, tech_vias = read_tech(args.tech, units)
        masters = read_masters(lefs, units)
        abstract = read_abstract(args.abstract, units)
        shapes, design = read_def_shapes(args.def_file, tech_vias, rules, masters)
    except (Unparsed, AttributeError, IndexError, KeyError, ValueError, OSError) as error:
        report.check("inputs", False, f"{type(error).__name__}: {error}")
        print("ABSTRACT FAIL (1 failed)")
        return 1

    # Abstract coordinates count from the macro's origin, DEF coordinates from the die.
    dx = design["die"][0] + abstract["origin"][0]
    dy = design["die"][1] + abstract["origin"][1]
    for kind in ("obstructions", "pins"):
        abstract[kind] = [((r[0] + dx, r[1] + dy, r[2] + dx, r[3] + dy), options) for r, options in abstract[kind]]

    width = design["die"][2] - design["die"][0]
    height = design["die"][3] - design["die"][1]
    report.check("outline", abstract["size"] == (width, height),
                 f"{abstract['macro']} of {abstract['size'][0] / units:.3f} x {abstract['size'][1] / units:.3f} um "
                 f"against the die's {width / units:.3f} x {height / units:.3f} um")
    check_reserved(abstract, design, rules, report)
    check_spacing_width(abstract, shapes, design, rules, report)
    check_covered(abstract, shapes, design, len(masters), report)
    print(f"{'ABSTRACT FAIL' if report.failed else 'ABSTRACT PASS'} ({report.failed} failed)")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
