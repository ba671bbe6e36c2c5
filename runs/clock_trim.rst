Clock trim
==========

The clock check of the final layout of RTL commit f97fa09 missed two skew
targets once 5% OCV was applied (``stagger_ocv``): the func core skew at SS
(87.0 ps) and TT (62.5 ps), and the shift skew of group 0 at SS (80.1 ps) and
TT (62.7 ps). This run finds the causes and fixes the first.

Reading
-------

The sink arrivals of the final layout at SS in func (late derate, the
earlier of rise and fall) were dumped with the leaf driver and the tree path
of each sink, from the final DEF and SPEF; the same was done for the clock
tree stage, after each of its steps, with the parasitics estimated from the
placement.

- The early reading of a sink is not 0.95/1.05 of the late one but about
  0.84 of it: the timer's early view also takes smaller wire capacitance and
  the fastest condition of each conditional arc. The OCV share of the skew
  is therefore about 0.16 of the insertion, 44 ps at 280 ps, and the spread
  of late arrivals may be about 20 ps at most.
- The arrivals of the routed layout were within a few ps of those the clock
  tree stage estimates after its trees, so the stage can judge them.
- After the trees the registers spanned 248 to 282 ps (late, derated). The
  early tail was the 15 lockup latches and small clusters near the scan
  ports (248 to 256 ps), shallow leaves of the group 0 and 1 trees.
- The SRAM join widened the span to 248 to 305 ps. The 16 gates landed at
  261 to 305 ps against a target of 280 ps, since only nets of the branches
  of the eight nearest registers within 60 um were candidates, and the gates
  joined to upper nets delayed up to 14 ps the registers below those nets.
- The four group trees share the two clk port buffers ahead of the muxes.
  The check credited no common path between the trees, so it read 6.8 ps
  too much at SS (now credited at ``clk_port_buffer3092/Y``; the layout of
  f97fa09 reads 80.2 ps with it).

What was tried at the clock tree stage
--------------------------------------

Each try is a run of the clock tree stage alone (25 s), judged by the span
of late arrivals at its end; the two best went on to a routed layout.

- The SRAM gates left on the tree while it is built, with no join: the tree
  builder put the SRAM clocks at 288 to 301 ps and the span was 265 to
  301 ps. The plan joins the SRAM clocks after the tree, so this was not
  kept.
- The layout tool's own command that evens out a built tree (named in
  ``tools/README.rst``): its one round raised the skew and was taken back.
- A trim of leaves against a percentile that moved with each pass ran away
  (every leaf padded, 313 to 338 ps). The window is now fixed in the first
  pass.
- Larger drivers for late leaves made them later (up to 315 ps): a larger
  cell loads the net above it. Late branches now take the SLVT twin of their
  highest cell instead.
- Pads of any LVT buffer add 20 to 25 ps at SS, whatever their size, so a
  leaf early by less than that takes a smaller driver instead.

The step
--------

``flow/clock_trim.tcl`` runs at the clock tree stage after the SRAM join and
the APB tree and before timing repair, for at most six passes, with the
parasitics estimated again after each. The window ends at the 95th
percentile of the group tree sink arrivals of the first pass and is 16 ps
wide. The group trees and the APB tree are trimmed:

- a branch whose sinks are all after the window, and would stay inside it
  8 ps earlier, takes the SLVT twin of its highest LVT or RVT cell;
- a leaf whose sinks are all before the window gets a BUFx2 ahead of its
  driver if it has 18 ps of room below the window's end, and a smaller
  driver otherwise;
- a pad after the window takes the next faster cell, and the fastest that is
  still late is taken out again and its leaf left as it is;
- a leaf that drives a lockup latch takes one pad at most and no smaller
  driver (below).

A second stage, ``flow/trim.tcl``, runs between detailed routing and the
ECO stage. It reads the routed layout in func at SS alone, extracts the
wires, and gives late branches their SLVT twins by the same rule. No other
change is made there, since a threshold-voltage twin has the same
footprint and moves no wire.

Three layouts
-------------

Each was built by ``make gds``, checked by the clock check and signed off in
whole runs of both workloads.

.. list-table::
   :header-rows: 1

   * - Layout (commit)
     - Lockup latch leaves
     - Func core skew, SS / TT / FF
     - Group 0 in shift, SS / TT
     - Sign-off
   * - d648eea
     - padded like any leaf (two pads on some)
     - 57.2 / 42.4 / 38.5 ps
     - 67.5 / 52.8 ps
     - signoff-func5 and signoff-shift5 FAIL on one item, the port-register
       window at SS: ``scan_lockup_chain7_0/CLK at 0.2963, mean 0.2525``,
       43.8 ps against 34.5, 10 of 979 port registers over
   * - d7a0f26
     - left as the tree built them
     - 71.6 / 52.2 / 44.2 ps
     - 81.7 / 55.3 ps
     - signoff-func6 and signoff-shift6 PASS (port-register window at SS
       10.1 ps)
   * - 96952ea (final)
     - one pad at most; routed threshold-voltage trim
     - 55.1 / 42.8 / 39.2 ps
     - 67.9 / 48.3 ps
     - signoff-func7 and signoff-shift7 PASS (port-register window at SS
       23.5 ps), see ``signoff.rst``

The lockup latches sit on the scan input paths, so the sign-off command
holds them to the mean arrival of the port registers. Without pads they
were the earliest sinks and set the func core skew (71.6 ps); with two pads
they broke that window. One pad leaves them about 20 ps after the mean.

On the final layout the clock tree stage log reads:

.. code-block:: text

   Clock trim: pass 1, 6434 group sinks 247.8 to 304.8 ps, window 272.4 to 288.4 ps, 10 slvt, 20 padded, 13 smaller, 0 sped, 0 removed
   Clock trim: pass 2, 6434 group sinks 265.9 to 294.2 ps, window 272.4 to 288.4 ps, 1 slvt, 5 padded, 4 smaller, 4 sped, 0 removed
   Clock trim: pass 6, 6434 group sinks 265.9 to 289.8 ps, window 272.4 to 288.4 ps, 0 slvt, 0 padded, 0 smaller, 0 sped, 0 removed

and the routed trim:

.. code-block:: text

   Clock trim: pass 1, 6434 group sinks 264.4 to 294.3 ps, window 266.8 to 282.8 ps, 11 slvt, 0 padded, 0 smaller, 0 sped, 0 removed
   Clock trim: pass 2, 6434 group sinks 264.4 to 287.3 ps, window 266.8 to 282.8 ps, 3 slvt, 0 padded, 0 smaller, 0 sped, 0 removed
   Clock trim: pass 3, 6434 group sinks 264.4 to 285.2 ps, window 266.8 to 282.8 ps, 0 slvt, 0 padded, 0 smaller, 0 sped, 0 removed

Result
------

The clock check of the final layout (commit 96952ea), with 5% OCV and
common path credit:

.. code-block:: text

   func-SS   PASS func core insertion: 285.2 ps, limit 380
   func-SS   PASS func core skew: 55.1 ps with 5% OCV and common path credit (19.8 ps without derate), limit 60
   func-TT   PASS func core skew: 42.8 ps with 5% OCV and common path credit (18.5 ps without derate), limit 60
   func-FF   PASS func core skew: 39.2 ps with 5% OCV and common path credit (20.2 ps without derate), limit 60
   shift-SS  FAIL shift skew group 0: 67.9 ps with 5% OCV and common path credit (16.5 ps without derate), limit 60
   shift-TT  PASS shift skew group 0: 48.3 ps with 5% OCV and common path credit (12.0 ps without derate), limit 60
   shift-FF  PASS stagger gap 0 to 1: 226.6 ps (288.3 ps without derate), least 200
   shift-FF  PASS stagger gap 1 to 2: 227.0 ps (287.8 ps without derate), least 200
   shift-FF  PASS stagger gap 2 to 3: 217.5 ps (275.3 ps without derate), least 200

The func core skew passes at every corner, with 4.9 ps to spare at SS. The
ECO stage reads setup +7.3 ps (func, SS) and hold +6.6 ps (FF), 2,201 hold
buffers (3.5% of cell area) and 7.7% SLVT cells.

Group 0 in shift still misses at SS. It counts the APB tree, which shares
only the ``scan_clk`` port with the group 0 tree, and each sink of either
tree reads 50 to 60 ps between its late and its early arrival at SS, 21 ps
of it in the clock mux alone (on the layout of d648eea the AO222 arc from
B1 read 43.7 ps late and 22.9 ps early, since the timer takes the slowest
and the fastest condition of the other inputs). A pair across the two trees
therefore passes only if their late arrivals lie within about 5 ps of each
other, and the group 0 tree spreads over 16 ps. A trim of that fineness is
beyond pads of 20 ps. The miss stays in ``signoff/pending``.

A weakness seen on the way
--------------------------

On the layout of d648eea the annotated shift simulation at SS failed its
timing checks: 154 setup and hold violations at four SRAMs between 4,474
and 4,641 ps, on the first ``scan_clk`` edge. The run starts from a random
register state (seed 1) and raises ``scan_en`` before any tap edge, so the
group scan enables, registered on the falling tap edges, still hold their
start values at that edge, and the SRAM clock gates may pass it while the
staggered groups move the SRAM inputs. The same run with seed 2 had no
violation from the first edge on, and the later layouts pass with seed 1.
The first edge is made safe by neither the test sequence nor the design;
see ``doc/scan.rst``.
