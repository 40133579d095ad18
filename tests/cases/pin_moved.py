"""Writes a copy of a block abstract with fab_req_valid moved up by two M4 tracks (0.144 um)."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start = text.index("  PIN fab_req_valid\n")
end = text.index("  END fab_req_valid\n", start)


def move(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(1, 2, 3, 4))
    return f"RECT  {x0:g} {y0 + 0.144:g} {x1:g} {y1 + 0.144:g} ;"


pin = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", move, text[start:end])
open(target, "w").write(text[:start] + pin + text[end:])
