# Mortirolo-MCP

Mortirolo-MCP (`mcp_top`) is the multicast pruning unit of a fabric element.
For each header it picks one of 64 output links for every present destination
group, from the group's reachability row, the live links, a load filter and a
usage filter, and sends one copy per distinct link, four copies a beat. It is
hardened flat in ASAP7 with 16 two-port SRAMs, full scan in 16 chains over
four staggered shift-clock groups, and three modes (func, shift, capture),
in two speed grades: the core clock at 690 ps (releases 1.0 to 2.0) and at
625 ps (release 3.0), both at SS, 0.63 V, 100 C.

![Release 3.0 layout by unit](doc/layout.png)

## Releases

Release 3.0 is the current design, the 1.6 GHz speed grade: release 2.0's
function cycle for cycle at every port, with its SRAMs, ports, pins, pin
order and outline, on a 625 ps core clock, which gives 800 Mcells/s against
725 (see the plan, "Release 3.0: a 1.6 GHz speed grade"). The port budgets
and the clock targets stay in picoseconds (`doc/interface.rst`, "Speed
grades"). Its RTL is a source tree of its own (`rtl3/`): the replay of the
two older usage bypass entries moves from lane stage L2 into L1 beside the
usage SRAM read, the live and hot masks reach the lanes as one cool mask,
every init register that drives SRAM pins across the die has a copy per
lane, and the header and copy output registers take `hdr_valid` and
`cp_ready` as data enables behind clock gates that no longer wait for them.
Its constraints set the core period, one variable of the functional
constraints, and read release 2.0's; synthesis times the port budgets on a
virtual copy of the core clock. Its layout is built by `make release3` at
commit 24e8051 (8 threads, final DEF sha256 b0eecddce551) by the whole
flow in release 1.0's floorplan, with release 1.0's pins and release 2.0's
clock rules, the north edge registers placed at their pins and their
buffer chains balanced after the routed repair (`runs/speed_grade.rst`).

Release 3.0 gives SIGNOFF PASS in its whole sign-off runs (`r31-func`,
`r31-shift`, recorded) and in its release runs (`release30-func`,
`release30-shift`, `--release`) against the speed grade's own limits
(`signoff/mcp_top_r3.limits.toml`), with its power goals (at most 171.4 mW
func and 15.0 mW shift) and the frozen table against release 1.0. Every
check of our own passes on its layout. `make signoff` on a clean clone of
5856bc3 built and signed off release 3.0 with every check of our own in 145
minutes (exit 0, the layout rebuilt exactly). `.ci/run` on a clean clone
of feda57a with an empty HOME, which runs the early sign-off of every
release and release 3.0's function sign-off, passed 91 of 91 in 26 minutes
at 8 jobs with no other run on the machine, rebuilding the layout of record
exactly, and again on eafffc3 and 3513cd0 (records and documents only
since) in 25 and 27 minutes, the latter rebuilding b0eecddce551 again
(`runs/clean_clone.rst`). Later commits touch records only.

Release 2.0 has release 1.1's function, ports, pins, pin order, outline,
SRAMs and clocks, and gives each SRAM's read clock and write clock a clock
gate of its own, enabled by that port's enable AND NOT `scan_mode` (plan,
"Release 2.0: power recovery on the SRAM clocks"); the functional power
falls from 171.4 to 140.6 mW. Its RTL is `rtl2/`, and its layout is built by
`make release2` at commit f3b90bc (final DEF sha256 04f8d9acb591). Release
1.1 adds software link disable as a functional ECO on the routed database of
release 1.0 (patches in `eco/`, `make link-disable` at 5359195, final DEF
sha256 93ba155bd230), and release 1.0 is the layout that `make gds` builds
at 20bf746 from the RTL of e609715 (final DEF sha256 1f100eb8433e). All
three stay frozen: release 3.0 changes shared flow scripts only under its
own settings (`flow/release3.tcl`), and `make release-defs-check`, in CI and
in `make signoff`, compares their three final DEFs with their checksums.
On the final tree they give SIGNOFF PASS again in whole runs (`r23-func`
and `r23-shift` for release 2.0 from the working tree at 47d4d06, `r17-*`
for release 1.0 from 5856bc3, `r18-*` for release 1.1 from 2bb23bf; no
layout script changed after 24e8051), each passing `record` against its
committed figures.

The shared files that release 3.0 changed, each change acting only under
its settings or its constraints: `constraints/mcp_top.func.sdc` (the core
period as a variable with 690 ps unless set, the crossing and reset bounds
following it, the scan inputs' 690 ps bound as a value of its own, and a
virtual port clock for synthesis when named), `flow/config.tcl` (defaults of
the new settings), `flow/place.tcl` (edge registers at their pins),
`flow/scan_stitch.tcl` (chains cut at the equal share), `flow/cts.tcl` and
`flow/grt.tcl` (the north edge's hold left to the routed repair),
`flow/eco.tcl` with the new `flow/edge_balance.tcl`, `flow/clock_trim.tcl`
(the latch pad cell), the `Makefile` (the constraints' stem, their included
files and the synthesis constraints, the settings in the synthesis stamp,
the README picture), `scripts/views.mk` with the new `scripts/inline_sdc.py`
(the timing models' constraints written whole), `scripts/check_clocks.tcl`
and `scripts/worst_paths.tcl` (the constraints' stem, the edge and SRAM pin
classes), `scripts/checks.mk` (`make signoff` by release, the DEF
checksums) and `.ci/run`. The clock check also sets the floorplan's routing
layers, which a DEF does not carry, so that a DEF and a database read alike;
release 1.0's placed layout, read from its DEF, now passes (52.9 ps core
skew, where it read 62.8 ps), and the other releases' verdicts are unchanged
(`runs/clock_skew_2.0.rst`).

## Targets and results

Figures of the release 3.0 layout (`make release3` at 24e8051, DEF
b0eecddce551), with release 2.0's beside them. Runs: `r31-func` and
`r31-shift` are the whole sign-off runs of the functional and the shift
workload (`signoff run signoff/mcp_top_r3.toml -D workload=func|shift
--record`, on the working tree at commit 47d4d06, `runs/signoff.rst`);
`checks` is the project's own checks on that layout (`make
release3-checks-placed release3-checks release3-scan-sim
release3-scan-sim-matrix release3-scan-protocol-check release3-equiv
release3-rtl-equiv release3-sram-gates-check release3-check-views` on the
working trees of 24e8051 to 2bb23bf, and again in the clean-clone `make
signoff` of 5856bc3). Release 2.0's figures are
those of its runs `r22-func`, `r22-shift` and its checks. The worst paths
are in `runs/worst_paths_3.0.txt` (each edge and SRAM pin class included),
the record of the speed grade in `runs/speed_grade.rst`, its picture in
`runs/release3.png`, and the recorded figures in `runs/signoff.csv`.

| Target | Limit | Release 3.0 | Run | Release 2.0 |
|---|---|---|---|---|
| Core clock period, SS | 625 ps (3.0), 690 ps (2.0) | 625 ps | r31-func (sdc) | 690 ps |
| Cells per second, every group present | goal at least 800 M (3.0) | 800 M | r31-func (goals) | 725 M |
| Cells per header, sustained, every group present | at most 2 cycles | 2.000 | r31-func (bench) | 2.000 |
| Header to first copy, no contention | at most 12 cycles | 9 | r31-func (bench) | 9 |
| Functional power, TT | goal at most 171.4 mW (3.0), 145 mW (2.0) | 151.7 mW | r31-func (power, goals) | 140.6 mW |
| Shift power, TT | goal at most 15.0 mW (3.0), 14.58 mW (2.0) | 14.40 mW | r31-shift (power, goals) | 14.27 mW |
| Setup, func, worst of SS, TT, FF | at least 0 (20 ps kept) | +21.3 ps (SS, from `hdr_valid`; register to register +31.4 ps) | r31-func (slack), worst paths | +23.4 ps (from `scan_in[2]`) |
| Setup, shift and capture, SS | at least 0 | +576.2 ps shift, +71.9 ps capture | r31-func (slack) | +551.3 ps, +81.5 ps |
| Hold, worst of all modes and corners | at least 0 (5 ps kept) | +7.3 ps (FF, every mode; north edge +8.9 ps) | r31-func (slack) | +7.9 ps |
| Edges, setup, SS | at least 0 (20 ps kept) | north +25.9 ps, west in +21.3 ps, east in +25.5 ps | worst paths | north +44.9, west +33.1, east +38.2 (layout tool, routed) |
| SRAM read path, setup, SS | at least 0 | +39.9 ps | worst paths | +53.7 ps |
| Core insertion delay, func, SS, 5% OCV | at most 380 ps | 302.0 ps | checks (clocks) | 299.0 ps |
| Core skew, func, SS, 5% OCV | at most 60 ps | 55.7 ps routed (17.3 ps without derate), 56.2 ps placed | checks (clocks) | 56.6 ps, 57.6 ps placed |
| Skew within each stagger group, shift, SS, 5% OCV | at most 60 ps | group 0 56.4 ps routed, 57.0 placed; groups 1 to 3 at most 41.3 ps | checks (clocks) | group 0 57.0 ps, 56.3 placed |
| Registers on port paths against the mean arrival | within 5% of the period (31.25 ps at 625) | 22.8 ps (SS, lockup latch of chain 8), 0 of 980 over | r31-func (clocks) | within 34.5 ps |
| SRAM clock gates | both of a macro ICGx8DC, side by side, on one join net, placed and routed | 16 of 16 SRAMs | checks (SRAM gates) | 16 of 16 |
| Gap between stagger groups, every corner, 5% OCV | at least 200 ps | 224.1 ps (FF) | checks (clocks) | 222.0 ps |
| Static IR drop, functional workload | at most 2.4% at its power | 1.93% VDD, 1.96% VSS at 151.7 mW | r31-func (ir) | 1.82%, 1.81% |
| Static IR drop, shift workload | at most 2.4% at its power | 0.19% VDD, 0.18% VSS at 14.40 mW | r31-shift (ir) | 0.19%, 0.17% |
| Hold cells, every hold step | under 7% of cell area | 4.79% (3,419 cells, the edge balance's 40 among them) | checks (cells, at 0b4b137) | 4.28% |
| SLVT cells | at most 28% | 16.51% | checks (cells) | 10.21% |
| Chains balanced | within 5% | 408 to 409 flops | checks (scan) | 408 to 409 |
| Stagger groups balanced | within 5% | 1,604 to 1,678 flops (4.4%) | checks (scan) | 1,617 to 1,683 flops |
| Shift simulation by the test protocol, SS and FF, five start states each | passes | 10 of 10: 16 chains, capture as with unit delays, 0 edges on either SRAM clock pin, 0 timing-check violations from the `scan_mode` rise on | checks (scan-sim-matrix) | 10 of 10 |
| Router DRC, DRC deck, LVS | none | 0, pass, pass | r31-func | same |
| Frozen against release 1.0 | ports, pins, pin order, outline | pass | r31-func (frozen) | pass |
| Equivalence of the final netlist with the synthesized one and the RTL | proved | passes | r31-func (equiv, rtl) | passes |
| Equivalence checker, final netlist against the RTL, scan held off | proved | proved | checks (release3-equiv) | proved |
| Equivalence checker, RTL against the previous release's, SRAMs as black boxes | proved | proved from reset, release 3.0 as the golden | checks (release3-rtl-equiv) | proved both ways round |
| Lines and branches covered | at least 90% | 99.8% lines, 99.5% branches | r31-func (coverage) | 99.8%, 99.5% |
| Mutants caught, testbench alone (binds at a release) | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | r31-func (mutants) | 29 of 30, 18 of 20 |
| Mutants caught, with the bench wrapper | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | r31-func (mutants) | 30 of 30, 20 of 20 |
| Timing models against the layout's own timing | within 2 ps or 2% | 7 of 7 (largest difference 1.9 ps) | checks (views) | 7 of 7 (1.9 ps) |
| Abstract against the final DEF | size and every pin | pass, 1,044 items | checks (views) | pass, 1,044 items |
| Hand-off SDC against the project's constraints | every endpoint's slack equal to 0.001 ps, plain SDC | 18 of 18 checks | checks (views) | 18 of 18 |

Skew is read over every pair of sinks with the constraints' 5% OCV, the late
arrival of one less the early arrival of the other, with the common path
credited back where the two paths part (`runs/stagger_ocv.rst`,
`runs/clock_trim.rst`). The placed layout reads the same from the clock tree
stage's DEF and from its database, since the check sets the floorplan's
routing layers itself: a DEF carries none, and without them the estimate
priced the clock trunks at the M5 clock wire value, about 20% over the
routed wires (`runs/clock_skew_2.0.rst`). Sign-off also holds every register
on a port path within 5% of the period of the mean arrival, 31.25 ps at
625 ps; release 3.0's lockup latch leaves take an SLVT pad for that
(`runs/speed_grade.rst`).

The requirements estimate about 80,000 placed cells. The measured size is
the planned size now: the synthesized netlist of release 1.0 holds 30,672
cells in the synthesis report, which counts the 16 SRAMs, and 30,656 kit
cells in the sign-off figure `synth_cells` (6,484 flops) at 8 lanes, the top
of the allowed range. Release 3.0 has 31,865 kit cells after synthesis and
38,919 standard cells after its ECO stage (release 2.0 30,547 and 37,761;
taps and fill not counted). Nothing was padded or cut. The sign-off power
takes each SRAM as its Liberty view states it plus the specification's
1.5 mW in func (0.2 mW in shift), which overstates the SRAMs, so the
functional IR figure is pessimistic. Every figure that touches the SRAMs
rests on their typical-only timing and power views and is an estimate.

## Closed and open

Closed: release 3.0 runs release 2.0's function on a 625 ps core clock
(800 Mcells/s) and gives SIGNOFF PASS in its whole and release runs with
the speed grade's limits, its power goals (151.7 mW func, 14.40 mW shift)
and the frozen table, every target and margin of release 2.0 kept: setup
+21.3 ps at SS and hold +7.3 ps at FF in every mode, the north
edge included, core and group skew on the placed and routed layout,
insertion, stagger gap, hold buffers, SLVT and the balance of chains and
groups. The locked bench passes on its RTL at 625 ps, as do the SRAM clock
wrapper, the collision run and the four-state reset check; the equivalence
checker proves its final netlist equal to its RTL, and its RTL alike with
release 2.0's from reset with the SRAM outputs as the same free inputs;
every check of our own passes on its layout. Releases 1.0, 1.1 and 2.0
still rebuild their final DEFs exactly and pass whole runs on this tree.
The placed clock check reads a DEF and a database alike (the routing
layers, `runs/clock_skew_2.0.rst`), and the layout pictures name the target
that drew them and fit their legends. CI runs the early sign-off of every
release on its own placed DEF with its own configuration, each report check
reads its own release's reports, and release 3.0's function sign-off with
coverage and mutants runs in CI. The cell check counts the cells of every
hold step, the edge balance's included, and fails on an inserted buffer
under a name of no listed step.

Open items and known weaknesses:

- The release 3.0 RTL proof (row `release3_rtl_equiv_pairing`) is one
  sequential proof from reset with free registers and release 3.0 as the
  golden. The checker does not say which registers it paired, the other
  direction gave no answer in 1,200 s, and no broken copy of a moved
  register was seen to fail, since its effect shows only after the 128-cycle
  init sweep (`runs/equivalence.rst`). What the reset rounds do is not
  compared.
- Release 3.0's margins are thin: setup +21.3 ps at SS on the header inputs against the 20 ps kept (north edge +25.9 ps, `cp_ready` +25.5 ps), core skew 55.7 ps and group 0 skew 56.4 ps against 60 ps, and the lockup latches 22.8 ps from the mean arrival against 31.25 ps.
- The layout flow's session of three modes and two corners reads the north
  edge's hold about 6 ps lower and its setup about 7 ps lower than the
  sign-off timer, which times one mode and corner a session; the edge
  balance steers by the flow's reading.
- The synchronizers settle 65 ps less a stage at 625 ps; their MTBF is not
  computed for either speed grade.
- A swap of the two older bypass entries in L1 changes nothing that any
  test or proof can see, since those entries are a lane's two half-cell
  rows and never match one row.
- A software reachability write and a read of the same row at one edge may
  return the old or the new row. Releases 2.0 and 3.0 rely on the macro
  returning one of them whole; a macro that mixed bits is outside their
  model (design review row 31).
- The release 2.0 RTL equivalence job rebuilds release 1.1's gate-level
  clock pins with a gate per pin before it compares
  (`scripts/split_macro_clocks.tcl`); that rewrite and the gate-level forms
  of both RTL trees are trusted, not proved against their sources.
- Releases 2.0 and 3.0 read their pin places from release 1.0's final DEF,
  so their builds route release 1.0 first.
- The release 1.1 RTL patch relies on synthesis keeping the two nets marked
  `keep`; a synthesis that drops the attribute rebuilds the read-back and
  decode, and the edit then copies the larger cones of the first layout.
- Mutants (row `signoff_mutant_survivors`): at a release only the testbench
  counts, and mutants in test-mode clocking survive it (two in releases 1.0 and 1.1, the group 2 shift enable register stuck at 0 and group 1's mux without its shift select, and in releases 2.0 and 3.0 also a reachability read gate without its NOT `scan_mode` term). The
  testbench keeps to the ports and the RTL has no chains, so a group that
  shifts on the wrong clock changes nothing at the ports. The bench wrapper
  checks every group clock, scan enable, tap and SRAM pin in the test modes
  and catches all of them (`runs/mutant_wrapper.rst`).
- The clock check on the placed release 1.1 layout, before routing (row
  `eco_placed_clock_check`), failed on the core skew at SS: 61.5 ps with OCV
  against 60 ps, on the release extraction with the global route's estimate
  for the 746 changed nets. The routed layout reads 58.3 ps and passes.
- The annotated shift runs count timing-check violations while the simulator
  settles the start state and judge only what comes after the rise of
  `scan_mode`. The scan enable registers of groups 1 to 3 start unknown in
  every run. The SDF files hold no crosstalk.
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
- The script that writes scan flops as plain flops for the equivalence
  checker (`scripts/plain_scan_flops.tcl`) drops the space that ends an
  escaped net name on a scan flop pin, so the checker refuses such a
  netlist (exit 3, a failure). A release 3.0 layout placed at 690 ps had
  such a net (`runs/clean_clone.rst`, "The failing case"); the layouts of
  record have none on those pins.
- The testbench bounds the end of a core reset at 180 cycles and a usage
  clear at 400 cycles from the command, counting only cycles in which fewer
  than three cells wait for their copies. Both are looser than the
  interface's figures (132 cycles; one `apb_clk` cycle and 142 `clk`
  cycles from the setup phase). The interface's figures rest on a count of
  the RTL stages and a measurement with a testbench kept outside the
  project (`runs/interface_figures.rst`).
- The cell check tells hold cells by the names that the hold steps give
  them. A buffer added for hold under a name of a listed step that is not a
  hold step would count under that step, and a buffer added by editing the
  database directly carries no mark of an inserted cell, so under an
  unlisted name it would be neither counted nor flagged.

## Using it

The test command is

    make test

which runs the thirteen testbench runs of release 1.0 in the simulator's
Verilator build and the four-state reset check. `make release3` builds the
current release, release 3.0, from its RTL to GDS (it builds release 1.0
first, whose final DEF gives the pins), `make release2` release 2.0, `make
gds` the release 1.0 layout and `make link-disable` the release 1.1 layout
from it. `make release3-trial` places release 2.0's RTL at 625 ps and reports
its slack by class. `make release3-views`, `make release2-views`, `make
views` and `make link-disable-views` write the hand-off views of each (GDS,
LEF, Liberty, netlist, SPEF, the SDC of each mode at SS, TT and FF, and the
chain description). `make release3-bench` runs the locked sign-off bench on
the release 3.0 RTL at 625 ps, `make release2-bench` on release 2.0's, and
`make eco-bench` on the release 1.1 copy. `make signoff` rebuilds the
current release from a clean checkout and runs the sign-off command for
both workloads with the project's clock, cell, scan and view checks, the
scan shift simulations, both equivalence jobs and the checksums of the
three older final DEFs; `make signoff SIGNOFF_RELEASES="1.0 1.1 2.0 3.0"`
signs off the earlier releases as well. `.ci/run` is what CI runs, release
by release (`runs/clean_clone.rst` gives its step times):

| Check in CI | 1.0 | 1.1 | 2.0 | 3.0 |
|---|---|---|---|---|
| Testbench (`make test`, `make eco-bench`, `make release3-bench`) | yes | yes | no | yes, at 625 ps |
| Function sign-off with coverage and mutants (`--only lock,design,bench,coverage,mutants`), its own configuration | yes | no | no | yes |
| Four-state reset check | yes (in `make test`) | no | yes | yes |
| Bench wrapper on broken SRAM gating, collision run and its broken model | no | no | no | yes |
| RTL equivalence with the previous release, with broken copies | no | no | yes | yes |
| Flow to the final layout | yes | yes (ECO stage) | yes | yes |
| Early sign-off (`--early`) with its own configuration on its own placed DEF | yes | yes | yes | yes |
| Layout sign-off (`--only placement,macros,grid,routing`, with `frozen` after 1.0) | yes | yes | yes | yes |
| Report check on its own early and layout reports and its stage summary | yes | yes | yes | yes |
| Clock, cell and scan checks of the final layout | yes, with the broken cases | yes | yes | yes |
| Clock and scan checks of the placed layout, SRAM gate check | no | no | yes | yes |
| Wiring stage on broken reports, frozen list against the placement | no | yes | no | no |
| Equivalence checker, final netlist against the RTL | yes, with broken netlists | yes | yes, with a broken netlist | yes, with a broken netlist |
| Sign-off equivalence (`--only equiv,rtl`) | yes | no | no | no |
| Unit-delay shift simulation and scan protocol | yes | yes | yes | yes |
| Hand-off views and their abstract and SDC checks | yes | no | no | no |
| Final DEF against its release checksum | yes | yes | yes | no (the current layout) |

CI leaves out, for the 30-minute aim (runs with some of them took 32 and 36
minutes), the function sign-off of releases 1.1 and 2.0 and release 2.0's
testbench, which `make signoff SIGNOFF_RELEASES="1.1 2.0"` runs in the whole
sign-off runs, and release 2.0's wrapper and collision runs, which have
their own targets (`make release2-bench-wrapper-bad release2-collision
release2-collision-bad`). It leaves to `make signoff` the whole sign-off
runs of every release, the hand-off views of releases 1.1 to 3.0, the
annotated shift simulations, the placed clock check of release 1.1 and the
timing model checks.

The project needs the installed tools named in `tools/README.rst`, which
also says which tool runs each step, the sign-off command `signoff`, and
ImageMagick's `convert` for the README picture. The documents are in `doc/`:
the plan (`doc/plan.rst`), the interface (`doc/interface.rst`), the
constraints (`doc/constraints.rst`), scan and its test protocol
(`doc/scan.rst`, `doc/scan_protocol.json`, `doc/scan_protocol_1.1.json`,
`doc/scan_protocol_2.0.json`, `doc/scan_protocol_3.0.json`),
the integration notes (`doc/integration.rst`), the power hand-off
(`doc/power.rst`), the release note (`doc/release.rst`) and the design
review (`doc/design_review.rst`).

| Folder | Contents |
|---|---|
| `rtl3/` | RTL of release 3.0, one module per file, and its design description |
| `rtl2/` | RTL of release 2.0, one module per file, and its design description |
| `rtl/`, `models/` | RTL of release 1.0, one module per file, and the SRAM simulation model |
| `eco/` | the release 1.1 patches of the RTL and testbench, and its design description |
| `tb/` | reference model, testbench, four-state check, scan shift simulation |
| `tb2/` | the release 2.0 bench wrapper and the macro model that returns the new row on a collision |
| `constraints/` | SDC for func, shift and capture, release 3.0's, which set the core period and read them, and its synthesis constraints |
| `flow/` | the layout scripts by stage, the settings of releases 2.0 and 3.0, the release 1.1 ECO stage, the edge balance, the slack by class, the SDF and view writers, the pictures |
| `scripts/` | the project's own checks and hand-off tables |
| `views/`, `views/1.1/`, `views/2.0/`, `views/3.0/` | the LEF abstract and the timing models of each release |
| `signoff/` | sign-off configurations of the four releases, the goals of releases 2.0 and 3.0, the locked limits of both speed grades, pending items |
| `tools/` | everything that names the installed tools |
| `runs/` | the run table and the records of the runs that decided something |
