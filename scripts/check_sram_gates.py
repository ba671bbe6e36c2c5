#!/usr/bin/env python3
import argparse
import re
import sys

MACRO = "fakeregfile_128x64"
GATE_CELL = re.compile(r"^ICGx8DC_ASAP7_75t_(R|L|SL)$")
PAIR_DISTANCE_UM = 5.0


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", body, flags=re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        location = (int(place.group(1)) / units, int(place.group(2)) / units) if place else None
        components[name.replace("\\", "")] = (master, location)
    nets = {}
    body = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"^\s*- (\S+)(.*?);", body, flags=re.M | re.S):
        name, rest = match.groups()
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest)]
        nets[name] = pins
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        components, nets = read_def(args.def_file)
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL SRAM gate check: cannot read {args.def_file}: {error}")
        return 1
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net
    macros = sorted(name for name, (master, _) in components.items() if master == MACRO)
    failures = []
    for macro in macros:
        wrapper = macro.rsplit(".", 1)[0]
        gates = {}
        for pin, kind in (("rclk", "read"), ("wclk", "write")):
            expected = f"{wrapper}.u_{kind}_gate.u_icg"
            net = net_of.get((macro, pin))
            drivers = [inst for inst, port in nets.get(net, []) if port == "GCLK"]
            if drivers != [expected]:
                failures.append(f"{macro} {pin} is driven by {drivers or 'nothing'}, not by {expected}")
                continue
            master, location = components[expected]
            if not GATE_CELL.match(master):
                failures.append(f"{expected} is {master}, slower than ICGx8DC")
            gates[kind] = (expected, location, net_of.get((expected, "CLK")))
        if len(gates) != 2:
            continue
        (read_gate, read_at, read_net), (write_gate, write_at, write_net) = gates["read"], gates["write"]
        if read_net is None or read_net != write_net:
            failures.append(f"{macro}: its gates hang from {read_net} and {write_net}, not one net")
        if read_at and write_at:
            distance = abs(read_at[0] - write_at[0]) + abs(read_at[1] - write_at[1])
            if distance > PAIR_DISTANCE_UM:
                failures.append(f"{macro}: its gates stand {distance:.1f} um apart")
    if not macros:
        failures.append(f"no {MACRO} in {args.def_file}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"SRAM gate check: {len(failures)} failures on {len(macros)} SRAMs")
        return 1
    print(f"PASS SRAM gates: {len(macros)} SRAMs, each with a read and a write gate of ICGx8DC side by side "
          f"(at most {PAIR_DISTANCE_UM:.0f} um apart) on one clock net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
