Link disable change on the release 1.0 layout
=============================================

Release 1.1 adds the registers ``LINK_DISABLE_LO`` and ``LINK_DISABLE_HI``
to ``mcp_cfg``, masks the live links in ``mcp_link_in`` with them and widens
the core-side decode of ``mcp_regs``. The layout is an edit of the routed
release 1.0 database, built by ``make link-disable`` into
``build/link_disable/`` in five stages (edit plan, placement, detailed route,
repair, release wiring of the neighbours), each saved and restarted from its
own content stamp. It reads the release's final database, DEF, netlist and
chain description and never rebuilds them.

This record describes the layout of ``make link-disable`` at commit
5359195 (final DEF sha256 93ba155bd230). The first release 1.1 layout
(commit 34b2e4b, DEF e3320c284631, runs ``r11-func`` and ``r11-shift``)
missed the goal on nets rerouted with 2,077; what changed since is in "Third
attempt on nets rerouted" below.

The change
----------

The RTL patch keeps the release's read-back multiplexer of ``mcp_cfg`` and
its core-side decode of ``mcp_regs`` whole, as nets of their own
(``release_read_data`` and ``release_core_hit``, each with the ``keep``
attribute), and ORs the link disable words and offsets on behind them. The
function is that of the plan; written so, synthesis gives the change as
gates behind the release's logic, and the release layout already holds a net
for each kept one.

The edit plan compares the release and patched synthesized netlists point by
point (register, clock gate and SRAM inputs, output ports). Synthesis
rebuilt 4,888 cones whose function did not change, and the solver proved them
equal, so only the points below are edited:

.. code-block:: text

   endpoints 16447: 134 changed, 4888 restructured by synthesis and proved by the solver, 38 of them different
   registers added 64, removed 0, with a changed input 132
   clock gates with a changed input 2, output ports changed 0
   cells copied 322, old nets taken 206, 1345 of them tried by the solver

That is ``u_link_in.live`` (64), ``u_cfg.ack_rdata`` (32),
``u_regs.apb_prdata`` (32), ``req_toggle``, ``waiting``, ``apb_pready``,
``apb_pslverr`` and the enables of ``u_request_gate`` and
``u_response_gate``, which is the list that came with the patched netlist.
The read-back of ``ack_rdata`` now takes one AO221 a bit behind the
release's multiplexer (177 gates before).

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Note
   * - new flops
     - 64
     - SDFHx1, RTL names kept, on group 3
   * - gates copied from the patched netlist
     - 319
     - D multiplexers and write decode, live mask, read-back, APB decode
       (322 in the edit plan; the placement repair took out 3)
   * - placement repair buffers
     - 131
     - on the new write decode and read-back nets, before routing
   * - routed repair cells
     - 9
     - setup on the routed layout
   * - removed
     - 142
     - 120 gates, 20 hold buffers and 2 repair buffers of the old cones
   * - resized clock cells
     - 5
     - drivers of touched leaves, listed in the frozen table
   * - moved
     - 0
     - every old cell locked in placement and repair

Sign-off counts 523 cells added, 142 removed, 5 resized, 0 moved and 1,278
nets rerouted (run ``r12-func``): 523 new nets, 142 removed, 237 old nets
whose pins changed and 376 neighbours whose wiring the router changed. The
plan, fixed after its review and before the first ECO run, sets the goals
at most 800 cells added and at most 1,500 nets rerouted; both are met.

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
1.1: ``build/link_disable/wires``), clock figures from ``make
link-disable-checks`` against the release's ``make check-clocks``, cell
figures from the cell check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - func setup SS / FF
     - 24.0 / 157.3
     - 23.8 / 157.2
   * - func hold SS / FF
     - 17.8 / 8.0
     - 17.8 / 7.6
   * - shift setup SS / FF
     - 607.8 / 833.8
     - 608.9 / 834.5
   * - shift hold SS / FF
     - 17.8 / 8.0
     - 17.8 / 7.6
   * - capture setup SS / FF
     - 70.8 / 685.2
     - 59.6 / 687.7
   * - capture hold SS / FF
     - 17.8 / 8.0
     - 14.7 / 6.7
   * - func core insertion SS / FF
     - 287.8 / 174.6
     - 293.8 / 180.3
   * - func core skew SS (5% OCV)
     - 53.2
     - 58.3
   * - shift skew of group 3, SS
     - 28.4
     - 37.8
   * - least stagger gap (FF, 2 to 3)
     - 225.6
     - 225.6
   * - hold buffers (share of cell area)
     - 4.43%
     - 4.36%
   * - SLVT share
     - 8.47%
     - 8.64%
   * - cells (cell check)
     - 37,262
     - 37,643
   * - utilization
     - 66.9%
     - 67.2%

Sign-off reads the layout alike in ``r12-func`` and the release's
``signoff-func8``:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 1.0
     - Release 1.1
   * - setup slack (worst mode and corner)
     - 20.8 ps
     - 20.2 ps
   * - hold slack (worst mode and corner)
     - 7.9 ps
     - 7.1 ps
   * - capture setup, SS
     - 87.0 ps
     - 76.3 ps
   * - power, func workload
     - 171.2 mW
     - 171.4 mW
   * - IR drop, func (VDD / VSS)
     - 2.20% / 1.99%
     - 2.20% / 1.99%
   * - wire length
     - 
     - 308,919 um
   * - router violations
     - 0
     - 0

Capture setup at SS falls from 87.0 to 76.3 ps on the group 3 scan enable,
which now also reaches the 64 new flops on the west edge of the group. This
is the path that bounds the stagger step (half a period less three steps).
Routing ends with no router violation. ``make link-disable-checks`` passes
(clock check in nine sessions, cell check, scan check), and the project's
own equivalence job proves the final netlist equal to the patched RTL
(``make link-disable-equiv``, 2 s). The scan protocol check passes with the
release 1.1 protocol file, whose scan_in and scan_out windows moved by 1 to
3 ps with this layout.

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

Third attempt on nets rerouted
------------------------------

The first layout (commit 34b2e4b) rerouted 2,077 nets: 568 new, 220
removed, 507 old nets with changed pins and 782 neighbours. Three causes
were read off it, and each got its own fix in this layout:

- The edit copied the whole read-back multiplexer of ``ack_rdata`` (177
  gates) and the APB decode cones, because synthesis had rebuilt them
  around the new words, and the copies took 441 old nets as inputs, mostly
  the 18 read-back registers' outputs. The RTL patch now keeps the
  release's read-back and decode whole as nets of their own and adds the new
  words behind them. The edit plan copies 322 gates and takes 206 old nets,
  and the sweep removes 142 cells instead of 220.
- Detailed routing and each repair round redo small pieces of wire (line
  ends, patches, access to pins) on nets across the die whose pins did not
  change: the route stage changed 432 of them and one repair round of nine
  cells another 295. The wiring stage (``flow/restore_wires.py``,
  ``flow/link_disable_wires.tcl``) gives each such neighbour its release
  wiring back where its pins, their cells' masters and their places are
  those of the release, checks the result with the router's rule check, and
  leaves the router's wiring on each net that a violation names, round by
  round until a round is clean. On this layout 657 neighbours were tried,
  eight rounds held 374, and 283 got their release wiring back with no
  violation. Timing in the stage's report is that of the repair stage to
  0.1 ps.
- 936 nets were changed at placement; now 746.

Partial sign-off runs (``--only frozen,goals``, some with ``routing``,
``equiv`` and ``rtl``) judged each layout of this attempt on its way:

.. list-table::
   :header-rows: 1

   * - Layout
     - Frozen
     - Nets rerouted
     - Note
   * - kept read-back, placement repair, old cells not yet locked around it
     - fail: 6 old cells moved by one site, and the except list still named
       the first layout's removed cells
     - 1,596
     - equiv and rtl passed
   * - old cells locked before the placement repair, except list renewed
     - pass
     - 1,560
     - goal still missed: the route stage changed 432 neighbours and one
       repair round of nine cells 295 more
   * - with the wiring stage
     - pass
     - 1,278
     - routing passed; the layout of record

A trial that gave the routed repair ``-skip_layers`` (no rerouting of late
long nets on faster layers) changed no wire and was taken back: the
neighbours come from the router's clean-up of line ends and pin access, not
from layer moves.

Two things failed on the way and were mended before the layout above:

- With only the read-back gates behind the release's multiplexer, the
  gates started at the mean of their pins, half-way to the new flops 80 to
  100 um away, and the release's read path then crossed that distance twice
  (-187.6 ps at SS after repair). A new gate whose only load is a rewired
  pin of an old cell now starts beside that cell, so the release path keeps
  its short wire and the long wire starts at the new flops.
- The write decode to the new flops and the read-back from them then
  fanned out over 80 to 100 um unbuffered (-435 ps on the placement
  estimate), and the routed repair could not mend it (-346 ps, every round
  undone). The placement stage now buffers and sizes the new nets on the
  placement estimate, with every old cell and every net without a new cell
  held (131 buffers), before global routing. In its first run that repair
  moved six old cells by one site; old cells are now locked before it as
  well as around legalization, and sign-off counts 0 moved.

Open
----

- The clock check before routing, on the release extraction with the global
  route's estimate for the 746 changed nets, reads a func core skew of
  61.5 ps at SS against the limit of 60 ps (row ``eco_placed_clock_check``
  of ``signoff/pending``). The routed check reads 58.3 ps and passes.

Picture and worst paths
-----------------------

.. figure:: eco_link_disable.png

   The release 1.1 layout by unit, with the 523 cells that the change added
   in black (``make link-disable-picture``): the new flops on the west edge
   of group 3 beside the split unit, the read-back and decode cones in the
   configuration unit, and the repair buffers along the long nets.

``worst_paths_1.1.txt`` gives the worst paths of the release 1.1 layout,
timed as sign-off times them, with the parasitics of ``r12-func`` (``make
worst-paths PATHS_DEF=build/link_disable/final/mcp_top.final.def
PATHS_RUN=build/lead/r12-func PATHS_OUT=runs/worst_paths_1.1.txt``).

Sign-off of the layout
----------------------

With the patched bench in place, the hand-off views of release 1.1 committed
in ``views/1.1`` and the configuration's goals as the plan sets them, the
whole runs ``r12-func`` and ``r12-shift`` (``--record``, working tree at
commit 7168c03) gave SIGNOFF PASS:

::

  PASS  frozen       7 of 7 items passed, 116 s
          note: placement: frozen.except allows 142 changes
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS mcp_top_eco-func: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS mcp_top_eco-shift: 30 passed; not applicable: antenna, levels, faults, record

Their figures: setup +20.2 ps func, +609.2 ps shift and +76.3 ps capture at
SS, hold +7.1 ps at FF in every mode, IR 2.20% / 1.99% in func at 171.4 mW
and 0.19% / 0.17% in shift at 14.3 mW, coverage 99.8% of lines and 99.5% of
branches, mutants 30 of 30 and 20 of 20 with the bench wrapper (29 and 19 by
the testbench alone), frozen 7 of 7, rebuilt 8 of 8, goals 6 of 6 (cells
moved 0, added 523, nets rerouted 1,278).

The first layout's runs ``r11-func`` and ``r11-shift`` (commit 6a84d7f)
passed 29 checks each and failed only the goal on nets rerouted (2,077).
