Link disable change on the release 1.0 layout
=============================================

Release 1.1 adds the registers ``LINK_DISABLE_LO`` and ``LINK_DISABLE_HI``
to ``mcp_cfg``, masks the live links in ``mcp_link_in`` with them and widens
the core-side decode of ``mcp_regs``. The layout is an edit of the routed
release 1.0 database, built by ``make link-disable`` into
``build/link_disable/`` in four stages (edit plan, placement, detailed route,
repair), each saved and restarted from its own content stamp. It reads the
release's final database, netlist and chain description and never rebuilds
them.

The change
----------

The edit plan compares the release and patched synthesized netlists point by
point (register, clock gate and SRAM inputs, output ports). Synthesis
rebuilt 4,664 cones whose function did not change, and the solver proved them
equal, so only the points below are edited:

.. code-block:: text

   endpoints 16447: 134 changed, 4664 restructured by synthesis and proved by the solver, 38 of them different
   registers added 64, removed 0, with a changed input 132
   clock gates with a changed input 2, output ports changed 0
   cells copied 376, old nets taken 441, 1823 of them tried by the solver

That is ``u_link_in.live`` (64), ``u_cfg.ack_rdata`` (32),
``u_regs.apb_prdata`` (32), ``req_toggle``, ``waiting``, ``apb_pready``,
``apb_pslverr`` and the enables of ``u_request_gate`` and
``u_response_gate``, which is the list that came with the patched netlist.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Note
   * - new flops
     - 64
     - SDFHx1, RTL names kept, on group 3
   * - gates copied from the patched netlist
     - 376
     - D multiplexers, live mask, read-back and APB decode
   * - load isolation buffers
     - 32
     - take the new loads off old nets whose drivers fell under 25 ps
   * - repair buffers
     - 96
     - slew and setup on the new and changed nets
   * - removed
     - 220
     - 193 gates, 20 hold buffers and 7 repair buffers of the old cones
   * - resized clock cells
     - 5
     - drivers of touched leaves, listed in the frozen table
   * - moved
     - 0
     - every old cell locked in placement and repair

Sign-off counts 568 cells added, 220 removed, 5 resized, 0 moved and 2,077
nets rerouted (``build/link_disable/signoff-logic``). The plan, fixed after
its review and before the first ECO run, sets the goals at most 800 cells
added and at most 1,500 nets rerouted. The configuration of these runs still
carried 500 cells from the plan's first estimate, and was set to the plan's
800 afterwards, so the cells added meet their goal and the nets rerouted
miss theirs. Synthesis restructured the read-back multiplexer, so 376 gates
were copied where the first estimate expected up to 300. The 936 changed
nets brought about 1,100 neighbours into the router's reach.

Stagger group
-------------

The plan places the new flops in the smallest group whose region reaches
``mcp_link_in``. The unit lies in groups 0 and 1 (x 2.5 to 81.6 um), and 64
flops in group 0 give 1,712 against 1,578 in group 3, 7.8% apart. Group 2
would give 1,663, still 5.1% apart. Only group 3 keeps the groups within 5%,
so the placement stage takes it and prints why:

.. code-block:: text

   group 0   1648 flops  region x    1.9 to   92.7 um  reaches the unit, more than 5% off with the new flops
   group 1   1655 flops  region x   41.2 to   90.2 um  reaches the unit, more than 5% off with the new flops
   group 2   1599 flops  region x   76.9 to  122.6 um  reaches the unit, more than 5% off with the new flops
   group 3   1578 flops  region x   86.4 to  133.9 um  misses the unit, balanced with the new flops

The cost is wire. The flops sit on the west edge of group 3 (x 113 to
117 um), 80 to 100 um from the access registers and 35 to 70 um from the live
registers. Group 3 is mostly gated (the split unit and the copy registers),
and only seven of its leaves are driven by a plain tree buffer. They take
the 64 flops, up to 18 a leaf where the driver can grow, two where it cannot.
Five drivers grow in place (BUFx4f to BUFx6f, BUFx8, BUFx12 and twice
BUFx16f).

Chains and groups
-----------------

Each group 3 chain takes 16 flops where they add the least wire, between two
of its flops. The scan check passes on the placed and the final netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - chains (flops)
     - 394 to 414
     - 399 to 414
   * - groups (flops)
     - 1,578 to 1,655
     - 1,599 to 1,655
   * - group 3 chains
     - 395, 394, 395, 394
     - 411, 410, 411, 410

Before and after
----------------

Slack in ps from each stage's own report (release: ``build/eco``, release
1.1: ``build/link_disable/repair``), clock figures from ``make
link-disable-checks`` against the release's ``make check-clocks``, cell
figures from the cell check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - func setup SS / FF
     - 24.0 / 157.3
     - 22.0 / 157.3
   * - func hold SS / FF
     - 17.8 / 8.0
     - 17.8 / 8.0
   * - shift setup SS / FF
     - 607.8 / 833.8
     - 610.0 / 836.0
   * - shift hold SS / FF
     - 17.8 / 8.0
     - 17.8 / 8.0
   * - capture setup SS / FF
     - 70.8 / 685.2
     - 28.2 / 688.8
   * - capture hold SS / FF
     - 17.8 / 8.0
     - 13.8 / 6.8
   * - func core insertion SS / FF
     - 287.8 / 174.6
     - 293.2 / 179.6
   * - func core skew SS / FF (5% OCV)
     - 53.2 / 36.3
     - 57.7 / 40.9
   * - shift skew of group 3, SS / FF
     - 28.4 / 18.8
     - 37.5 / 24.9
   * - least stagger gap (FF, 2 to 3)
     - 225.6
     - 225.3
   * - hold buffers (share of cell area)
     - 4.43%
     - 4.36%
   * - SLVT share
     - 8.47%
     - 8.52%
   * - cells (cell check)
     - 37,262
     - 37,610
   * - utilization
     - 66.9%
     - 67.2%

Sign-off reads the func workload's layout groups alike
(``build/link_disable/signoff-timing-layout`` against the release's
``signoff-func8``):

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 1.0
     - Release 1.1
   * - setup slack (worst mode and corner)
     - 20.8 ps
     - 20.8 ps
   * - hold slack (worst mode and corner)
     - 7.9 ps
     - 7.9 ps
   * - power, func workload
     - 171.2 mW
     - 171.4 mW
   * - IR drop
     - 2.20%
     - 2.20%
   * - router violations
     - 0
     - 0

Capture setup at SS falls from 70.8 to 28.2 ps on the group 3 scan enable,
which now also reaches the 64 new flops on the west edge of the group. This
is the path that bounds the stagger step (half a period less three steps).
Routing ends with no router violation. On the final layout frozen, equiv
and rtl pass (``build/link_disable/signoff-logic``), and so do placement,
grid, macros, routing, parasitics, electrical, slack, corners, power, ir,
clocks, exceptions, constrained and sdc
(``build/link_disable/signoff-timing-layout``). The goals failed there on the
two figures above, cells added against the first estimate of 500. ``make link-disable-checks`` passes (clock check in nine
sessions, cell check, scan check), and ``make link-disable-scan-sim`` shifts
all 16 chains of the final netlist with unit delays from the random1 start.
The project's own equivalence job proves the final netlist equal to the
patched RTL (``make link-disable-equiv``, 2 s).

What failed on the way
----------------------

- The first layout hung the flops on the nearest leaves of group 3, most of
  them below clock gates of the split unit. The flops then took those gates'
  enables, and equivalence failed on all 64. Only ungated leaves are taken
  now.
- The edit took old nets by the name of the gate that drove them in the
  release netlist. The release's repair had turned one of them (the core
  reset into ``mcp_cfg``) into its complement and inverted its loads, and
  equivalence failed on the 64 flops again. Old nets are now simulated and
  proved by the layout's own cells.
- New read-back loads on the threshold registers cost the release's
  ``thresh`` to ``fill_class`` paths 20 ps (-9.2 ps at SS). Buffers now take
  the new loads off an old net whose driver falls under the setup margin.
- Three leaves whose drivers had no room to grow took ten flops each, their
  sinks arrived 13 ps late and the func core skew at SS read 63.2 ps with
  OCV. A leaf now takes only the sinks that its driver can carry.
- The repair in the routing session, and the release's repair hook in a
  session of its own, undid every round (setup stayed at -238.9 ps). The
  change's own hook takes four rounds with more rounds and all gains, and
  reaches +22.0 ps.
- With the tie nets free, the repair split the SRAM tie cells into 67 new
  ones. The repair now holds tie cells as it holds the clock trees.
- A second attempt held the release wiring of every net whose pins did not
  change. Sign-off counts a net as rerouted when its wires differ from the
  release DEF on any layer, and 782 of the 2,077 were such neighbours (565
  moved by the detailed route, 217 by the repair's own routing). After each
  of the two routing stages the neighbours got their release wiring back and
  were made special nets in a scratch session read from DEF, so that the
  router could not move them while it settled the other nets, whose wiring
  was then spliced back. Held nets that shut in a new pin or lay beside a
  violation were freed in further rounds (two or three a stage), and the
  router ended with no violation. Two variants were measured.
  Where the changed nets kept their own wiring and the held nets that it
  crossed were freed, timing held (func setup +21.9 ps at SS, hold +8.0 ps
  at FF, in the repair stage's report) and frozen, equiv and rtl passed, but
  sign-off counted 1,602 nets rerouted (``build/held-logic-keep``). Where
  the changed nets that crossed a held net were routed again from scratch,
  sign-off counted 1,402 and frozen passed
  (``build/held-logic-scratch``), but the detours of the repair's new nets
  left func setup at -8.1 ps at SS in the stage's report. Neither met both the
  goal and the timing, so the flow was left as it was. The scratch sessions
  also showed that the repair must start from the stage's own database: one
  read back from DEF lost the global route's state, and the repair then
  padded 1,090 hold endpoints with 819 buffers.

Open
----

- The clock check before routing, on the release extraction with the global
  route's estimate for the 936 changed nets, reads a func core skew of
  60.0 ps at SS, at the limit. The routed check reads 57.7 ps and passes.
- The goal on nets rerouted is missed (above), and stands in
  ``signoff/pending``.

Picture and worst paths
-----------------------

.. figure:: eco_link_disable.png

   The release 1.1 layout by unit, with the 568 cells that the change added
   in black (``make link-disable-picture``): the new flops on the west edge
   of group 3 beside the split unit, the read-back and decode cones in the
   configuration unit, and the repair buffers along the long nets.

``worst_paths_1.1.txt`` gives the worst paths of the release 1.1 layout,
timed as sign-off times them, with the parasitics of ``r11-func`` (``make
worst-paths`` with the release 1.1 DEF).

Sign-off of the layout
----------------------

With the patched bench in place, the hand-off views of release 1.1 committed
in ``views/1.1`` and the configuration's goals as the plan sets them, the
whole runs ``r11-func`` and ``r11-shift`` (``--record``) passed 29 checks
each and failed only the goal on nets rerouted:

::

  FAIL  goals        5 of 6 items passed, 0 s
          fail nets_rerouted: 2077 (at most 1500)
  SIGNOFF FAIL mcp_top_eco-func (not signed off): 29 passed; failed: goals; not applicable: antenna, levels, faults, record
  SIGNOFF FAIL mcp_top_eco-shift (not signed off): 29 passed; failed: goals; not applicable: antenna, levels, faults, record

Their figures: setup +20.8 ps func, +610.6 ps shift and +45.0 ps capture at
SS, hold +7.9 ps at FF in every mode, IR 2.20% / 1.99% in func at 171.4 mW
and 0.19% / 0.17% in shift at 14.3 mW, coverage 99.8% of lines and 99.5% of
branches, mutants 30 of 30 and 20 of 20 with the bench wrapper (29 and 19 by
the testbench alone), frozen 7 of 7, rebuilt 8 of 8. The annotated shift
matrix (``make link-disable-scan-sim-matrix``) passed 10 of 10, the
protocol check passed with the release 1.1 protocol file, and the view
checks passed (abstract 1,044 items, models 7 of 7 with the largest
difference 1.9 ps, hand-off SDC 9 of 9).
