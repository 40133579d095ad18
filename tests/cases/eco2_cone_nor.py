#!/usr/bin/env python3
"""Copy of a netlist of ECO 2 with one NAND2 gate made a NOR2 of the same threshold voltage, which the
equivalence checks must reject.

The gate is the first NAND2 whose instance name starts with the prefix (patch_ by default, the
mapped gates of the cone's candidate), or the instance so named.
"""
import re
import sys

source, target = sys.argv[1:3]
prefix = sys.argv[3] if len(sys.argv) > 3 else "patch_"
text = open(source).read()
pattern = rf"^(\s*)NAND2x1_ASAP7_75t_(R|L|SL)(\s+\\?{re.escape(prefix)})"
text, count = re.subn(pattern, r"\1NOR2x1_ASAP7_75t_\2\3", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"no NAND2 gate named {prefix}* in {source}")
open(target, "w").write(text)
print(f"{target}: the first NAND2 named {prefix}* is a NOR2")
