#!/usr/bin/env python3
"""Copy of a layout DEF in which one functional scan flop is taken out of its chain."""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    statements = text[start:end].split(";")
    terminals = [re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement) for statement in statements]

    # A flop whose scan input and output each link straight to one flop
    si_net = {}
    qn_net = {}
    for index, pins in enumerate(terminals):
        for inst, pin in pins:
            if pin == "SI":
                si_net[inst] = index
            elif pin == "QN":
                qn_net[inst] = index
    for flop, index in si_net.items():
        if flop.startswith("spare_") or flop not in qn_net:
            continue
        following = [inst for inst, pin in terminals[qn_net[flop]] if pin == "SI"]
        if len(following) == 1 and len([pin for _, pin in terminals[index] if pin == "SI"]) == 1:
            break
    else:
        sys.exit("no flop with plain scan links found")
    after = following[0]

    # The next flop's scan input moves to the flop's own scan input net, which the flop leaves.
    flop_pin = re.compile(r"\(\s*" + re.escape(flop) + r"\s+SI\s*\)")
    after_pin = re.compile(r"\(\s*" + re.escape(after) + r"\s+SI\s*\)")
    statements[qn_net[flop]] = after_pin.sub("", statements[qn_net[flop]], count=1)
    statements[index] = flop_pin.sub(f"( {after} SI )", statements[index], count=1)
    open(target, "w").write(text[:start] + ";".join(statements) + text[end:])
    print(f"{flop} taken out of its chain, {after} follows its predecessor")


if __name__ == "__main__":
    main()
