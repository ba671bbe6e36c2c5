#!/usr/bin/env python3
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+\[file join \[file dirname \[file normalize \[info script\]\]\]\s+(\S+)\]\s*$")


def inline(path, depth=0):
    if depth > 4:
        raise SystemExit(f"{path}: sources nest too deep")
    lines = []
    for line in Path(path).read_text().splitlines():
        match = SOURCE.match(line)
        if match:
            lines.extend(inline(Path(path).parent / match.group(1), depth + 1))
        else:
            lines.append(line)
    return lines


if len(sys.argv) != 2:
    raise SystemExit("usage: inline_sdc.py FILE.sdc")
print("\n".join(inline(sys.argv[1])))
