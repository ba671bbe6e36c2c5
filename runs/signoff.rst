Sign-off runs
=============

Nine whole runs of the functional workload, six whole runs and one partial
run of the shift workload were made. Their verdict lines follow, taken from
the logs. The last two, ``signoff-func8`` and ``signoff-shift8`` (at the
end), are on the final layout (commit 20bf746, ``closure.rst``) and both
give SIGNOFF PASS. ``signoff-func7`` and ``signoff-shift7`` passed on the
layout of 96952ea, ``signoff-func4`` and ``signoff-shift4`` on the layout
before the clock trim.

signoff-full (first routed layout, before the constraint fixes)
----------------------------------------------------------------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    4 of 4 items passed, 21 s
  PASS  size         2 of 2 items passed, 27 s
  FAIL  structure    4 of 6 items passed, 32 s
  PASS  design       14 of 14 items passed, 34 s
  PASS  grid         7 of 7 items passed, 40 s
  PASS  lvs          7 of 7 items passed, 87 s
  PASS  macros       7 of 7 items passed, 245 s
  FAIL  bench        6 of 7 items passed, 288 s
  PASS  rtl          6 of 6 items passed, 320 s
  PASS  equiv        6 of 6 items passed, 353 s
  FAIL  crossings    5 of 6 items passed, 582 s
  PASS  coverage     3 of 3 items passed, 665 s
  PASS  parasitics   3 of 3 items passed, 694 s
  FAIL  electrical   18 of 19 items passed, 698 s
  PASS  slack        54 of 54 items passed, 699 s
  PASS  corners      14 of 14 items passed, 699 s
  PASS  gatesim      4 of 4 items passed, 703 s
  PASS  power        4 of 4 items passed, 775 s
  PASS  routing      6 of 6 items passed, 828 s
  PASS  ir           2 of 2 items passed, 877 s
  PASS  drc          3 of 3 items passed, 1039 s
  FAIL  mutants      1 of 2 items passed, 1286 s
  FAIL  clocks       36 of 39 items passed, 1964 s
  FAIL  constrained  25 of 26 items passed, 1964 s
  FAIL  exceptions   2 of 3 items passed, 1964 s
  PASS  sdc          34 of 34 items passed, 1965 s
  PASS  goals        2 of 2 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL mcp_top-func (not signed off): 20 passed; failed: bench, mutants, structure, crossings, clocks, e

The failures led to the scan-input bound, the resets held in shift, the
capture tap exception, the crossing, latch and offset entries, and the
scan_en port buffer.

signoff-func (constraints fixed, before the SRAM clock join)
-------------------------------------------------------------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    4 of 4 items passed, 24 s
  PASS  size         2 of 2 items passed, 32 s
  PASS  design       14 of 14 items passed, 32 s
  PASS  structure    7 of 7 items passed, 35 s
  PASS  lvs          7 of 7 items passed, 117 s
  PASS  equiv        6 of 6 items passed, 133 s
  PASS  grid         7 of 7 items passed, 179 s
  PASS  rtl          6 of 6 items passed, 271 s
  PASS  parasitics   3 of 3 items passed, 274 s
  PASS  macros       7 of 7 items passed, 274 s
  PASS  electrical   19 of 19 items passed, 275 s
  PASS  slack        54 of 54 items passed, 276 s
  PASS  corners      14 of 14 items passed, 276 s
  FAIL  crossings    10 of 12 items passed, 285 s
  PASS  power        4 of 4 items passed, 600 s
  PASS  routing      6 of 6 items passed, 641 s
  PASS  ir           2 of 2 items passed, 727 s
  PASS  bench        17 of 17 items passed, 728 s
  PASS  drc          3 of 3 items passed, 794 s
  PASS  coverage     3 of 3 items passed, 797 s
  PASS  gatesim      24 of 24 items passed, 899 s
  PASS  mutants      2 of 2 items passed, 939 s
  PASS  clocks       39 of 39 items passed, 1357 s
  PASS  constrained  26 of 26 items passed, 1357 s
  PASS  exceptions   3 of 3 items passed, 1357 s
  PASS  sdc          34 of 34 items passed, 1359 s
  PASS  goals        2 of 2 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL mcp_top-func (not signed off): 27 passed; failed: crossings, record; not applicable: frozen, ante

Crossings failed in the scan modes; they are now listed with one reason.

signoff-shift (power and IR of the shift workload, same layout)
----------------------------------------------------------------

::

  PASS  power        5 of 5 items passed, 257 s
  PASS  ir           2 of 2 items passed, 378 s
  figures: power_mw=14.114
  SIGNOFF PARTIAL mcp_top-shift (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gat

signoff-func2 (layout of commit f53c3dc, recorded)
-------------------------------------------------------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    4 of 4 items passed, 27 s
  PASS  size         2 of 2 items passed, 35 s
  PASS  structure    7 of 7 items passed, 41 s
  PASS  design       14 of 14 items passed, 44 s
  PASS  lvs          7 of 7 items passed, 112 s
  PASS  crossings    13 of 13 items passed, 155 s
  PASS  equiv        6 of 6 items passed, 160 s
  PASS  grid         7 of 7 items passed, 164 s
  PASS  parasitics   3 of 3 items passed, 245 s
  PASS  electrical   19 of 19 items passed, 246 s
  PASS  slack        54 of 54 items passed, 247 s
  PASS  corners      14 of 14 items passed, 247 s
  PASS  macros       7 of 7 items passed, 319 s
  PASS  rtl          6 of 6 items passed, 424 s
  PASS  routing      6 of 6 items passed, 469 s
  PASS  bench        17 of 17 items passed, 543 s
  PASS  coverage     3 of 3 items passed, 544 s
  PASS  drc          3 of 3 items passed, 619 s
  PASS  gatesim      24 of 24 items passed, 706 s
  PASS  power        4 of 4 items passed, 742 s
  PASS  mutants      2 of 2 items passed, 761 s
  PASS  ir           2 of 2 items passed, 799 s
  PASS  constrained  26 of 26 items passed, 1211 s
  PASS  clocks       39 of 39 items passed, 1212 s
  PASS  exceptions   3 of 3 items passed, 1212 s
  PASS  sdc          34 of 34 items passed, 1212 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS mcp_top-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The shift workload's whole run on that layout passed every check but the
record (``signoff-shift2``: 28 passed; failed: record, because
``runs/signoff.csv`` held no row for the shift workload yet). That layout was
then replaced, since the clock check with OCV read stagger gaps of 192.9 ps at
FF (``stagger_ocv``).

Final layout, RTL commit f97fa09
--------------------------------

signoff-func3 (functional workload, commit f97fa09)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Chain 0 of the new layout ends at an APB register, ``u_regs.req_wdata[24]``,
which the scan path crossing entry did not name; the entry was widened to
every APB register, with its targets still only lockup latches and scan
outputs (commit baa95bc). Only its failing lines are shown:

::

  FAIL  crossings    11 of 13 items passed, 352 s
  fail unlisted/func: 1 crossings with no [[crossing]] entry: u_regs.req_wdata[24] (apb_clk) to scan_out[0] (clk
  SIGNOFF FAIL mcp_top-func (not signed off): 27 passed; failed: crossings; not applicable: frozen, antenna, reb

signoff-func4 (functional workload, commit baa95bc, recorded)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 22 s
  PASS  size         2 of 2 items passed, 36 s
  PASS  grid         7 of 7 items passed, 38 s
  PASS  structure    7 of 7 items passed, 38 s
  PASS  design       14 of 14 items passed, 44 s
  PASS  lvs          7 of 7 items passed, 170 s
  PASS  equiv        6 of 6 items passed, 247 s
  PASS  crossings    13 of 13 items passed, 323 s
  PASS  macros       7 of 7 items passed, 480 s
  PASS  routing      6 of 6 items passed, 507 s
  PASS  parasitics   3 of 3 items passed, 508 s
  PASS  electrical   19 of 19 items passed, 508 s
  PASS  bench        17 of 17 items passed, 510 s
  PASS  corners      14 of 14 items passed, 510 s
  PASS  slack        54 of 54 items passed, 510 s
  PASS  coverage     3 of 3 items passed, 542 s
  PASS  rtl          6 of 6 items passed, 583 s
  PASS  drc          3 of 3 items passed, 835 s
  PASS  gatesim      24 of 24 items passed, 868 s
  PASS  power        4 of 4 items passed, 916 s
  PASS  mutants      2 of 2 items passed, 925 s
  PASS  ir           2 of 2 items passed, 976 s
  PASS  clocks       39 of 39 items passed, 1830 s
  PASS  exceptions   3 of 3 items passed, 1830 s
  PASS  constrained  26 of 26 items passed, 1830 s
  PASS  sdc          34 of 34 items passed, 1832 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mcp_top-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

signoff-shift4 (shift workload, commit baa95bc, recorded)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 28 s
  PASS  size         2 of 2 items passed, 38 s
  PASS  design       14 of 14 items passed, 40 s
  PASS  structure    7 of 7 items passed, 42 s
  PASS  grid         7 of 7 items passed, 111 s
  PASS  lvs          7 of 7 items passed, 178 s
  PASS  equiv        6 of 6 items passed, 237 s
  PASS  crossings    13 of 13 items passed, 282 s
  PASS  macros       7 of 7 items passed, 366 s
  PASS  rtl          6 of 6 items passed, 476 s
  PASS  parasitics   3 of 3 items passed, 488 s
  PASS  bench        17 of 17 items passed, 489 s
  PASS  electrical   19 of 19 items passed, 489 s
  PASS  corners      14 of 14 items passed, 490 s
  PASS  slack        54 of 54 items passed, 491 s
  PASS  routing      6 of 6 items passed, 585 s
  PASS  power        5 of 5 items passed, 747 s
  PASS  coverage     3 of 3 items passed, 932 s
  PASS  drc          3 of 3 items passed, 938 s
  PASS  gatesim      24 of 24 items passed, 996 s
  PASS  ir           2 of 2 items passed, 1003 s
  PASS  mutants      2 of 2 items passed, 1066 s
  PASS  clocks       39 of 39 items passed, 1732 s
  PASS  exceptions   3 of 3 items passed, 1733 s
  PASS  constrained  26 of 26 items passed, 1733 s
  PASS  sdc          34 of 34 items passed, 1734 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mcp_top-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack of both runs (the slack check is the same in both): setup +11.8 ps
in func at SS (``link_live[13]`` to ``u_link_in.live_edge[13]``), +639.5 ps in
shift and +60.0 ps in capture at SS (group 3's scan enable register to a
clock gate of the split unit); hold +5.7 ps at FF in every mode. IR drop
2.25% (VDD) and 2.07% (VSS) in the functional workload at 171.4 mW, 0.21% and
0.20% in the shift workload at 14.2 mW, against 2.4%. Coverage 99.8% of lines
and 99.4% of branches; mutants 28 of 30 and 19 of 20 caught.

make signoff on a clean clone (commit 549e835)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clone rebuilt the final DEF and netlist byte for byte equal to the working
tree's, then ran both workloads at four jobs each and the project's checks:

::

  == signoff-func
  SIGNOFF PASS mcp_top-func: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  == signoff-shift
  SIGNOFF PASS mcp_top-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  == check-clocks
  clock check sessions: 5 passed, 4 failed only on rows of signoff/pending, 0 failed
  == check-cells, check-scan, scan-sim, scan-sim-annotated: passed
  real 92m18.719s

Clock trim (commits d648eea, d7a0f26, 96952ea)
----------------------------------------------

Three layouts of the clock trim were signed off in whole runs of both
workloads at five to seven jobs each (``clock_trim.rst``). The lines of the
slack, IR, equivalence, DRC, LVS and clock checks, and every failure, are
shown.

signoff-func5 (commit d648eea, every leaf trimmed)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port-register window failed at SS: ``port_skew/func/SS/clk: 0.043797 ns (at most 0.0345), scan_lockup_chain7_0/CLK at 0.2963, mean 0.2525; 10 of 979 port registers over``. ``signoff-shift5`` on the same layout failed on the same item alone (27 passed).

::

  PASS  lvs          7 of 7 items passed, 158 s
  PASS  equiv        6 of 6 items passed, 173 s
  PASS  slack        54 of 54 items passed, 527 s
  PASS  drc          3 of 3 items passed, 757 s
  PASS  ir           2 of 2 items passed, 905 s
  FAIL  clocks       38 of 39 items passed, 1665 s
  SIGNOFF FAIL mcp_top-func (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

signoff-shift5 (commit d648eea)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

  FAIL  clocks       38 of 39 items passed, 1567 s
          fail port_skew/func/SS/clk: 0.043797 ns (at most 0.0345), scan_lockup_chain7_0/CLK at 0.2963, mean 0.2525; 10 of 979 port registers over
  SIGNOFF FAIL mcp_top-shift (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

signoff-func6 (commit d7a0f26, lockup latch leaves untouched)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port-register window read 10.1 ps at SS. ``signoff-shift6`` also gave SIGNOFF PASS (28 passed).

::

  PASS  lvs          7 of 7 items passed, 114 s
  PASS  equiv        6 of 6 items passed, 466 s
  PASS  slack        54 of 54 items passed, 731 s
  PASS  ir           2 of 2 items passed, 1326 s
  PASS  drc          3 of 3 items passed, 1364 s
  PASS  clocks       39 of 39 items passed, 2251 s
  SIGNOFF PASS mcp_top-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

signoff-shift6 (commit d7a0f26)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

  SIGNOFF PASS mcp_top-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

signoff-func7 (commit 96952ea, final layout, recorded)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

  PASS  lvs          7 of 7 items passed, 122 s
  PASS  equiv        6 of 6 items passed, 241 s
  PASS  slack        54 of 54 items passed, 496 s
  PASS  drc          3 of 3 items passed, 738 s
  PASS  ir           2 of 2 items passed, 977 s
  PASS  clocks       39 of 39 items passed, 2113 s
  SIGNOFF PASS mcp_top-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

signoff-shift7 (commit 96952ea, final layout, recorded)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

  PASS  lvs          7 of 7 items passed, 124 s
  PASS  equiv        6 of 6 items passed, 135 s
  PASS  slack        54 of 54 items passed, 479 s
  PASS  ir           2 of 2 items passed, 827 s
  PASS  drc          3 of 3 items passed, 944 s
  PASS  clocks       39 of 39 items passed, 2048 s
  SIGNOFF PASS mcp_top-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack of both runs on the final layout: setup +20.5 ps in func at SS,
+612.7 ps in shift and +90.6 ps in capture at SS; hold +6.6 ps at FF in every
mode. Port-register window 23.5 ps against 34.5 ps. IR drop 2.39% (VDD) and
2.06% (VSS) in the functional workload at 171.0 mW, 0.20% and 0.21% in the
shift workload at 13.9 mW, against 2.4%. Coverage 99.8% of lines and 99.4%
of branches; mutants 28 of 30 and 19 of 20 caught.

signoff-func8 (commit 20bf746, final layout, recorded)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

  PASS  rebuilt      8 of 8 items passed, 13 s
  PASS  lvs          7 of 7 items passed, 167 s
  PASS  equiv        6 of 6 items passed, 171 s
  PASS  slack        48 of 48 items passed, 397 s
  PASS  ir           2 of 2 items passed, 778 s
  PASS  drc          3 of 3 items passed, 887 s
  PASS  mutants      2 of 2 items passed, 1082 s
  PASS  clocks       39 of 39 items passed, 1548 s
  SIGNOFF PASS mcp_top-func: 29 passed; not applicable: frozen, antenna, levels, faults, record

signoff-shift8 (commit 20bf746, final layout, recorded)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

  PASS  rebuilt      8 of 8 items passed, 16 s
  PASS  equiv        6 of 6 items passed, 164 s
  PASS  lvs          7 of 7 items passed, 193 s
  PASS  slack        48 of 48 items passed, 316 s
  PASS  drc          3 of 3 items passed, 938 s
  PASS  ir           2 of 2 items passed, 1011 s
  PASS  mutants      2 of 2 items passed, 1102 s
  PASS  clocks       39 of 39 items passed, 1538 s
  SIGNOFF PASS mcp_top-shift: 29 passed; not applicable: frozen, antenna, levels, faults, record

Worst slack of both runs on the final layout: setup +20.8 ps in func at SS,
+608.6 ps in shift and +87.0 ps in capture at SS; hold +7.9 ps at FF in every
mode. Port-register window 31.2 ps against 34.5 ps. IR drop 2.20% (VDD) and
1.99% (VSS) in the functional workload at 171.2 mW, 0.19% and 0.17% in the
shift workload at 14.0 mW, against 2.4%. Coverage 99.8% of lines and 99.4%
of branches; mutants 29 of 30 and 19 of 20 caught (survivors: the group 2
shift enable register stuck at 0, and group 1's mux without its shift
select). The committed views equal the ones just built (``rebuilt``).
The worst paths, read by ``make worst-paths`` with the parasitics of
``signoff-func8``, are in ``worst_paths.txt``. They are timed as sign-off
times and give the same figures (:doc:`worst_paths`).

release-func and release-shift (commit e5a1405, final layout, --release)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

  SIGNOFF PASS mcp_top-func: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS mcp_top-shift: 30 passed; not applicable: frozen, antenna, levels, faults

Partial runs on intermediate layouts of the closure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These ``--only`` runs decided the grid, the test-mode exceptions and the
ECO stage's setup aim (``closure.rst``).

``ir-func1`` (layout of 04a6718, ``--only power,ir``): IR drop 2.20% at
170.7 mW, against 2.39% on the layout before the M5 pairs.

::

  figures: power_mw=170.73
  SIGNOFF PARTIAL mcp_top-func (not signed off): 2 passed

``func-a`` (layout of 15857e1, layout and timing checks): failed. Three
SRAM exceptions of the test constraints matched no path, and setup in func
at SS was 10.4 ps against the 20 ps kept. The goals error comes from
``--only``, which left out the bench whose figures the goals read.

::

  FAIL  exceptions   2 of 3 items passed, 1778 s
          fail paths: 3 of 27 exceptions match no path in any mode: set_false_path at constraints/mcp_top.shift.sdc:113, set_false_path at constraints/mcp_top.capture.sdc:118, set_false_path at constraints/mcp_top.capture.sdc:119
  ERROR goals        1 of 3 items passed, 0 s
  SIGNOFF FAIL mcp_top-func (not signed off): 20 passed; failed: exceptions, goals

``func-b`` (layout of a13ea7b, exceptions removed, ECO aim 20 ps): every
check run passed, setup 18.4 ps in func at SS, IR drop 2.20%.

::

  SIGNOFF PARTIAL mcp_top-func (not signed off): 21 passed

``func-c`` (layout of 20bf746, ECO aim 25 ps, ``--only slack``): setup
20.8 ps, hold 7.9 ps. This is the final layout.

::

  figures: period_ns=0.69 setup_slack_ns=0.020762 hold_slack_ns=0.00793
  SIGNOFF PARTIAL mcp_top-func (not signed off): 1 passed

r10-func and r10-shift (commit 4e6f7e5, release 1.0 again)
-----------------------------------------------------------

Whole runs of the release 1.0 configuration on the release 1.0 layout,
after the view, equivalence and worst-path changes of this release and
before the bench wrapper joined as a second bench. Every figure equals
``signoff-func8`` and ``signoff-shift8`` (setup +20.8 ps func, +87.0 ps
capture, hold +7.9 ps, IR 2.20% and 0.19%):

::

  SIGNOFF PASS mcp_top-func: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS mcp_top-shift: 30 passed; not applicable: frozen, antenna, levels, faults

r11-func and r11-shift (commit 6a84d7f, release 1.1, recorded)
--------------------------------------------------------------

Whole runs of ``signoff/mcp_top_eco.toml`` on the release 1.1 layout with
``--record``, before the goal row was listed:

::

  PASS  frozen       7 of 7 items passed, 124 s
  PASS  equiv        6 of 6 items passed, 440 s
  PASS  rtl          6 of 6 items passed, 1057 s
  PASS  coverage     3 of 3 items passed, 1496 s
          note: lines: 99.8% by the design's own bench alone, which is what binds at a release
          note: branches: 99.5% by the design's own bench alone, which is what binds at a release
  PASS  mutants      2 of 2 items passed, 2078 s
          note: all: 96.7% by the design's own bench alone, which is what binds at a release
          note: control: 95.0% by the design's own bench alone, which is what binds at a release
  FAIL  goals        5 of 6 items passed, 0 s
          fail nets_rerouted: 2077 (at most 1500)
  figures: ... power_mw=171.44 period_ns=0.69 setup_slack_ns=0.020829 hold_slack_ns=0.007864 ...
  SIGNOFF FAIL mcp_top_eco-func (not signed off): 29 passed; failed: goals; not applicable: antenna, levels, faults, record
  SIGNOFF FAIL mcp_top_eco-shift (not signed off): 29 passed; failed: goals; not applicable: antenna, levels, faults, record

Capture setup at SS is +45.0 ps and IR 2.20% / 1.99% in func and 0.19% /
0.17% in shift. The goal row now stands in ``signoff/pending``.

r12-func and r12-shift (commit 7168c03, new release 1.1 layout, recorded)
-------------------------------------------------------------------------

Whole runs of ``signoff/mcp_top_eco.toml`` with ``--record`` on the release
1.1 layout of ``make link-disable`` at 8 threads (DEF 93ba155bd230), the
layout of the third attempt on nets rerouted (``eco_link_disable.rst``):

::

  PASS  frozen       7 of 7 items passed, 116 s
          note: placement: frozen.except allows 142 changes
          note: clock_tree: frozen.except allows 69 changes
  PASS  equiv        6 of 6 items passed, 156 s
  PASS  coverage     3 of 3 items passed, 461 s
          note: lines: 99.8% by the design's own bench alone, which is what binds at a release
          note: branches: 99.5% by the design's own bench alone, which is what binds at a release
  PASS  rtl          6 of 6 items passed, 644 s
  PASS  mutants      2 of 2 items passed, 1074 s
          note: all: 96.7% by the design's own bench alone, which is what binds at a release
          note: control: 95.0% by the design's own bench alone, which is what binds at a release
  PASS  goals        6 of 6 items passed, 0 s
  figures: ... power_mw=171.44 period_ns=0.69 setup_slack_ns=0.020173 hold_slack_ns=0.007146 ...
  SIGNOFF PASS mcp_top_eco-func: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS mcp_top_eco-shift: 30 passed; not applicable: antenna, levels, faults, record

The goals' figures: cells moved 0, added 523, removed 142, resized 5, nets
rerouted 1,278. Capture setup at SS is +76.3 ps, and IR 2.20% / 1.99% in
func and 0.19% / 0.17% in shift.

release10 and release11 runs (commit b384e2a, --release)
--------------------------------------------------------

Release runs of both configurations on their layouts, with the bench
wrapper as a second bench in both (it does not count at a release):

::

  SIGNOFF PASS mcp_top-func: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS mcp_top-shift: 30 passed; not applicable: frozen, antenna, levels, faults
  FAIL  goals        5 of 6 items passed, 0 s
          fail nets_rerouted: 2077 (at most 1500) [open: ...]
  SIGNOFF FAIL mcp_top_eco-func (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults
  SIGNOFF FAIL mcp_top_eco-shift (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults

In the release 1.1 runs ``record`` (against ``r11-func`` and ``r11-shift``)
and ``rebuilt`` (against ``views/1.1``) passed. The bench patch was narrowed
for review row 26 while these runs were going; the runs that built the
bench after that read the narrowed one, and ``r11-bench`` (design and bench
only) passed on it alone.


r20-func, r21-func and r20-shift (release 2.0, recorded)
--------------------------------------------------------

Whole runs of ``signoff/mcp_top_r2.toml`` on the release 2.0 layout of
e6bd9a7 (DEF 5457bba1999d). ``r20-func`` (working tree at 2dc0b91) passed 29
checks and failed ``crossings`` on the functional entry of the scan paths,
which still named chains from the APB side into a lockup latch or
``scan_out``; release 2.0's chains have none, so the entry matched nothing:

::

  FAIL  crossings    12 of 13 items passed, 224 s
          fail other/scan_in: u_regs.*, scan_out: matches no crossing that an earlier entry has not taken
  SIGNOFF FAIL mcp_top_r2-func (not signed off): 29 passed; failed: crossings; not applicable: antenna, levels, faults, record

With the entry naming ``scan_in`` into the lockup latches alone (08e9000),
``r21-func`` (working tree at 6c90103) and ``r20-shift`` (08e9000):

::

  PASS  frozen       4 of 4 items passed, 106 s
  PASS  crossings    13 of 13 items passed, 714 s
  PASS  slack        48 of 48 items passed, 793 s
  PASS  power        4 of 4 items passed, 955 s
  PASS  coverage     3 of 3 items passed, 1147 s
          note: lines: 99.8% by the design's own bench alone, which is what binds at a release
          note: branches: 99.5% by the design's own bench alone, which is what binds at a release
  PASS  ir           2 of 2 items passed, 1396 s
  PASS  mutants      2 of 2 items passed, 1963 s
          note: all: 96.7% by the design's own bench alone, which is what binds at a release
          note: control: 90.0% by the design's own bench alone, which is what binds at a release
  PASS  goals        4 of 4 items passed, 0 s
  figures: ... power_mw=141 setup_slack_ns=0.036789 hold_slack_ns=0.006632 ...
  SIGNOFF PASS mcp_top_r2-func: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS mcp_top_r2-shift: 30 passed; not applicable: antenna, levels, faults, record

The goals: power 141.0 mW in func (at most 145) and 14.495 mW in shift (at
most 14.58), cells per header 2, first copy 9 cycles. The frozen table
against release 1.0 finds 0 changes of ports, pins, pin order and outline.
IR is 1.83% / 1.82% in func and 0.19% / 0.17% in shift. With the bench
wrapper every mutant is caught (30 of 30, 20 of 20).

r13 and r14 runs (release 1.0 and 1.1 on the final tree, recorded)
------------------------------------------------------------------

Whole runs of ``signoff/mcp_top.toml`` (release 1.0) and
``signoff/mcp_top_eco.toml`` (release 1.1) on the working tree at commits
6c90103 to b9b2578, after release 2.0 changed the shared flow scripts under
its own settings. Both layouts were rebuilt with the same final DEFs
(1f100eb8433e, 93ba155bd230), and the recorded figures equal the earlier
records:

::

  SIGNOFF PASS mcp_top-func: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS mcp_top-shift: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS mcp_top_eco-func: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS mcp_top_eco-shift: 30 passed; not applicable: antenna, levels, faults, record

r22 and release21 runs (release 2.0, layout of f3b90bc, recorded)
-----------------------------------------------------------------

Whole runs of ``signoff/mcp_top_r2.toml`` on the new release 2.0 layout
(``make release2`` at f3b90bc, DEF 04f8d9acb591, :doc:`clock_skew_2.0`),
``r22-func`` and ``r22-shift`` with ``--record`` from the working tree at
ba24ccb, side by side at 6 cores each, and the release runs
``release21-func`` and ``release21-shift`` with ``--release`` from 7decf28:

::

  PASS  frozen       4 of 4 items passed, 98 s
  PASS  crossings    13 of 13 items passed, 491 s
  PASS  power        4 of 4 items passed, 596 s
  PASS  slack        48 of 48 items passed, 696 s
  PASS  ir           2 of 2 items passed, 805 s
  PASS  mutants      2 of 2 items passed, 1208 s
          note: all: 96.7% by the design's own bench alone, which is what binds at a release
          note: control: 90.0% by the design's own bench alone, which is what binds at a release
  PASS  clocks       39 of 39 items passed, 1888 s
  PASS  goals        4 of 4 items passed, 0 s
  figures: ... power_mw=140.58 ... setup_slack_ns=0.023363 hold_slack_ns=0.007895 ...
  SIGNOFF PASS mcp_top_r2-func: 30 passed; not applicable: antenna, levels, faults, record
  figures: ... power_mw=14.266 ...
  SIGNOFF PASS mcp_top_r2-shift: 30 passed; not applicable: antenna, levels, faults, record
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS mcp_top_r2-func: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS mcp_top_r2-shift: 31 passed; not applicable: antenna, levels, faults

The goals: power 140.6 mW in func (at most 145) and 14.27 mW in shift (at
most 14.58). The worst setup slack, +23.4 ps at SS in func, is on the path
from ``scan_in[2]`` that the constraints bound by ``set_max_delay`` with
clock latency ignored; the worst hold slack is +7.9 ps at FF in every mode.
IR is 1.82% / 1.81% in func and 0.19% / 0.17% in shift. Coverage is 99.8%
of lines and 99.5% of branches; the bench wrapper catches every mutant (30
of 30, 20 of 20), the testbench alone 29 of 30 and 18 of 20. The figures of
``r21-func`` and ``r20-shift`` in ``runs/signoff.csv`` were replaced by
these.

Releases 1.0 and 1.1 keep their final DEFs (``make release-defs-check``,
1f100eb8433e and 93ba155bd230). Their whole runs on this tree, ``r15-*``
(release 1.0) and ``r16-*`` (release 1.1), from the working tree at 9497986
without ``--record``, pass ``record`` against their committed figures:

::

  SIGNOFF PASS mcp_top-func: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS mcp_top-shift: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS mcp_top_eco-func: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS mcp_top_eco-shift: 31 passed; not applicable: antenna, levels, faults

r30, r31 and release30 runs (release 3.0, the 1.6 GHz speed grade)
-------------------------------------------------------------------

Whole runs of ``signoff/mcp_top_r3.toml``, which includes the speed grade's
locked limits (625 ps core period, at least 800 Mcells/s) and release 3.0's
power goals (at most 171.4 mW func, 15.0 mW shift), side by side at 4 cores
each. ``r30-func`` and ``r30-shift`` (``--record``, working tree at f788ebd,
first layout, DEF 86ebb2b0c76b) failed one item each:

::

  FAIL  clocks       38 of 39 items passed, 2666 s
          fail port_skew/func/SS/clk: 0.032846 ns (at most 0.03125), scan_lockup_chain8_0/CLK at 0.3024, mean 0.2695; 3 of 980 port registers over
  SIGNOFF FAIL mcp_top_r3-func (not signed off): 29 passed; failed: clocks; not applicable: antenna, levels, faults, record

The lockup latch leaves now take an SLVT pad (``runs/speed_grade.rst``).
``r31-func`` and ``r31-shift`` (``--record``, working tree at 47d4d06, layout
of 24e8051, DEF b0eecddce551):

::

  PASS  frozen       4 of 4 items passed, 174 s
  PASS  slack        48 of 48 items passed, 674 s
  PASS  power        4 of 4 items passed, 1053 s
  PASS  ir           2 of 2 items passed, 1267 s
  PASS  mutants      2 of 2 items passed, 2274 s
          note: all: 96.7% by the design's own bench alone, which is what binds at a release
          note: control: 90.0% by the design's own bench alone, which is what binds at a release
  PASS  clocks       39 of 39 items passed, 2333 s
  PASS  goals        5 of 5 items passed, 0 s
  figures: ... power_mw=151.66 period_ns=0.625 setup_slack_ns=0.021291 hold_slack_ns=0.007275 ... mcells_per_s=800
  SIGNOFF PASS mcp_top_r3-func: 30 passed; not applicable: antenna, levels, faults, record
  figures: ... power_mw=14.404 ...
  SIGNOFF PASS mcp_top_r3-shift: 30 passed; not applicable: antenna, levels, faults, record

The port registers' window reads 22.8 ps against 31.25 ps (the latch of
chain 8, func at SS). The worst setup slack, +21.3 ps at SS in func, is on
the header inputs into the header registers' data enables; the worst hold
slack is +7.3 ps at FF in every mode. IR is 1.93% / 1.96% in func and
0.19% / 0.18% in shift. Coverage is 99.8% of lines and 99.5% of branches;
the bench wrapper catches every mutant (30 of 30, 20 of 20), the testbench
alone 29 of 30 and 18 of 20. The figures of ``r30-*`` in
``runs/signoff.csv`` were replaced by these.

The release runs ``release30-func`` and ``release30-shift``
(``--release``, working tree at 5856bc3) give SIGNOFF PASS with 31 checks
each; ``record`` passes (22 of 22 items) and the mutants that survive the
testbench alone are release 2.0's three (``doc/release.rst``).

Releases 1.0, 1.1 and 2.0 keep their final DEFs (``make
release-defs-check``, 1f100eb8433e, 93ba155bd230 and 04f8d9acb591). Their
whole runs on this tree, without ``--record``, pass ``record`` against their
committed figures: ``r23-*`` (release 2.0, working tree at 47d4d06),
``r17-*`` (release 1.0, 5856bc3) and ``r18-*`` (release 1.1, 2bb23bf), at 3
cores each beside the release 3.0 runs:

::

  SIGNOFF PASS mcp_top_r2-func: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS mcp_top_r2-shift: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS mcp_top-func: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS mcp_top-shift: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS mcp_top_eco-func: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS mcp_top_eco-shift: 31 passed; not applicable: antenna, levels, faults
