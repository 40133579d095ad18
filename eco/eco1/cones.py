#!/usr/bin/env python3
"""Fan-in cones of the changed and new registers in a synthesized netlist, as a Tcl patch list.

The ECO stage sources the output: one line a cell to add, with its pins tied to new nets or to
the nets at the outputs of registers, macros and ports that the layout already has.
"""
import argparse
import fnmatch
import glob
import os
import re
import sys


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    if re.search(r"^\s*assign\b", text, flags=re.M):
        sys.exit("cones: the netlist has assign statements, which this reader does not take")
    ports = {}
    for direction, name in re.findall(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s+)?(\S+);", text, flags=re.M):
        ports[name] = direction
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body.strip(), flags=re.S):
            connection = connection.strip()
            if connection.startswith("{"):
                bits = [bit.strip() for bit in connection.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif connection:
                pins[pin] = connection
        cells[name.lstrip("\\")] = (master, pins)
    return ports, cells


def is_standard(master):
    return re.search(r"_ASAP7_75t_(L|R|SL)$", master) is not None


def is_sequential(master):
    return not is_standard(master) or re.match(r"(DFF|SDF|ICG|DHL|DLL)", master) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout-registers", required=True,
                        help="file of the register names that the layout has, one a line")
    parser.add_argument("--changed", required=True, help="file of patterns of the changed registers")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef_files = []
    for pattern in args.lef:
        lef_files += glob.glob(pattern)
    directions = read_directions(lef_files)
    ports, cells = read_netlist(args.netlist)

    driver = {}
    for name, (master, pins) in cells.items():
        if master not in directions:
            sys.exit(f"cones: no LEF for {master}")
        for pin, net in pins.items():
            if directions[master].get(pin) == "output":
                driver[net] = (name, pin)

    layout = set(line.strip() for line in open(args.layout_registers) if line.strip())
    patterns = [line.split("#")[0].strip() for line in open(args.changed)]
    patterns = [pattern for pattern in patterns if pattern]
    registers = [name for name, (master, _) in cells.items()
                 if re.match(r"DFF", master) and is_standard(master)]
    new = sorted(name for name in registers if name not in layout)
    changed = sorted(name for name in registers if name in layout
                     and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in registers):
            sys.exit(f"cones: pattern {pattern} matches no register")
    missing = sorted(name for name in layout if name not in cells)
    if missing:
        sys.exit(f"cones: {len(missing)} layout registers are gone from the netlist, such as {missing[0]}")

    # Cones, from each target's D back to registers, macros and ports
    cone = {}
    leaves = {}
    targets = changed + new
    stack = [cells[name][1]["D"] for name in targets]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            leaves[net] = ("port", net, "")
            continue
        if net not in driver:
            sys.exit(f"cones: net {net} has no driver")
        name, pin = driver[net]
        master, pins = cells[name]
        if is_sequential(master):
            leaves[net] = ("new" if name in new else "pin", name, pin)
            continue
        cone[name] = (master, pins)
        for input_pin, input_net in pins.items():
            if directions[master].get(input_pin) == "input":
                stack.append(input_net)

    # Names in the layout
    nets = {}

    def layout_net(net):
        if net in leaves and leaves[net][0] in ("pin", "port"):
            kind, name, pin = leaves[net]
            return f"{kind} {{{name}}} {pin}".strip()
        if net not in nets:
            nets[net] = f"{args.prefix}n{len(nets)}"
        return f"new {nets[net]}"

    with open(args.out, "w") as out:
        out.write(f"# ECO cells generated by cones.py from {os.path.basename(args.netlist)}\n")
        for index, (name, (master, pins)) in enumerate(sorted(cone.items())):
            connections = " ".join(f"{pin} {{{layout_net(net)}}}" for pin, net in sorted(pins.items()))
            out.write(f"eco_cell {args.prefix}c{index} {master} {{{connections}}}\n")
        for name in new:
            master, pins = cells[name]
            out.write(f"eco_register {{{name}}} {master} {{{layout_net(pins['D'])}}} {{{layout_net(pins['QN'])}}}\n")
        for name in changed:
            master, pins = cells[name]
            out.write(f"eco_reconnect {{{name}}} {{{layout_net(pins['D'])}}}\n")

    print(f"changed registers {len(changed)}")
    print(f"new registers {len(new)}")
    print(f"cone cells {len(cone)}")
    print(f"new nets {len(nets)}")
    print(f"leaf nets {sum(1 for kind, _, _ in leaves.values() if kind != 'new')}")


if __name__ == "__main__":
    main()
