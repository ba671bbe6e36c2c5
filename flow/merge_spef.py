#!/usr/bin/env python3
import argparse
import re
import sys

INDEX = re.compile(r"\*(\d+)")


def read_spef(path):
    with open(path) as handle:
        text = handle.read()
    start = text.index("*NAME_MAP")
    first_net = text.find("\n*D_NET", start)
    names = {}
    for line in text[start:first_net].splitlines()[1:]:
        words = line.split()
        if len(words) == 2 and words[0].startswith("*"):
            names[words[0][1:]] = words[1]
    nets = {}
    for block in text[first_net + 1:].split("\n*D_NET")[0:]:
        block = block if block.startswith("*D_NET") else "*D_NET" + block
        index = block.split(None, 2)[1][1:]
        nets[names.get(index, index)] = block.rstrip("\n") + "\n"
    return text[:first_net + 1], names, nets


def main():
    parser = argparse.ArgumentParser(description="Join the extracted parasitics of unchanged nets with the "
                                     "estimates of changed ones.")
    parser.add_argument("--extracted", required=True, help="SPEF of the layout before the edit")
    parser.add_argument("--estimated", required=True, help="SPEF of the edited layout, estimated")
    parser.add_argument("--changed", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.changed) as handle:
        changed = {line.strip() for line in handle if line.strip()}
    _, old_names, old_nets = read_spef(args.extracted)
    header, new_names, new_nets = read_spef(args.estimated)
    new_index = {name: index for index, name in new_names.items()}

    def renumber(match):
        name = old_names[match.group(1)]
        return "*" + new_index[name]

    taken = 0
    with open(args.out, "w") as out:
        out.write(header)
        for name, block in new_nets.items():
            if name in changed or name not in old_nets:
                out.write(block + "\n")
                continue
            try:
                out.write(INDEX.sub(renumber, old_nets[name]) + "\n")
                taken += 1
            except KeyError:
                out.write(block + "\n")
    print(f"SPEF: {taken} nets extracted before the edit, {len(new_nets) - taken} estimated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
