Router markers at the SRAM pin edges
====================================

The first detailed route ended with 2,744 markers, and the ECO's reroute
with 2,812:

.. code-block:: text

   Violations left: 1018 Metal Spacing on M4, 464 Lef58SpacingEndOfLine on M4,
     316 Lef58EolKeepOut on M4, 207 Corner Spacing on M4, 192 Short on M4, ...
   36 at ( 76.19 84.95 ) - ( 76.33 86.23 ): pins or wires hemmed in by
     obstructions or supply wires

Diagnosis
---------

The markers lay along the whole pin edge of four of the 16 SRAMs (x = 28,
76, 92 and 108 um, both rows), and 1,603 of them involved VDD or VSS. The
other twelve pin edges had none, with the same macro, orientations and
routing around them. The macros were placed on the site grid only, so each
pin edge met the M3 (36 nm) and M5 (48 nm) tracks at its own phase of their
common 0.432 um period. The clean edges had phases of 216 nm (mirrored reach
SRAMs) and 378 nm (upright usage SRAMs), the failing ones other phases.

A wider placement halo (2 um instead of 1 um) was tried first and left 2,672
markers, so the cells next to the pins were not the cause.

Fix
---

The floorplan sets every reach SRAM at phase 216 nm and every usage SRAM at
phase 378 nm of the 0.432 um period, and centres each row in whole periods.
The channels stay at about 15.2 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Markers after detailed route
     - After the ECO
   * - site grid only
     - 2,744
     - 2,812
   * - halo 2 um
     - 2,672
     - not run
   * - fixed phases
     - 0
     - 0

Not checked: whether the phase rule holds for other placements of the rows;
the check rests on the eight phases seen here.
