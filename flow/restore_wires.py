#!/usr/bin/env python3
"""Wiring of the release for the neighbours of a change.

The router moves wires of nets whose pins the change did not touch: the
incremental detailed route and each repair round reroute around the new
wires and redo line ends across the die. Each such neighbour gets its
release wiring back, as long as its pins, their cells' masters and their
places are those of the release, and the router's rule check finds no
violation on it. The layout tool checks each restored layout; nets named in
a violation keep the router's wiring in the next round.

  restore  writes the layout's DEF with the release wiring of every neighbour
           that is not held, and lists the restored nets
  hold     adds the restored nets that a rule check report names to the
           held list, and fails if the report cannot be read
"""
import argparse
import re
import sys


def read_def(path):
    """Lines, net blocks (start, end, pins, wiring) and components."""
    lines = open(path).readlines()
    blocks = {}
    components = {}
    section = None
    name = None
    for i, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "VIAS") and line[0] != " ":
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            # - name master + PLACED ( x y ) orient ;
            components[words[1]] = " ".join(words[2:])
        elif section == "NETS":
            stripped = line.strip()
            if stripped.startswith("- "):
                start, name = i, words[1]
            if name is not None and stripped.endswith(";"):
                text = "".join(lines[start:i + 1])
                cut = text.find("+ ROUTED")
                head = text if cut < 0 else text[:cut]
                blocks[name] = (start, i + 1, head, text[len(head):])
                name = None
    return lines, blocks, components


def pin_cells(head):
    return set(re.findall(r"\(\s*(\S+)\s+\S+\s*\)", head))


def restore(args):
    _, release_blocks, release_cells = read_def(args.release)
    lines, blocks, cells = read_def(args.layout)
    held = set()
    for path in args.held:
        held |= {line.strip() for line in open(path) if line.strip()}
    restored = []
    out = list(lines)
    counts = {"same": 0, "held": 0, "cells": 0, "pins": 0}
    for name, (start, end, head, wiring) in sorted(blocks.items(), key=lambda item: -item[1][0]):
        if name not in release_blocks:
            continue
        release_head, release_wiring = release_blocks[name][2], release_blocks[name][3]
        if release_wiring == wiring:
            counts["same"] += 1
            continue
        if sorted(release_head.split()) != sorted(head.split()) or not release_wiring:
            counts["pins"] += 1
            continue
        # A pin of a cell that changed master or place is not where the
        # release's wire ends.
        if any(cell != "PIN" and release_cells.get(cell) != cells.get(cell) for cell in pin_cells(head)):
            counts["cells"] += 1
            continue
        if name in held:
            counts["held"] += 1
            continue
        out[start:end] = [head + release_wiring]
        restored.append(name)
    with open(args.out, "w") as handle:
        handle.writelines(out)
    with open(args.restored, "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(restored)))
    print(f"restored {len(restored)} nets to the release wiring; kept the router's wiring of "
          f"{counts['held']} held nets, {counts['cells']} on changed cells and {counts['pins']} with changed pins")
    return 0


def hold(args):
    restored = {line.strip() for line in open(args.restored) if line.strip()}
    held = set()
    try:
        held = {line.strip() for line in open(args.held) if line.strip()}
    except FileNotFoundError:
        pass
    text = open(args.report).read()
    violations = len(re.findall(r"^violation type:", text, re.M))
    sources = re.findall(r"^\s*srcs:(.*)$", text, re.M)
    if len(sources) != violations:
        print(f"{args.report}: {violations} violations but {len(sources)} source lines")
        return 1
    named = set()
    for line in sources:
        for word in line.split():
            if word.startswith("net:"):
                named.add(word[4:])
    new = (named & restored) - held
    if violations and not new:
        print(f"{args.report}: {violations} violations, none on a restored net")
        return 1
    with open(args.held, "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(held | new)))
    print(f"{violations} violations, {len(new)} restored nets named in them are held")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("restore")
    one.add_argument("--release", required=True, help="DEF of the release layout")
    one.add_argument("--layout", required=True, help="DEF of the changed layout")
    one.add_argument("--held", nargs="*", default=[], help="nets that keep the router's wiring")
    one.add_argument("--out", required=True)
    one.add_argument("--restored", required=True)
    two = commands.add_parser("hold")
    two.add_argument("--report", required=True, help="rule check report of the restored layout")
    two.add_argument("--restored", required=True)
    two.add_argument("--held", required=True)
    args = parser.parse_args()
    return restore(args) if args.command == "restore" else hold(args)


if __name__ == "__main__":
    sys.exit(main())
