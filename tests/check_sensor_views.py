#!/usr/bin/env python3
"""Holds the thermal sensor's LEF and Liberty views to the figures of its data sheet."""

import argparse
import math
import re
import sys

# Data sheet figures, as the thermal sensor paragraph of Greenshank-PAU requirements gives them
SENSOR_WIDTH_UM = 30.0
SENSOR_HEIGHT_UM = 30.0
OUTPUT_LATEST_NS = 1.2
START_SETUP_NS = 0.4
START_HOLD_NS = 0.2

# The data sheet gives no output hold, so the earliest change is taken at the clock edge.
OUTPUT_EARLIEST_NS = 0.0

# The kit's placement site and row, to which the abstract rounds its size up
SITE_WIDTH_UM = 0.054
ROW_HEIGHT_UM = 0.270

# Names in the views
MACRO = "thermal_sensor"
CLOCK_PIN = "clk"
INPUT_PINS = ("clk", "start")
OUTPUT_PINS = ("done", "alarm")
CODE_BUS = "code"
CODE_BITS = 12
CORE_SUPPLY = "VDD"
MODE = "output_change"
LATEST = "latest"
EARLIEST = "earliest"
CORNERS = ("ss", "tt", "ff")

TOLERANCE_NS = 1e-6
TOLERANCE_UM = 1e-4


class ViewError(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1

    def fail(self, name, detail):
        self.check(name, False, detail)

    def assumed(self, name, detail):
        print(f"ASSUMED {name}: {detail}")


# Liberty reader

class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.simple = []
        self.complex = []
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def value(self, attribute):
        values = [value for key, value in self.simple if key == attribute]
        return values[-1] if values else None

    def values_of(self, attribute):
        return [args for key, args in self.complex if key == attribute]

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


PUNCTUATION = set("(){}:;,")
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def liberty_tokens(text, path):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\n", " \n", text)
    tokens = []
    for number, line in enumerate(text.split("\n"), 1):
        position = 0
        for match in LIBERTY_TOKEN.finditer(line):
            if line[position:match.start()].strip():
                raise ViewError(f"{path}:{number}: cannot read {line[position:match.start()].strip()!r}")
            position = match.end()
            token = match.group(0)
            if token.startswith('"'):
                token = ("string", token[1:-1])
            tokens.append((token, number))
        if line[position:].strip():
            raise ViewError(f"{path}:{number}: cannot read {line[position:].strip()!r}")
    return tokens


def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")
    tokens = liberty_tokens(text, path)
    index = 0

    def word(token):
        return token[1] if isinstance(token, tuple) else token

    def expect(symbol):
        nonlocal index
        if index >= len(tokens):
            raise ViewError(f"{path}: expected {symbol!r} at the end of the file")
        if tokens[index][0] != symbol:
            raise ViewError(f"{path}:{tokens[index][1]}: expected {symbol!r}, found {word(tokens[index][0])!r}")
        index += 1

    def statements(group):
        nonlocal index
        while index < len(tokens) and tokens[index][0] != "}":
            token, line = tokens[index]
            if isinstance(token, tuple) or token in PUNCTUATION:
                raise ViewError(f"{path}:{line}: unexpected {word(token)!r}")
            index += 1
            if index < len(tokens) and tokens[index][0] == ":":
                index += 1
                parts = []
                while index < len(tokens) and tokens[index][0] != ";" and tokens[index][1] == line:
                    parts.append(word(tokens[index][0]))
                    index += 1
                if not parts:
                    raise ViewError(f"{path}:{line}: {token} has no value")
                if index < len(tokens) and tokens[index][0] == ";":
                    index += 1
                group.simple.append((token, " ".join(parts)))
                continue
            expect("(")
            args = []
            while index < len(tokens) and tokens[index][0] != ")":
                if tokens[index][0] != ",":
                    args.append(word(tokens[index][0]))
                index += 1
            expect(")")
            if index < len(tokens) and tokens[index][0] == "{":
                index += 1
                child = Group(token, args, line)
                statements(child)
                expect("}")
                group.groups.append(child)
            else:
                if index < len(tokens) and tokens[index][0] == ";":
                    index += 1
                group.complex.append((token, args))

    top = Group("file", [], 0)
    statements(top)
    if index != len(tokens):
        raise ViewError(f"{path}:{tokens[index][1]}: unmatched '}}'")
    libraries = top.children("library")
    if len(libraries) != 1 or top.simple or top.complex or len(top.groups) != 1:
        raise ViewError(f"{path}: expected one library group and nothing else")
    return libraries[0]


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise ViewError(f"{what}: cannot read {text!r} as a number")


def time_scale(library):
    unit = library.value("time_unit")
    match = re.fullmatch(r"(\d+(?:\.\d+)?)\s*(ps|ns)", unit or "")
    if not match:
        raise ViewError(f"library {library.name()}: time_unit {unit!r} is not read")
    return float(match.group(1)) * (0.001 if match.group(2) == "ps" else 1.0)


def table_values(timing, kind, what):
    """Every entry of one table of a timing group, or an error where it is missing."""
    tables = timing.children(kind)
    if len(tables) != 1:
        raise ViewError(f"{what}: {len(tables)} {kind} tables")
    rows = tables[0].values_of("values")
    if len(rows) != 1 or not rows[0]:
        raise ViewError(f"{what}: {kind} has no values")
    entries = [entry for row in rows[0] for entry in row.split(",")]
    return [number(entry.strip(), f"{what} {kind}") for entry in entries]


def unquote(text):
    return text.strip().strip('"') if text is not None else None


# LEF reader

def lef_statements(tokens, position, end_name=None):
    """Statements up to the matching END, each a list of tokens; blocks as (keyword, name, statements)."""
    body = []
    while position < len(tokens):
        token = tokens[position]
        if token == "END":
            if end_name is not None and tokens[position + 1:position + 2] == [end_name]:
                return body, position + 2
            if end_name is None:
                return body, position + 1
            raise ViewError(f"END {tokens[position + 1] if position + 1 < len(tokens) else ''} "
                            f"where END {end_name} was expected")
        if token in ("MACRO", "PIN"):
            name = tokens[position + 1]
            inner, position = lef_statements(tokens, position + 2, name)
            body.append((token, name, inner))
            continue
        if token in ("PORT", "OBS"):
            inner, position = lef_statements(tokens, position + 1)
            body.append((token, None, inner))
            continue
        try:
            stop = tokens.index(";", position)
        except ValueError:
            raise ViewError(f"statement {token} has no ';'")
        body.append(tokens[position:stop])
        position = stop + 1
    raise ViewError(f"no END {end_name or ''}")


def read_lef_macro(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"#[^\n]*", "", text)
    match = re.search(rf"^\s*MACRO\s+{MACRO}\s*$(.*?)^\s*END\s+{MACRO}\s*$", text, re.S | re.M)
    if not match:
        raise ViewError(f"{path}: no MACRO {MACRO}")
    tokens = match.group(1).replace(";", " ; ").split()
    body, position = lef_statements(tokens + ["END", MACRO], 0, MACRO)
    if position != len(tokens) + 2:
        raise ViewError(f"{path}: MACRO {MACRO} ends early")
    return body


def lef_rectangles(port, what):
    shapes = []
    layer = None
    for statement in port:
        if isinstance(statement, tuple):
            raise ViewError(f"{what}: unexpected {statement[0]} in a PORT")
        if statement[0] == "LAYER":
            layer = statement[1]
        elif statement[0] == "RECT":
            if layer is None or len(statement) != 5:
                raise ViewError(f"{what}: cannot read RECT {' '.join(statement[1:])}")
            shapes.append((layer, *[number(value, what) for value in statement[1:]]))
        elif statement[0] == "POLYGON":
            raise ViewError(f"{what}: POLYGON pins are not read")
    return shapes


# LEF checks

def check_lef(path, report):
    body = read_lef_macro(path)
    attributes = {statement[0]: statement[1:] for statement in body if isinstance(statement, list)}
    pins = {name: inner for keyword, name, inner in (s for s in body if isinstance(s, tuple)) if keyword == "PIN"}

    kind = attributes.get("CLASS", [""])[0]
    report.check("lef class", kind == "BLOCK", f"CLASS {kind or 'missing'}, a block macro is expected")

    size = attributes.get("SIZE")
    if not size or len(size) != 3 or size[1] != "BY":
        raise ViewError(f"{path}: MACRO {MACRO} has no SIZE w BY h")
    width = number(size[0], "SIZE")
    height = number(size[2], "SIZE")
    sites = math.ceil(SENSOR_WIDTH_UM / SITE_WIDTH_UM - 1e-9)
    rows = math.ceil(SENSOR_HEIGHT_UM / ROW_HEIGHT_UM - 1e-9)
    expected_width = sites * SITE_WIDTH_UM
    expected_height = rows * ROW_HEIGHT_UM
    report.check("lef size", abs(width - expected_width) < TOLERANCE_UM and abs(height - expected_height) < TOLERANCE_UM,
                 f"{width:.3f} x {height:.3f} um against the data sheet's {SENSOR_WIDTH_UM:g} x {SENSOR_HEIGHT_UM:g} um, "
                 f"which rounds up to {sites} sites of {SITE_WIDTH_UM} um and {rows} rows of {ROW_HEIGHT_UM} um "
                 f"({expected_width:.3f} x {expected_height:.3f} um)")

    # Signal pins
    expected = {name: "INPUT" for name in INPUT_PINS}
    expected.update({name: "OUTPUT" for name in OUTPUT_PINS})
    expected.update({f"{CODE_BUS}[{bit}]": "OUTPUT" for bit in range(CODE_BITS)})
    supplies = {}
    for name, inner in pins.items():
        statements = {s[0]: s[1:] for s in inner if isinstance(s, list)}
        use = statements.get("USE", ["SIGNAL"])[0]
        if use in ("POWER", "GROUND"):
            supplies[name] = use
    for name, direction in expected.items():
        if name not in pins:
            report.fail(f"lef pin {name}", "missing")
            continue
        inner = pins[name]
        statements = {s[0]: s[1:] for s in inner if isinstance(s, list)}
        found = statements.get("DIRECTION", ["missing"])[0]
        shapes = [shape for s in inner if isinstance(s, tuple) and s[0] == "PORT"
                  for shape in lef_rectangles(s[2], f"pin {name}")]
        inside = all(-TOLERANCE_UM <= x0 and -TOLERANCE_UM <= y0 and x1 <= width + TOLERANCE_UM
                     and y1 <= height + TOLERANCE_UM for _, x0, y0, x1, y1 in shapes)
        where = ", ".join(f"{layer} ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})"
                          for layer, x0, y0, x1, y1 in shapes) or "no shape"
        report.check(f"lef pin {name}", found == direction and shapes and inside,
                     f"{found} on {where}, {direction} within the outline expected")
    extra = sorted(set(pins) - set(expected) - set(supplies))
    report.check("lef signal pins", not extra,
                 f"{len(expected)} expected, others: {', '.join(extra) or 'none'}")

    # Supply pins
    power = sorted(name for name, use in supplies.items() if use == "POWER")
    ground = sorted(name for name, use in supplies.items() if use == "GROUND")
    for name in power + ground:
        shapes = [shape for s in pins[name] if isinstance(s, tuple) and s[0] == "PORT"
                  for shape in lef_rectangles(s[2], f"pin {name}")]
        if not shapes:
            report.fail(f"lef supply {name}", "no shape")
    report.check("lef analog supply", len(power) == 1 and power[0] != CORE_SUPPLY,
                 f"power pins {', '.join(power) or 'none'}, one of its own and never {CORE_SUPPLY} expected")
    report.check("lef ground", len(ground) == 1, f"ground pins {', '.join(ground) or 'none'}, one expected")
    return power, ground


# Liberty checks

def timing_groups(pin, related):
    return [timing for timing in pin.children("timing") if unquote(timing.value("related_pin")) == related]


def check_figure(report, name, values, figure, scale, unit_note):
    figures = sorted({round(value * scale, 9) for value in values})
    ok = bool(values) and all(abs(value * scale - figure) < TOLERANCE_NS for value in values)
    shown = ", ".join(f"{value:.3f}" for value in figures) or "none"
    report.check(name, ok, f"{shown} ns against {figure:g} ns {unit_note}")


def check_output_arcs(report, corner, name, pin, scale):
    arcs = timing_groups(pin, CLOCK_PIN)
    modes = {}
    for timing in arcs:
        kind = timing.value("timing_type")
        mode = timing.values_of("mode")
        label = mode[0][1].strip('"') if len(mode) == 1 and len(mode[0]) == 2 and mode[0][0] == MODE else None
        if kind != "rising_edge" or label is None:
            report.fail(f"{corner} {name} arc", f"timing_type {kind}, mode {mode or 'none'}, only "
                        f"rising_edge arcs of mode {MODE} are expected from {CLOCK_PIN}")
            continue
        modes.setdefault(label, []).append(timing)
    unknown = sorted(set(modes) - {LATEST, EARLIEST})
    if unknown:
        report.fail(f"{corner} {name} arc", f"mode values {', '.join(unknown)} are not expected")

    for label, figure, source in ((LATEST, OUTPUT_LATEST_NS, "(data sheet, outputs valid after the clock edge)"),
                                  (EARLIEST, OUTPUT_EARLIEST_NS, "(taken at the clock edge, since the data sheet "
                                                                 "gives no output hold)")):
        found = modes.get(label, [])
        if len(found) != 1:
            report.fail(f"{corner} {name} {label} change", f"{len(found)} arcs of mode {label} from {CLOCK_PIN}, "
                        f"one expected")
            continue
        what = f"{corner} {name} {label} arc"
        values = table_values(found[0], "cell_rise", what) + table_values(found[0], "cell_fall", what)
        check_figure(report, f"{corner} {name} {label} change", values, figure, scale,
                     f"after {CLOCK_PIN} rising {source}")


def transition_and_load(pins_by_name, scale):
    transitions = set()
    loads = set()
    for pin in pins_by_name.values():
        for timing in timing_groups(pin, CLOCK_PIN):
            for kind in ("rise_transition", "fall_transition"):
                for table in timing.children(kind):
                    for row in table.values_of("values"):
                        for entry in ",".join(row).split(","):
                            transitions.add(round(number(entry.strip(), kind) * scale * 1000, 3))
        if pin.value("max_capacitance") is not None:
            loads.add(number(pin.value("max_capacitance"), "max_capacitance"))
    return transitions, loads


def check_liberty(path, report, power, ground):
    library = read_liberty(path)
    match = re.fullmatch(rf"{MACRO}_({'|'.join(CORNERS)})", library.name())
    if not match:
        raise ViewError(f"{path}: library {library.name()!r} names no corner of {', '.join(CORNERS)}")
    corner = match.group(1)
    scale = time_scale(library)

    cells = [cell for cell in library.children("cell") if cell.name() == MACRO]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells {MACRO}")
    cell = cells[0]

    # Mode that tells the two output arcs apart
    definitions = [group for group in cell.children("mode_definition") if group.name() == MODE]
    values = sorted(group.name() for definition in definitions for group in definition.children("mode_value"))
    report.check(f"{corner} mode {MODE}", values == sorted((LATEST, EARLIEST)),
                 f"values {' and '.join(values) or 'none'}, {EARLIEST} and {LATEST} expected")

    # Supplies
    pg_pins = {group.name(): group.value("pg_type") for group in cell.children("pg_pin")}
    lib_power = sorted(name for name, kind in pg_pins.items() if kind == "primary_power")
    lib_ground = sorted(name for name, kind in pg_pins.items() if kind == "primary_ground")
    report.check(f"{corner} analog supply", lib_power == power and len(power) == 1 and power[0] != CORE_SUPPLY,
                 f"primary_power {', '.join(lib_power) or 'none'}, the LEF's {', '.join(power) or 'none'} "
                 f"and never {CORE_SUPPLY} expected")
    report.check(f"{corner} ground", lib_ground == ground and len(ground) == 1,
                 f"primary_ground {', '.join(lib_ground) or 'none'}, the LEF's {', '.join(ground) or 'none'} expected")

    # Signal pins and the code bus
    pins = {group.name(): group for group in cell.children("pin")}
    buses = {group.name(): group for group in cell.children("bus")}
    for name in INPUT_PINS + OUTPUT_PINS:
        direction = "input" if name in INPUT_PINS else "output"
        found = pins[name].value("direction") if name in pins else "missing"
        report.check(f"{corner} pin {name}", found == direction, f"{found}, {direction} expected")
    report.check(f"{corner} pin {CLOCK_PIN} is a clock", CLOCK_PIN in pins and pins[CLOCK_PIN].value("clock") == "true",
                 f"clock : {pins[CLOCK_PIN].value('clock') if CLOCK_PIN in pins else 'missing'}")
    extra = sorted(set(pins) - set(INPUT_PINS) - set(OUTPUT_PINS)) + sorted(set(buses) - {CODE_BUS})
    report.check(f"{corner} signal pins", not extra, f"others: {', '.join(extra) or 'none'}")

    bus = buses.get(CODE_BUS)
    if bus is None:
        report.fail(f"{corner} bus {CODE_BUS}", "missing")
    else:
        if bus.children("pin"):
            raise ViewError(f"{path}: per-bit pin groups of bus {CODE_BUS} are not read")
        type_name = bus.value("bus_type")
        types = [group for group in cell.children("type") + library.children("type") if group.name() == type_name]
        bits = "missing"
        if types:
            bits = f"[{types[0].value('bit_from')}:{types[0].value('bit_to')}] of {types[0].value('bit_width')}"
        report.check(f"{corner} bus {CODE_BUS}",
                     bus.value("direction") == "output" and bits == f"[{CODE_BITS - 1}:0] of {CODE_BITS}",
                     f"{bus.value('direction')} {bits} bits through type {type_name}, "
                     f"output [{CODE_BITS - 1}:0] of {CODE_BITS} expected")

    # Output arcs
    outputs = {name: pins[name] for name in OUTPUT_PINS if name in pins}
    if bus is not None:
        outputs[f"{CODE_BUS}[{CODE_BITS - 1}:0]"] = bus
    for name, pin in outputs.items():
        check_output_arcs(report, corner, name, pin, scale)

    # Setup and hold at start
    if "start" in pins:
        for kind, figure in (("setup_rising", START_SETUP_NS), ("hold_rising", START_HOLD_NS)):
            arcs = [timing for timing in timing_groups(pins["start"], CLOCK_PIN) if timing.value("timing_type") == kind]
            if len(arcs) != 1:
                report.fail(f"{corner} start {kind}", f"{len(arcs)} arcs from {CLOCK_PIN}, one expected")
                continue
            what = f"{corner} start {kind}"
            values = table_values(arcs[0], "rise_constraint", what) + table_values(arcs[0], "fall_constraint", what)
            check_figure(report, what, values, figure, scale, f"at {CLOCK_PIN} rising (data sheet)")

    # Figures that the data sheet does not give
    transitions, loads = transition_and_load(outputs, scale)
    unit = library.values_of("capacitive_load_unit")
    if len(unit) != 1 or len(unit[0]) != 2 or unit[0][1].lower() not in ("ff", "pf"):
        raise ViewError(f"{path}: capacitive_load_unit {unit} is not read")
    farad = number(unit[0][0], "capacitive_load_unit") * (1.0 if unit[0][1].lower() == "ff" else 1000.0)
    inputs = ", ".join(f"{name} {number(pins[name].value('capacitance'), name) * farad:g} fF"
                       for name in INPUT_PINS if name in pins and pins[name].value("capacitance") is not None)
    slew_limit = library.value("default_max_transition")
    if slew_limit is not None:
        slew_limit = f"{number(slew_limit, 'default_max_transition') * scale * 1000:g} ps"
    report.assumed(f"{corner} outputs",
                   f"transition {', '.join(f'{value:g}' for value in sorted(transitions)) or 'none'} ps, "
                   f"load limit {', '.join(f'{value * farad:g}' for value in sorted(loads)) or 'none'} fF, "
                   f"the project's figures, not the data sheet's")
    report.assumed(f"{corner} inputs",
                   f"capacitance {inputs}, scalar arcs whatever the input transition up to the "
                   f"library's default limit ({slew_limit or 'not given'}), the project's figures, not the data sheet's")
    return corner


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the sensor's LEF abstract")
    parser.add_argument("liberty", nargs="+", help="one Liberty view for each of the corners ss, tt and ff")
    args = parser.parse_args()

    report = Report()
    power, ground = [], []
    try:
        power, ground = check_lef(args.lef, report)
    except ViewError as error:
        report.fail("lef", str(error))

    corners = []
    for path in args.liberty:
        try:
            corners.append(check_liberty(path, report, power, ground))
        except ViewError as error:
            report.fail(f"liberty {path}", str(error))
    report.check("corners", sorted(corners) == sorted(CORNERS),
                 f"{', '.join(corners) or 'none'} read, each of {', '.join(CORNERS)} once expected")

    print(f"SENSOR VIEWS {'FAIL' if report.failed else 'PASS'}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
