#!/usr/bin/env python3
import re
import sys

USAGE = "usage: registers.py OUT [--except PATH ...] INSTANCE=FILE ..."


def registers(text):
    # names on the left of a nonblocking assignment, with the size of unpacked arrays
    arrays = dict(re.findall(r"^\s*logic\b[^;]*?\s(\w+)\s*\[(\d+)\]\s*;", text, re.M))
    names = []
    for name in re.findall(r"^\s*(\w+)(?:\[[^\]]*\])*\s*<=", text, re.M):
        if name not in names:
            names.append(name)
    return [(name, int(arrays[name]) if name in arrays else None) for name in names]


def main():
    if len(sys.argv) < 3:
        sys.exit(USAGE)
    out = sys.argv[1]
    arguments = sys.argv[2:]
    skipped = set()
    while arguments and arguments[0] == "--except":
        skipped.add(arguments[1])
        arguments = arguments[2:]

    # every register of the original against the mutant's, below each instance path
    terms = []
    for argument in arguments:
        if "=" not in argument:
            sys.exit(USAGE)
        instance, path = argument.split("=", 1)
        prefix = "" if instance == "." else instance + "."
        found = registers(open(path).read())
        if not found:
            sys.exit(f"no register found in {path}")
        for name, size in found:
            if prefix + name in skipped:
                skipped.discard(prefix + name)
                continue
            if size is None:
                terms.append(f"gold.{prefix}{name} == mutant.{prefix}{name}")
            else:
                terms += [f"gold.{prefix}{name}[{i}] == mutant.{prefix}{name}[{i}]" for i in range(size)]

    # an exception that matches no register is a stale name
    if skipped:
        sys.exit(f"no such register: {' '.join(sorted(skipped))}")
    with open(out, "w") as handle:
        handle.write("(" + " &&\n ".join(terms) + ")\n")
    print(f"{out}: {len(terms)} registers compared")


main()
