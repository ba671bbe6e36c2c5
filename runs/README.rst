Runs
====

Each row is a run that decided something. Slack is in ps at SS unless a
corner is named, hold is the worst of SS and FF, and area is the design area
(cells and SRAMs) after the stage. Placement timing uses ideal clocks. From
the global route on, every row covers the func, shift and capture modes at
SS and FF, except where it says func only.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`stagger_cut`
     - place
     - stopped in the stagger step
     -
     -
     -
     -
     -
   * - :doc:`sram_clock`, first tree
     - clock tree
     - -75.9
     - -20,022
     - -98.2 (FF)
     -
     -
     - stopped in hold repair
   * - :doc:`sram_clock`, fixed
     - clock tree
     - 0.5
     - 0
     - 5.0 (FF)
     -
     -
     - 9,771
   * - :doc:`sram_pin_phase`, first route
     - detailed route
     - 0.0
     - 0
     - 3.4 (FF)
     - 0
     - 2,744
     - 9,869
   * - :doc:`sram_pin_phase`, halo 2 um
     - detailed route
     - 11.8 (global route)
     - 0
     - 6.2 (FF, global route)
     - 0
     - 2,672
     - 9,822
   * - :doc:`test_modes`, func only
     - ECO
     - 2.2
     - 0
     - -1,349 (shift, sign-off)
     - 0
     - 0
     - 9,837
   * - :doc:`test_modes`, three modes
     - ECO
     - 0.0
     - 0
     - -1,252 (shift)
     - 0
     - 0
     - 10,008
   * - first clean pass
     - placement
     - -15.0
     - -17.8
     - 15.5
     - 0
     -
     - 9,547
   * - first clean pass
     - clock tree
     - 2.1
     - 0
     - 6.3 (FF)
     -
     -
     - 9,830
   * - first clean pass
     - global route
     - 7.9
     - 0
     - 7.9 (FF)
     - 0
     -
     - 9,986
   * - first clean pass
     - detailed route
     - -0.8
     - -0.8
     - 1.8 (capture, FF)
     - 0
     - 0
     - 9,986
   * - first clean pass
     - ECO
     - 0.9
     - 0
     - 6.3 (FF)
     - 0
     - 0
     - 10,013
   * - :doc:`sram_clock_join`
     - ECO
     - 1.9
     - 0
     - 2.6 (capture, FF)
     - 0
     - 0
     - 9,903
   * - :doc:`stagger_ocv`, nine buffers a step, first trial
     - ECO
     - 3.3
     - 0
     - -357.6 (shift)
     - 0
     - 0
     - 9,901
   * - :doc:`stagger_ocv`, port registers kept
     - ECO
     - 6.5
     - 0
     - 1.6 (capture, FF)
     - 0
     - 0
     - 9,907
   * - :doc:`clock_trim`, every leaf trimmed (d648eea)
     - ECO
     - 8.7
     - 0
     - 0.2 (capture, FF)
     - 0
     - 0
     - not recorded
   * - :doc:`clock_trim`, latch leaves untouched (d7a0f26)
     - ECO
     - 13.0
     - 0
     - 6.1 (FF)
     - 0
     - 0
     - not recorded
   * - :doc:`clock_trim`, one latch pad, routed trim (96952ea, final layout)
     - ECO
     - 7.3
     - 0
     - 6.6 (FF)
     - 0
     - 0
     - 9,883
   * - :doc:`closure`, SRAMs stopped on scan_mode, one-input muxes (e609715)
     - ECO
     - 1.7
     - 0
     - 6.3 (FF)
     - 0
     - 0
     - 9,928
   * - :doc:`closure`, M5 pairs at the SRAM pin sides (04a6718)
     - ECO
     - 7.2
     - 0
     - 3.1 (FF)
     - 0
     - 0
     - 9,915
   * - :doc:`closure`, SRAM join, frozen outline, routed hold aim 6 ps (15857e1, sign-off func-a)
     - ECO
     - 7.8
     - 0
     - 8.0 (FF)
     - 0
     - 0
     - not recorded
   * - :doc:`closure`, routed setup aim 20 ps (a13ea7b, sign-off func-b)
     - ECO
     - 20.6
     - 0
     - 8.0 (FF)
     - 0
     - 0
     - not recorded
   * - :doc:`closure`, routed setup aim 25 ps (20bf746, final layout, sign-off func-c)
     - ECO
     - 24.0
     - 0
     - 8.0 (FF)
     - 0
     - 0
     - 9,966
   * - :doc:`eco_link_disable`, first release 1.1 layout
     - change repair
     - 22.0
     - 0
     - 6.8 (FF)
     - 0
     - 0
     - 10,019
   * - :doc:`eco_link_disable`, release 1.1 layout of the third attempt
     - release wiring of the neighbours
     - 23.8
     - 0
     - 6.7 (FF)
     -
     - 0
     - 10,021

The first clean pass is the build of the scripts and constraints before the
SRAM clock join of :doc:`sram_clock_join`.
Its ECO result has 4,358 hold buffers (6.7% of cell area against the limit
of 7%) and 9.8% SLVT cells. On its final views the sign-off slack check
(54 items, three modes at SS, TT and FF), the electrical check and the
routing check pass. The whole sign-off run was made once, on the build
before the last constraint changes and the scan_en port buffer: slack, DRC,
LVS, routing, IR, power and equivalence passed there, and the failures are
listed below.

Failures of that whole run which the layout does not decide:

- clocks: port skew in capture, because the scan enable registers run on the
  delayed taps by design (up to 1.17 ns from the mean at SS).
- structure: the 15 lockup latches and three unread APB inputs are not
  allowed in the configuration.
- crossings, constrained and exceptions: unlisted crossings, an unbounded
  path from clk to the SI pin of u_regs.apb_prdata[14], and exceptions that
  leave the capture tap clocks untimed.
- bench and mutants: no run toggles scan_clk, 76.7% of mutants caught.

The SRAM clock join changes only the clock tree stage. Its ECO result has
2,658 hold buffers (4.1% of cell area), and the clock check passes at every
corner and mode, with the func core skew at 50.3 ps at SS against 85.0 ps
before. The sign-off runs were not repeated on it.

The layout of RTL commit f97fa09 (nine delay cells a step, port output
registers kept in their RTL group) had 2,452 hold buffers (3.8% of cell
area) and 19.0% SLVT cells; both workloads were signed off on it
(``signoff-func4``, ``signoff-shift4``), and its clock check failed on the
two skew readings with OCV.

The final layout is that RTL with the clock trim of :doc:`clock_trim`
(commit 96952ea): 2,201 hold buffers (3.5% of cell area) and 7.7% SLVT
cells. Its clock check fails only on the group 0 skew in shift at SS, which
``signoff/pending`` lists. Its sign-off runs are recorded in
``signoff.rst``.

The final layout is now that of commit 20bf746, built from the RTL of
e609715 (:doc:`closure`): 2,923 hold buffers (4.4% of cell area) and 8.5%
SLVT cells. Every check of our own passes on it. ``signoff/pending`` holds
one row of our own, ``signoff_mutant_survivors``: two test-mode mutants
survive the testbench alone, which is all that the sign-off mutant check
counts at a release (below). Runs ``ir-func1``, ``func-a``, ``func-b`` and ``func-c``
were ``--only`` sign-off runs on intermediate layouts of :doc:`closure`, and
``signoff-func8`` and ``signoff-shift8`` are the whole runs of the final
layout (``signoff.rst``).

The worst paths of the final layout (``worst_paths.txt``) are timed as the
sign-off command times. :doc:`worst_paths` records why the layout tool's own
timer read capture setup and hold lower.

Runs ``mut1``, ``mut2``, ``func-wrapper`` and ``func-wrapper2`` are
function sign-off runs on the RTL with the bench wrapper as a second bench,
and ``func-base`` and ``func-base2`` the same runs without it
(:doc:`mutant_wrapper`). With the wrapper every mutant of the draw is
caught. At a release only the testbench counts, and the two test-mode
mutants that survive it are the one row of ``signoff/pending``.

Release 1.1 is the change of :doc:`eco_link_disable` on the release 1.0
layout. The whole sign-off runs ``r11-func`` and ``r11-shift`` of its first
layout passed 29 checks each and failed only the goal on nets rerouted
(2,077 against at most 1,500). The third attempt on that goal rebuilt the
layout; its whole runs ``r12-func`` and ``r12-shift`` (recorded) give SIGNOFF
PASS with 30 checks each and 1,278 nets rerouted. The whole runs
``r10-func`` and ``r10-shift`` repeated release 1.0's sign-off on the same
layout and gave SIGNOFF PASS with the figures of ``signoff-func8`` and
``signoff-shift8``. ``release10-*`` and ``release11-*`` are the release runs
of both configurations on the first release 1.1 layout, and ``release12-*``
those of release 1.1 on its new layout (``signoff.rst``).


Release 2.0 is the whole layout of :doc:`power_recovery`. Its flow runs at
e6bd9a7 and before are compared there by the project's clock check; the
quick sign-off runs ``r20-quick`` to ``r20-quick3`` (``--only`` slack,
electrical, placement, frozen, power) found the pins moved by the pin placer
(``frozen``), then showed 141.0 mW in the functional workload on the layout
of record. The whole run ``r20-func`` failed only ``crossings``, on an entry
that named chains from the APB side which release 2.0 no longer has; with
the entry fixed, ``r21-func`` and ``r20-shift`` (recorded) give SIGNOFF PASS
with 30 checks each. ``r13-func``, ``r13-shift``, ``r14-func`` and
``r14-shift`` (recorded) repeat the whole runs of release 1.0 and 1.1 on the
final tree, and ``release20-*`` are the release runs of release 2.0
(``signoff.rst``).

The first release 2.0 layout missed the project's 60 ps on two clock skews.
:doc:`clock_skew_2.0` found the cause in the SRAM join and the clock trim,
and the layout of record is now that of f3b90bc. Its whole runs ``r22-func``
and ``r22-shift`` (recorded) give SIGNOFF PASS with 30 checks each, and its
release runs ``release21-func`` and ``release21-shift`` with 31 each
(``signoff.rst``). A flow run with the trim repeated after the clock tree
stage's timing repair was not taken (:doc:`clock_skew_2.0`).
``r15-*`` and ``r16-*`` repeat the whole runs of release 1.0 and 1.1 on the
final tree (``signoff.rst``).

Release 3.0, the 1.6 GHz speed grade, is the record of :doc:`speed_grade`:
the placed trial ``release3-trial`` of release 2.0's RTL at 625 ps, the
experiments that followed in build folders of their own, the first release
3.0 layout (whole runs ``r30-func`` and ``r30-shift``, which failed only the
port registers' window on a lockup latch), and the layout of record of
24e8051, whose whole runs ``r31-func`` and ``r31-shift`` (recorded) give
SIGNOFF PASS with 30 checks each and whose release runs ``release30-func``
and ``release30-shift`` give it with 31 (``signoff.rst``). ``r23-*``,
``r17-*`` and ``r18-*`` repeat the whole runs of releases 2.0, 1.0 and 1.1
on the final tree. The placed clock check's reading of a DEF is in
:doc:`clock_skew_2.0`, and the release 3.0 equivalence jobs in
:doc:`equivalence`.

The reset and usage clear timing that the interface gives is counted from
the RTL stages and measured on the RTL of every release, with headers
offered in every cycle, in :doc:`interface_figures`. The CI runs that set
CI's lanes, and the run that CI failed without release 3.0's core period,
are in ``clean_clone.rst``.
