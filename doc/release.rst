Mortirolo-MCP releases
======================

Release 1.0
-----------

Release 1.0 of ``mcp_top`` is the final layout built by ``make gds`` at
commit 20bf746, from the RTL of commit e609715, in the frozen outline of
135.810 x 113.670 um. The documents and records that describe it landed in
the commits after 20bf746, which touch no layout input.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
     - Check
   * - RTL, testbench, constraints, flow
     - ``rtl/``, ``tb/``, ``constraints/``, ``flow/``
     - ``make test``, ``make gds``
   * - LEF abstract
     - ``views/mcp_top.lef`` (``make views``)
     - ``make check-views-lef``, sign-off ``rebuilt``
   * - Liberty timing models, func at SS, TT, FF, shift and capture at SS
       and FF
     - ``views/mcp_top_*.lib`` (``make views``)
     - ``make check-views-liberty``, sign-off ``rebuilt``
   * - SDC of each mode at SS, TT and FF, as plain SDC
     - ``build/views/constraints/`` (``make views``, not committed)
     - ``make check-views-sdc``
   * - Netlist, SPEF at each corner, GDS, DEF
     - ``build/views/`` (``make views``, not committed)
     - the whole sign-off runs read the same layout
   * - Chain description and its summary
     - ``build/views/mcp_top.chains.{json,txt}`` (``make views``, from
       ``make place``)
     - ``make check-scan``, and the scan check on the final netlist in
       ``make views``
   * - Scan protocol
     - ``doc/scan.rst`` ("Test protocol"), ``doc/scan_protocol.json``
     - ``make scan-protocol-check``, ``make scan-sim-matrix``
   * - Power hand-off: bump map, power, IR maps
     - ``doc/power.rst``
     - ``make power-handoff``
   * - Integration notes
     - ``doc/integration.rst``
     -

Figures
~~~~~~~

From the whole sign-off runs ``signoff-func8`` and ``signoff-shift8`` of the
final layout (both SIGNOFF PASS, 29 checks passed each) and the project's own
checks on it (``runs/signoff.rst``, ``runs/closure.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, worst, SS
     - +20.8 ps func, +608.6 ps shift, +87.0 ps capture
   * - Hold, worst, FF
     - +7.9 ps in every mode
   * - Core insertion and skew, func, SS, 5% OCV
     - 287.8 ps and 53.2 ps
   * - Skew in shift group 0, SS, 5% OCV
     - 51.3 ps
   * - Stagger gap, least, FF, 5% OCV
     - 225.6 ps
   * - Static IR drop, func and shift
     - 2.20% / 1.99% and 0.19% / 0.17% (VDD / VSS)
   * - Power, TT
     - 171.2 mW func, 14.0 mW shift
   * - Cells after the ECO stage
     - 36,670 (taps and fill not counted)
   * - Chains
     - 16 of 394 to 414 flops, 12 lockup latches
   * - Annotated shift runs, SS and FF, five start states
     - 10 of 10 pass
   * - Timing models against the layout, abstract against the DEF
     - 7 of 7 pass, pass

Release runs
~~~~~~~~~~~~

``signoff run signoff/mcp_top.toml -D workload=func --release`` and the same
for the shift workload, on the final layout at commit e5a1405 (runs
``release-func`` and ``release-shift``):

::

  SIGNOFF PASS mcp_top-func: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS mcp_top-shift: 30 passed; not applicable: frozen, antenna, levels, faults

The release runs compare their figures with the record of ``signoff-func8``
and ``signoff-shift8`` (``record`` passes) and the committed views with a
fresh build (``rebuilt`` passes). ``make signoff`` on a clean clone is
recorded in ``runs/clean_clone.rst``.

Open items
~~~~~~~~~~

``signoff/pending`` holds one row of release 1.0, the two test-mode
mutants that the testbench alone does not catch. At a release only the
testbench counts, and the mutant check passes at 29 of 30 and 19 of 20;
outside a release the bench wrapper counts as a second bench and catches
both. The known weaknesses are listed in the README: the settling of the
annotated shift runs, the ``apb_pready`` bound in the layout tool, and what
the timing model check does not compare.

Release 1.1
-----------

Release 1.1 adds software link disable: ``LINK_DISABLE_LO`` (0x040) and
``LINK_DISABLE_HI`` (0x044) remove links from the candidates, as the plan's
section "Change after release 1.0: link disable" and :doc:`interface`
specify. It is a functional ECO on the routed database of release 1.0, built
by ``make link-disable`` at commit 5359195 (8 threads, final DEF sha256
93ba155bd230) from the RTL patch of 76df60e, which ``eco/rtl.patch``
holds. The first release 1.1 layout (34b2e4b, RTL patch of ca3159e)
rerouted 2,077 nets against the goal of 1,500 and is replaced. The testbench and reference model changes are
``eco/bench.patch``. Release 1.0 stays as it was, and ``make gds`` still
rebuilds its final DEF exactly.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
     - Check
   * - RTL and testbench changes
     - ``eco/rtl.patch``, ``eco/bench.patch``, ``eco/design.json``
     - ``make eco-bench``, sign-off ``design``, ``bench``, ``coverage``,
       ``mutants``, ``gatesim``
   * - Layout (ECO stage on the release 1.0 database)
     - ``make link-disable`` into ``build/link_disable/``
     - sign-off ``frozen`` against release 1.0, ``equiv``, ``rtl``,
       ``goals``; ``make link-disable-checks``, ``make link-disable-equiv``,
       ``make link-disable-frozen-check`` (the except list of ``[frozen]``
       against the placement stage's ``cells.txt``)
   * - LEF abstract and Liberty timing models
     - ``views/1.1/`` (``make link-disable-views``)
     - ``make link-disable-check-views``, sign-off ``rebuilt``
   * - SDC of each mode and corner, netlist, SPEF, GDS, DEF, chain
       description
     - ``build/link_disable/views/`` (not committed)
     - ``make link-disable-check-views``
   * - Scan protocol
     - ``doc/scan_protocol_1.1.json``
     - ``make link-disable-scan-protocol-check``, ``make
       link-disable-scan-sim-matrix``

Figures
~~~~~~~

From the whole sign-off runs ``r12-func`` and ``r12-shift`` of the release
1.1 layout (SIGNOFF PASS, 30 checks passed each) and the project's own
checks on it (``runs/eco_link_disable.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0
   * - Setup, worst, SS
     - +20.2 ps func, +609.2 ps shift, +76.3 ps capture
     - +20.8, +608.6, +87.0 ps
   * - Hold, worst, FF
     - +7.1 ps in every mode
     - +7.9 ps
   * - Core insertion and skew, func, SS, 5% OCV
     - 293.8 ps and 58.3 ps
     - 287.8 and 53.2 ps
   * - Skew in shift group 0 and group 3, SS, 5% OCV
     - 53.3 ps and 37.8 ps
     - 51.3 and 28.4 ps
   * - Stagger gap, least, FF, 5% OCV
     - 225.6 ps
     - 225.6 ps
   * - Static IR drop, func and shift (VDD / VSS)
     - 2.20% / 1.99% and 0.19% / 0.17%
     - the same
   * - Power, TT
     - 171.4 mW func, 14.3 mW shift
     - 171.2 and 14.0 mW
   * - Cells after the last stage
     - 37,051 (523 added, 142 removed, 5 resized, 0 moved)
     - 36,670
   * - Nets rerouted against release 1.0
     - 1,278 (goal at most 1,500)
     -
   * - Chains and groups
     - 399 to 414 and 1,599 to 1,655 flops
     - 394 to 414 and 1,578 to 1,655
   * - Annotated shift runs, SS and FF, five start states
     - 10 of 10 pass
     - 10 of 10
   * - Views against the layout
     - abstract 1,044 items, models 7 of 7 (1.9 ps), SDC 9 of 9
     - abstract 1,044 items, models 7 of 7, SDC 9 of 9

Release runs
~~~~~~~~~~~~

``signoff run signoff/mcp_top_eco.toml -D workload=func --release`` and
the same for the shift workload, on the release 1.1 layout of 5359195 from
the working tree at commit dc99cbd (runs ``release12-func`` and
``release12-shift``):

::

  PASS  rebuilt      8 of 8 items passed, 31 s
  PASS  frozen       7 of 7 items passed, 114 s
          note: placement: frozen.except allows 142 changes
          note: clock_tree: frozen.except allows 69 changes
  PASS  mutants      2 of 2 items passed, 1667 s
          note: survivor 9 (all): .../mcp_clocking.sv:47: u_clocking.g_group[2].shift_enable stuck at 0
          note: survivor 102 (control): .../mcp_clock_mux.sv:23: ... in the logic of u_clocking.g_group[1].u_clock_mux.select_shift
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS mcp_top_eco-func: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS mcp_top_eco-shift: 31 passed; not applicable: antenna, levels, faults

``record`` compares the figures of ``r12-func`` and ``r12-shift``, and
``rebuilt`` the views of ``views/1.1``. The two mutants that survive the
testbench at a release are the row ``signoff_mutant_survivors`` of
``signoff/pending`` (release 1.0 has the same two). The release runs of
release 1.0 on the current configuration (``release10-func``,
``release10-shift``, commit b384e2a) give SIGNOFF PASS with 30 checks passed
each; those of the first release 1.1 layout (``release11-*``) failed on
its goal on nets rerouted (2,077).

Open items
~~~~~~~~~~

Release 1.1 is signed off: SIGNOFF PASS in its whole runs and its release
runs for both workloads. Two rows of ``signoff/pending`` are our own and
bind neither sign-off run: the test-mode mutant row of release 1.0 applies
to release 1.1 as well, and the clock check of the placed layout, before
routing, reads a core skew of 61.5 ps against 60 ps on the global route's
estimate (58.3 ps routed, ``eco_placed_clock_check``). ``make signoff`` on a clean clone of 5359195 rebuilt the final DEFs of both
releases exactly and passed for both workloads of both releases, with only
these two rows open (``runs/clean_clone.rst``).

Release 2.0
-----------

Release 2.0 has release 1.1's function, ports,
pins, pin order, outline, SRAMs and clocks, and gives each SRAM's read and
write clock a gate of its own, enabled by that port's enable and held off by
``scan_mode`` (plan, section "Release 2.0: power recovery on the SRAM
clocks"). The reachability SRAMs, which the functional workload never
writes, no longer take write clock edges, and the functional power falls
from 171.4 to 140.6 mW. The RTL is its own source tree, ``rtl2/``, with the
link disable registers folded in. The layout is built by ``make release2``
at commit f3b90bc (8 threads, final DEF sha256 04f8d9acb591) by the whole
flow in release 1.0's floorplan, with the signal pins copied from release
1.0's final DEF. Release 1.0 and 1.1 keep rebuilding their final DEFs
exactly, which ``make release-defs-check`` compares with their checksums in
CI. It replaces the first release 2.0 layout (e6bd9a7, DEF 5457bba1999d),
whose core skew and group 0 skew in shift read 62.2 ps routed at SS with 5%
OCV, over the project's 60 ps; the flow now joins one SRAM per clock net,
gives a late SLVT clock gate a larger cell and an early leaf a slower twin,
also on the routed layout (``runs/clock_skew_2.0.rst``).

The shared flow scripts that release 2.0 changed act only under its
settings (``flow/release2.tcl``): ``flow/config.tcl`` (the defaults of the
new settings and the reading of a release's settings), ``flow/cts.tcl``
(both gates of a macro on one join net, one macro per join net),
``flow/clock_trim.tcl`` (pair pads, latch pads, larger late leaves and
gates, slower twins for early leaves, passes), ``flow/floorplan.tcl`` with
the new ``flow/pins_from_def.tcl`` (pins from release 1.0's DEF) and
``flow/stagger.tcl`` (the port register trace passes the reset gates). The
``Makefile`` passes the settings and the pin DEF to the layout stages, and
``flow/layout_picture.py`` takes the name of the target that draws it. The
clock check (``scripts/check_clocks.tcl``, with its broken case) takes a
stage database as well as a DEF, and release 2.0's placed reading takes the
clock tree stage's database.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
     - Check
   * - RTL
     - ``rtl2/``, ``rtl2/design.json``
     - sign-off ``design``, ``bench``, ``coverage``, ``mutants``,
       ``gatesim``; ``make release2-bench`` (the locked release 1.1 bench
       under the release 2.0 wrapper ``tb2/mcp_clock_tb.sv``), ``make
       release2-collision`` (new row on a collision), ``make
       release2-xcheck``, ``make release2-rtl-equiv`` (against release 1.1)
   * - Layout
     - ``make release2`` into ``build/release2/``, settings
       ``flow/release2.tcl``
     - sign-off ``frozen`` against release 1.0 (ports, pins, pin order,
       outline), ``goals`` (power), ``equiv``, ``rtl``; ``make
       release2-checks-placed release2-checks release2-equiv``
   * - LEF abstract and Liberty timing models
     - ``views/2.0/`` (``make release2-views``)
     - ``make release2-check-views``, sign-off ``rebuilt``
   * - SDC of each mode and corner, netlist, SPEF, GDS, DEF, chain
       description
     - ``build/release2/views/`` (not committed)
     - ``make release2-check-views``
   * - Scan protocol
     - ``doc/scan_protocol_2.0.json``
     - ``make release2-scan-protocol-check``, ``make
       release2-scan-sim-matrix``
   * - Sign-off configuration
     - ``signoff/mcp_top_r2.toml``, goals in ``signoff/release2-func.toml``
       and ``signoff/release2-shift.toml``
     - ``make signoff`` (release 2.0 by default)

Figures
~~~~~~~

From the whole sign-off runs ``r22-func`` and ``r22-shift`` of the release
2.0 layout (SIGNOFF PASS, 30 checks passed each), the project's own checks
on it (``runs/clock_skew_2.0.rst``) and its worst paths
(``runs/worst_paths_2.0.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 1.1
   * - Power, TT
     - 140.6 mW func (goal 145), 14.27 mW shift (goal 14.58)
     - 171.4 and 14.3 mW
   * - Setup, worst, SS
     - +23.4 ps func (from ``scan_in[2]``; register to register +33.0 ps),
       +551.3 ps shift, +81.5 ps capture
     - +20.2, +609.2, +76.3 ps
   * - Hold, worst, FF
     - +7.9 ps in every mode
     - +7.1 ps
   * - SRAM read path, SS
     - +53.7 ps
     - +32.2 ps
   * - Core insertion and skew, func, SS, 5% OCV
     - 299.0 ps and 56.6 ps (57.6 ps placed)
     - 293.8 and 58.3 ps
   * - Skew in shift group 0 and groups 1 to 3, SS, 5% OCV
     - 57.0 ps (56.3 ps placed), and at most 38.9 ps
     - 53.3 and 37.8 ps
   * - Stagger gap, least, FF, 5% OCV
     - 222.0 ps
     - 225.6 ps
   * - Static IR drop, func and shift (VDD / VSS)
     - 1.82% / 1.81% and 0.19% / 0.17%
     - 2.20% / 1.99% and 0.19% / 0.17%
   * - Cells after the last stage, hold buffers, SLVT
     - 37,761, 4.28%, 10.21%
     - 37,051, 4.36%, 8.64%
   * - Chains and groups
     - 408 to 409 and 1,617 to 1,683 flops
     - 399 to 414 and 1,599 to 1,655
   * - Annotated shift runs, SS and FF, five start states
     - 10 of 10 pass, no edge on either SRAM clock pin
     - 10 of 10
   * - Mutants, testbench alone and with the wrapper
     - 29 of 30 and 18 of 20; 30 of 30 and 20 of 20
     - 29 of 30 and 19 of 20; 30 of 30 and 20 of 20

Release runs
~~~~~~~~~~~~

``signoff run signoff/mcp_top_r2.toml -D workload=func --release`` and the
same for the shift workload, on the release 2.0 layout of f3b90bc from the
working tree at commit 7decf28 (runs ``release21-func`` and
``release21-shift``):

::

  PASS  rebuilt      8 of 8 items passed, 17 s
  PASS  frozen       4 of 4 items passed, 96 s
  PASS  mutants      2 of 2 items passed, 1199 s
          note: survivor 8 (all): rtl2/mcp_clocking.sv:47: u_clocking.g_group[2].shift_enable stuck at 0
          note: survivor 101 (control): rtl2/mcp_clock_mux.sv:23: ... in the logic of u_clocking.g_group[1].u_clock_mux.select_shift
          note: survivor 103 (control): rtl2/mcp_sram_2p.sv:26: '~test_mode' stuck at 1, in the logic of g_lane[4].u_lane.g_bank[0].u_reach.read_clock_enable
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS mcp_top_r2-func: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS mcp_top_r2-shift: 31 passed; not applicable: antenna, levels, faults

``record`` compares the figures of ``r22-func`` and ``r22-shift``, and
``rebuilt`` the views of ``views/2.0``. The three mutants that survive the
testbench at a release are in the row ``signoff_mutant_survivors``. The
first release 2.0 layout (e6bd9a7) passed the same release runs
(``release20-func``, ``release20-shift``, ``runs/signoff.rst``).

Open items
~~~~~~~~~~

Release 2.0 is signed off: SIGNOFF PASS in its whole runs and its release
runs for both workloads, with its power goals and its frozen table, and
every check of our own passes on its layout. Rows of our own in
``signoff/pending`` bind no sign-off run: the test-mode mutants survive the
testbench alone at a release (``signoff_mutant_survivors``). The clock
skews pass with 2.4 ps (core) and 3.0 ps (group 0 in shift) to spare at SS,
and the placed layout reads the same from the clock tree stage's DEF and
database once the check sets the routing layers that a DEF does not carry
(``runs/clock_skew_2.0.rst``).

Release 3.0
-----------

Release 3.0 is the current release, the 1.6 GHz speed grade: release 2.0's
function cycle for cycle at every port, with its SRAMs, ports, pins, pin
order and outline, on a core clock of 625 ps at SS, so 800 Mcells/s (plan,
section "Release 3.0: a 1.6 GHz speed grade"). The RTL is its own source
tree, ``rtl3/``: the bypass replay split between L1 and L2, the cool mask,
the lane copies of the init registers, and the header and copy output
registers' data enables. The layout is built by ``make release3`` at commit
24e8051 (8 threads, final DEF sha256 b0eecddce551) by the whole flow in
release 1.0's floorplan, with release 1.0's pins and release 2.0's clock
rules, under release 3.0's settings (``flow/release3.tcl``) and constraints
(``constraints/mcp_top_r3.*.sdc``, which set the core period and read
release 2.0's, and ``constraints/mcp_top_r3.synth.sdc`` for synthesis).
Releases 1.0, 1.1 and 2.0 keep rebuilding their final DEFs exactly, which
``make release-defs-check`` compares with their checksums in CI and in
``make signoff``. The record of the speed grade (``runs/speed_grade.rst``)
gives the placed trial, each fix with its gain and what was dropped.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
     - Check
   * - RTL
     - ``rtl3/``, ``rtl3/design.json``
     - sign-off ``design``, ``bench``, ``coverage``, ``mutants``,
       ``gatesim``; ``make release3-bench`` (the locked bench at 625 ps under
       release 2.0's wrapper), ``make release3-collision``, ``make
       release3-xcheck``, ``make release3-rtl-equiv`` (against release 2.0)
   * - Layout
     - ``make release3`` into ``build/release3/``, settings
       ``flow/release3.tcl``
     - sign-off ``frozen`` against release 1.0 (ports, pins, pin order,
       outline), ``goals`` (power, cells per second), ``equiv``, ``rtl``;
       ``make release3-checks-placed release3-checks release3-equiv
       release3-sram-gates-check``
   * - LEF abstract and Liberty timing models at 625 ps
     - ``views/3.0/`` (``make release3-views``)
     - ``make release3-check-views``, sign-off ``rebuilt``
   * - SDC of each mode and corner, netlist, SPEF, GDS, DEF, chain
       description
     - ``build/release3/views/`` (not committed)
     - ``make release3-check-views``
   * - Scan protocol
     - ``doc/scan_protocol_3.0.json``
     - ``make release3-scan-protocol-check``, ``make
       release3-scan-sim-matrix``
   * - Sign-off configuration
     - ``signoff/mcp_top_r3.toml`` with the speed grade's locked limits
       (``signoff/mcp_top_r3.limits.toml``), goals in
       ``signoff/release3-func.toml`` and ``signoff/release3-shift.toml``
     - ``make signoff`` (release 3.0 by default)

Figures
~~~~~~~

From the whole sign-off runs ``r31-func`` and ``r31-shift`` of the release
3.0 layout (SIGNOFF PASS, 30 checks passed each), the project's own checks
on it and its worst paths (``runs/worst_paths_3.0.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 2.0
   * - Core clock, cells per second
     - 625 ps, 800 M
     - 690 ps, 725 M
   * - Power, TT
     - 151.7 mW func (goal 171.4), 14.40 mW shift (goal 15.0)
     - 140.6 and 14.27 mW
   * - Setup, worst, SS
     - +21.3 ps func (from ``hdr_valid``; register to register +31.4 ps),
       +576.2 ps shift, +71.9 ps capture
     - +23.4, +551.3, +81.5 ps
   * - Edges, setup, SS
     - north +25.9 ps, west in +21.3 ps, east in +25.5 ps, outputs +76.5
       ps (``hdr_ready``) and +82.5 ps (copies)
     - 
   * - Hold, worst, FF
     - +7.3 ps in every mode (north edge +8.9 ps)
     - +7.9 ps
   * - SRAM paths, SS
     - read +39.9 ps; write data +73.1, mask +108.1, address +50.6, enable
       +45.8 ps
     - read +53.7 ps
   * - Core insertion and skew, func, SS, 5% OCV
     - 302.0 ps and 55.7 ps (56.2 ps placed)
     - 299.0 and 56.6 ps
   * - Skew in shift group 0 and groups 1 to 3, SS, 5% OCV
     - 56.4 ps (57.0 ps placed), and at most 41.3 ps
     - 57.0 and 38.9 ps
   * - Port registers against the mean arrival, func, SS
     - 22.8 ps (at most 31.25)
     - within 34.5 ps
   * - Stagger gap, least, FF, 5% OCV
     - 224.1 ps
     - 222.0 ps
   * - Static IR drop, func and shift (VDD / VSS)
     - 1.93% / 1.96% and 0.19% / 0.18%
     - 1.82% / 1.81% and 0.19% / 0.17%
   * - Cells after the last stage, hold buffers, SLVT
     - 38,919, 4.79% (every hold step), 16.51%
     - 37,761, 4.28%, 10.21%
   * - Chains and groups
     - 408 to 409 and 1,604 to 1,678 flops
     - 408 to 409 and 1,617 to 1,683
   * - Annotated shift runs, SS and FF, five start states
     - 10 of 10 pass, no edge on either SRAM clock pin
     - 10 of 10
   * - Mutants, testbench alone and with the wrapper
     - 29 of 30 and 18 of 20; 30 of 30 and 20 of 20
     - the same

Release runs
~~~~~~~~~~~~

``signoff run signoff/mcp_top_r3.toml -D workload=func --release`` and the
same for the shift workload, on the release 3.0 layout of 24e8051 from the
working tree at 5856bc3 (runs ``release30-func`` and ``release30-shift``):

::

  PASS  rebuilt      8 of 8 items passed, 18 s
  PASS  frozen       4 of 4 items passed, 134 s
  PASS  mutants      2 of 2 items passed, 2197 s
          note: survivor 9 (all): rtl3/mcp_clocking.sv:47: u_clocking.g_group[2].shift_enable stuck at 0
          note: survivor 102 (control): rtl3/mcp_clock_mux.sv:23: ... in the logic of u_clocking.g_group[1].u_clock_mux.select_shift
          note: survivor 104 (control): rtl3/mcp_sram_2p.sv:26: '~test_mode' stuck at 1, in the logic of g_lane[4].u_lane.g_bank[0].u_reach.read_clock_enable
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS mcp_top_r3-func: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS mcp_top_r3-shift: 31 passed; not applicable: antenna, levels, faults

``record`` compares the figures of ``r31-func`` and ``r31-shift``, and
``rebuilt`` the views of ``views/3.0``. The three mutants that survive the
testbench at a release are release 2.0's, in the row
``signoff_mutant_survivors``.

Open items
~~~~~~~~~~

Release 3.0 is signed off: SIGNOFF PASS in its whole runs and its release
runs for both workloads, with the speed grade's limits, its power goals and
its frozen table, and every check of our own passes on its layout. Rows of
our own in ``signoff/pending`` bind no sign-off run: the test-mode mutants
survive the testbench alone at a release (``signoff_mutant_survivors``), and
the RTL proof against release 2.0 is one sequential proof from reset with
free registers, in one direction, which no broken copy of a moved register
was seen to fail (``release3_rtl_equiv_pairing``). Its margins are thin:
+21.3 ps of setup on the header inputs against the 20 ps kept, and 55.7 ps
of core skew against 60 ps.
