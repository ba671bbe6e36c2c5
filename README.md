# Mortirolo-MCP

Mortirolo-MCP (`mcp_top`) is the multicast pruning unit of a fabric element.
For each header it picks one of 64 output links for every present destination
group, from the group's reachability row, the live links, a load filter and a
usage filter, and sends one copy per distinct link, four copies a beat. It is
hardened flat in ASAP7 at 690 ps (SS, 0.63 V, 100 C) with 16 two-port SRAMs,
full scan in 16 chains over four staggered shift-clock groups, and three modes
(func, shift, capture).

![Release 1.1 layout by unit, the change's cells in black](doc/layout.png)

## Releases

Release 1.1 is the current design. It adds software link disable (two
core-side registers, `LINK_DISABLE_LO` and `LINK_DISABLE_HI`, that take links
out of the candidates) as a functional ECO on the routed database of release
1.0 (see the plan, "Change after release 1.0: link disable"). Its RTL, model
and testbench changes are the patches in `eco/`, which make applies to a copy
of the frozen sources, and its layout is built by `make link-disable` at
commit 5359195 (8 threads) from the RTL patch of 76df60e, final DEF sha256
93ba155bd230. Ports, pins, outline, SRAMs and clocks are those of release
1.0, and its frozen table holds every old cell in place (0 moved; 523 cells
added, 142 removed, 5 clock buffers resized on the leaves that took the new
flops; 1,278 nets rerouted, `runs/eco_link_disable.rst`). The first release
1.1 layout (commit 34b2e4b, DEF e3320c284631) rerouted 2,077 nets against
the goal of at most 1,500 and is replaced.

Release 1.0 is the layout that `make gds` builds at commit 20bf746 from the
RTL of e609715, in the frozen die of 135.810 x 113.670 um (15,437.5 um2). It
stays frozen: later commits touch none of its inputs, and `make gds` still
rebuilds its final DEF exactly (sha256 1f100eb8433e). Its whole sign-off runs
again on the working tree at commit 4e6f7e5 (`r10-func`, `r10-shift`) give
SIGNOFF PASS with 30 checks passed each and the figures of `signoff-func8` and
`signoff-shift8`, and its release runs on the current configuration are in
`doc/release.rst`.

Release 1.1 gives SIGNOFF PASS in its whole sign-off runs (`r12-func`,
`r12-shift`, recorded, 30 checks passed each, the goals of its own
configuration met) and in its release runs (`release12-func`, `release12-shift`, 31 checks passed each, `doc/release.rst`). Every check
of our own passes on the routed release 1.1 layout; the clock check on the
placed layout, before routing, reads a core skew of 61.5 ps against 60 ps
and stands in `signoff/pending` (`eco_placed_clock_check`). `signoff/pending`
also holds one row of our own for both releases: two mutants in test-mode
clocking survive the testbench, which is all that the sign-off mutant check
counts at a release (29 of 30 and 19 of 20); the bench wrapper, which
sign-off runs as a second bench outside a release, catches both (30 of 30
and 20 of 20). `make signoff` on a clean clone of 5359195 rebuilt both final DEFs exactly and passed for both workloads of both releases, with only the two own rows open (2 hours 49 minutes, `runs/clean_clone.rst`). `.ci/run` on a clean clone of 678e1cf with an empty HOME passed 52 of 52
in 17 minutes at 8 jobs and rebuilt the final DEFs of both releases
(release 1.0: 1f100eb8433e, release 1.1: 93ba155bd230,
`runs/clean_clone.rst`).

## Targets and results

Figures of the release 1.1 layout (`make link-disable` at 5359195, DEF
93ba155bd230). Runs: `r12-func` and `r12-shift` are the whole sign-off runs
of the functional and the shift workload (`signoff run
signoff/mcp_top_eco.toml -D workload=func|shift --record` on the working
tree at commit 7168c03, the same layout); `checks` is the project's own
checks on that layout (`make link-disable-checks link-disable-equiv
link-disable-scan-protocol-check` at 7168c03 to 5842456, `make
link-disable-checks-placed`, and `make link-disable-scan-sim-matrix
link-disable-check-views` at 3d5a973); `make signoff` on a clean clone of
5359195 runs them all again (`runs/clean_clone.rst`). Release 1.0's figure
follows where it differs. Excerpts of the sign-off reports are in
`runs/signoff.rst`, the worst paths in `runs/worst_paths_1.1.txt` (release
1.0: `runs/worst_paths.txt`), the picture of the change in
`runs/eco_link_disable.png`,
the recorded figures in `runs/signoff.csv`, and the records of the runs that
decided something in `runs/`.

| Target | Limit | Release 1.1 | Run | Release 1.0 |
|---|---|---|---|---|
| Cells per header, sustained, every group present | at most 2 cycles | 2.000 | r12-func (bench) | 2.000 |
| Header to first copy, no contention | at most 12 cycles | 9 | r12-func (bench) | 9 |
| Setup, func, worst of SS, TT, FF | at least 0 (20 ps kept) | +20.2 ps (SS) | r12-func (slack) | +20.8 ps |
| Setup, shift and capture, SS | at least 0 | +609.2 ps shift, +76.3 ps capture | r12-func (slack) | +608.6 ps, +87.0 ps |
| Hold, worst of all modes and corners | at least 0 (5 ps kept) | +7.1 ps (FF, every mode) | r12-func (slack) | +7.9 ps |
| Core insertion delay, func, SS, 5% OCV (mux and gate included) | at most 380 ps | 293.8 ps | checks (clocks) | 287.8 ps |
| Core skew, func, SS, 5% OCV | at most 60 ps | 58.3 ps (21.9 ps without derate); 61.5 ps on the placed layout (pending) | checks (clocks) | 53.2 ps |
| Skew within each stagger group, shift, SS, 5% OCV | at most 60 ps | 53.3 ps in group 0, groups 1 to 3 at most 37.8 ps | checks (clocks) | 51.3 ps, 32.7 ps |
| Gap between stagger groups, every corner, 5% OCV | at least 200 ps | 225.6 ps (FF) | checks (clocks) | 225.6 ps |
| Static IR drop, functional workload (3% at 1.25 times its power) | at most 2.4% at its power | 2.20% VDD, 1.99% VSS at 171.4 mW | r12-func (ir) | 2.20%, 1.99% |
| Static IR drop, shift workload | at most 2.4% at its power | 0.19% VDD, 0.17% VSS at 14.3 mW | r12-shift (ir) | 0.19%, 0.17% |
| Hold buffers | under 7% of cell area | 4.36% | checks (cells) | 4.43% |
| SLVT cells | at most 28% | 8.64% | checks (cells) | 8.47% |
| Chains balanced | within 5% | 399 to 414 flops (3.6%) | checks (scan) | 394 to 414 |
| Stagger groups balanced | within 5% | 1,599 to 1,655 flops | checks (scan) | 1,578 to 1,655 |
| Shift simulation by the test protocol, SS and FF, five start states each | passes | 10 of 10: 16 chains, capture as with unit delays, 0 SRAM clock edges, 0 timing-check violations from the `scan_mode` rise on | checks (scan-sim-matrix) | 10 of 10 |
| Router DRC, DRC deck, LVS | none | 0, pass, pass | r12-func | same |
| Frozen layout against release 1.0 | ports, pins, pin order, outline, placement, clock tree | pass, 0 cells moved | r12-func (frozen) | not applicable |
| Goals of the ECO | cells moved 0, added at most 800, nets rerouted at most 1,500 | 0, 523, 1,278 | r12-func (goals) | not applicable |
| Equivalence of the final netlist with the synthesized one and the RTL | proved | passes | r12-func (equiv, rtl) | passes |
| Equivalence checker, final netlist against the RTL, scan held off | proved | proved | checks (link-disable-equiv) | proved (make equiv) |
| Lines and branches covered | at least 90% | 99.8% lines, 99.5% branches | r12-func (coverage) | 99.8%, 99.4% |
| Mutants caught, testbench alone (binds at a release) | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | r12-func (mutants) | 29 of 30, 19 of 20 |
| Mutants caught, with the bench wrapper | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | r12-func (mutants) | 30 of 30, 20 of 20 (mut2) |
| Timing models against the layout's own timing | within 2 ps or 2% | 7 of 7 (largest difference 1.9 ps) | checks (views) | 7 of 7 |
| Abstract against the final DEF | size and every pin | pass, 1,044 items | checks (views) | pass |
| Hand-off SDC against the project's constraints | every endpoint's slack equal to 0.001 ps, plain SDC | 9 of 9 mode and corner pairs equal | checks (views) | 9 of 9 |

Skew is read over every pair of sinks with the constraints' 5% OCV, the late
arrival of one less the early arrival of the other, with the common path
credited back where the two paths part (`runs/stagger_ocv.rst`,
`runs/clock_trim.rst`). Capture setup fell from +87.0 to +76.3 ps because
group 3's scan enable now also reaches the 64 new flops at the west edge of
its region.

The requirements estimate about 80,000 placed cells. The measured size is
the planned size now: the synthesized netlist of release 1.0 holds 30,672
cells in the synthesis report, which counts the 16 SRAMs, and 30,656 kit
cells in the sign-off figure `synth_cells` (6,484 flops) at 8 lanes, the top
of the allowed range. Release 1.0 has 36,670 standard cells after its ECO
stage and release 1.1 37,051 (taps and fill not counted). Nothing was padded
or cut. The sign-off power takes each SRAM as its Liberty view states it
plus the specification's 1.5 mW in func (0.2 mW in shift), which overstates
the SRAMs, so the functional IR figure is pessimistic. Every figure that
touches the SRAMs rests on their typical-only timing and power views and is
an estimate.

## Closed and open

Closed: the equivalence checker proves the final netlists of both releases
equal to their RTL in CI (`runs/equivalence.rst`); the hand-off SDC of each
mode and corner is plain SDC and times like the project's constraints; the
worst-path report times as sign-off does and lists register and SRAM paths;
the bench wrapper counts in the sign-off mutant check outside a release; CI
runs its checks side by side and leaves the annotated shift simulations and
the timing model check to `make signoff`; release 1.1 is built, checked and
signed off in its whole runs and its release runs, and `make signoff` on a
clean clone passes for both releases, with its goal on nets rerouted met (1,278
against 1,500) by a third attempt: the RTL patch keeps the release's
read-back and decode as nets of their own, new gates start beside the old
pins that they drive, the new nets are buffered before routing, and a
wiring stage gives 283 neighbours their release wiring back
(`runs/eco_link_disable.rst`).

Open items and known weaknesses:

- The release 1.1 RTL patch relies on synthesis keeping the two nets marked
  `keep`; a synthesis that drops the attribute rebuilds the read-back and
  decode, and the edit then copies the larger cones of the first layout.
- Mutants (row `signoff_mutant_survivors`): at a release only the testbench
  counts, and two mutants in test-mode clocking survive it, the group 2
  shift enable register stuck at 0 and group 1's mux without its shift
  select. The testbench keeps to the ports and the RTL has no chains, so a
  group that shifts on the wrong clock changes nothing at the ports. The
  bench wrapper checks every group clock, scan enable, tap and SRAM pin in
  the test modes through probes bound to the clock mux, scan enable and SRAM
  cells, and catches both (`runs/mutant_wrapper.rst`).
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

which runs the thirteen testbench runs in Verilator and the four-state reset
check in the simulator. `make gds` builds the release 1.0 layout from the
RTL to GDS, `make link-disable` the release 1.1 layout from it, `make views`
and `make link-disable-views` the hand-off views of each (GDS, LEF, Liberty,
netlist, SPEF, the SDC of each mode at SS, TT and FF, and the chain
description), and `make eco-bench` the testbench on the patched copy. `make
signoff` rebuilds everything from a clean checkout and runs the sign-off
command for both workloads of both releases, with the project's clock, cell,
scan and view checks, the scan shift simulations and the equivalence job.
`.ci/run` is what CI runs: the tests, the function sign-off with coverage and
mutants, the flow to the final layout of both releases with their checks,
the early and layout sign-off, the unit-delay shift simulations, the views
and their checks, and the equivalence checks (`runs/clean_clone.rst` gives
its step times).

The project needs the installed tools named in `tools/README.rst`, which
also says which tool runs each step, the sign-off command `signoff`, and
ImageMagick's `convert` for the README picture. The documents are in `doc/`:
the plan (`doc/plan.rst`), the interface (`doc/interface.rst`), the
constraints (`doc/constraints.rst`), scan and its test protocol
(`doc/scan.rst`, `doc/scan_protocol.json`, `doc/scan_protocol_1.1.json`),
the integration notes (`doc/integration.rst`), the power hand-off
(`doc/power.rst`), the release note (`doc/release.rst`) and the design
review (`doc/design_review.rst`).

| Folder | Contents |
|---|---|
| `rtl/`, `models/` | RTL of release 1.0, one module per file, and the SRAM simulation model |
| `eco/` | the release 1.1 patches of the RTL and testbench, and its design description |
| `tb/` | reference model, testbench, four-state check, scan shift simulation |
| `constraints/` | SDC for func, shift and capture |
| `flow/` | the layout scripts by stage, the release 1.1 ECO stage, the SDF and view writers, the pictures |
| `scripts/` | the project's own checks and hand-off tables |
| `views/`, `views/1.1/` | the LEF abstract and the timing models of each release |
| `signoff/` | sign-off configurations of both releases, locked limits, pending items |
| `tools/` | everything that names the installed tools |
| `runs/` | the run table and the records of the runs that decided something |
