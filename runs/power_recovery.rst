Power recovery on the SRAM clocks, release 2.0
==============================================

Release 1.1 drew 171.4 mW in the functional workload (run ``r12-func``),
124.8 mW of it as the SRAMs' Liberty internal power, which on this macro is
the power of its two clock pins. One clock gate per macro, enabled by read
OR write, clocked both pins in every cycle, while the eight reachability
SRAMs are never written in the workload window. Release 2.0 gives each macro
a read gate and a write gate (plan, "Release 2.0: power recovery on the SRAM
clocks") and is a whole new layout in release 1.0's floorplan. Its first
layout was built by ``make release2`` at commit e6bd9a7 (8 threads, final
DEF sha256 5457bba1999d; a clean clone of 2dc0b91 rebuilt the same DEF in
CI). The layout of record is now that of f3b90bc (DEF 04f8d9acb591), whose
flow joins one SRAM per clock net and trims the clock further
(:doc:`clock_skew_2.0`); its power and drop are those below, from its whole
runs ``r22-func`` and ``r22-shift``. The rows of the first layout name
``r21-func`` and ``r20-shift``.

Power by class
--------------

From the sign-off power at TT of the whole runs (``make power-classes``,
``scripts/power_classes.py``, which fails unless the classes add up to the
sign-off total within 0.5%):

.. include:: power_classes.rst

The reachability SRAMs lost their write clock in the functional workload:
their clock pin power fell from 124.8 to 93.5 mW, 31.3 mW as the plan
expected. The clock tree grew by 0.3 mW (32 gates, and the trim's pads, see
below) and the other logic by 0.1 mW (the first layout: 141.0 mW in all,
registers 9.3 mW and other logic 6.0 mW). The shift workload stops both clocks
already and stays within its goal.

Power at SS, TT and FF from the project's timing session of the same layout,
parasitics and activity (``scripts/corner_power.tcl``, ``make power-handoff``
into ``doc/handoff/2.0/``):

.. include:: ../doc/handoff/2.0/power.rst

Static IR drop
--------------

Sign-off's static solve on release 2.0's own activity, at each workload's
power:

.. list-table::
   :header-rows: 1

   * - Workload
     - Release 1.1 (``r12``), VDD / VSS
     - Release 2.0, VDD / VSS
   * - Functional
     - 2.20% / 1.99% at 171.4 mW
     - 1.82% / 1.81% at 140.6 mW (first layout: 1.83% / 1.82% at 141.0 mW)
   * - Shift
     - 0.19% / 0.17% at 14.3 mW
     - 0.19% / 0.17% at 14.27 mW (first layout: the same at 14.5 mW)

The plan expected about 1.8% and 1.6%. The drop fell less on VSS than on VDD,
since the usage SRAMs keep their power and now have two gates each beside
their pins.

What changed on the way
-----------------------

The first layouts of release 2.0 came out of the flow with every figure met
but four, each found by reading its report, and each fixed under release
2.0's settings only (``flow/release2.tcl``):

- Pins. The first sign-off run failed ``frozen``: the pin placer put 1,014
  pins elsewhere than in release 1.0, because it places by connectivity. The
  floorplan now copies every signal pin's layer and rectangle from release
  1.0's final DEF (``flow/pins_from_def.tcl``).
- Shift hold. With the pins fixed, the placement put ``u_split.cp_valid[3]``
  in stagger group 2, and shift hold failed by 355.8 ps at SS against
  ``cp_valid[3]``, which the shift constraints time on group 3's clock. The
  port register trace of the stagger grouping follows buffers only, and the
  register drives its port through the reset gate of ``cp_valid``. The trace
  now passes the reset gates (``*_gate.u_and``), and six port register
  clusters keep their group where one did before.
- Early SRAM clocks. With both gates of a macro on one join net, the trim
  left them alone, and the SRAM clocks arrived up to 15 ps before the
  registers (routed core skew 79.1 ps). An early pair now gets one pad ahead
  of both gates, so they stay on one net (26 such pads).
- Core skew. The tree builder balanced release 2.0's tree to 23.8 ps where
  it gave release 1.0 12.7 ps, and the trim padded 652 leaves (release 1.0:
  26) and still ended with lockup latch leaves of one or two sinks 20 ps
  early and two SLVT leaves 8 ps late. Latch leaves may now take more than
  one pad while 18 ps of room remain, a late SLVT leaf takes a larger
  buffer, and the trim runs up to ten passes.

.. list-table::
   :header-rows: 1

   * - Layout
     - Core skew, func SS, routed (placed)
     - Group 0 skew, shift SS, routed (placed)
     - Shift hold, SS
   * - first layout, pins placed by the tool
     - 79.1 ps (85.8)
     - 60.5 ps (64.1)
     - met
   * - pair pads for the SRAM gates
     - 69.4 ps (70.1)
     - 60.5 ps (61.9)
     - met
   * - pins of release 1.0
     - 62.4 ps (71.9)
     - 63.2 ps (61.2)
     - -355.8 ps
   * - reset gates in the port trace
     - 67.5 ps (76.2)
     - 64.4 ps (63.1)
     - met
   * - latch leaves padded again
     - 65.7 ps (65.2)
     - 61.8 ps (63.1)
     - met
   * - larger late SLVT leaves
     - 61.9 ps (65.2)
     - 62.1 ps (63.1)
     - met
   * - ten trim passes (first layout of record)
     - 62.2 ps (65.3)
     - 62.2 ps (63.1)
     - met
   * - one SRAM per join net, larger late gates, slower early leaves (of
       record, :doc:`clock_skew_2.0`)
     - 56.6 ps (67.1; 57.6 from the database)
     - 57.0 ps (69.3; 56.3 from the database)
     - met

One more trial, on the layout with release 1.0's pins and before the reset
gates entered the port trace, ended the trim window at the 85th percentile
of the group arrivals instead of the 95th, so that late branches are sped
rather than early ones padded. Its trim ended at 296.2 to 318.2 ps against
a window of 301.5 to 317.5 ps, func setup fell to +13.6 ps at the ECO stage,
and shift hold failed by 345.9 ps at SS, the same miss as the row with
release 1.0's pins. It was not taken, and no clock check was run on it.

Each row is the project's clock check (``make release2-checks-placed
release2-checks``) on that flow run, at SS with 5% OCV; the placed figure
in brackets is read from the clock tree stage's DEF, as the check read it
until the last row. On the first layout of record the core skew and the
skew of group 0 in shift stayed over 60 ps, with 26.0 and 17.4 ps of it
without derate: release 2.0's insertion is 299 ps at SS against release
1.0's 288, and 5% OCV counts almost all of it. The last row found the cause
in the SRAM join and the trim, and passes on the routed layout and on the
placed layout read from its database (:doc:`clock_skew_2.0`, which also
says why the DEF reading is not the verdict). Every other figure of the
clock check passes: insertion 299.0 ps, groups 1 to 3 at most 38.9 ps, the
stagger gap at least 222.0 ps at FF.

What did not change
-------------------

On the layout of record the SRAM read path, which the join rule protects,
has +53.7 ps at SS (first layout +59.4 ps, release 1.1 +32.2 ps,
``runs/worst_paths_2.0.txt``). Setup is +23.4 ps at SS on a path from
``scan_in[2]`` (register to register +33.0 ps; first layout +36.8 ps) and
hold +7.9 ps at FF. Hold buffers take 4.28% of the cell area and SLVT cells
are 10.21% of the cells (first layout 4.43% and 19.25%); chains hold 408 to
409 flops and the groups 1,617 to 1,683.

Not run or not judged
---------------------

- The SRAM power rests on the macro's typical-only Liberty view, so every
  figure here is an estimate.
- The activity comes from runs without cell delays, so glitch power is left
  out, as in every sign-off power figure of the project.
