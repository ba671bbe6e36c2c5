#!/usr/bin/env python3
import argparse
import json
import re
import sys

from check_scan import Design, is_flop, is_latch

# UNIT DELAYS IN PS
# Flops and latches take far longer than any clock path through the root mux
# and a clock gate, so a zero-delay race between clock and data cannot arise.
# Each delay line cell takes three units, which makes a stagger step longer
# than a flop, so a missing lockup latch shows as a failure.
GATE_DELAY = 10
SEQUENTIAL_DELAY = 100
DELAY_LINE_DELAY = 30
DELAY_LINE = "u_clocking.u_delay_line."


def sdf_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def arcs(design, inst):
    master = design.master(inst)
    pins = design.directions[master]
    outputs = [p for p, d in pins.items() if d == "OUTPUT"]
    inputs = [p for p, d in pins.items() if d == "INPUT"]
    if is_flop(master):
        return [("CLK", p, SEQUENTIAL_DELAY) for p in outputs]
    if is_latch(master):
        return [("CLK", "Q", SEQUENTIAL_DELAY), ("D", "Q", GATE_DELAY)]
    if master.startswith("ICG"):
        return [("CLK", "GCLK", GATE_DELAY)]
    if master.startswith("fake"):
        return []
    delay = DELAY_LINE_DELAY if inst.startswith(DELAY_LINE) else GATE_DELAY
    return [(i, o, delay) for i in inputs for o in outputs]


def write_sdf(design, top, path):
    with open(path, "w") as sdf:
        sdf.write(f'(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "{top}")\n (DIVIDER /)\n (TIMESCALE 1ps)\n')
        for inst in sorted(design.instances):
            paths = arcs(design, inst)
            if not paths:
                continue
            sdf.write(f' (CELL (CELLTYPE "{design.master(inst)}") (INSTANCE {sdf_name(inst)})\n')
            sdf.write("  (DELAY (ABSOLUTE\n")
            for source, sink, delay in paths:
                sdf.write(f"   (IOPATH {source} {sink} ({delay}) ({delay}))\n")
            sdf.write("  )))\n")
        sdf.write(")\n")


def reference(cell, pin):
    return f"dut.\\{cell} .{pin}"


def write_testbench_data(description, path, srams=()):
    chains = sorted(description["chains"], key=lambda c: c["chain"])
    lengths = [c["length"] for c in chains]
    parities = [c["inversion_parity"] for c in chains]
    with open(path, "w") as svh:
        svh.write(f"localparam int CHAINS = {len(chains)};\n")
        svh.write(f"localparam int MAX_LENGTH = {max(lengths)};\n")
        svh.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        svh.write(f"localparam bit CHAIN_PARITY [CHAINS] = '{{{', '.join(map(str, parities))}}};\n\n")
        svh.write("logic captured [CHAINS][MAX_LENGTH];\n\n")
        svh.write("// CAPTURE PROBES\n")
        for chain in chains:
            flops = [c["cell"] for c in chain["cells"] if c["kind"] == "flop"]
            for position, cell in enumerate(flops):
                svh.write(f"always @(posedge {reference(cell, 'CLK')}) if (capturing) "
                          f"captured[{chain['chain']}][{position}] = {reference(cell, 'D')};\n")
        svh.write("\n// SRAM CLOCKS\n")
        svh.write("// Every SRAM clock pin, counted while the chains shift. With\n")
        svh.write("// free_sram_clock set, the first one is driven by scan_clk.\n")
        svh.write(f"localparam int SRAMS = {len(srams)};\n")
        svh.write("int sram_edges = 0;\n")
        for sram in srams:
            for pin in ("rclk", "wclk"):
                svh.write(f"always @(posedge {reference(sram, pin)}) if (shifting) sram_edges++;\n")
        if srams:
            svh.write("initial begin\n  #1;\n")
            svh.write(f"  if (free_sram_clock) force {reference(srams[0], 'rclk')} = scan_clk;\n")
            svh.write("end\n")
        svh.write("\n// BROKEN CHAIN\n")
        svh.write("initial begin\n")
        svh.write("  #1;\n")
        for chain in chains:
            flops = [c["cell"] for c in chain["cells"] if c["kind"] == "flop"]
            middle = flops[len(flops) // 2]
            svh.write(f"  if (break_chain == {chain['chain']}) force {reference(middle, 'SI')} = 1'b0;\n")
        svh.write("end\n")


def main():
    parser = argparse.ArgumentParser(description="Inputs of the scan shift simulation.")
    parser.add_argument("--chains", required=True, help="chain description (JSON)")
    parser.add_argument("--svh", required=True, help="testbench include to write")
    parser.add_argument("--netlist", help="netlist for the unit-delay SDF")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--sdf", help="unit-delay SDF to write")
    parser.add_argument("--top", default="mcp_top")
    args = parser.parse_args()

    with open(args.chains) as handle:
        description = json.load(handle)
    design = Design(args.netlist, args.lef) if args.netlist else None
    srams = []
    if design is not None:
        srams = sorted(inst for inst in design.instances if design.master(inst).startswith("fake"))
    write_testbench_data(description, args.svh, srams)
    if args.sdf:
        write_sdf(design, args.top, args.sdf)
    return 0


if __name__ == "__main__":
    sys.exit(main())
