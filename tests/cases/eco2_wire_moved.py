#!/usr/bin/env python3
"""Copy of a DEF with one wire of the first net outside a list moved by one M2 track, which ECO 2's wire comparison must reject."""
import re
import sys

source, touched_path, target = sys.argv[1:4]
touched = {line.strip() for line in open(touched_path) if line.strip()}
lines = open(source).read().split("\n")
inside = False
moved = None
for index, line in enumerate(lines):
    if line.startswith("NETS "):
        inside = True
        continue
    if not inside:
        continue
    match = re.match(r"\s*- (\S+)", line)
    if match:
        current = match.group(1)
        continue
    if current not in touched:
        wire = re.search(r"\b(M2) \( (\d+) (\d+) \) \( (\d+) \* \)", line)
        if wire:
            y = int(wire.group(3)) + 36
            lines[index] = line.replace(wire.group(0), f"M2 ( {wire.group(2)} {y} ) ( {wire.group(4)} * )")
            moved = current
            break
if moved is None:
    sys.exit(f"no M2 wire of an untouched net in {source}")
open(target, "w").write("\n".join(lines))
print(f"{target}: one M2 wire of {moved} moved by 36 nm")
