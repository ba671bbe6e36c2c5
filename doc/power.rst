Mortirolo-MCP power hand-off
============================

``mcp_top`` takes VDD and VSS from bumps straight above it. The grid has the
M1 and M2 rails, M5 and M6 stripes at a 2.7 um pitch, M7 stripes at 5.4 um,
and 2.0 um M8 and M9 straps at 6.0 um, so that each rail covers a third of M8
and of M9. The bumps are 16 um pads on M9, on a 50 um grid centred on the
die, VDD and VSS alternating. Every bump whose centre lies over the core is
kept, which gives five VDD and four VSS bumps on this die. Each pad is
modelled in the layout as supply pins over the M9 straps under it. The rows
at the north and south edges overhang the die by about 1 um and keep only the
strap pins inside it.

The supply is 0.7 V at TT, 0.63 V at SS and 0.77 V at FF, as in the kit's
Liberty views. The block has no power switch and no second domain.

Bump map
--------

The map below is read from the floorplan log (one line per bump) and checked
against the supply pins of the final DEF: every pin must lie under a bump of
its own supply, every bump must hold the pins that the log counts, and no two
bumps of one supply may be neighbours on the grid.

.. include:: handoff/bumps.rst

When four copies are placed, the chip's bump grid stays continuous only if
the copies stand a multiple of 50 um apart in each direction. Because the
outer bump rows overhang the north and south edges, copies cannot abut
there.

Power by workload
-----------------

The two workloads of the specification set the peak:

- Functional: the testbench's sustained run with every group present
  (``test=workload``, 2,071 ns at 1.45 GHz).
- Shift: a 250 MHz shift of a maximal-length LFSR fill with the clock gates
  open (``test=shift_power``, 1,600 ns).

The sign-off command reports power at one corner, which is TT in our
configuration, from the activity of the workload's simulation without cell
delays (so glitch power is left out) and the extracted parasitics. To each SRAM's own Liberty power it adds
1.5 mW in the functional workload and 0.2 mW in shift, which are the
specification's figures for an SRAM. We ran the same layout, parasitics and
activity through a timing session of our own at SS, TT and FF
(``scripts/corner_power.tcl``) and added the same amounts. Our TT totals
agree with the sign-off figures within 0.5%, which the table generator
checks. The SRAM has a typical view only, so its Liberty power is the same at
every corner.

.. include:: handoff/power.rst

The SRAM power is mostly the Liberty internal power of its two clock pins
(1.345 pJ an edge on each), which the functional workload clocks in every
cycle. That Liberty power alone is about five times the 1.5 mW that the
specification gives for an SRAM in functional mode, and the 1.5 mW is then
added on top, so the functional power and the IR drop below overstate the
SRAMs. In shift the SRAMs are stopped and only their leakage (0.13 mW each)
and the 0.2 mW remain. Every figure that includes the SRAMs is an estimate.

Static IR drop
--------------

The limit is 3% per rail at 1.25 times each workload's power, that is 2.4%
at the workload's own power. The sign-off command solves the grid of the
final layout with the cells' TT power of the workload, at 0.7 V, with the
M9 pins under the bumps as ideal sources: 15 pin shapes for VDD and 12 for
VSS. Drop in the package and in the chip's bump distribution is not included
and adds to these figures, so the chip has to budget its own share above the
bumps.

Functional workload:

.. include:: handoff/ir_func.rst

Shift workload:

.. include:: handoff/ir_shift.rst

In signoff-func7, on the layout before the closure, the functional drop
peaked at 2.39% (VDD) and 2.06% (VSS) at two SRAM clock gates, each drawing
about 40 uW at the end of a row beside a reach SRAM, where the nearest M5
pair lay 2.3 um inside the row. The floorplan now places one more M5 pair at
each such row end (plan, "Floorplan"). In signoff-func8 the drop peaks at
the SRAMs themselves: VDD at the reach SRAM of lane 6 and VSS at that of
lane 4, both in the south row, at 2.20% and 1.99%. The shift workload draws
about a twelfth of the functional power and its drop is an order of
magnitude below the limit.

Where the figures come from
---------------------------

The power tables and the IR maps were made from the sign-off runs
``signoff-func8`` and ``signoff-shift8`` of the final layout of commit
20bf746. The bump map is
read from the current final DEF and its floorplan log. One target remakes the
power tables and the IR maps from two run folders, and another the bump map:

.. code-block:: sh

   make power-handoff FUNC_RUN=build/signoff/mcp_top-func SHIFT_RUN=build/signoff/mcp_top-shift
   make bump-map

Each run folder must hold the sign-off report, the exported layout, the
parasitics of the three corners, the activity and the IR solver's output.
The targets build nothing. The IR maps are drawn by ``scripts/ir_map.py``,
which fails when its worst drop differs from the sign-off report's by more
than 0.05 mV. ``make handoff-bad`` runs each table generator on a broken
input from ``tests/cases/`` and passes only if every one fails.

Release 2.0
-----------

Release 2.0 clocks each SRAM's read pin only on reads and its write pin only
on writes. In the functional workload the reachability SRAMs are read every
cycle and never written, so each of them takes about 4.0 mW of Liberty power
where it took 7.9 mW, and the usage SRAMs, read and written every cycle,
stay at 7.9 mW. The shift workload stops both clocks as before. The power
of the release 2.0 layout, from its whole sign-off runs ``r22-func`` and
``r22-shift`` (layout of commit f3b90bc) and our timing session at each
corner:

.. include:: handoff/2.0/power.rst

The functional drop now peaks at the usage SRAMs, which keep their power and
have two gates beside their pins (lane 5 for VDD and lane 7 for VSS, both in
the south row):

.. include:: handoff/2.0/ir_func.rst

Shift workload:

.. include:: handoff/2.0/ir_shift.rst

The tables and maps of release 2.0 are made by

.. code-block:: sh

   make power-handoff HANDOFF_DOC=doc/handoff/2.0 HANDOFF_DIR=build/release2/handoff \
     FUNC_RUN=build/lead/r22-func SHIFT_RUN=build/lead/r22-shift

and the split of the functional power by class against release 1.1 is in
the run record of the power recovery (``runs/power_recovery.rst``).

Release 3.0
-----------

Release 3.0 runs release 2.0's clocking and activity on a 625 ps core clock,
so its dynamic power rises by 690/625 in the functional workload; the
specification's 1.5 mW a SRAM does not scale. The power of the release 3.0
layout, from its whole sign-off runs ``r31-func`` and ``r31-shift`` (layout
of commit 24e8051, DEF b0eecddce551) and our timing session at each corner:

.. include:: handoff/3.0/power.rst

The functional power, 151.7 mW at TT, stays under release 1.1's 171.4 mW, at
which the grid and the chip's supply were signed off; the plan expected
about 152.7 mW. The drop peaks at the usage SRAMs, as in release 2.0, now
at 1.93% and 1.96% against 2.4%:

.. include:: handoff/3.0/ir_func.rst

Shift workload:

.. include:: handoff/3.0/ir_shift.rst

The tables and maps of release 3.0 are made by

.. code-block:: sh

   make power-handoff HANDOFF_DOC=doc/handoff/3.0 HANDOFF_DIR=build/handoff-3.0 \
     FUNC_RUN=build/lead/r31-func SHIFT_RUN=build/lead/r31-shift
