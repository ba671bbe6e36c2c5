# Mortirolo-MCP

Mortirolo-MCP (`mcp_top`) is the multicast pruning unit of a fabric element.
For each header it picks one of 64 output links for every present destination
group, from the group's reachability row, the live links, a load filter and a
usage filter, and sends one copy per distinct link, four copies a beat. It is
hardened flat in ASAP7 at 690 ps (SS, 0.63 V, 100 C) with 16 two-port SRAMs,
full scan in 16 chains over four staggered shift-clock groups, and three modes
(func, shift, capture).

![Final layout by unit](doc/layout.png)

The final layout is built by `make gds` at commit 20bf746 from the RTL of
commit e609715, which stops the SRAM clocks on `scan_mode` and gives the
group 0 and APB clock muxes one test input (see the plan, "RTL freeze").
Its outline is the frozen die of 135.810 x 113.670 um (15,437.5 um2). Later
commits touch no layout input. Both workloads give SIGNOFF PASS in whole
sign-off runs on it (`signoff-func8` and `signoff-shift8`, recorded), and in
the release runs of both workloads (`signoff run --release`, 30 checks
passed each, `doc/release.rst`). Every check of our own passes. `signoff/pending` holds one row of
our own: two mutants in test-mode clocking survive the sign-off mutant
check, which passes at 29 of 30 and 19 of 20 (below). `make signoff` on a
clean clone of e5a1405, before that row was written, rebuilt the same
layout and printed SIGNED OFF (both workloads SIGNOFF PASS); with the row
it prints the row's name after the two verdicts, and `.ci/run` on a clean clone of d7aa5e3 passed 41 of 41
(`runs/clean_clone.rst`). The picture above is a small copy of the
layout by unit, `doc/layout_units.png` (`make layout-picture
readme-picture`).

## Targets and results

Runs: `signoff-func8` and `signoff-shift8` are the whole sign-off runs of the
functional and the shift workload (`signoff run signoff/mcp_top.toml -D
workload=func|shift --record`); `checks` is the project's own clock, cell,
scan and view checks and the scan shift simulations on the same layout, run
on the working tree at commit 20bf746 and after. Excerpts of the sign-off
reports are in `runs/signoff.rst`, the worst paths in `runs/worst_paths.txt`,
the recorded figures in `runs/signoff.csv`, and the records of the runs
that decided something in `runs/` (this layout: `runs/closure.rst`);
`runs/clean_clone.rst` holds the runs of CI and `make signoff` on clean
clones.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells per header, sustained, every group present | at most 2 cycles | 2.000 | signoff-func8 (bench) |
| Header to first copy, no contention | at most 12 cycles | 9 | signoff-func8 (bench) |
| Setup, func, worst of SS, TT, FF | at least 0 (20 ps kept) | +20.8 ps (SS) | signoff-func8 (slack) |
| Setup, shift and capture | at least 0 | +608.6 ps shift, +87.0 ps capture (SS) | signoff-func8 (slack) |
| Hold, worst of all modes and corners | at least 0 (5 ps kept) | +7.9 ps (FF, the same path in all three modes) | signoff-func8 (slack) |
| Core insertion delay, func, SS, 5% OCV (mux and gate included) | at most 380 ps | 287.8 ps | checks (check-clocks) |
| Core skew, func, SS, 5% OCV | at most 60 ps | 53.2 ps (16.8 ps without derate; TT 40.0 ps, FF 36.3 ps) | checks (check-clocks) |
| Skew within each stagger group, shift, 5% OCV | at most 60 ps | 51.3 ps in group 0 at SS (12.1 ps without derate), groups 1 to 3 at most 32.7 ps | checks (check-clocks) |
| Gap between stagger groups, every corner, 5% OCV | at least 200 ps | 225.6 ps (FF; 285.7 ps without derate) | checks (check-clocks) |
| Static IR drop, functional workload (3% at 1.25 times its power) | at most 2.4% at its power | 2.20% VDD, 1.99% VSS | signoff-func8 (ir) |
| Static IR drop, shift workload (3% at 1.25 times its power) | at most 2.4% at its power | 0.19% VDD, 0.17% VSS | signoff-shift8 (ir) |
| Hold buffers | under 7% of cell area | 4.43% | checks (check-cells) |
| SLVT cells | at most 28% | 8.47% | checks (check-cells) |
| Chains balanced | within 5% | 394 to 414 flops (4.8%) | checks (check-scan) |
| Stagger groups balanced | within 5% | 1,578 to 1,655 flops | checks (check-scan) |
| Shift simulation of the final netlist by the test protocol, SS and FF, five start states each | passes | all 10 pass: 16 chains, capture as with unit delays, 0 SRAM clock edges, 0 timing-check violations from the `scan_mode` rise on | checks (scan-sim-matrix) |
| Starting utilization | 62% | 62% (66.9% final) | floorplan, checks (check-cells) |
| Router DRC, DRC deck, LVS | none | 0, pass, pass | signoff-func8 |
| Equivalence of the final netlist with the synthesized one and the RTL | proved | passes | signoff-func8 (equiv, rtl) |
| Lines and branches covered | at least 90% | 99.8% lines, 99.4% branches | signoff-func8 (coverage) |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 (two survivors in test-mode clocking) | signoff-func8 (mutants) |
| Timing models against the layout's own timing | within 2 ps or 2% | 7 of 7 pass (largest difference 1.9 ps) | checks (check-views-liberty) |
| Abstract against the final DEF | size and every pin | pass, 1,044 items | checks (check-views-lef) |

Skew is read over every pair of sinks with the constraints' 5% OCV, the late
arrival of one less the early arrival of the other, with the common path
credited back where the two paths part: inside a tree, ahead of the four
group muxes (the clk port buffers), and for the stagger gap at the tap that
both groups share (`runs/stagger_ocv.rst`, `runs/clock_trim.rst`).

The requirements estimate about 80,000 placed cells. The measured size is
the planned size now: the synthesized netlist holds 30,672 cells in the
synthesis report, which counts the 16 SRAMs, and 30,656 kit cells in the
sign-off figure `synth_cells` (6,484 flops) at 8 lanes, the top of the allowed range, and the final layout has 36,670
standard cells after the ECO stage, taps and fill not counted (ECO stage of
20bf746). Nothing was padded or cut. Power is 171.2 mW (TT) in the
functional workload and 14.0 mW (TT) in the shift workload. The sign-off
power takes each SRAM as its Liberty view states it plus the
specification's 1.5 mW in func (0.2 mW in shift), which overstates the
SRAMs against the specification's 1.5 mW each, so the functional IR figure
is pessimistic. Every figure that touches the SRAMs rests on their
typical-only timing and power views and is an estimate.

## Closed and open

Closed on this layout: the SRAM clocks stop on `scan_mode` from any start
state, and the annotated shift runs pass by the written protocol from five
start states at SS and FF; shift group 0 meets its skew target; the three
test-mode mutants have a bench run that checks the clocks and SRAM clocks in
the test modes; the final netlist is proved equal to the RTL in one job of
our own (`make equiv`, `runs/equivalence.rst`) beside the sign-off
command's equivalence checks; the functional IR drop has margin (2.39% before); the
hand-off views, scan protocol, power and integration notes are in `doc/`
and `views/`.

Open items and known weaknesses:

- Mutants (row `signoff_mutant_survivors` of `signoff/pending`): two survive the sign-off mutant check, both in test-mode
  clocking: the group 2 shift enable register stuck at 0, and group 1's mux
  without its shift select. The sign-off bench keeps to the ports (its
  rules allow twelve runs and no probes inside the design), and the RTL has
  no chains, so a group that shifts on the wrong clock changes nothing at
  the ports. The wrapper around the bench that `make bench` builds checks
  every group clock, the taps and the SRAM clock pins in the test modes. It
  failed on group 1's mux without its shift select, on an SRAM clock not
  stopped and on tap 3 inverted, each applied by hand to a copy of the RTL;
  the group 2 shift enable mutant was not tried on it. The shift simulation of the final
  netlist fails on a stopped or inverted group clock too
  (`make scan-sim-broken`).
- The annotated shift runs count timing-check violations in the first
  0.34 ns, while every input is held and the simulator settles the nets from
  their start values (up to 789 in a run), and judge only what comes after
  the rise of `scan_mode`. The scan enable registers of groups 1 to 3 start
  unknown in every run. The runs change inputs at 750 ps and strobe at
  3,000 ps only, so the ends of the protocol's windows rest on timing
  sessions. The SDF files hold no crosstalk.
- The functional constraints bound `apb_rst_n` to both inputs of the
  `apb_pready` reset gate. The layout tool cuts the register's path to
  `apb_pready` there, while the sign-off timer times it and it passes. The
  timing models are written from copies that name the reset input alone;
  narrowing the mode constraints moved the placement too far
  (`runs/closure.rst`).
- The timing model check compares setup, hold and clock-to-output only, and
  lists six early arcs a functional model that the constraints leave untimed
  without comparing them.
- The chains are balanced within 4.8% against the 5% limit.

## Using it

The test command is

    make test

which runs the thirteen testbench runs in Verilator and the four-state reset
check in the simulator. `make gds` builds the layout from the RTL to GDS,
`make views` the hand-off views, and `make signoff` rebuilds everything from
a clean checkout and runs the sign-off command for both workloads together
with the project's clock, cell, scan and view checks and the scan shift
simulations. `.ci/run` is what CI runs: the tests, the function sign-off with
coverage and mutants, the flow to the final layout with its checks, the
early and layout sign-off, the shift simulations, the views and their checks,
the sign-off equivalence checks and our own equivalence job with its broken
netlists.

The project needs the installed tools named in `tools/README.rst`, which
also says which tool runs each step, and the sign-off command `signoff`. The
documents are in `doc/`: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), the constraints (`doc/constraints.rst`), scan and its
test protocol (`doc/scan.rst`, `doc/scan_protocol.json`), the integration
notes (`doc/integration.rst`), the power hand-off (`doc/power.rst`), the
release note (`doc/release.rst`) and the design review
(`doc/design_review.rst`).

| Folder | Contents |
|---|---|
| `rtl/`, `models/` | RTL, one module per file, and the SRAM simulation model |
| `tb/` | reference model, testbench, four-state check, scan shift simulation |
| `constraints/` | SDC for func, shift and capture |
| `flow/` | the layout scripts by stage, the SDF and view writers, the pictures |
| `scripts/` | the project's own checks and hand-off tables |
| `views/` | the LEF abstract and the timing models, built by `make views` |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `tools/` | everything that names the installed tools |
| `runs/` | the run table and the records of the runs that decided something |
