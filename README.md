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
the final layout of that RTL, built by `make gds` at commit f97fa09 and
unchanged since. Both workloads give SIGNOFF PASS in whole sign-off runs
(`signoff-func4` and `signoff-shift4`, made at commit baa95bc, whose changes
after f97fa09 touch no layout input). The project's own clock check misses
two skew targets once 5% OCV is applied, and the second job of the project's
own equivalence proof ends without an answer; these are open and listed in
`signoff/pending` and below.

## Targets and results

Runs: `signoff-func4` and `signoff-shift4` are the whole sign-off runs of the
functional and the shift workload (`signoff run signoff/mcp_top.toml -D
workload=func|shift --record`); `checks` is the project's own clock, cell and
scan checks and the scan shift simulations on the same layout. They ran on the
working tree between commits 2248169 and b90b034, and CI repeated them on a
clean clone of 1fd4e90 with the same figures (`runs/clean_clone.rst`). Excerpts of the
sign-off reports are in `runs/signoff.rst`, the recorded figures in
`runs/signoff.csv`, and the records of the runs that decided something in
`runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells per header, sustained, every group present | at most 2 cycles | 2.000 | signoff-func4 (bench) |
| Header to first copy, no contention | at most 12 cycles | 9 | signoff-func4 (bench) |
| Setup, func, worst of SS, TT, FF | at least 0 | +11.8 ps (SS) | signoff-func4 (slack) |
| Setup, shift and capture | at least 0 | +639.5 ps shift, +60.0 ps capture (SS) | signoff-func4 (slack) |
| Hold, worst of all modes and corners | at least 0 | +5.7 ps (FF, the same path in all three modes) | signoff-func4 (slack) |
| Core insertion delay, func, SS, 5% OCV (mux and gate included) | at most 380 ps | 299.6 ps | checks (check-clocks) |
| Core skew, func, SS, 5% OCV | at most 60 ps | **87.0 ps, missed** (49.4 ps without derate; 62.5 ps at TT, FF passes) | checks (check-clocks), pending |
| Skew within each stagger group, shift, 5% OCV | at most 60 ps | **80.1 ps in group 0 at SS, missed** (38.8 ps without derate); groups 1 to 3 at most 45.4 ps | checks (check-clocks), pending |
| Gap between stagger groups, every corner, 5% OCV | at least 200 ps | 212.9 ps (FF; 271.1 ps without derate) | checks (check-clocks) |
| Static IR drop, functional workload (3% at 1.25 times its power) | at most 2.4% at its power | 2.25% VDD, 2.07% VSS | signoff-func4 (ir) |
| Static IR drop, shift workload (3% at 1.25 times its power) | at most 2.4% at its power | 0.21% VDD, 0.20% VSS | signoff-shift4 (ir) |
| Hold buffers | under 7% of cell area | 3.81% | checks (check-cells) |
| SLVT cells | at most 28% | 18.97% | checks (check-cells) |
| Chains balanced | within 5% | 404 to 405 flops | checks (check-scan) |
| Stagger groups balanced | within 5% | 1,597 to 1,655 flops | checks (check-scan) |
| Shift simulation of the final netlist, SS and FF delays | passes | passed (stagger 531 ps a step at SS, 290 ps at FF) | checks (scan-sim-ss, scan-sim-ff) |
| Starting utilization | 62% | 62% (66.5% final) | floorplan, checks (check-cells) |
| Router DRC, DRC deck, LVS | none | 0, pass, pass | signoff-func4 |
| Equivalence of the final netlist with the RTL (scan held off) | proved | sign-off equiv check passes; our own proof: RTL to synthesized netlist proved, synthesized to final **no answer** (pending) | signoff-func4 (equiv), make equiv |
| Lines and branches covered | at least 90% | passed | signoff-func4 (coverage) |
| Mutants caught | 26 of 30, 14 of 20 | passed (3 survivors in test-mode clocking) | signoff-func4 (mutants) |

Skew is read over every pair of sinks with the constraints' 5% OCV, the late
arrival of one less the early arrival of the other, with the common path
credited back where the two paths part; the stagger gap likewise credits the
path to the tap that both groups share (`runs/stagger_ocv.rst`). The two skew
misses stand in `signoff/pending`: the four group trees, and the APB and
group 0 trees in shift, share only the clock port, so 5% OCV alone adds about
26 ps at SS to the spread of arrivals.

The first synthesis gives 30,205 cells (6,484 flops) at 8 lanes; at 4 lanes it
gave 23,490 before the last RTL change (nine delay cells a step), against an
estimate of 80,000 placed cells. We keep 8 lanes, since the sizing parameter
is at the top of its range, and added no logic. The design has 35,629
standard cells after the ECO stage, taps and fill not counted. Power is
171.4 mW (TT) in the functional workload, most of it the SRAMs as their
Liberty view states it plus 1.5 mW each, so the functional IR figure is
pessimistic against the specification's 1.5 mW an SRAM; the shift workload
draws 14.2 mW (TT). Every figure that touches the SRAMs rests on their
typical-only timing and power views and is an estimate.

## Open items

- Func core skew and group 0 shift skew miss 60 ps once 5% OCV is applied
  (above, and `signoff/pending`). They pass without derate. No fix was tried.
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
  layout job as LISTED.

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
