#!/usr/bin/env python3
"""Cones of ECO 2's changed registers, cut at nets that the base layout already has, and the spare patch list."""
import argparse
import glob
import gzip
import json
import random
import re
import sys
from pathlib import Path

WIDTH = 4096
MASK = (1 << WIDTH) - 1


# Libraries

def read_directions(lef_files):
    directions = {}
    macro = pin = None
    for path in lef_files:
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


def read_functions(liberty_files):
    functions = {}
    sequential = set()
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and re.match(r"\s*(ff|latch|ff_bank|statetable)\s*\(", line):
                    sequential.add(cell)
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions, sequential


def compile_function(text, pins):
    """Liberty function to a Python expression over bit-parallel integers"""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[()!*&+|^']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            return f"(M^{unary()})"
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(text)
            result = f"({inner})"
        elif token in ("0", "1"):
            result = "0" if token == "0" else "M"
        elif token in pins:
            result = f"v[{token!r}]"
        else:
            raise ValueError(f"pin {token} of {text}")
        while peek() == "'":
            take()
            result = f"(M^{result})"
        return result

    def conjunction():
        terms = [unary()]
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            terms.append(unary())
        return "&".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return "^".join(f"({term})" for term in terms)

    def expression():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return "|".join(f"({term})" for term in terms)

    code = expression()
    return eval(f"lambda v, M: {code}")


def verilog_function(text):
    return (text.replace("!", "~").replace("*", "&").replace("+", "|"))


# Netlists

def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if re.search(r"^\s*assign\b", text, flags=re.M):
        sys.exit(f"cones: {path} has assign statements, which this reader does not take")
    ports = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, flags=re.M):
        for name in names.split(","):
            name = plain(name)
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body, flags=re.S):
            connection = connection.strip()
            if connection.startswith("{"):
                bits = [bit.strip() for bit in connection.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    if bit:
                        pins[f"{pin}[{index}]"] = plain(bit)
            elif connection:
                pins[pin] = plain(connection)
        cells[plain(name)] = (master, pins)
    return ports, cells


class Netlist:
    def __init__(self, path, directions, functions, sequential):
        self.ports, self.cells = read_netlist(path)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                sys.exit(f"cones: no LEF for {master} ({name} in {path})")
            for pin, net in pins.items():
                direction = directions[master].get(pin, directions[master].get(re.sub(r"\[\d+\]$", "", pin)))
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
        self.directions = directions
        self.functions = functions
        self.sequential = sequential

    def direction(self, master, pin):
        pins = self.directions[master]
        return pins.get(pin, pins.get(re.sub(r"\[\d+\]$", "", pin)))

    def is_gate(self, name):
        master = self.cells[name][0]
        return master in self.functions and master not in self.sequential and not master.startswith("ICG")

    def inputs(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if self.direction(master, pin) == "input"}

    def outputs(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if self.direction(master, pin) == "output"}

    def leaf_key(self, net):
        """The name of a cone leaf, alike in both netlists, or None for a gate's output"""
        if self.ports.get(net) == "input":
            return f"port {net}"
        if net in ("1'b0", "1'b1"):
            return f"constant {net[-1]}"
        if net not in self.driver:
            return None
        name, pin = self.driver[net]
        if self.is_gate(name):
            if not self.inputs(name):
                return f"constant {self.functions[self.cells[name][0]][pin]}"
            return None
        return f"pin {name} {pin}"


def simulate(netlist, nets, leaf_values):
    """Values of the given nets, each a function of leaves with known values"""
    values = {}
    compiled = {}

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = netlist.leaf_key(current)
            if key is not None:
                if key.startswith("constant"):
                    values[current] = MASK if key.endswith("1") else 0
                elif key in leaf_values:
                    values[current] = leaf_values[key]
                else:
                    raise KeyError(key)
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            inputs = netlist.inputs(name)
            missing = [input_net for input_net in inputs.values() if input_net not in values]
            if missing:
                stack.extend(missing)
                continue
            master = netlist.cells[name][0]
            if (master, pin) not in compiled:
                compiled[(master, pin)] = compile_function(netlist.functions[master][pin], set(inputs))
            values[current] = compiled[(master, pin)]({p: values[n] for p, n in inputs.items()}, MASK)
            stack.pop()
        return values[net]

    for net in nets:
        value(net)
    return values


def forward(netlist, leaf_nets, limit):
    """Values of every base net computed from the leaves alone, gate by gate forward"""
    values = dict(leaf_nets)
    for net, (name, pin) in netlist.driver.items():
        if netlist.is_gate(name) and not netlist.inputs(name):
            values[net] = MASK if netlist.functions[netlist.cells[name][0]][pin] == "1" else 0
    compiled = {}
    pending = list(leaf_nets)
    evaluated = 0
    while pending and evaluated < limit:
        net = pending.pop()
        for name, _ in netlist.loads.get(net, []):
            if not netlist.is_gate(name) or name.startswith("spare_"):
                continue
            inputs = netlist.inputs(name)
            if any(input_net not in values for input_net in inputs.values()):
                continue
            for pin, output in netlist.outputs(name).items():
                if output in values:
                    continue
                master = netlist.cells[name][0]
                if (master, pin) not in compiled:
                    compiled[(master, pin)] = compile_function(netlist.functions[master][pin], set(inputs))
                values[output] = compiled[(master, pin)]({p: values[n] for p, n in inputs.items()}, MASK)
                pending.append(output)
                evaluated += 1
    return values


def cone_of(netlist, net, stop):
    """Gates from a net back to leaves, or to nets for which stop() is true"""
    gates = []
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if netlist.leaf_key(current) is not None or stop(current):
            continue
        name, _ = netlist.driver[current]
        if name not in gates:
            gates.append(name)
        stack.extend(netlist.inputs(name).values())
    return gates


def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def instance_lines(netlist, names, rename):
    lines = []
    for name in names:
        master, pins = netlist.cells[name]
        connections = ", ".join(f".{pin}({identifier(rename(net))})" for pin, net in sorted(pins.items())
                                if netlist.direction(master, pin) in ("input", "output"))
        lines.append(f"  {master} {identifier('cell_' + name)} ({connections});")
    return lines


# Cut

def command_cut(args, directions, functions, sequential):
    eco = Netlist(args.netlist, directions, functions, sequential)
    base = Netlist(args.base, directions, functions, sequential)
    changed = [line.strip() for line in open(args.changed) if line.strip() and not line.startswith("#")]
    for name in changed:
        if name not in eco.cells:
            sys.exit(f"cones: changed register {name} is not in {args.netlist}")
    new_registers = [name for name in changed if name not in base.cells]
    kept_registers = [name for name in changed if name in base.cells]

    # Cones of the ECO netlist to its leaves
    targets = {name: eco.cells[name][1]["D"] for name in changed}
    cone = []
    for net in targets.values():
        for gate in cone_of(eco, net, lambda _: False):
            if gate not in cone:
                cone.append(gate)
    leaves = {}
    for gate in cone:
        for net in eco.inputs(gate).values():
            key = eco.leaf_key(net)
            if key is not None:
                leaves[key] = net
    for net in targets.values():
        key = eco.leaf_key(net)
        if key is not None:
            leaves[key] = net

    # Leaves in the base: the same register, macro pin or port
    new_outputs = {f"pin {name} QN" for name in new_registers}
    base_leaf = {}
    for key in leaves:
        kind, *rest = key.split(" ")
        if kind == "constant" or key in new_outputs:
            continue
        if kind == "port":
            base_leaf[key] = rest[0]
            continue
        name, pin = rest
        if name not in base.cells:
            sys.exit(f"cones: leaf {key} has no instance in the base layout")
        net = base.cells[name][1].get(pin)
        if net is None:
            sys.exit(f"cones: leaf {key} has no net in the base layout")
        base_leaf[key] = net

    # Random values, the same for both netlists
    generator = random.Random(args.seed)
    leaf_values = {key: generator.getrandbits(WIDTH) for key in leaves if not key.startswith("constant")}
    eco_values = simulate(eco, list(targets.values()), leaf_values)
    base_values = forward(base, {net: leaf_values[key] for key, net in base_leaf.items()}, args.limit)
    by_value = {}
    for net, value in base_values.items():
        if value in (0, MASK):
            continue
        by_value.setdefault(value, []).append(net)

    # Cuts: the first nets from each D back that the base already has. New registers' outputs do
    # not exist in the base, so no cut can stand for a net that reads them.
    cuts = {}
    patch_gates = []
    stack = list(targets.values())
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        key = eco.leaf_key(net)
        if key is not None:
            continue
        value = eco_values[net]
        found = by_value.get(value) or by_value.get(MASK ^ value)
        if found and net not in targets.values():
            polarity = "same" if value in by_value else "inverted"
            # A port's own net is passed over where a copy of it exists, so that no port takes
            # a new load.
            ranked = sorted(found, key=lambda candidate: (candidate in base.ports, len(candidate), candidate))
            cuts[net] = (ranked[0], polarity, sorted(found))
            continue
        name, _ = eco.driver[net]
        if name not in patch_gates:
            patch_gates.append(name)
        stack.extend(eco.inputs(name).values())

    # Inputs of the patch: cuts, leaves and the new registers' outputs
    inputs = {}
    for gate in patch_gates:
        for net in eco.inputs(gate).values():
            if net in cuts:
                inputs[net] = ("cut",) + cuts[net][:2]
            else:
                key = eco.leaf_key(net)
                if key is None:
                    continue
                if key.startswith("constant"):
                    inputs[net] = ("constant", key[-1])
                elif key in new_outputs:
                    inputs[net] = ("new", key.split(" ")[1])
                else:
                    inputs[net] = ("base", base_leaf[key])
    port_of = {net: f"in{index}" for index, net in enumerate(sorted(inputs))}
    output_of = {name: f"d{index}" for index, name in enumerate(changed)}

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # The patch as plain logic, for synthesis with the spare kinds alone
    lines = ["module eco2_patch ("]
    ports = [f"  input {port_of[net]}" for net in sorted(inputs)] + \
        [f"  output {output_of[name]}" for name in changed]
    lines.append(",\n".join(ports))
    lines.append(");")
    internal = {}
    for gate in patch_gates:
        for net in eco.outputs(gate).values():
            internal[net] = f"n{len(internal)}"
    for net in internal.values():
        lines.append(f"  wire {net};")

    def local(net):
        if net in port_of:
            return port_of[net]
        if net in internal:
            return internal[net]
        raise KeyError(net)

    for gate in patch_gates:
        master, pins = eco.cells[gate]
        for pin, net in eco.outputs(gate).items():
            expression = verilog_function(functions[master][pin])
            for input_pin in sorted(eco.inputs(gate), key=len, reverse=True):
                expression = re.sub(rf"\b{re.escape(input_pin)}\b", f"@{input_pin}@", expression)
            for input_pin, input_net in eco.inputs(gate).items():
                value = inputs[input_net] if input_net in inputs else None
                if value and value[0] == "constant":
                    replacement = f"1'b{value[1]}"
                else:
                    replacement = local(input_net)
                expression = expression.replace(f"@{input_pin}@", replacement)
            lines.append(f"  assign {internal[net]} = {expression};")
    for name in changed:
        net = targets[name]
        if net in internal:
            lines.append(f"  assign {output_of[name]} = {internal[net]};")
        elif net in inputs and inputs[net][0] == "constant":
            lines.append(f"  assign {output_of[name]} = 1'b{inputs[net][1]};")
        else:
            lines.append(f"  assign {output_of[name]} = {local(net)};")
    lines.append("endmodule")
    (out / "patch.v").write_text("\n".join(lines) + "\n")

    # The cone's reference: the ECO netlist's gates from the leaves to each D
    leaf_port = {}
    for key, net in leaves.items():
        if not key.startswith("constant"):
            leaf_port[key] = f"leaf{len(leaf_port)}"

    def eco_rename(net):
        key = eco.leaf_key(net)
        if key is not None and not key.startswith("constant"):
            return leaf_port[key]
        return net

    reference = ["module eco2_cone ("]
    reference.append(",\n".join([f"  input {port}" for port in leaf_port.values()] +
                                [f"  output {output_of[name]}" for name in changed]))
    reference.append(");")
    wires = set()
    for gate in cone:
        for net in eco.cells[gate][1].values():
            renamed = eco_rename(net)
            if renamed not in leaf_port.values():
                wires.add(renamed)
    reference += [f"  wire {identifier(net)};" for net in sorted(wires)]
    reference += instance_lines(eco, cone, eco_rename)
    for name in changed:
        reference.append(f"  assign {output_of[name]} = {identifier(eco_rename(targets[name]))};")
    reference.append("endmodule")
    (out / "cone_reference.v").write_text("\n".join(reference) + "\n")

    # Base gates behind each cut, back to the same leaves
    base_key = {net: key for key, net in base_leaf.items()}
    base_gates = []
    for net, (base_net, _, _) in cuts.items():
        for gate in cone_of(base, base_net, lambda current: current in base_key):
            if gate not in base_gates:
                base_gates.append(gate)

    state = {
        "changed": changed,
        "new_registers": new_registers,
        "kept_registers": kept_registers,
        "outputs": output_of,
        "inputs": {port_of[net]: list(value) for net, value in inputs.items()},
        "leaf_ports": leaf_port,
        "base_leaves": base_leaf,
        "base_gates": base_gates,
        "cuts": {net: {"base": value[0], "polarity": value[1], "candidates": value[2]}
                 for net, value in cuts.items()},
        "eco_cone_gates": {gate: eco.cells[gate][0] for gate in cone},
        "patch_gates": {gate: eco.cells[gate][0] for gate in patch_gates},
        "old_d_nets": {name: base.cells[name][1].get("D") for name in kept_registers},
    }
    (out / "cut.json").write_text(json.dumps(state, indent=1) + "\n")

    print(f"changed registers {len(changed)} ({len(new_registers)} new)")
    print(f"cone gates in the ECO netlist {len(cone)}, leaves {len(leaf_port)}")
    print(f"base nets computed from the leaves {len(base_values)}")
    for net, (base_net, polarity, found) in sorted(cuts.items()):
        print(f"cut {net} = base {base_net} ({polarity}, {len(found)} candidates)")
    print(f"gates left to rebuild from spares {len(patch_gates)}, patch inputs {len(inputs)}")


# Patch

SPARE_MASTERS = {"NAND2x1_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R", "INVx1_ASAP7_75t_R", "AOI22x1_ASAP7_75t_R",
                 "OAI22x1_ASAP7_75t_R", "XOR2x2_ASAP7_75t_R", "XNOR2x2_ASAP7_75t_R", "BUFx2_ASAP7_75t_R",
                 "BUFx4_ASAP7_75t_R"}


def command_patch(args, directions, functions, sequential):
    state = json.loads(Path(args.state).read_text())
    base = Netlist(args.base, directions, functions, sequential)
    mapped = Netlist(args.mapped, directions, functions, sequential)
    out = Path(args.out)
    foreign = sorted({master for master, _ in mapped.cells.values() if master not in SPARE_MASTERS})
    if foreign:
        sys.exit(f"cones: the mapped patch uses cells that no spare group holds: {', '.join(foreign)}")

    # Candidate: the base gates behind the cuts and the mapped gates, from the same leaves
    leaf_port = state["leaf_ports"]
    base_leaf = state["base_leaves"]
    port_of_base = {net: leaf_port[key] for key, net in base_leaf.items()}
    inputs = state["inputs"]

    def base_rename(net):
        return port_of_base.get(net, f"base_{net}")

    def mapped_rename(net):
        if net in inputs:
            kind = inputs[net][0]
            if kind == "cut":
                return base_rename(inputs[net][1])
            if kind == "base":
                return base_rename(inputs[net][1])
            if kind == "new":
                return leaf_port[f"pin {inputs[net][1]} QN"]
            if kind == "constant":
                return f"1'b{inputs[net][1]}"
        for name, port in state["outputs"].items():
            if net == port:
                return port
        return f"patch_{net}"

    lines = ["module eco2_cone ("]
    lines.append(",\n".join([f"  input {port}" for port in leaf_port.values()] +
                            [f"  output {port}" for port in state["outputs"].values()]))
    lines.append(");")
    def connected_base(name):
        master, pins = base.cells[name]
        used = {pin: net for pin, net in pins.items() if base.direction(master, pin) in ("input", "output")}
        return master, used

    def connection(net):
        return net if net.startswith("1'b") else identifier(net)

    wires = set()
    for gate in state["base_gates"]:
        for net in connected_base(gate)[1].values():
            renamed = base_rename(net)
            if renamed not in leaf_port.values():
                wires.add(renamed)
    for gate in mapped.cells:
        for net in mapped.cells[gate][1].values():
            renamed = mapped_rename(net)
            if renamed not in leaf_port.values() and renamed not in state["outputs"].values() \
                    and not renamed.startswith("1'b"):
                wires.add(renamed)
    lines += [f"  wire {identifier(net)};" for net in sorted(wires)]

    for gate in state["base_gates"]:
        master, pins = connected_base(gate)
        connections = ", ".join(f".{pin}({identifier(base_rename(net))})" for pin, net in sorted(pins.items()))
        lines.append(f"  {master} {identifier('base_' + gate)} ({connections});")
    for gate, (master, pins) in mapped.cells.items():
        connections = ", ".join(f".{pin}({connection(mapped_rename(net))})" for pin, net in sorted(pins.items()))
        lines.append(f"  {master} {identifier('patch_' + gate)} ({connections});")
    lines.append("endmodule")
    (out / "cone_candidate.v").write_text("\n".join(lines) + "\n")

    # Patch list for the stage
    # Each mapped gate goes to a spare of its master; its pins take base nets, the new registers'
    # outputs or nets of the patch.
    def reference(net):
        if net in inputs:
            kind, *rest = inputs[net]
            if kind in ("cut", "base"):
                if kind == "cut" and rest[1] != "same":
                    sys.exit(f"cones: cut {net} is inverted, which the mapped patch must not read plainly")
                return f"base {{{rest[0]}}}"
            if kind == "new":
                return f"register {{{rest[0]}}}"
            return f"constant {rest[0]}"
        for name, port in state["outputs"].items():
            if net == port:
                return f"d {{{name}}}"
        return f"new {{eco2_{net}}}"

    counts = {}
    with open(out / "cells.tcl", "w") as patch:
        patch.write(f"# ECO 2 patch written by cones.py from {Path(args.mapped).name}\n")
        for name in state["new_registers"]:
            patch.write(f"eco_register {{{name}}}\n")
        for gate, (master, pins) in sorted(mapped.cells.items()):
            counts[master] = counts.get(master, 0) + 1
            connections = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items()))
            patch.write(f"eco_gate {master} {{{connections}}}\n")
        for name, port in state["outputs"].items():
            driven = [gate for gate, (_, pins) in mapped.cells.items() if port in pins.values()]
            if not driven:
                source = mapped_rename(port)
                sys.exit(f"cones: output {port} of {name} is not driven by a mapped gate ({source})")
        for name in state["kept_registers"]:
            patch.write(f"eco_reconnect {{{name}}}\n")
    for master, count in sorted(counts.items()):
        print(f"mapped {master} {count}")
    print(f"mapped gates {sum(counts.values())}, base gates behind the cuts {len(state['base_gates'])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("command", choices=["cut", "patch"])
    parser.add_argument("--netlist", help="synthesized netlist of the changed RTL")
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--changed", help="changed registers, one instance name a line")
    parser.add_argument("--mapped", help="the patch synthesized with the spare kinds")
    parser.add_argument("--state", help="cut.json of the cut command")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--seed", type=int, default=2)
    parser.add_argument("--limit", type=int, default=200000, help="base gates simulated at most")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef_files = [path for pattern in args.lef for path in glob.glob(pattern)]
    liberty_files = [path for pattern in args.liberty for path in glob.glob(pattern)]
    directions = read_directions(lef_files)
    functions, sequential = read_functions(liberty_files)
    if args.command == "cut":
        command_cut(args, directions, functions, sequential)
    else:
        command_patch(args, directions, functions, sequential)


if __name__ == "__main__":
    main()
