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


# Endpoints and leaves

# Pins that the comparison leaves out: clocks, and the scan pins that only the layout has
SKIPPED_PINS = {"CLK", "clk", "rclk", "wclk", "SE", "SI"}


def endpoints(netlist):
    """Input pins of registers, clock gates and macros, and output ports, each with its net"""
    result = {}
    for name, (master, pins) in netlist.cells.items():
        if netlist.is_gate(name) or name.startswith("spare_"):
            continue
        for pin, net in pins.items():
            if netlist.direction(master, pin) == "input" and pin not in SKIPPED_PINS:
                result[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            result[("port", port)] = port
    return result


def leaves_of(netlist):
    keys = {}
    for net in list(netlist.driver) + [port for port, direction in netlist.ports.items() if direction == "input"]:
        key = netlist.leaf_key(net)
        if key is not None and not key.startswith("constant"):
            keys[key] = net
    return keys


def value_of(values, net):
    if net == "1'b0":
        return 0
    if net == "1'b1":
        return MASK
    return values[net]


def target_name(inst, pin):
    return inst if pin == "D" else f"{inst}/{pin}"


def reevaluate(netlist, values, overrides, compiled):
    """New values of the nets behind pins that read other values than their nets carry"""
    affected = set()
    stack = [inst for inst, _ in overrides]
    while stack:
        name = stack.pop()
        if name in affected or not netlist.is_gate(name):
            continue
        affected.add(name)
        for net in netlist.outputs(name).values():
            stack.extend(load for load, _ in netlist.loads.get(net, []))
    order = []
    state = {}
    for first in affected:
        stack = [(first, False)]
        while stack:
            name, done = stack.pop()
            if done:
                if state.get(name) != 2:
                    state[name] = 2
                    order.append(name)
                continue
            if state.get(name):
                continue
            state[name] = 1
            stack.append((name, True))
            for net in netlist.inputs(name).values():
                driver = netlist.driver.get(net, (None,))[0]
                if driver in affected and not state.get(driver):
                    stack.append((driver, False))
    overlay = {}
    for name in order:
        inputs = netlist.inputs(name)
        pin_values = {}
        for pin, net in inputs.items():
            if (name, pin) in overrides:
                pin_values[pin] = overrides[(name, pin)]
            elif net in overlay:
                pin_values[pin] = overlay[net]
            else:
                pin_values[pin] = value_of(values, net)
        master = netlist.cells[name][0]
        for pin, net in netlist.outputs(name).items():
            if (master, pin) not in compiled:
                compiled[(master, pin)] = compile_function(netlist.functions[master][pin], set(inputs))
            overlay[net] = compiled[(master, pin)](pin_values, MASK)
    return overlay


# Cut

def command_cut(args, directions, functions, sequential):
    eco = Netlist(args.netlist, directions, functions, sequential)
    base = Netlist(args.base, directions, functions, sequential)
    declared = [line.strip() for line in open(args.changed) if line.strip() and not line.startswith("#")]
    compiled = {}

    # Random values on every leaf, the same for both netlists
    eco_leaves = leaves_of(eco)
    base_leaves = leaves_of(base)
    generator = random.Random(args.seed)
    leaf_values = {key: generator.getrandbits(WIDTH) for key in sorted(set(eco_leaves) | set(base_leaves))}
    eco_ends = endpoints(eco)
    base_ends = endpoints(base)
    eco_values = simulate(eco, sorted({net for net in eco_ends.values() if not net.startswith("1'b")}),
                          {key: leaf_values[key] for key in eco_leaves})
    base_values = forward(base, {net: leaf_values[key] for key, net in base_leaves.items()}, args.limit)
    missing = [key for key, net in base_ends.items() if not net.startswith("1'b") and net not in base_values]
    if missing:
        sys.exit(f"cones: {len(missing)} endpoints of the base are not computed from its leaves, first {missing[0]}")
    eco_end_value = {key: value_of(eco_values, net) for key, net in eco_ends.items()}

    def differing(values, overlay):
        result = []
        for key, net in sorted(eco_ends.items()):
            if key in base_ends:
                base_net = base_ends[key]
                value = overlay.get(base_net, value_of(values, base_net))
                if value != eco_end_value[key]:
                    result.append(key)
            else:
                result.append(key)
        return result

    changed_ends = differing(base_values, {})
    print(f"endpoints {len(eco_ends)} in the ECO netlist, {len(changed_ends)} with another function than the base's")

    # Substitutions: a base net that takes a new function, old OR a new register, at the loads that
    # make the base's endpoints equal to the ECO netlist's. Every subset of the loads is tried.
    def register_value(name):
        key = f"pin {name} QN"
        if key in leaf_values:
            return MASK ^ leaf_values[key]
        return leaf_values[f"pin {name} Q"]

    substitutions = []
    overrides = {}
    for line in open(args.substitutions) if args.substitutions else []:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if "or" not in words:
            sys.exit(f"cones: substitution without 'or': {line.strip()}")
        split = words.index("or")
        terms, added = words[:split], words[split + 1:]

        def conjunction(names):
            value = MASK
            for term in names:
                value &= MASK ^ register_value(term[1:]) if term.startswith("~") else register_value(term)
            return value

        old = conjunction(terms)
        new = old | conjunction(added)
        register = " ".join(added)
        same = sorted(net for net, value in base_values.items() if value == old)
        inverted = sorted(net for net, value in base_values.items() if value == MASK ^ old)
        copies = set(same) | set(inverted)
        if not copies:
            sys.exit(f"cones: no base net carries the function that {register} changes")
        loads = []
        for net in same + inverted:
            for inst, pin in base.loads.get(net, []):
                if inst.startswith("spare_") or pin in SKIPPED_PINS:
                    continue
                if base.is_gate(inst) and set(base.outputs(inst).values()) & copies:
                    continue
                loads.append((net, inst, pin))
        reach = reevaluate(base, base_values, {(inst, pin): new for _, inst, pin in loads}, compiled)
        watched = [key for key, net in base_ends.items() if net in reach]
        # All loads are tried first, then every subset, or past a dozen loads all but one.
        every = (1 << len(loads)) - 1
        subsets = [every] + (list(range(every)) if len(loads) <= 12 else
                             [every ^ (1 << index) for index in range(len(loads))])
        best = None
        for subset in subsets:
            if best is not None and best[1] == every and best[0][0] == 0:
                break
            trial = {}
            for index, (net, inst, pin) in enumerate(loads):
                if subset >> index & 1:
                    trial[(inst, pin)] = new if net in same else MASK ^ new
            overlay = reevaluate(base, base_values, trial, compiled) if trial else {}
            misses = sum(1 for key in watched if key in eco_end_value
                         and overlay.get(base_ends[key], value_of(base_values, base_ends[key])) != eco_end_value[key])
            score = (misses, bin(subset).count("1"))
            if best is None or score < best[0]:
                best = (score, subset, trial)
        (misses, count), subset, trial = best
        moved = [loads[index] for index in range(len(loads)) if subset >> index & 1]
        if not moved:
            sys.exit(f"cones: no load of the nets that {register} changes makes an endpoint equal")
        overrides.update(trial)
        by_net = {}
        for net, inst, pin in moved:
            by_net.setdefault(net, []).append([inst, pin])
        # The complement of each net is taken where the base has one, so that the new gate on the
        # net's path is a single NAND or NOR.
        for net, pins in sorted(by_net.items()):
            polarity = "same" if net in same else "inverted"
            others = inverted if polarity == "same" else same
            substitutions.append({"added": added, "base": net, "polarity": polarity, "pins": pins,
                                  "complement": others[0] if others else None})
        print(f"substitution by {register}: {len(copies)} base nets, {len(loads)} loads, "
              f"{len(moved)} moved ({', '.join(f'{inst}/{pin}' for _, inst, pin in moved)}), "
              f"{misses} of {len(watched)} endpoints behind them left to rebuild")
    overlay = reevaluate(base, base_values, overrides, compiled) if overrides else {}
    patched_values = dict(base_values)
    patched_values.update(overlay)

    # Targets: the endpoints that still differ. Registers take a new D net; other pins leave their
    # net for a new one.
    targets = []
    for inst, pin in differing(patched_values, {}):
        if inst == "port":
            sys.exit(f"cones: output port {pin} changes, which the stage does not take")
        if inst in eco.cells and eco.cells[inst][0] in sequential and pin != "D":
            sys.exit(f"cones: pin {pin} of register {inst} changes")
        kind = "new" if inst not in base.cells else ("register" if pin == "D" and base.cells[inst][0] in sequential
                                                     else "pin")
        targets.append({"name": target_name(inst, pin), "inst": inst, "pin": pin, "kind": kind,
                        "eco_net": eco_ends[(inst, pin)], "base_net": base_ends.get((inst, pin))})
    registers = sorted(target["inst"] for target in targets if target["kind"] != "pin")
    if registers != sorted(declared):
        sys.exit("cones: the changed registers are not the declared ones\n  found: " + " ".join(registers) +
                 "\n  declared: " + " ".join(sorted(declared)))
    new_registers = [target["inst"] for target in targets if target["kind"] == "new"]
    clocks = {}
    for name in new_registers:
        clock = eco.cells[name][1].get("CLK")
        if eco.ports.get(clock) != "input":
            sys.exit(f"cones: new register {name} is clocked by {clock}, not by a clock port")
        clocks[name] = clock

    # Cones of the targets in the ECO netlist, back to their leaves
    cone = []
    for target in targets:
        for gate in cone_of(eco, target["eco_net"], lambda _: False):
            if gate not in cone:
                cone.append(gate)

    # Cuts: the first nets from each target back that the patched base already has. New registers'
    # outputs do not exist in the base, and the old nets of the targets lose their drivers.
    new_outputs = {f"pin {name} QN" for name in new_registers}
    leaving = {target["base_net"] for target in targets if target["base_net"]}
    by_value = {}
    for net, value in patched_values.items():
        if value in (0, MASK) or net in leaving:
            continue
        if net in base.driver and base.driver[net][0].startswith("spare_"):
            continue
        by_value.setdefault(value, []).append(net)
    eco_net_values = simulate(eco, [target["eco_net"] for target in targets if not target["eco_net"].startswith("1'b")],
                              {key: leaf_values[key] for key in eco_leaves})
    target_nets = {target["eco_net"] for target in targets}
    cuts = {}
    patch_gates = []
    stack = [target["eco_net"] for target in targets]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        key = eco.leaf_key(net)
        if key is not None:
            continue
        value = eco_net_values[net]
        found = by_value.get(value) or by_value.get(MASK ^ value)
        if found and net not in target_nets:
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

    # Inputs of the patch: cuts, leaves, the new registers' outputs and the substituted nets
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
                    if key not in base_leaves:
                        sys.exit(f"cones: leaf {key} has no net in the base layout")
                    inputs[net] = ("base", base_leaves[key])
    for target in targets:
        net = target["eco_net"]
        key = eco.leaf_key(net)
        if net not in inputs and key is not None and not key.startswith("constant"):
            inputs[net] = ("new", key.split(" ")[1]) if key in new_outputs else ("base", base_leaves[key])
    for substitution in substitutions:
        inputs[f"substituted {substitution['base']}"] = ("base", substitution["base"])
        if substitution["complement"]:
            inputs[f"complement {substitution['complement']}"] = ("base", substitution["complement"])
        for term in substitution["added"]:
            name = term.lstrip("~")
            key = f"pin {name} QN"
            if key in new_outputs:
                inputs[eco_leaves[key]] = ("new", name)
            elif key in base_leaves:
                inputs[f"term {key}"] = ("base", base_leaves[key])
            else:
                sys.exit(f"cones: substitution term {term} is no register with a QN output")
    port_of = {net: f"in{index}" for index, net in enumerate(sorted(inputs))}
    output_of = {target["name"]: f"d{index}" for index, target in enumerate(targets)}
    for index, substitution in enumerate(substitutions):
        substitution["output"] = f"s{index}"

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # The patch as plain logic, for synthesis with the spare kinds alone
    lines = ["module eco2_patch ("]
    ports = [f"  input {port_of[net]}" for net in sorted(inputs)] + \
        [f"  output {port}" for port in output_of.values()] + \
        [f"  output {substitution['output']}" for substitution in substitutions]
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
            if inputs[net][0] == "cut" and inputs[net][2] == "inverted":
                return f"(~{port_of[net]})"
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
    for target in targets:
        net = target["eco_net"]
        if net in internal:
            source = internal[net]
        elif net.startswith("1'b"):
            source = net
        elif net in inputs and inputs[net][0] == "constant":
            source = f"1'b{inputs[net][1]}"
        else:
            source = local(net)
        lines.append(f"  assign {output_of[target['name']]} = {source};")
    for substitution in substitutions:
        old = port_of[f"substituted {substitution['base']}"]
        # Each term is read from its register's QN, the complement of its output.
        terms = []
        for term in substitution["added"]:
            key = f"pin {term.lstrip('~')} QN"
            port = port_of[eco_leaves[key]] if key in new_outputs else port_of[f"term {key}"]
            terms.append(port if term.startswith("~") else f"~{port}")
        added = " & ".join(terms)
        complement = substitution["complement"]
        if complement:
            complement = port_of[f"complement {complement}"]
        if substitution["polarity"] == "same" and complement:
            lines.append(f"  assign {substitution['output']} = ~({complement} & ~({added}));")
        elif substitution["polarity"] == "same":
            lines.append(f"  assign {substitution['output']} = {old} | ({added});")
        elif complement:
            lines.append(f"  assign {substitution['output']} = ~({complement} | ({added}));")
        else:
            lines.append(f"  assign {substitution['output']} = {old} & ~({added});")
    lines.append("endmodule")
    (out / "patch.v").write_text("\n".join(lines) + "\n")

    # The cones' reference: the ECO netlist's gates from the leaves to every endpoint that differs
    # from the base, the substituted ones included
    reference_ends = list(changed_ends) + [(target["inst"], target["pin"]) for target in targets
                                           if (target["inst"], target["pin"]) not in changed_ends]
    reference_cone = list(cone)
    for inst, pin in reference_ends:
        for gate in cone_of(eco, eco_ends[(inst, pin)], lambda _: False):
            if gate not in reference_cone:
                reference_cone.append(gate)
    end_port = {f"{inst}/{pin}": f"e{index}" for index, (inst, pin) in enumerate(reference_ends)}
    leaf_port = {}
    for key in sorted(set(eco_leaves) | set(base_leaves)):
        leaf_port[key] = f"leaf{len(leaf_port)}"

    def eco_rename(net):
        key = eco.leaf_key(net)
        if key is not None and not key.startswith("constant"):
            return leaf_port[key]
        return net

    used_leaves = set()
    reference_body = []
    wires = set()
    for gate in reference_cone:
        for net in eco.cells[gate][1].values():
            renamed = eco_rename(net)
            if renamed in leaf_port.values():
                used_leaves.add(renamed)
            elif not renamed.startswith("1'b"):
                wires.add(renamed)
    reference_body += [f"  wire {identifier(net)};" for net in sorted(wires)]
    reference_body += instance_lines(eco, reference_cone, eco_rename)
    for inst, pin in reference_ends:
        source = eco_rename(eco_ends[(inst, pin)])
        if source in leaf_port.values():
            used_leaves.add(source)
        source = source if source.startswith("1'b") else identifier(source)
        reference_body.append(f"  assign {end_port[f'{inst}/{pin}']} = {source};")

    # Base gates behind each cut and each substituted endpoint, back to the leaves
    base_key = {net: key for key, net in base_leaves.items()}
    base_gates = []
    starts = [value[0] for value in cuts.values()] + \
        [base_ends[(inst, pin)] for inst, pin in reference_ends
         if (inst, pin) in base_ends and target_name(inst, pin) not in output_of]
    for net in starts:
        for gate in cone_of(base, net, lambda current: current in base_key):
            if gate not in base_gates:
                base_gates.append(gate)

    state = {
        "declared": declared,
        "new_registers": new_registers,
        "clocks": clocks,
        "targets": targets,
        "outputs": output_of,
        "substitutions": substitutions,
        "inputs": {port_of[net]: list(value) for net, value in inputs.items()},
        "leaf_ports": leaf_port,
        "base_leaves": base_leaves,
        "base_gates": base_gates,
        "reference_ends": [[inst, pin, end_port[f"{inst}/{pin}"], base_ends.get((inst, pin))]
                           for inst, pin in reference_ends],
        "reference_leaves": sorted(used_leaves),
        "cuts": {net: {"base": value[0], "polarity": value[1], "candidates": value[2]}
                 for net, value in cuts.items()},
        "eco_cone_gates": {gate: eco.cells[gate][0] for gate in cone},
        "patch_gates": {gate: eco.cells[gate][0] for gate in patch_gates},
    }
    (out / "cut.json").write_text(json.dumps(state, indent=1) + "\n")
    (out / "reference_body.v").write_text("\n".join(reference_body) + "\n")

    kinds = {}
    for target in targets:
        kinds[target["kind"]] = kinds.get(target["kind"], 0) + 1
    print(f"targets {len(targets)}: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    for target in targets:
        print(f"target {target['kind']} {target['name']}")
    print(f"cone gates in the ECO netlist {len(cone)}")
    for net, (base_net, polarity, found) in sorted(cuts.items()):
        print(f"cut {net} = base {base_net} ({polarity}, {len(found)} candidates)")
    print(f"gates left to rebuild from spares {len(patch_gates)}, patch inputs {len(inputs)}, "
          f"substituted nets {len(substitutions)}")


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

    # Candidate: the base gates behind the cuts and the substituted endpoints, with the moved pins
    # on the patch's nets, and the mapped gates, from the same leaves as the reference
    leaf_port = state["leaf_ports"]
    base_leaf = state["base_leaves"]
    port_of_base = {net: leaf_port[key] for key, net in base_leaf.items()}
    inputs = state["inputs"]
    outputs = dict(state["outputs"])
    moved = {}
    for substitution in state["substitutions"]:
        outputs[f"substitution {substitution['base']}"] = substitution["output"]
        for inst, pin in substitution["pins"]:
            moved[(inst, pin)] = substitution["output"]
    patch_ports = set(outputs.values())

    def base_rename(net):
        return port_of_base.get(net, f"base_{net}")

    def mapped_rename(net):
        if net in inputs:
            kind = inputs[net][0]
            if kind in ("cut", "base"):
                return base_rename(inputs[net][1])
            if kind == "new":
                return leaf_port[f"pin {inputs[net][1]} QN"]
            if kind == "constant":
                return f"1'b{inputs[net][1]}"
        if net in patch_ports:
            return net
        return f"patch_{net}"

    def connection(net):
        return net if net.startswith("1'b") else identifier(net)

    used_leaves = set(state["reference_leaves"])
    body = []
    wires = set()
    base_lines = []
    for gate in state["base_gates"]:
        master, pins = base.cells[gate]
        connections = []
        for pin, net in sorted(pins.items()):
            if base.direction(master, pin) not in ("input", "output"):
                continue
            renamed = moved.get((gate, pin), base_rename(net)) if not net.startswith("1'b") else net
            if renamed in leaf_port.values():
                used_leaves.add(renamed)
            elif not renamed.startswith("1'b"):
                wires.add(renamed)
            connections.append(f".{pin}({connection(renamed)})")
        base_lines.append(f"  {master} {identifier('base_' + gate)} ({', '.join(connections)});")
    mapped_lines = []
    for gate, (master, pins) in mapped.cells.items():
        connections = []
        for pin, net in sorted(pins.items()):
            renamed = mapped_rename(net)
            if renamed in leaf_port.values():
                used_leaves.add(renamed)
            elif not renamed.startswith("1'b"):
                wires.add(renamed)
            connections.append(f".{pin}({connection(renamed)})")
        mapped_lines.append(f"  {master} {identifier('patch_' + gate)} ({', '.join(connections)});")
    assigns = []
    for inst, pin, port, base_net in state["reference_ends"]:
        name = inst if pin == "D" else f"{inst}/{pin}"
        source = state["outputs"][name] if name in state["outputs"] else base_rename(base_net)
        if source in leaf_port.values():
            used_leaves.add(source)
        assigns.append(f"  assign {port} = {connection(source)};")

    ends = [port for _, _, port, _ in state["reference_ends"]]
    leaves = sorted(used_leaves, key=lambda name: int(name[4:]))
    header = ["module eco2_cone (", ",\n".join([f"  input {port}" for port in leaves] +
                                               [f"  output {port}" for port in ends]), ");"]
    wires -= set(leaves)
    candidate = header + [f"  wire {identifier(net)};" for net in sorted(wires)] + base_lines + mapped_lines + assigns
    candidate.append("endmodule")
    (out / "cone_candidate.v").write_text("\n".join(candidate) + "\n")
    reference = header + (out / "reference_body.v").read_text().splitlines() + ["endmodule"]
    (out / "cone_reference.v").write_text("\n".join(reference) + "\n")

    # Patch list for the stage
    # Each mapped gate goes to a spare of its master; its pins take base nets, the new registers'
    # outputs or nets of the patch.
    output_reference = {}
    for target in state["targets"]:
        port = state["outputs"][target["name"]]
        if target["kind"] == "pin":
            output_reference[port] = f"new {{eco2_pin_{port}}}"
        else:
            output_reference[port] = f"d {{{target['name']}}}"
    for substitution in state["substitutions"]:
        output_reference[substitution["output"]] = f"new {{eco2_{substitution['output']}}}"

    def reference(net):
        if net in inputs:
            kind, *rest = inputs[net]
            if kind in ("cut", "base"):
                return f"base {{{rest[0]}}}"
            if kind == "new":
                return f"register {{{rest[0]}}}"
            return f"constant {rest[0]}"
        if net in output_reference:
            return output_reference[net]
        return f"new {{eco2_{net}}}"

    counts = {}
    with open(out / "cells.tcl", "w") as patch:
        patch.write(f"# ECO 2 patch, generated by cones.py from {Path(args.mapped).name}\n")
        for name in state["new_registers"]:
            patch.write(f"eco_register {{{name}}} {state['clocks'][name]}\n")
        for gate, (master, pins) in sorted(mapped.cells.items()):
            counts[master] = counts.get(master, 0) + 1
            connections = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items()))
            patch.write(f"eco_gate {master} {{{connections}}}\n")
        for port in output_reference:
            driven = [gate for gate, (master, pins) in mapped.cells.items()
                      if any(net == port and mapped.direction(master, pin) == "output" for pin, net in pins.items())]
            if not driven:
                sys.exit(f"cones: output {port} of the patch is not driven by a mapped gate")
        for target in state["targets"]:
            if target["kind"] == "register":
                patch.write(f"eco_reconnect {{{target['name']}}}\n")
        for target in state["targets"]:
            if target["kind"] == "pin":
                port = state["outputs"][target["name"]]
                patch.write(f"eco_move {{{target['base_net']}}} {{eco2_pin_{port}}} "
                            f"{{{{{target['inst']}}} {target['pin']}}}\n")
        for substitution in state["substitutions"]:
            pins = " ".join(f"{{{inst}}} {pin}" for inst, pin in substitution["pins"])
            patch.write(f"eco_move {{{substitution['base']}}} {{eco2_{substitution['output']}}} {{{pins}}}\n")
    for master, count in sorted(counts.items()):
        print(f"mapped {master} {count}")
    print(f"mapped gates {sum(counts.values())}, base gates in the candidate {len(state['base_gates'])}, "
          f"moved pins {sum(len(item['pins']) for item in state['substitutions'])} by substitution and "
          f"{sum(1 for target in state['targets'] if target['kind'] == 'pin')} by target")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("command", choices=["cut", "patch"])
    parser.add_argument("--netlist", help="synthesized netlist of the changed RTL")
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--changed", help="changed registers, one instance name a line")
    parser.add_argument("--substitutions", help="base nets that take a new register, one a line")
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
