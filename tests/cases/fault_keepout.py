#!/usr/bin/env python3
"""Deliberate test bug: moves one standard cell of a placed DEF into the sensor's keep-out."""
import re
import sys

path = sys.argv[1]
text = open(path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
sensor = re.search(r"- \S+ thermal_sensor \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)
if sensor is None:
    sys.exit("no placed sensor in " + path)
x = int(sensor.group(1)) - 3 * units
y = int(sensor.group(2)) + 3 * units
cell = re.compile(r"(- \S+ (?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_\w+ \+ )PLACED \( -?\d+ -?\d+ \)")
text, count = cell.subn(lambda m: f"{m.group(1)}PLACED ( {x} {y} )", text, count=1)
if count != 1:
    sys.exit("no placed standard cell in " + path)
open(path, "w").write(text)
