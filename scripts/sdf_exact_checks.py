#!/usr/bin/env python3
"""Keep only the exact timing checks of an SDF file for gate simulation.

The kit's scan flops carry each setup and hold check twice: once for every
state of the other inputs (unconditioned) and once for each state in which
the pin decides the next value (COND). The D pin, for example, is checked
unconditioned and under SE low. In shift the D pin does not matter, yet the
unconditioned check still fires on it. For every cell, a setup or hold
check that is also given under a condition on the same pin pair loses its
unconditioned line; the conditioned lines stand. Checks given only without
a condition, and every delay, are copied unchanged.

Usage: sdf_exact_checks.py IN.sdf OUT.sdf
"""
import re
import sys

CONDITIONED = re.compile(r"^\s*\((SETUP|HOLD|WIDTH) \(COND \S+ \((posedge|negedge) ([^\s()]+)\)\)")
PLAIN = re.compile(r"^\s*\((SETUP|HOLD|WIDTH) \((posedge|negedge) ([^\s()]+)\)")
REFERENCE = re.compile(r"\((?:posedge|negedge) ([^\s()]+)\)")


def check_key(line, match):
    """Check kind, data pin and, for setup and hold, the reference pin."""
    kind, _, pin = match.groups()
    if kind == "WIDTH":
        return (kind, pin, None)
    rest = line[match.end():]
    reference = REFERENCE.search(rest)
    if reference is None:
        raise ValueError(f"cannot read the reference pin: {line.strip()}")
    return (kind, pin, reference.group(1))


def filter_block(lines):
    keys = set()
    for line in lines:
        match = CONDITIONED.match(line)
        if match:
            keys.add(check_key(line, match))
    kept = []
    dropped = 0
    for line in lines:
        match = PLAIN.match(line)
        if match and check_key(line, match) in keys:
            dropped += 1
            continue
        kept.append(line)
    return kept, dropped


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    dropped = 0
    blocks = 0
    with open(source) as infile, open(target, "w") as outfile:
        block = None
        depth = 0
        for line in infile:
            if block is None:
                if line.strip() == "(TIMINGCHECK":
                    block = []
                    depth = 1
                outfile.write(line)
                continue
            depth += line.count("(") - line.count(")")
            if depth <= 0:
                kept, count = filter_block(block)
                outfile.writelines(kept)
                outfile.write(line)
                dropped += count
                blocks += 1
                block = None
                continue
            block.append(line)
        if block is not None:
            sys.exit(f"{source}: a TIMINGCHECK block does not end")
    if blocks == 0:
        sys.exit(f"{source}: no TIMINGCHECK block found")
    print(f"{target}: {blocks} check blocks, {dropped} unconditioned checks left out where conditioned ones exist")


if __name__ == "__main__":
    main()
