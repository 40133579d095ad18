#!/usr/bin/env python3
"""Cells and the wires of the nets that ECO 2 did not touch, compared between the base and the ECO layout."""
import argparse
import re
import sys


def read_nets(path, section):
    """Each net of a DEF section with its routing, as a sorted tuple of wire and via statements"""
    nets = {}
    inside = False
    name = None
    body = []

    def store():
        if name is None:
            return
        text = " ".join(body)
        routing = text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""
        routing = re.sub(r"\+ (USE|SOURCE|WEIGHT|SHAPE)\s+\S+", " ", routing)
        statements = [" ".join(part.split()) for part in re.split(r"\bNEW\b", routing.rstrip(" ;"))]
        nets[name] = tuple(sorted(statement for statement in statements if statement))

    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith(f"{section} "):
                    inside = True
                continue
            if line.startswith(f"END {section}"):
                store()
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                store()
                name = stripped.split()[1]
                body = [stripped]
            else:
                body.append(stripped)
    if not inside:
        sys.exit(f"wires: no {section} section in {path}")
    return nets


def read_components(path):
    """Each instance with its master, status, place and orientation"""
    components = {}
    inside = False
    entry = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            entry += " " + line.strip()
            if entry.rstrip().endswith(";"):
                words = entry.split()
                place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)\s*(\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", entry)
                components[words[1]] = (words[2], place.groups()[2:] if place else None)
                entry = ""
    return components


def read_renamed(path):
    """Spare name to instance name of the spares that an ECO renamed (the stage's spares_used.tsv)"""
    if path is None:
        return {}
    renamed = {}
    for line in open(path).read().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) < 6:
            sys.exit(f"wires: {path} has no instance column: {line}")
        if fields[5] != fields[0]:
            renamed[fields[0]] = fields[5]
    return renamed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--touched", required=True, help="nets that the stage routed again, one a line")
    parser.add_argument("--renamed", help="spares used by the stage with their instance names (spares_used.tsv)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    touched = {line.strip() for line in open(args.touched) if line.strip()}
    failed = 0
    with open(args.out, "w") as out:
        out.write("section\tname\tstate\n")

        # Cells: none added, removed, resized or moved
        # A spare that took a register's name is compared under its new name with its base entry.
        base = read_components(args.base)
        eco = read_components(args.eco)
        renamed = read_renamed(args.renamed)
        cells = {"added": 0, "removed": 0, "resized": 0, "moved": 0, "renamed": 0}
        for spare, instance in sorted(renamed.items()):
            if spare not in base or instance in base or spare in eco or instance not in eco:
                continue
            base[instance] = base.pop(spare)
            cells["renamed"] += 1
            out.write(f"COMPONENTS\t{spare}\trenamed {instance}\n")
        for name in sorted(set(base) | set(eco)):
            if name not in base:
                state = "added"
            elif name not in eco:
                state = "removed"
            elif base[name][0] != eco[name][0]:
                state = "resized"
            elif base[name][1] != eco[name][1]:
                state = "moved"
            else:
                continue
            cells[state] += 1
            out.write(f"COMPONENTS\t{name}\t{state}\n")
        print(f"COMPONENTS: {len(base)} cells in the base, " +
              ", ".join(f"{count} {state}" for state, count in cells.items()))
        failed += sum(count for state, count in cells.items() if state != "renamed")

        for section in ("NETS", "SPECIALNETS"):
            base = read_nets(args.base, section)
            eco = read_nets(args.eco, section)
            names = set(base) | set(eco)
            held = sorted(name for name in names if name not in touched)
            changed = [name for name in held if base.get(name) != eco.get(name)]
            for name in changed:
                state = "new" if name not in base else "gone" if name not in eco else "wires changed"
                out.write(f"{section}\t{name}\t{state}\n")
            rerouted = sorted(name for name in names if name in touched)
            print(f"{section}: {len(held)} nets not touched, {len(changed)} of them changed; "
                  f"{len(rerouted)} touched nets, {sum(1 for name in rerouted if base.get(name) != eco.get(name))} "
                  f"with other wires than before")
            failed += len(changed)
    if failed:
        print(f"WIRES FAIL: {failed} changed cells or untouched nets with other wires (list in {args.out})")
        return 1
    print("WIRES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
