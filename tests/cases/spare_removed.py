#!/usr/bin/env python3
"""Copy of a layout DEF with one spare gate removed, as a resizer or a sweep would leave it."""

import re
import sys


def main():
    source, target, name = sys.argv[1:4]
    text = open(source).read()
    component = re.compile(r"\n\s*- " + re.escape(name) + r" [^;]*;")
    text, count = component.subn("", text, count=1)
    if count != 1:
        sys.exit(f"{name} not found")
    text = re.sub(r"\(\s*" + re.escape(name) + r"\s+\S+\s*\)", "", text)
    open(target, "w").write(text)
    print(f"{name} removed")


if __name__ == "__main__":
    main()
