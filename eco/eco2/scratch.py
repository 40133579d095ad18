#!/usr/bin/env python3
"""ECO 2's scratch route: the patched DEF with the held nets as special wiring, and the routed nets' wiring back."""
import argparse
import re
import sys

WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}


def sections(path):
    """The DEF as text before NETS, the NETS entries in order, and the text after"""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^NETS \d+ ;\n", text, flags=re.M)
    end = re.search(r"^END NETS\n", text, flags=re.M)
    if not start or not end:
        sys.exit(f"scratch: no NETS section in {path}")
    body = text[start.end():end.start()]
    entries = []
    for entry in re.split(r"\n(?=\s*- )", body.strip("\n")):
        name = entry.split()[1]
        entries.append((name, entry))
    return text[:start.start()], entries, text[end.end():]


def split_routing(entry):
    """Header of a net entry (name, pins, properties) and its routing statements"""
    text = entry.rstrip().rstrip(";").rstrip()
    if "+ ROUTED" not in text:
        return text, []
    header, routing = text.split("+ ROUTED", 1)
    statements = [" ".join(part.split()) for part in re.split(r"\bNEW\b", routing)]
    return header.rstrip(), [statement for statement in statements if statement]


def special_shapes(statement, net):
    """One regular wiring statement as special wiring statements of the same shapes"""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    if layer not in WIDTH:
        sys.exit(f"scratch: net {net} has wiring on {layer}")
    width = WIDTH[layer]
    position = 1
    while position < len(tokens) and tokens[position] in ("TAPER",):
        position += 1
    if position < len(tokens) and tokens[position] in ("TAPERRULE", "MASK", "STYLE"):
        sys.exit(f"scratch: net {net} has {tokens[position]}, which this conversion does not take")
    points = []
    shapes = []
    previous = None
    while position < len(tokens):
        if tokens[position] == "(":
            x, y = tokens[position + 1], tokens[position + 2]
            if tokens[position + 3] != ")":
                sys.exit(f"scratch: net {net} has a point with an extension: {statement}")
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            previous = (x, y)
            points.append(previous)
            position += 4
        elif tokens[position] == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[position + 2:position + 6])
            x, y = points[-1]
            x1, y1, x2, y2 = x + dx1, y + dy1, x + dx2, y + dy2
            # A patch becomes a flush path along its longer side. An odd width is made one unit
            # wider, so the router keeps clear of at least the patch itself.
            if x2 - x1 >= y2 - y1:
                wide = y2 - y1 + (y2 - y1) % 2
                centre = (y1 + y2 + 1) // 2
                shapes.append(f"{layer} {wide} ( {x1} {centre} ) ( {x2} {centre} )")
            else:
                wide = x2 - x1 + (x2 - x1) % 2
                centre = (x1 + x2 + 1) // 2
                shapes.append(f"{layer} {wide} ( {centre} {y1} ) ( {centre} {y2} )")
            position += 7
        else:
            x, y = points[-1]
            shapes.append(f"{layer} 0 ( {x} {y} ) {tokens[position]}")
            position += 1
    # Regular wires reach half their width past each end; special wires end flush.
    half = width // 2
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        if x1 == x2:
            low, high = sorted((y1, y2))
            shapes.append(f"{layer} {width} ( {x1} {low - half} ) ( {x1} {high + half} )")
        elif y1 == y2:
            low, high = sorted((x1, x2))
            shapes.append(f"{layer} {width} ( {low - half} {y1} ) ( {high + half} {y1} )")
        else:
            sys.exit(f"scratch: net {net} has a diagonal wire: {statement}")
    return shapes


def command_hold(args, touched):
    before, entries, after = sections(args.patched)
    regular = []
    special = []
    for name, entry in entries:
        header, statements = split_routing(entry)
        if name in touched or not statements:
            regular.append(entry)
            continue
        header = re.sub(r"\+ NONDEFAULTRULE \S+", "", header)
        shapes = [shape for statement in statements for shape in special_shapes(statement, name)]
        special.append(header + "\n      + ROUTED " + "\n      NEW ".join(shapes) + " ;")
    match = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", before, flags=re.M | re.S)
    if not match:
        sys.exit("scratch: no SPECIALNETS section ahead of NETS")
    supply = match.group(2)
    held = f"SPECIALNETS {int(match.group(1)) + len(special)} ;\n{supply}" + "\n".join(special) + "\nEND SPECIALNETS\n"
    text = before.replace(match.group(0), held, 1) + f"NETS {len(regular)} ;\n" + "\n".join(regular) + \
        "\nEND NETS\n" + after
    with open(args.out, "w") as out:
        out.write(text)
    print(f"held as special wiring {len(special)} nets, left to route {sum(1 for name, _ in entries if name in touched)}")


def tcl_statement(statement, net):
    """One regular wiring statement as a Tcl list: layer, then points, vias and patches"""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    items = [tokens[0]]
    position = 1
    previous = None
    while position < len(tokens):
        token = tokens[position]
        if token == "TAPER":
            position += 1
        elif token == "(":
            x, y = tokens[position + 1], tokens[position + 2]
            if tokens[position + 3] != ")":
                sys.exit(f"scratch: net {net} has a point with an extension: {statement}")
            x = previous[0] if x == "*" else x
            y = previous[1] if y == "*" else y
            previous = (x, y)
            items.append(f"{{point {x} {y}}}")
            position += 4
        elif token == "RECT":
            items.append("{rect " + " ".join(tokens[position + 2:position + 6]) + "}")
            position += 7
        elif token in ("TAPERRULE", "MASK", "STYLE", "VIRTUAL"):
            sys.exit(f"scratch: net {net} has {token}, which the patch list does not take")
        else:
            items.append(f"{{via {token}}}")
            position += 1
    return "{" + " ".join(items) + "}"


def command_wires(args, touched):
    _, routed_entries, _ = sections(args.routed)
    routed = {name: entry for name, entry in routed_entries}
    missing = []
    count = 0
    with open(args.out, "w") as out:
        out.write(f"# Wiring of the touched nets from {args.routed.split('/')[-1]}\n")
        for name in sorted(touched):
            entry = routed.get(name)
            header, statements = split_routing(entry) if entry else ("", [])
            pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", header))
            if pins < 2:
                continue
            if not statements:
                missing.append(name)
                continue
            out.write(f"eco_wire {{{name}}} {{\n")
            for statement in statements:
                out.write(f"    {tcl_statement(statement, name)}\n")
            out.write("}\n")
            count += 1
    if missing:
        sys.exit(f"scratch: {len(missing)} touched nets have no wires in {args.routed}, such as {missing[0]}")
    print(f"wiring of {count} touched nets")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("command", choices=["hold", "wires"])
    parser.add_argument("--patched", help="DEF of the patched layout, touched nets unrouted")
    parser.add_argument("--routed", help="DEF of the scratch route")
    parser.add_argument("--touched", required=True, help="touched nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    touched = {line.strip() for line in open(args.touched) if line.strip()}
    if args.command == "hold":
        command_hold(args, touched)
    else:
        command_wires(args, touched)


if __name__ == "__main__":
    main()
