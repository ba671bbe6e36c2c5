# Mortirolo-MCP

Mortirolo-MCP (`mcp_top`) is the multicast pruning unit of a fabric element.
For each header it picks one of 64 output links for every present destination
group, from the group's reachability row, the live links, a load filter and a
usage filter, and sends one copy per distinct link, four copies a beat. It is
hardened flat in ASAP7 at 690 ps (SS, 0.63 V, 100 C) with 16 two-port SRAMs,
full scan in 16 chains over four staggered shift-clock groups, and three modes
(func, shift, capture).

![Final layout](doc/layout.png)

The RTL is frozen at commit f97fa09 (see the plan, "RTL freeze"); its outline
is a die of 135.810 x 113.670 um (15,437.5 um2). All figures below come from
the final layout of that RTL, built by `make gds` at commit 96952ea, which
added the clock trim of `runs/clock_trim.rst` to the clock tree stage and a
trim stage after routing; later commits touch no layout input. Both
workloads give SIGNOFF PASS in whole sign-off runs on it (`signoff-func7`
and `signoff-shift7`). The project's own clock check misses one target, the
skew of stagger group 0 in shift at SS with 5% OCV; the annotated shift
simulations fail their timing checks on the first `scan_clk` edge; and the
second job of the project's own equivalence proof ends without an answer.
These are open and listed in `signoff/pending` and below.

## Targets and results

Runs: `signoff-func7` and `signoff-shift7` are the whole sign-off runs of the
functional and the shift workload (`signoff run signoff/mcp_top.toml -D
workload=func|shift --record`); `checks` is the project's own clock, cell and
scan checks and the scan shift simulations on the same layout. They ran on the
working tree at commit 96952ea. Excerpts of the sign-off reports are in
`runs/signoff.rst`, the recorded figures in `runs/signoff.csv`, and the
records of the runs that decided something in `runs/`; `runs/clean_clone.rst`
holds the runs of CI and `make signoff` on clean clones.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells per header, sustained, every group present | at most 2 cycles | 2.000 | signoff-func7 (bench) |
| Header to first copy, no contention | at most 12 cycles | 9 | signoff-func7 (bench) |
| Setup, func, worst of SS, TT, FF | at least 0 | +20.5 ps (SS) | signoff-func7 (slack) |
| Setup, shift and capture | at least 0 | +612.7 ps shift, +90.6 ps capture (SS) | signoff-func7 (slack) |
| Hold, worst of all modes and corners | at least 0 | +6.6 ps (FF, the same path in all three modes) | signoff-func7 (slack) |
| Core insertion delay, func, SS, 5% OCV (mux and gate included) | at most 380 ps | 285.2 ps | checks (check-clocks) |
| Core skew, func, SS, 5% OCV | at most 60 ps | 55.1 ps (19.8 ps without derate; TT 42.8 ps, FF 39.2 ps) | checks (check-clocks) |
| Skew within each stagger group, shift, 5% OCV | at most 60 ps | **67.9 ps in group 0 at SS, missed** (16.5 ps without derate; TT 48.3 ps); groups 1 to 3 at most 33.2 ps | checks (check-clocks), pending |
| Gap between stagger groups, every corner, 5% OCV | at least 200 ps | 217.5 ps (FF; 275.3 ps without derate) | checks (check-clocks) |
| Static IR drop, functional workload (3% at 1.25 times its power) | at most 2.4% at its power | 2.39% VDD, 2.06% VSS | signoff-func7 (ir) |
| Static IR drop, shift workload (3% at 1.25 times its power) | at most 2.4% at its power | 0.20% VDD, 0.21% VSS | signoff-shift7 (ir) |
| Hold buffers | under 7% of cell area | 3.45% | checks (check-cells) |
| SLVT cells | at most 28% | 7.70% | checks (check-cells) |
| Chains balanced | within 5% | 404 to 405 flops | checks (check-scan) |
| Stagger groups balanced | within 5% | 1,597 to 1,655 flops | checks (check-scan) |
| Shift simulation of the final netlist, SS and FF delays | passes | **failed on timing checks at the first `scan_clk` edge** (SRAM inputs, random start state; chains, capture and stagger pass: 531 ps a step at SS, 290 ps at FF) | checks (scan-sim-ss, scan-sim-ff), pending |
| Starting utilization | 62% | 62% (66.3% final) | floorplan, checks (check-cells) |
| Router DRC, DRC deck, LVS | none | 0, pass, pass | signoff-func7 |
| Equivalence of the final netlist with the RTL (scan held off) | proved | sign-off equiv check passes; our own proof: RTL to synthesized netlist proved, synthesized to final **no answer** (pending) | signoff-func7 (equiv), make equiv |
| Lines and branches covered | at least 90% | 99.8% lines, 99.4% branches | signoff-func7 (coverage) |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (3 survivors in test-mode clocking) | signoff-func7 (mutants) |

Skew is read over every pair of sinks with the constraints' 5% OCV, the late
arrival of one less the early arrival of the other, with the common path
credited back where the two paths part: inside a tree, ahead of the four
group muxes (the two clk port buffers), and for the stagger gap at the tap
that both groups share (`runs/stagger_ocv.rst`, `runs/clock_trim.rst`). In
the timer's early view a sink arrives about 16% before its late arrival, so
the late arrivals of all trees may spread over about 20 ps; the clock trim
holds them there. The group 0 miss in shift stands in `signoff/pending`: the
APB tree counts in group 0 and shares only the `scan_clk` port with it, and
each clock mux alone reads about 21 ps between its late and early delay.

The first synthesis gives 30,205 cells (6,484 flops) at 8 lanes; at 4 lanes it
gave 23,490 before the last RTL change (nine delay cells a step), against an
estimate of 80,000 placed cells. We keep 8 lanes, since the sizing parameter
is at the top of its range, and added no logic. The design has 35,455
standard cells after the ECO stage, taps and fill not counted. Power is
171.0 mW (TT) in the functional workload, most of it the SRAMs as their
Liberty view states it plus 1.5 mW each, so the functional IR figure is
pessimistic against the specification's 1.5 mW an SRAM; the shift workload
draws 13.9 mW (TT). Every figure that touches the SRAMs rests on their
typical-only timing and power views and is an estimate.

## Open items

- Group 0 skew in shift misses 60 ps at SS once 5% OCV is applied (67.9 ps;
  TT and FF pass). The clock trim brought it from 80.1 ps and the func core
  skew from 87.0 ps to 55.1 ps (`runs/clock_trim.rst`); a trim fine enough for
  group 0 and the APB tree in shift (about 5 ps) is beyond buffers of 20 ps.
- The annotated shift simulations fail their timing checks on the first
  `scan_clk` edge: 143 violations at SS and 207 at FF, all at SRAM inputs.
  The run starts from a random register state with `scan_en` raised before
  any tap edge, so the group scan enables are not yet registered at that
  edge and SRAM clock gates may pass it. The layout of f97fa09 passed with
  the same seed; another layout failed with seed 1 and passed with seed 2
  (`doc/scan.rst`). Neither the test sequence nor the design makes that edge
  safe. `make scan-sim-ss` and `scan-sim-ff` print these as LISTED while the
  rows stand in `signoff/pending`.
- The functional IR drop reads 2.39% against 2.4% (signoff-func7); it was
  2.25% on the layout before the clock trim. Its worst point is an SRAM clock
  gate.
- The clock check reads a latch at its rising clock edge. The sign-off
  command holds the lockup latches to the port-register mean by another
  reading: two pads on a latch leaf read 43.8 ps over that mean there,
  while the clock check put the same latches inside its window. Their leaves
  therefore take one pad at most.
- Mutants: three survive the RTL bench, all in shift-mode clocking (an SRAM
  clock not stopped in shift, tap 3 inverted, group 1 without a shift clock).
  The RTL has no chains, and in RTL the SRAM's read and write enables are
  masked in test as well, so the bench sees none of them at the ports. The
  shift simulation of the final netlist fails on the netlist form of each
  (`make scan-sim-broken`), but the sign-off mutant check runs the RTL bench
  only, so they stay survivors there.
- The SDF files of the annotated shift runs hold no crosstalk, and the start
  state of the registers comes from one random seed.
- The project's own equivalence proof, run by `make equiv` in two jobs, proves
  the RTL reference equal to the synthesized netlist, but the job from the
  synthesized to the final netlist ends without an answer (exit 2): the
  stagger step copies 30 clock gates into a second group, and the proof finds
  no relation between the registers. Without those copies the groups differ
  by 8.2%, beyond the 5% limit. The row `equivalence_layout` of
  `signoff/pending` lists it; `make equiv` prints it as LISTED, never as a
  pass. The sign-off command's own equivalence check passes on the final
  netlist. The check's broken case now breaks the synthesized netlist, where
  the job answers (exit 1).
- Clean clones: `make signoff` on a clean clone of commit 549e835 rebuilt the
  same final DEF as the working tree, gave SIGNOFF PASS for both workloads
  (29 passed each, the record included) and passed the project's checks
  apart from the pending rows, in 92 minutes. `.ci/run` on a clean clone of
  549e835 with an empty HOME took 47 minutes and ended 32 passed, 2 failed:
  the equivalence job above and its broken case, which led to the changes in
  `tools/equiv.mk`. `.ci/run` on a clean clone of 1fd4e90 with an empty HOME took
  41 minutes and ended 34 passed, 0 failed; its equivalence step printed the
  layout job as LISTED. `.ci/run` on a clean clone of 81035aa (the final
  layout) with an empty HOME took 41 minutes and ended 34 passed, 0 failed,
  with the clock check's figures equal to the working tree's and the listed
  rows printed as LISTED (`runs/clean_clone.rst`). `make signoff` on a clean
  clone of b5bbeb0 rebuilt the same final DEF and netlist, gave SIGNOFF PASS
  for both workloads and named the four open pending rows, in 82 minutes.

## Using it

The test command is

    make test

which runs the twelve testbench runs in Verilator and the four-state reset
check in the simulator. `make gds` builds the layout from the RTL to GDS,
`make signoff` rebuilds everything from a clean checkout and runs the
sign-off command for both workloads together with the project's clock, cell
and scan checks and the scan shift simulations. `.ci/run` is what CI runs:
the tests, the function sign-off with coverage and mutants, the flow to the
final layout with its checks, the early and layout sign-off, the shift
simulations and equivalence.

The project needs the installed tools named in `tools/README.rst`, which
also says which tool runs each step, and the sign-off command `signoff`. The
documents are in `doc/`: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), the constraints (`doc/constraints.rst`), scan
(`doc/scan.rst`) and the design review (`doc/design_review.rst`).

| Folder | Contents |
|---|---|
| `rtl/`, `models/` | RTL, one module per file, and the SRAM simulation model |
| `tb/` | reference model, testbench, four-state check, scan shift simulation |
| `constraints/` | SDC for func, shift and capture |
| `flow/` | the layout scripts by stage, and the SDF writer |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `tools/` | everything that names the installed tools |
| `runs/` | the run table and the records of the runs that decided something |
