Release 2.0 clock skew
======================

The first release 2.0 layout (``make release2`` at e6bd9a7, DEF
5457bba1999d) missed the project's 60 ps on two readings of the clock check
at SS with 5% OCV: core skew in func (62.2 ps routed, 65.3 ps placed) and the
skew of stagger group 0 in shift (62.2 and 63.1 ps). This record says what
set those figures, what changed in the flow, and what the new layout reads.

Where the skew came from
------------------------

The worst pair of each reading was found with a copy of the clock check
(``scripts/check_clocks.tcl``) that writes every sink's late and early
arrival, with the derates of the constraints, and the clock cells on its
path, from the check's own session on the final DEF and SPEF; the copy is a
probe and is not committed. The pair's OCV skew equals the check's figure
(62.2 ps in both readings).

* Func, SS: the late end was the subtree of group 1's ``g_lane[2].u_lane.u_l2_gate``
  (78 registers behind an ICGx5, all SLVT, on BUFx16f leaves, 298.8 ps
  late), and the early end the leaves behind the ``u_split.g_entry`` context
  gates of group 3 (229.8 ps early) and four fill counter gates of the
  smallest size (ICGx1, 231.5 ps). The common path of the four group trees
  ends at the clk port buffer, so only 6.8 ps were credited.
* The late subtree hung on ``clknet_leaf_8`` of group 1, a BUFx4f leaf
  that the SRAM join had given two macros, that is four ICGx8DC clock pins
  of 5.9 fF each. The join's second pass had put lane 1's usage SRAM and
  lane 2's reachability SRAM on it, each scored on the net's arrival
  without the other's load, and their SRAM clocks came out at 302.8 and
  299.6 ps against the join's target of 275.3 ps. Two more nets took three
  macros each (six gate pins). Release 1.0's busiest join net had two gate
  pins.
* Shift, group 0, SS: the late end was the APB response gate's subtree
  (263.6 ps late) and the early end the same four ICGx1 fill counter gates
  (201.4 ps early).
* The trim at the clock tree stage can pad or shrink an early leaf, but an
  ICGx1 is the smallest gate and a leaf less early than a pad can take was
  left as it was. The trim on the routed layout changes threshold voltages
  only, and only to speed late branches; routing had left the split entry
  leaves 5 to 8 ps under its window.

What changed
------------

Three settings of ``flow/release2.tcl``, each acting only under release
2.0's settings (defaults in ``flow/config.tcl`` keep release 1.0 and 1.1 as
they were; their final DEFs are unchanged, ``make release-defs-check``):

* ``sram_join_macros_per_net 1``: the pairs of macro and join net are taken
  best score first, and a net that holds one macro takes no other
  (``flow/cts.tcl``). No join net carries more gate load than release
  1.0's busiest.
* ``clock_trim_upsize_gates 1``: a late clock gate that is already SLVT
  takes the next larger gate of the same threshold voltage at the clock
  tree stage (``flow/clock_trim.tcl``). SRAM gates keep their cell.
* ``clock_trim_slow_vt 1``: an early leaf that takes neither a pad nor a
  smaller cell takes its next slower twin (SLVT to LVT to RVT), and the trim
  on the routed layout does the same for every early leaf, since a twin has
  the same footprint. Latch leaves and SRAM gates keep their cells, and a
  leaf that a pass slowed and that then ends late takes its faster cell back
  and is left alone.

The new layout (``make release2`` at f3b90bc, 8 threads, final DEF sha256
04f8d9acb591) joins one macro per net (16 nets); the trim on the routed
layout gave 11 early leaves their slower twin and 8 late cells SLVT. The
place stage and the chains are those of the first layout (chains 408 to 409
flops, groups 1,617 to 1,683).

Placed readings: the database, not the DEF
------------------------------------------

The clock check read the placed layout from the clock tree stage's DEF on
the LEFs, and with that reading the new layout gave 67.1 ps core skew and
69.3 ps group 0 skew, though its routed readings pass (below). The stage's
database (``mcp_top.cts.odb``), read by the same check in the same way,
gives other wire capacitances on the clock nets, with the same cells, pins
and places (compared pin by pin) and the same non-default rules. Wire
capacitance of nine clock nets, in fF, from the placement estimate of each
reading and from the routed extraction of the final layout (the nets keep
their drivers and loads through routing):

.. list-table::
   :header-rows: 1

   * - Net
     - From the DEF
     - From the database
     - Routed
   * - ``clknet_0__07574_`` (group 3 root)
     - 23.9
     - 21.5
     - 19.7
   * - ``clknet_leaf_0__07574_``
     - 13.5
     - 11.1
     - 11.9
   * - ``clknet_0__07590_`` (group 1 root)
     - 11.8
     - 10.5
     - 8.9
   * - ``clknet_leaf_0__07590_``
     - 15.3
     - 12.5
     - 13.4
   * - ``clknet_0__07591_`` (group 2 root)
     - 22.8
     - 20.3
     - 19.7
   * - ``clknet_0__07595_`` (group 0 root)
     - 14.3
     - 12.3
     - 11.6
   * - ``clknet_2_0__f__07595_``
     - 36.4
     - 31.3
     - 33.2
   * - ``clknet_leaf_10__07595_``
     - 2.7
     - 2.3
     - 3.0
   * - ``clknet_leaf_18__07590_``
     - 3.2
     - 3.2
     - 3.1

The DEF reading is 10 to 20% above the database on the long nets, and above
the routed extraction on eight of the nine; the database reading is nearer
the routed figure on seven, the DEF reading on one. What in the DEF import makes the difference was
not found. The flow itself times the placed layout from its database, and
the trim worked on those arrivals. Release 2.0's placed clock check
(``make release2-checks-placed``) therefore reads ``mcp_top.cts.odb``; the
check takes a database as well as a DEF, and its broken-tree case fails on
a database (``make release2-checks-placed-bad``, in CI). Releases 1.0 and 1.1
keep their DEF readings.

Readings of both layouts, SS, 5% OCV, ps (figures without derate in
brackets):

.. list-table::
   :header-rows: 1

   * - Layout and reading
     - Func core skew
     - Shift group 0 skew
   * - First layout, placed, DEF
     - 65.3 (26.8)
     - 63.1 (23.4)
   * - First layout, placed, database
     - 63.6 (25.3)
     - 60.5 (16.0)
   * - First layout, routed
     - 62.2 (26.0)
     - 62.2 (17.4)
   * - New layout, placed, DEF
     - 67.1 (27.6)
     - 69.3 (29.6)
   * - New layout, placed, database
     - 57.6 (20.6)
     - 56.3 (16.9)
   * - New layout, routed
     - 56.6 (18.3)
     - 57.0 (17.5)

The database reading of the first layout still fails, so the new figures
come from the flow's changes, not from the reading; the routed readings,
which take the extracted wires, moved by -5.6 and -5.2 ps, and the database
readings of the placed layouts by -6.0 and -4.2 ps, while the DEF readings
moved by +1.8 and +6.2 ps.

New layout, every session (``make release2-checks-placed`` and ``make
release2-checks`` with the scripts of 8dd015a, 9 of 9 sessions each):

.. list-table::
   :header-rows: 1

   * - Reading
     - Corner
     - Core insertion
     - Core skew
     - Group skew in shift, 0 / 1 / 2 / 3
     - Least stagger gap
   * - Placed (database)
     - SS
     - 300.6
     - 57.6
     - 56.3 / 38.4 / 38.9 / 38.7
     - 389.4
   * - Placed (database)
     - TT
     - 226.2
     - 47.0
     - 44.1 / 31.4 / 28.8 / 29.2
     - 279.5
   * - Placed (database)
     - FF
     - 185.5
     - 42.5
     - 40.1 / 28.2 / 23.7 / 24.6
     - 222.6
   * - Routed
     - SS
     - 299.0
     - 56.6
     - 57.0 / 37.3 / 37.0 / 32.2
     - 390.4
   * - Routed
     - TT
     - 224.3
     - 45.5
     - 44.8 / 29.4 / 28.2 / 22.5
     - 279.7
   * - Routed
     - FF
     - 183.1
     - 41.0
     - 39.9 / 26.5 / 23.6 / 18.5
     - 222.0

The margin is small: 2.4 ps on the routed core skew and 3.0 ps on group 0
at SS.

Tried and not taken
-------------------

A run of the trim after the clock tree stage's timing repair (at the same
commit with one more setting) read 56.1 ps core skew and 54.0 ps group 0
skew routed. It was made on the guess that the repair had moved the clock
(it gives six clock gates RVT cells); the trim's own view after the repair
differed by 0.3 ps at the late end, and the failing placed reading came
from the DEF estimate above. The setting was taken out again, and the
layout of record is the one without it.

DEF readings and the routing layers
-----------------------------------

The stage database keeps the routing layers that the floorplan sets (signal
M2 to M7, clock M4 to M7), and a DEF carries none. The router's placement
estimate prices a clock trunk, that is a clock net that reaches no register
or macro clock pin, on those layers when the design has them, and at the
check's clock wire value (M5: 0.172 fF/um, 19.3 ohm/um) when it has none.
Nets that reach clock pins are priced alike in both readings. The routed
layout has the trunks mostly on M6 and M7, whose resistance is 12 ohm/um
and whose capacitance on M7 is 0.147 fF/um:

.. list-table::
   :header-rows: 1

   * - Clock nets of the final layout
     - Wire
     - M2, M3
     - M4
     - M5
     - M6
     - M7
   * - Trunks with the non-default rule (19)
     - 468 um
     - 2%
     - 1%
     - 6%
     - 55%
     - 36%
   * - Other trunks (487)
     - 4,628 um
     - 4%
     - 14%
     - 21%
     - 26%
     - 36%
   * - Nets to clock pins (339)
     - 9,953 um
     - 49%
     - 25%
     - 11%
     - 9%
     - 7%

We changed one thing at a time in a scratch copy of the check and read the
clock tree stage of the new layout (DEF bf67ee017988, database
a504bf9f5e60) at SS:

.. list-table::
   :header-rows: 1

   * - Reading and change
     - Func core skew
     - Shift group 0 skew
   * - DEF, as it was
     - 67.1
     - 69.3
   * - DEF, the platform's layer values sourced again after the DEF
     - 67.1
     - 69.3
   * - DEF, the flow's M8 and M9 values
     - 67.1
     - 69.3
   * - DEF, signal layers M2 to M7
     - 63.7
     - 64.3
   * - DEF, signal layers M2 to M7 and clock layers M4 to M7
     - 57.6
     - 56.3
   * - Database, as it was
     - 57.6
     - 56.3
   * - Database, clock layers cleared
     - 63.7
     - 64.3

The layer values after the platform's script are the same in both readings
on M1 to M7. Only M8 and M9 differ (the database keeps the flow's
resistance, the DEF has none), and no clock net is estimated on them. Both
readings have the non-default rule on the same 19 nets and 845 clock nets.
With every routing layer cleared, the database gives the DEF's figures net
for net.

The check now sets the floorplan's routing layers before it estimates, for
a DEF and for a database alike. The estimates of the two readings are then
equal on all 36,318 nets, in capacitance and resistance. Wire capacitance
(fF) and total wire resistance (ohm) of the nine nets, with the routed
values from the ECO stage's SPEF of the final layout:

.. list-table::
   :header-rows: 1

   * - Net
     - C, DEF before
     - C, DEF and database after
     - C, routed
     - R, DEF before
     - R, DEF and database after
     - R, routed
   * - ``clknet_0__07574_``
     - 23.9
     - 21.5
     - 20.2
     - 2818
     - 2110
     - 1849
   * - ``clknet_leaf_0__07574_``
     - 13.5
     - 11.1
     - 12.0
     - 2086
     - 1791
     - 1709
   * - ``clknet_0__07590_``
     - 11.8
     - 10.5
     - 8.7
     - 1459
     - 1122
     - 1002
   * - ``clknet_leaf_0__07590_``
     - 15.3
     - 12.5
     - 13.7
     - 2033
     - 1638
     - 1517
   * - ``clknet_0__07591_``
     - 22.8
     - 20.3
     - 19.9
     - 2687
     - 2016
     - 1917
   * - ``clknet_0__07595_``
     - 14.3
     - 12.3
     - 11.6
     - 1730
     - 1323
     - 1235
   * - ``clknet_2_0__f__07595_``
     - 36.4
     - 31.3
     - 33.3
     - 4724
     - 3744
     - 3471
   * - ``clknet_leaf_10__07595_``
     - 2.7
     - 2.3
     - 2.4
     - 619
     - 598
     - 623
   * - ``clknet_leaf_18__07590_``
     - 3.2
     - 3.2
     - 2.9
     - 928
     - 881
     - 1415

A new extraction of the ECO database gives the same routed values. They
differ from the routed column of the table in "Placed readings" by up to
0.6 fF
(``clknet_leaf_10__07595_``), whose source was not recorded. On these nine
nets the database reading is nearer the routed capacitance on eight and
ties on ``clknet_leaf_18__07590_``. Over every clock net, as the sum of the
estimates against the sum of the routed values:

.. list-table::
   :header-rows: 1

   * - Clock nets
     - C, DEF before
     - C, after
     - R, DEF before
     - R, after
     - Nearer the routed C, before / after
   * - Trunks with the non-default rule (19)
     - 1.21
     - 1.07
     - 1.41
     - 1.18
     - 4 / 15
   * - Other trunks (487)
     - 1.10
     - 0.95
     - 1.34
     - 1.27
     - 210 / 277
   * - Nets to clock pins (339)
     - 1.02
     - 1.02
     - 0.73
     - 0.70
     - equal

The routed extraction therefore supports the database's pricing. Release
2.0's placed layout, every session of ``make check-clocks CLOCK_DEF=...
CLOCK_SPEF=`` on the DEF and on the database, with 5% OCV, in ps (without
derate in brackets):

.. list-table::
   :header-rows: 1

   * - Reading
     - Core skew, SS
     - Group 0 skew, SS
     - Core skew, TT / FF
     - Sessions passed
   * - Placed, DEF, before
     - 67.1 (27.6)
     - 69.3 (29.6)
     - 57.9 / 53.2
     - 7 of 9
   * - Placed, DEF, after
     - 57.6 (20.6)
     - 56.3 (16.9)
     - 47.0 / 42.5
     - 9 of 9
   * - Placed, database, after
     - 57.6 (20.6)
     - 56.3 (16.9)
     - 47.0 / 42.5
     - 9 of 9
   * - Routed
     - 56.6 (18.3)
     - 57.0 (17.5)
     - 45.5 / 41.0
     - 9 of 9

The DEF and database reports are the same line for line but for the file
name, in all nine sessions, and the database reports are those of the
placed table above. The broken-tree case still fails every rule that it
breaks on the DEF, the database and the final DEF (``make
check-clocks-bad``), and a DEF without tracks stops the check.

Release 1.0's placed layout (clock tree stage DEF a7a068e22c41) failed on
its DEF at SS with 62.8 ps core skew (25.2 ps without derate) and now
passes all nine sessions with 52.9 ps, as its database does. Release 1.1's
placed check (``make link-disable-checks-placed``) reads the merged SPEF of
the release extraction and the global route's estimate, so the change
leaves it as it was: 61.5 ps core skew at SS, still failing. Without that
SPEF the check extracts the partly routed layout and stops on 768 faults
that the change leaves in the old wires before routing, before and after.

The estimate still puts the trunks' resistance above the routed values
(1.18 on the trunks with the non-default rule), and the placed and routed
skews at SS differ by 1.0 ps or less. We did not run ``make
release2-checks-placed`` itself, which reads the database of the release
2.0 build folder and is left as it was, nor CI.
