SRAM clocks joined by arrival
=============================

The clock check on the final layout of the first clean pass failed the func
core skew at SS and TT. The registers were inside their window, but every
SRAM clock pin came in after the latest register:

.. code-block:: text

   registers    6402     238.4     269.9    31.5      283.4
   SRAMs          32     305.2     323.4    18.2      339.6
   core         6434     238.4     323.4    85.0      339.6      156.0      241.9
   FAIL func core skew: 85.0 ps, limit 60

Cause
-----

Each SRAM clock gate joined the tree at the input of the leaf buffer of the
nearest ungated register. The gate stands in for that leaf buffer, but an
ICGx5 driving the two macro clock pins takes 84 to 91 ps at SS from its
clock pin to the macro pins, so the SRAM clock landed 35 to 55 ps after the
latest register.

Fix
---

The clock tree stage still joins each gate at the leaf first, then measures
the gate delay and the register window with estimated parasitics. The gate
is then moved up the branches of its eight nearest ungated registers to the
buffer input whose arrival plus the gate delay is nearest to the middle of
the window. A net within 60 um of the gate is a candidate, and the score
adds 0.1 ps for each micron of wire, so a close leaf wins over a far trunk
of the same arrival. The choice is made a second time with the new slews.

- Arrivals are taken as the clock check takes them, at the earlier of the
  rise and the fall.
- The SRAM clock pins are left out of the register window by cell name. The
  SRAM has no macro flag in its Liberty view, so the first try counted its
  rclk pins as registers and aimed at its own late arrival.

After the stage, ten gates stay on a leaf net and six move to trunk nets,
four of them onto the same net. The stage log shows the window and a line
for each gate:

.. code-block:: text

   Clock tree: pass 2, registers 271.3 to 287.7 ps, SRAM target 279.5 ps
   Clock tree: g_lane[3].u_lane.g_bank[0].u_usage.u_clock_gate.u_icg on clknet_leaf_0__07510_, gate 86.2 ps, SRAM clock 273.1 ps
   Clock tree: g_lane[7].u_lane.g_bank[0].u_reach.u_clock_gate.u_icg on clknet_2_0__f__07527_, gate 88.7 ps, SRAM clock 274.5 ps

Results
-------

Clock check, func core skew in ps (limit 60). The clock tree rows use
estimated parasitics, and the final rows the SPEF of the ECO stage.

.. list-table::
   :header-rows: 1

   * - Layout
     - SS
     - TT
     - FF
     - SRAM pins at SS
     - Registers at SS
   * - clock tree, before
     - 100.7
     - 74.2
     - 60.0
     - 321.2 to 347.7
     - 246.9 to 292.1
   * - clock tree, after
     - 54.5
     - 45.6
     - 41.6
     - 271.6 to 303.9
     - 249.4 to 302.5
   * - final, before
     - 85.0
     - 62.3
     - 49.5
     - 305.2 to 323.4
     - 238.4 to 269.9
   * - final, after
     - 50.3
     - 38.7
     - 34.9
     - 256.0 to 288.5
     - 238.2 to 284.8

Stage figures at SS and FF over the three modes:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold (FF)
     - Hold buffers
     - Area (um2)
   * - clock tree, before
     - 2.1
     - 6.3
     - 2,199 (3.53%)
     - 9,830
   * - clock tree, after
     - 10.6
     - 5.7
     - 1,080 (1.71%)
     - 9,736
   * - ECO, before
     - 0.9
     - 6.3
     - 4,358 (6.67%)
     - 10,013
   * - ECO, after
     - 1.9
     - 2.6 (capture)
     - 2,658 (4.13%)
     - 9,903

The global route ends with no overflow and the router with no violations.
The clock check passes in all nine sessions (func, shift and capture at SS,
TT and FF), and the cell check passes with 4.11% of cell area in hold
buffers. We take the drop in hold buffers to come from the paths into the
SRAMs, which no longer meet a late capture clock, but did not break it down
by endpoint.

Open points
-----------

- The register skew grew from 31.5 to 46.5 ps at SS on the final layout.
  The gates hung on trunk nets load them, and the registers below come in
  later. The core skew keeps 9.7 ps of margin at SS.
- Hold at FF fell to 2.6 ps (capture) from 6.3 ps. It is met, but below
  the 5 ps repair margin.
- The window that the stage reads before repair (271 to 288 ps with the late
  derate) is narrower than what the check reads on the saved tree (249 to
  303 ps without it). We did not find the cause.
- Only the clock check, the cell check and the stage reports were run. The
  sign-off slack, electrical and full runs were not repeated on this layout.
