# Mortirolo-MCP

Mortirolo-MCP (`mcp_top`) is the multicast pruning unit of a fabric element.
For each header it picks one of 64 output links for every present destination
group, from the group's reachability row, the live links, a load filter and a
usage filter, and sends one copy per distinct link, four copies a beat. It is
hardened flat in ASAP7 at 690 ps (SS, 0.63 V, 100 C) with 16 two-port SRAMs,
full scan in 16 chains over four staggered shift-clock groups, and three modes
(func, shift, capture).

![Release 2.0 layout by unit](doc/layout.png)

## Releases

Release 2.0 is the current design. It has release 1.1's function, ports,
pins, pin order, outline, SRAMs and clocks, and gives each SRAM's read clock
and write clock a clock gate of its own, enabled by that port's enable AND
NOT `scan_mode` (see the plan, "Release 2.0: power recovery on the SRAM
clocks"). The eight reachability SRAMs, which the functional workload reads
every cycle and never writes, no longer take write clock edges, and the
functional power falls from 171.4 to 140.6 mW (goal at most 145 mW). Its
RTL is a source tree of its own (`rtl2/`), with the link disable registers
of release 1.1 folded in. Its layout is built by `make release2` at commit
f3b90bc (8 threads, final DEF sha256 04f8d9acb591) by the whole flow in
release 1.0's floorplan, with the signal pins copied from release 1.0's
final DEF. Its sign-off bench is release 1.1's, unchanged. The first release
2.0 layout (e6bd9a7, DEF 5457bba1999d) missed the project's 60 ps on two
clock skews; the flow now joins one SRAM per clock net, gives a late SLVT
clock gate a larger cell and an early leaf a slower twin, also on the routed
layout, and the new layout passes them (`runs/clock_skew_2.0.rst`).

Release 2.0 gives SIGNOFF PASS in its whole sign-off runs (`r22-func`,
`r22-shift`, recorded, 30 checks passed each, the power goals and the frozen
table against release 1.0 met) and in its release runs (`release21-func`,
`release21-shift`, `--release`, 31 checks passed each, `doc/release.rst`).
Every check of our own passes on the release 2.0 layout, the clock check on
the placed and on the routed layout included (core skew 57.6 and 56.6 ps,
group 0 skew in shift 56.3 and 57.0 ps, at SS with 5% OCV, against 60 ps).
`make signoff` on a clean clone of 9497986 built and signed off release 2.0
with every check of our own in 95 minutes (exit 0; the two rows left in
`signoff/pending`, the test-mode mutant survivors and release 1.1's placed
clock reading, failed none of its checks), and `.ci/run` on a
clean clone of the same commit with an empty HOME passed 75 of 75 in 19
minutes at 8 jobs (`runs/clean_clone.rst`). Later commits touch records
only.

Release 1.1 adds software link disable (two core-side registers,
`LINK_DISABLE_LO` and `LINK_DISABLE_HI`, that take links out of the
candidates) as a functional ECO on the routed database of release 1.0. Its
RTL and testbench changes are the patches in `eco/`, and its layout is built
by `make link-disable` at commit 5359195 (final DEF sha256 93ba155bd230,
523 cells added, 142 removed, 0 moved, 1,278 nets rerouted,
`runs/eco_link_disable.rst`). Release 1.0 is the layout that `make gds`
builds at commit 20bf746 from the RTL of e609715 (final DEF sha256
1f100eb8433e). Both stay frozen: release 2.0 changes shared flow scripts
only under its own settings (`flow/release2.tcl`), and `make
release-defs-check`, in CI and in `make signoff`, compares both final DEFs
with their checksums. The shared files that release 2.0 changed are
`flow/config.tcl` (defaults of the new settings, and reading a release's
settings), `flow/cts.tcl` (the join per macro, one macro per join net),
`flow/clock_trim.tcl` (pads for a gate pair and for latch leaves, larger
late leaves and gates, slower twins for early leaves, passes),
`flow/floorplan.tcl` with the new `flow/pins_from_def.tcl` (pins from a
DEF), `flow/stagger.tcl` (the port register trace through named gates), the
`Makefile` (the settings and the pin DEF passed to the stages, the README
picture), `scripts/checks.mk` (`make signoff` by release, the DEF
checksums), `scripts/handoff.mk`, `scripts/ir_map.py`,
`scripts/worst_paths.tcl` (register and SRAM paths, a port start without a
clock), `scripts/check_clocks.tcl` and `tests/cases/clocks_bad.tcl` (a stage
database as input), `flow/layout_picture.py` and `.ci/run`; each change to a
layout script acts only under release 2.0's settings. On the final tree
both older releases give SIGNOFF PASS again in whole runs (`r15-func` and
`r15-shift` for release 1.0, 30 checks passed each, `r16-func` and
`r16-shift` for release 1.1, 31 each, each passing `record` against its
committed figures, on the working tree at 9497986; earlier `r13-*` and
`r14-*`).

## Targets and results

Figures of the release 2.0 layout (`make release2` at f3b90bc, DEF
04f8d9acb591). Runs: `r22-func` and `r22-shift` are the whole sign-off runs
of the functional and the shift workload (`signoff run
signoff/mcp_top_r2.toml -D workload=func|shift --record`, on the working
tree at commit ba24ccb, `runs/signoff.rst`); `checks` is the project's own
checks on that layout (`make release2-checks-placed release2-checks
release2-scan-sim release2-scan-sim-matrix release2-scan-protocol-check
release2-equiv release2-rtl-equiv release2-sram-gates-check
release2-check-views` on the working trees of 8dd015a to ae7e1e2). The
first release 2.0 layout's figures and runs (`r21-func`, `r20-shift`,
`release20-*`) are in `runs/signoff.rst` and `runs/clock_skew_2.0.rst`.
Release 1.1's figures are those of its
runs `r12-func`, `r12-shift` and its checks. The worst paths are in
`runs/worst_paths_2.0.txt`, the record of the power recovery in
`runs/power_recovery.rst`, its picture in `runs/release2.png`, and the
recorded figures in `runs/signoff.csv`.

| Target | Limit | Release 2.0 | Run | Release 1.1 |
|---|---|---|---|---|
| Cells per header, sustained, every group present | at most 2 cycles | 2.000 | r22-func (bench) | 2.000 |
| Header to first copy, no contention | at most 12 cycles | 9 | r22-func (bench) | 9 |
| Functional power, TT | goal at most 145 mW | 140.6 mW | r22-func (power, goals) | 171.4 mW |
| Shift power, TT | goal at most 14.58 mW (2% over release 1.1) | 14.27 mW | r22-shift (power, goals) | 14.3 mW |
| Setup, func, worst of SS, TT, FF | at least 0 (20 ps kept) | +23.4 ps (SS, from `scan_in[2]`; register to register +33.0 ps) | r22-func (slack), worst paths | +20.2 ps |
| Setup, shift and capture, SS | at least 0 | +551.3 ps shift, +81.5 ps capture | r22-func (slack) | +609.2 ps, +76.3 ps |
| Hold, worst of all modes and corners | at least 0 (5 ps kept) | +7.9 ps (FF, every mode) | r22-func (slack) | +7.1 ps |
| SRAM read path, setup, SS | at least 0 | +53.7 ps | worst paths (r22-func parasitics) | +32.2 ps |
| Core insertion delay, func, SS, 5% OCV | at most 380 ps | 299.0 ps | checks (clocks) | 293.8 ps |
| Core skew, func, SS, 5% OCV | at most 60 ps | 56.6 ps routed (18.3 ps without derate), 57.6 ps placed | checks (clocks) | 58.3 ps |
| Skew within each stagger group, shift, SS, 5% OCV | at most 60 ps | group 0 57.0 ps routed, 56.3 placed; groups 1 to 3 at most 38.9 ps | checks (clocks) | 53.3 ps |
| SRAM clock gates | both of a macro ICGx8DC, side by side, on one join net, placed and routed | 16 of 16 SRAMs | checks (SRAM gates) | not applicable |
| Gap between stagger groups, every corner, 5% OCV | at least 200 ps | 222.0 ps (FF) | checks (clocks) | 225.6 ps |
| Static IR drop, functional workload | at most 2.4% at its power | 1.82% VDD, 1.81% VSS at 140.6 mW | r22-func (ir) | 2.20%, 1.99% |
| Static IR drop, shift workload | at most 2.4% at its power | 0.19% VDD, 0.17% VSS at 14.27 mW | r22-shift (ir) | 0.19%, 0.17% |
| Hold buffers | under 7% of cell area | 4.28% | checks (cells) | 4.36% |
| SLVT cells | at most 28% | 10.21% | checks (cells) | 8.64% |
| Chains balanced | within 5% | 408 to 409 flops | checks (scan) | 399 to 414 |
| Stagger groups balanced | within 5% | 1,617 to 1,683 flops (4.1%) | checks (scan) | 1,599 to 1,655 |
| Shift simulation by the test protocol, SS and FF, five start states each | passes | 10 of 10: 16 chains, capture as with unit delays, 0 edges on either SRAM clock pin, 0 timing-check violations from the `scan_mode` rise on | checks (scan-sim-matrix) | 10 of 10 |
| Router DRC, DRC deck, LVS | none | 0, pass, pass | r22-func | same |
| Frozen against release 1.0 | ports, pins, pin order, outline | pass | r22-func (frozen) | pass, with placement and clock tree |
| Equivalence of the final netlist with the synthesized one and the RTL | proved | passes | r22-func (equiv, rtl) | passes |
| Equivalence checker, final netlist against the RTL, scan held off | proved | proved | checks (release2-equiv) | proved |
| Equivalence checker, RTL against release 1.1's, SRAMs as black boxes | proved, each gate's enable equal to its macro's | proved both ways round | checks (release2-rtl-equiv) | not applicable |
| Lines and branches covered | at least 90% | 99.8% lines, 99.5% branches | r22-func (coverage) | 99.8%, 99.5% |
| Mutants caught, testbench alone (binds at a release) | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | r22-func (mutants) | 29 of 30, 19 of 20 |
| Mutants caught, with the bench wrapper | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | r22-func (mutants) | 30 of 30, 20 of 20 |
| Timing models against the layout's own timing | within 2 ps or 2% | 7 of 7 (largest difference 1.9 ps) | checks (views) | 7 of 7 (1.9 ps) |
| Abstract against the final DEF | size and every pin | pass, 1,044 items | checks (views) | pass, 1,044 items |
| Hand-off SDC against the project's constraints | every endpoint's slack equal to 0.001 ps, plain SDC | 9 of 9 mode and corner pairs equal | checks (views) | 9 of 9 |

Skew is read over every pair of sinks with the constraints' 5% OCV, the late
arrival of one less the early arrival of the other, with the common path
credited back where the two paths part (`runs/stagger_ocv.rst`,
`runs/clock_trim.rst`). Release 2.0's tree is 5 ps deeper than release
1.1's, so 5% OCV leaves it little room: 2.4 ps on the routed core skew and
3.0 ps on group 0's (`runs/clock_skew_2.0.rst`). The placed layout reads
the same from the clock tree stage's DEF and from its database (57.6 and
56.3 ps), since the check sets the floorplan's routing layers itself: a DEF
carries none, and without them the estimate priced the clock trunks at the
M5 clock wire value, about 20% over the routed wires (67.1 and 69.3 ps).

The requirements estimate about 80,000 placed cells. The measured size is
the planned size now: the synthesized netlist of release 1.0 holds 30,672
cells in the synthesis report, which counts the 16 SRAMs, and 30,656 kit
cells in the sign-off figure `synth_cells` (6,484 flops) at 8 lanes, the top
of the allowed range. Release 1.0 has 36,670 standard cells after its ECO
stage, release 1.1 37,051 and release 2.0 37,761 (taps and fill not
counted; 30,547 kit cells after synthesis). Nothing was padded or cut. The sign-off power takes each SRAM as its Liberty view states it
plus the specification's 1.5 mW in func (0.2 mW in shift), which overstates
the SRAMs, so the functional IR figure is pessimistic. Every figure that
touches the SRAMs rests on their typical-only timing and power views and is
an estimate.

## Closed and open

Closed: release 2.0 is built by the whole flow, meets its power goals in
both workloads (140.6 mW func, 14.27 mW shift) with every target and margin
of release 1.1 kept, the core skew and the skew of each stagger group on
the placed and the routed layout included, and gives SIGNOFF PASS in its
whole and release runs; the equivalence checker proves its final
netlist equal to its RTL and its RTL equal to release 1.1's with each SRAM
gate's enable equal to its macro's (`runs/equivalence.rst`), and each job
fails on a copy with one gate's enable cut; the locked bench passes on its
RTL under a wrapper that checks each SRAM clock pin against its own enable,
and a run with a macro model that returns the new row on a read and write of
one row at one edge passes (95,986 such collisions) and fails on a model
that returns a wrong row; the release 1.1 `[frozen]` except list is written
from its placement stage's output by `scripts/frozen_except.py` and checked
against it in CI; release 1.0 and 1.1 still rebuild their final DEFs exactly
and pass their whole sign-off runs; the hand-off SDC of each mode and corner
is plain SDC and times like the project's constraints; the worst-path report
times as sign-off does and lists register and SRAM paths.

Open items and known weaknesses:

- Release 2.0's clock skews pass with little room: 2.4 ps on the routed
  core skew and 3.0 ps on group 0's in shift, at SS with 5% OCV.
- Release 2.0's worst functional setup path starts at `scan_in[2]`, which
  the constraints bound by `set_max_delay` with clock latency ignored:
  +23.4 ps at SS against the 20 ps kept (register to register +33.0 ps).
- A software reachability write and a read of the same row at one edge may
  return the old or the new row. Release 2.0's design relies on the macro
  returning one of them whole; a macro that mixed bits is outside its model
  (design review row 31). Only one such collision in a reachability SRAM
  happens in the bench runs; the other 95,985 are in usage SRAMs.
- The release 2.0 RTL equivalence job rebuilds release 1.1's gate-level
  clock pins with a gate per pin before it compares (`scripts/split_macro_clocks.tcl`);
  that rewrite and the gate-level forms of both RTL trees are trusted, not
  proved against their sources, although the job runs both ways round.
- Release 2.0 reads its pin places from release 1.0's final DEF, so its
  build routes release 1.0 first.
- The release 1.1 RTL patch relies on synthesis keeping the two nets marked
  `keep`; a synthesis that drops the attribute rebuilds the read-back and
  decode, and the edit then copies the larger cones of the first layout.
- Mutants (row `signoff_mutant_survivors`): at a release only the testbench
  counts, and two mutants in test-mode clocking survive it, the group 2
  shift enable register stuck at 0 and group 1's mux without its shift
  select; in release 2.0 also a reachability read gate without its NOT
  `scan_mode` term. The testbench keeps to the ports and the RTL has no chains, so a
  group that shifts on the wrong clock changes nothing at the ports. The
  bench wrapper checks every group clock, scan enable, tap and SRAM pin in
  the test modes through probes bound to the clock mux, scan enable and SRAM
  cells, and catches all of them (`runs/mutant_wrapper.rst`).
- The first cycle of effect of a disable write (three cycles after the
  core's take) is checked only by the wrapper in `make bench` on the patched
  RTL; the sign-off bench checks the rule at the ports. After the whole runs
  the model was narrowed so that half-cell 1 may not take the old mask where
  half-cell 0 took the new one (design review row 26); the whole runs
  `r12-func` and `r12-shift` ran with it.
- The release 1.1 wiring stage judges a restored neighbour by the router's
  rule check alone; connectivity of the restored nets is judged by sign-off's
  routing, LVS and DRC checks on the final layout, which pass.
- The clock check on the placed release 1.1 layout, before routing (row
  `eco_placed_clock_check` of `signoff/pending`), failed on the core skew at
  SS: 61.5 ps with OCV against the limit of 60 ps, on the
  release extraction with the global route's estimate for the 746 changed
  nets. The routed layout reads 58.3 ps and passes. The release 1.1 flops sit in
  group 3, 35 to 100 um from the registers that they read and feed, because
  only group 3 keeps the groups within 5%.
- The annotated shift runs count timing-check violations while the simulator
  settles the start state (up to 789 in a run) and judge only what comes
  after the rise of `scan_mode`. The scan enable registers of groups 1 to 3
  start unknown in every run. The SDF files hold no crosstalk.
- The project's clock check times in the layout tool, which reads the two
  inputs of a group clock mux as switching together. That makes its
  stagger gap pessimistic by up to about 11 ps (`runs/worst_paths.rst`).
- The functional constraints bound `apb_rst_n` to both inputs of the
  `apb_pready` reset gate. The layout tool cuts the register's path to
  `apb_pready` there, while the sign-off timer times it and it passes. The
  timing models are written from copies that name the reset input alone.
- The hand-off SDC are resolved in the layout tool's timer; in the sign-off
  timer they pick other reference registers and differ at the ports by up
  to 3.6 ps (`runs/views_sdc.rst`).
- The timing model check compares setup, hold and clock-to-output only.

## Using it

The test command is

    make test

which runs the thirteen testbench runs of release 1.0 in the simulator's
Verilator build and the four-state reset check. `make release2` builds the
current release, release 2.0, from its RTL to GDS (it builds release 1.0
first, whose final DEF gives the pins), `make gds` the release 1.0 layout and
`make link-disable` the release 1.1 layout from it. `make release2-views`,
`make views` and `make link-disable-views` write the hand-off views of each
(GDS, LEF, Liberty, netlist, SPEF, the SDC of each mode at SS, TT and FF,
and the chain description). `make release2-bench` runs the locked sign-off
bench on the release 2.0 RTL, and `make eco-bench` on the release 1.1 copy.
`make signoff` rebuilds the current release from a clean checkout and runs
the sign-off command for both workloads with the project's clock, cell,
scan and view checks, the scan shift simulations and both equivalence jobs;
`make signoff SIGNOFF_RELEASES="1.0 1.1 2.0"` signs off the earlier
releases as well. `.ci/run` is what CI runs: the tests, the function
sign-off with coverage and mutants, the release 2.0 bench, collision run,
reset check and RTL equivalence, the flow to the final layout of all three
releases with their checks and the checksums of the two older final DEFs,
the early and layout sign-off, the unit-delay shift simulations, the views
and their checks, and the equivalence checks (`runs/clean_clone.rst` gives
its step times).

The project needs the installed tools named in `tools/README.rst`, which
also says which tool runs each step, the sign-off command `signoff`, and
ImageMagick's `convert` for the README picture. The documents are in `doc/`:
the plan (`doc/plan.rst`), the interface (`doc/interface.rst`), the
constraints (`doc/constraints.rst`), scan and its test protocol
(`doc/scan.rst`, `doc/scan_protocol.json`, `doc/scan_protocol_1.1.json`,
`doc/scan_protocol_2.0.json`),
the integration notes (`doc/integration.rst`), the power hand-off
(`doc/power.rst`), the release note (`doc/release.rst`) and the design
review (`doc/design_review.rst`).

| Folder | Contents |
|---|---|
| `rtl2/` | RTL of release 2.0, one module per file, and its design description |
| `rtl/`, `models/` | RTL of release 1.0, one module per file, and the SRAM simulation model |
| `eco/` | the release 1.1 patches of the RTL and testbench, and its design description |
| `tb/` | reference model, testbench, four-state check, scan shift simulation |
| `tb2/` | the release 2.0 bench wrapper and the macro model that returns the new row on a collision |
| `constraints/` | SDC for func, shift and capture |
| `flow/` | the layout scripts by stage, release 2.0's settings, the release 1.1 ECO stage, the SDF and view writers, the pictures |
| `scripts/` | the project's own checks and hand-off tables |
| `views/`, `views/1.1/`, `views/2.0/` | the LEF abstract and the timing models of each release |
| `signoff/` | sign-off configurations of the three releases, release 2.0's goals, locked limits, pending items |
| `tools/` | everything that names the installed tools |
| `runs/` | the run table and the records of the runs that decided something |
