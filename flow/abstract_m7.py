#!/usr/bin/env python3
"""Opens the reserved M7 tracks in the block's LEF abstract."""

import argparse
import os
import re
import sys

# One M7 track in three is left to chip routes: of the tracks at 0.016, 0.080 and 0.144 um in
# every 0.192 um, the block keeps the first two.
FIRST_TRACK_UM = 0.016
TRACKS_PER_GROUP = 3
RESERVED_INDEX = 2


def layer_rules(tech_path, layer):
    text = open(tech_path).read()
    body = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.S | re.M).group(1)
    rules = {}
    for key in ("PITCH", "WIDTH", "SPACING"):
        rules[key] = float(re.search(rf"^\s*{key}\s+([\d.]+)\s*;", body, re.M).group(1))
    return rules


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract")
    parser.add_argument("output")
    parser.add_argument("--tech", default=os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
    args = parser.parse_args()

    lines = open(args.abstract).read().splitlines()
    units = float(re.search(r"DATABASE MICRONS (\d+)", "\n".join(lines)).group(1))
    rules = layer_rules(args.tech, "M7")
    pitch, width, spacing = (round(rules[key] * units) for key in ("PITCH", "WIDTH", "SPACING"))

    # M7 obstruction as written
    start = next(i for i, line in enumerate(lines) if line.strip() == "OBS")
    first = next(i for i in range(start, len(lines)) if re.match(r"\s*LAYER M7\s*;", lines[i]))
    last = first + 1
    while last < len(lines) and lines[last].strip().startswith("RECT"):
        last += 1
    rects = [[round(float(v) * units) for v in line.split()[1:5]] for line in lines[first + 1:last]]
    if not rects:
        sys.exit(f"{args.abstract}: no M7 obstruction")
    x0 = min(r[0] for r in rects)
    y0 = min(r[1] for r in rects)
    x1 = max(r[2] for r in rects)
    y1 = max(r[3] for r in rects)

    # Strips between the reserved tracks
    # Each reserved track keeps its wire width and the minimum spacing clear on both sides.
    clear = width // 2 + spacing
    step = TRACKS_PER_GROUP * pitch
    track = round(FIRST_TRACK_UM * units) + RESERVED_INDEX * pitch
    strips = []
    left = x0
    while track - clear < x1:
        if track - clear > left:
            strips.append((left, track - clear))
        left = max(left, track + clear)
        track += step
    if left < x1:
        strips.append((left, x1))

    # The router would otherwise take the obstruction as wide metal and keep 0.072 um from it,
    # which no wire on a reserved track can keep. The block's own M7 shapes are all of minimum
    # width, so the obstruction is given that width for spacing.
    def um(value):
        return f"{value / units:.3f}".rstrip("0").rstrip(".")

    indent = re.match(r"\s*", lines[first]).group(0)
    rect_indent = re.match(r"\s*", lines[first + 1]).group(0)
    replacement = [f"{indent}LAYER M7 DESIGNRULEWIDTH {um(width)} ;"]
    replacement += [f"{rect_indent}RECT  {um(a)} {um(y0)} {um(b)} {um(y1)} ;" for a, b in strips]
    lines[first:last] = replacement

    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"{args.output}: M7 obstruction in {len(strips)} strips, "
          f"{um(2 * clear)} um open over each reserved track")


if __name__ == "__main__":
    main()
