#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib

BEGIN = "# BEGIN GENERATED EXCEPT"
END = "# END GENERATED EXCEPT"
FIELDS = {"added": 2, "removed": 2, "leaf": 2, "resized": 3}
REMOVED_PER_LINE = 6


class ExceptError(Exception):
    pass


# CELLS.TXT
def read_cells(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ExceptError(f"cannot read {path}: {error.strerror}")
    entries = {kind: [] for kind in FIELDS}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] not in FIELDS or len(words) != FIELDS[words[0]] + 1:
            raise ExceptError(f"{path}:{number}: cannot read '{line}'")
        entries[words[0]].append(words[1:])
    if not any(entries.values()):
        raise ExceptError(f"{path} lists no cells")
    return entries


# Registers take the release's clock tree as new sinks, so they are listed.
# Any other new sequential cell would change the tree in a way this script
# cannot tell from cells.txt, and stops it.
def new_flops(added):
    flops = []
    for name, master in added:
        if re.match(r"(SDF|DFF)", master):
            flops.append(name)
        elif re.match(r"(ICG|DHL|DLL|ASYNC)", master):
            raise ExceptError(f"added {name} is a {master}, which this list does not know how to treat")
    return flops


# One pattern stands for the new flops where their common prefix starts no
# other name of the file. Only * is special in an entry, so brackets of bus
# bits stay as they are.
def flop_entries(flops, others):
    prefix = os.path.commonprefix(flops)
    if len(flops) > 1 and prefix and not any(name.startswith(prefix) for name in others):
        return [prefix + "*"]
    return sorted(flops)


def short_master(name, other):
    suffix = re.search(r"_ASAP7_\w+$", name)
    if suffix and other.endswith(suffix.group(0)):
        return name[:suffix.start()]
    return name


# EXCEPT LIST
# Added gates and buffers are not listed: they are no start cells and sit on
# no clock net. Leaf drivers that kept their size are not listed either.
def generate(entries):
    flops = new_flops(entries["added"])
    others = [name for name, master in entries["added"] if name not in flops]
    others += [fields[0] for kind in ("removed", "leaf", "resized") for fields in entries[kind]]
    others += [fields[1] for fields in entries["leaf"]]

    lines = ["except = ["]
    names = []
    if flops:
        lines.append("  # new flops")
        for entry in flop_entries(flops, others):
            lines.append(f'  "{entry}",')
            names.append(entry)
    if entries["resized"]:
        lines.append("  # resized leaf drivers")
        for name, old, new in entries["resized"]:
            quoted = f'"{name}",'
            lines.append(f"  {quoted:<30} # {short_master(old, new)} to {short_master(new, old)}")
            names.append(name)
    removed = [name for name, master in entries["removed"]]
    if removed:
        lines.append("  # swept gates and hold buffers")
        for start in range(0, len(removed), REMOVED_PER_LINE):
            lines.append("  " + " ".join(f'"{name}",' for name in removed[start:start + REMOVED_PER_LINE]))
        names += removed
    lines.append("]")

    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        raise ExceptError(f"named more than once: {', '.join(repeated)}")
    return lines, names


# TOML
def split_toml(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ExceptError(f"cannot read {path}: {error.strerror}")
    lines = text.splitlines()
    begins = [number for number, line in enumerate(lines) if line.strip() == BEGIN]
    ends = [number for number, line in enumerate(lines) if line.strip() == END]
    if len(begins) != 1 or len(ends) != 1 or begins[0] > ends[0]:
        raise ExceptError(f"{path} needs exactly one '{BEGIN}' line followed by one '{END}' line")
    return lines[:begins[0] + 1], lines[begins[0] + 1:ends[0]], lines[ends[0]:]


def listed_names(path, text):
    try:
        config = tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        raise ExceptError(f"cannot parse {path}: {error}")
    frozen = config.get("frozen", {})
    if "except" not in frozen:
        raise ExceptError(f"{path} has no except list in its [frozen] table")
    return frozen["except"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--toml", required=True)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    try:
        entries = read_cells(args.cells)
        block, names = generate(entries)
        head, current, tail = split_toml(args.toml)
        text = "\n".join(head + current + tail) + "\n"
        listed = listed_names(args.toml, text)
        if listed != listed_names(args.toml, "[frozen]\n" + "\n".join(current) + "\n"):
            raise ExceptError(f"the except list of [frozen] in {args.toml} is not the one between the markers")
    except ExceptError as error:
        print(f"FAIL frozen except: {error}")
        return 1

    flop_count = len(new_flops(entries["added"]))
    flop_names = len(names) - len(entries["resized"]) - len(entries["removed"])
    summary = (f"{len(names)} names from {args.cells}: {flop_names} for {flop_count} new flops, "
               f"{len(entries['resized'])} resized leaf drivers, {len(entries['removed'])} removed cells")

    # CHECK
    if args.check:
        missing = sorted(set(names) - set(listed))
        extra = sorted(set(listed) - set(names))
        if missing or extra:
            print(f"FAIL frozen except: {args.toml} differs from {args.cells}")
            for name in missing:
                print(f"FAIL frozen except: missing {name}")
            for name in extra:
                print(f"FAIL frozen except: extra {name}")
            return 1
        if current != block:
            print(f"FAIL frozen except: {args.toml} has the same names as {args.cells} but not as generated "
                  "(order, comments or layout), make link-disable-frozen-except writes it")
            return 1
        print(f"frozen except: {args.toml} agrees with {summary}")
        return 0

    # REWRITE
    if current == block:
        print(f"frozen except: {args.toml} unchanged, {summary}")
        return 0
    text = "\n".join(head + block + tail) + "\n"
    try:
        if sorted(listed_names(args.toml, text)) != sorted(names):
            raise ExceptError("the rewritten file does not read back with the generated names")
    except ExceptError as error:
        print(f"FAIL frozen except: {error}")
        return 1
    with open(args.toml + ".new", "w") as handle:
        handle.write(text)
    os.replace(args.toml + ".new", args.toml)
    print(f"frozen except: {args.toml} rewritten, {summary}, {len(set(listed) - set(names))} names dropped, "
          f"{len(set(names) - set(listed))} added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
