Release 3.0 speed grade
=======================

Release 3.0 runs release 2.0's function on a 625 ps core clock at SS. This
record gives the placed trial of release 2.0's source at 625 ps, each fix
that followed with what it gained, what was tried and dropped, and the
figures of the release 3.0 layout. Slack by class comes from
``flow/slack_classes.tcl`` (func at SS, one corner a session, worst path of
each class and failing endpoints by class and unit); the routed figures of
the experiments are the ECO stage's summary, which times three modes at two
corners in one session.

Trial
-----

``make release3-trial`` at 0a787e5: release 2.0's RTL (``rtl2/``) at
625 ps, release 2.0's flow settings with the scan chain start at the equal
share, scan flops, clock gates, 5% OCV and uncertainty, through the clock
tree stage and its repair. Release 2.0's own layout at 690 ps is read the
same way beside it.

.. list-table::
   :header-rows: 1

   * - Class
     - 690 ps, release 2.0, clock tree stage (ps)
     - 625 ps, trial, placed (ps)
     - 625 ps, trial, clock tree stage (ps)
   * - L1, register to register
     - +29.3
     - +66.3
     - +43.1
   * - L1, from a reachability SRAM
     - +37.9
     - +53.4
     - +30.5
   * - L1, from a usage SRAM
     - +353.9
     - +319.1
     - +280.3
   * - L2
     - +3.5
     - +16.4
     - +5.2
   * - L3
     - +16.8
     - +40.3
     - +22.3
   * - SRAM write data
     - +76.9
     - +127.1
     - +77.2
   * - SRAM write mask
     - +71.6
     - +52.0
     - +85.7
   * - SRAM write address
     - +116.8
     - +132.9
     - +64.5
   * - SRAM write enable
     - +116.3
     - +142.4
     - +74.4
   * - SRAM read address
     - +132.5
     - +127.9
     - +105.7
   * - SRAM read enable
     - +71.9
     - +84.4
     - +92.2
   * - North edge
     - +65.3
     - +83.1
     - -4.2
   * - West edge in
     - +19.2
     - +19.4
     - -1.9
   * - West edge out
     - +134.2
     - +43.9
     - +91.1
   * - East edge in (``cp_ready``)
     - +27.5
     - -9.3
     - -29.1
   * - East edge out
     - +74.6
     - +36.6
     - +51.8
   * - Scan inputs (690 ps bound)
     - +425.5
     - +490.8
     - +550.1

Failing endpoints after the clock tree stage: 27, all at the edges (11 in
``u_split`` behind ``cp_ready``, 15 north edge registers in ``u_link_in``,
one header path in ``u_ingress``). The stage repairs to 5 ps, so the
register classes read near that margin whatever their depth. The first
trial's scan chains came out 395 to 416 flops, 5.3% apart, from stagger
groups of 1,660 and 1,582 flops, and stopped the placement stage; every
group's first chain now starts at its equal share of the flops (release
3.0 only), which gave 408 to 409.

The worst ``cp_ready`` path ended at the enable of ``u_split.u_out_gate``,
an ICGx8DC with 52 ps of setup whose clock came at 154 ps, high in the tree
above 600 registers, against 308 ps for the registers. The worst north path
ran through the port buffer and four hold buffers (124 ps at SS) into
``deq_edge[18]``, whose clock came 37 ps later than the reference register
at FF and earlier at SS: its branch is mostly wire, which scales less with
the corner than cells do.

Fixes and their gains
---------------------

Each run below is the flow with the named source and settings in a build
folder of its own (``make final BUILD=... RTL_LIST=... FLOW_SETTINGS=...``
with release 3.0's constraints); the committed flow holds the kept fixes.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Clock tree stage, worst (ps)
     - Routed, worst setup / hold at FF (ps)
     - Kept
   * - trial
     - release 2.0's RTL and settings
     - -21.5
     - not routed
     - 
   * - B1
     - gates of the header and ``cp_data`` registers opened on enables that
       do not wait for a port, the ports' load terms as data enables; north
       edge registers placed at their pins
     - -25.7 (387 endpoints in ``u_split``)
     - not routed
     - yes
   * - B2
     - instead of B1's enables, 20 output gates and 6 header gates of about
       30 registers each, and the fill class compare split by step
     - -30.4
     - -28.5 / +8.7
     - no
   * - C
     - B1, and synthesis times the port budgets on a virtual clock with
       55 ps of setup uncertainty, at high effort
     - -1.1
     - +8.5 / +2.0
     - yes
   * - D
     - C with no hold margin before routing
     - -1.2
     - +7.0 / +5.9
     - no
   * - E
     - C with the north edge's hold left to the routed repair
     - +1.4
     - +12.0 / +1.6
     - yes
   * - F
     - E with a second routed repair for hold at 20 ps of setup margin
     - 
     - +12.0 / +1.6
     - no
   * - G
     - E with the north edge chains balanced by threshold voltage
     - 
     - +18.7 / +1.6
     - yes
   * - release 3.0
     - G with release 3.0's RTL (bypass replay split, cool mask, init copies)
     - +4.4
     - +24.4 / +1.4
     - 

What each change did:

- B1 moved ``cp_ready`` from the gate enable to 600 data enables, whose
  fan-out synthesis had built for area: 387 split endpoints failed at the
  clock tree stage.
- B2 brought each gate's clock nearer the leaves (204 ps against 154 ps),
  but the gates kept 50 ps to 85 ps of setup: after routing the 20 output
  gates read -17 to -28.5 ps, ``active_pending`` -27 ps, the north edge
  -22 ps and L2 -20 ps. The split fill compare gave nothing on the fill
  path (-23 ps) for 3,000 more cells. Dropped.
- C was the largest gain. Synthesis counts port delays on a real clock from
  its source, so before the tree every input had gained the tree's depth
  and the edge logic was built for area; its latest path is now
  ``cp_ready`` to ``cp_data`` (``FLOW-046``). The clock tree stage went from
  -30.4 ps to -1.1 ps, and the routed layout from -28.5 ps to +8.5 ps,
  every class but the north edge at +14.1 ps or better.
- D cut hold buffers from 2,128 to 1,826 and moved nothing on the north
  edge. Dropped.
- E: before routing the estimate put the north edge clocks later at FF
  than the routed wires, and most north registers carried about 15 ps of
  hold over at FF that cost about 30 ps of setup at SS. Leaving their hold
  to the routed repair lifted the edge from +7.6 ps to +12.0 ps, and left
  five registers at 1.6 ps to 2.0 ps of hold with about 33 ps of setup.
- F: the router's round check undid both rounds of the second hold repair
  ("what it won weighs less than what it lost"). Dropped.
- G: five threshold voltage swaps on the north chains took the edge from
  +12.0 ps to +22.0 ps. The registers short of hold had only RVT buffers
  left, so their hold did not move.
- Release 3.0's RTL: L2 loses the replay of the two older entries and L1
  takes it beside the usage read, which has time to spare; the live and
  hot masks become one cool mask; the init copies serve each lane's SRAM
  pins. With the edge fixes the layout read +24.4 ps after the routed
  repair, which aims at 25 ps, and needed no swap.

Also tried and not kept: a hold cell (the smallest SLVT buffer) in front of
each north register short of hold, with the chain balanced again (19
registers). The flow's session of three modes and two corners read those
registers' setup about 7 ps and their hold about 6 ps lower than the
sign-off timer, which times one mode and corner a session and read +7.5 ps
of hold at FF on the layout without it.

First whole runs
----------------

The first release 3.0 layout (DEF 86ebb2b0c76b) passed every item of both
whole sign-off runs (``r30-func``, ``r30-shift``, 29 passed each) but one:

::

  FAIL  clocks       38 of 39 items passed, 2666 s
          fail port_skew/func/SS/clk: 0.032846 ns (at most 0.03125), scan_lockup_chain8_0/CLK at 0.3024, mean 0.2695; 3 of 980 port registers over

Sign-off holds every register on a port path within 5% of the period of
the mean clock arrival, 31.25 ps at 625 ps against 34.5 ps at 690 ps. The
lockup latches on the scan inputs count among them. The clock trim pads a
latch leaf with the first pad cell (BUFx2 LVT, about 20 ps at SS) while it
has 18 ps of room below the end of the trim window, which puts the latches
at the window's end, about 30 ps over the mean. Their figures otherwise
met every target: setup +25.7 ps at SS (north edge), hold +7.5 ps at FF,
151.4 mW in the functional workload and 14.29 mW in shift.

Two settings were tried, each for release 3.0 alone:

- 26 ps of room for a latch pad: the latches took no last pad, and group
  0's skew in shift read 64.1 ps on the routed layout (DEF 0f17364d816f),
  over 60 ps. Dropped.
- the SLVT twin of the pad cell for latch leaves (about 13 ps at SS), with
  18 ps of room as before. Kept.

Release 3.0 layout
------------------

``make release3`` at 47d4d06 and later (final DEF sha256 b0eecddce551): the
SLVT latch pads, and 40 north registers took a hold cell in the ECO stage
(``Edge balance, after 40 hold cells: 40 registers, 46 threshold voltage
swaps, worst setup 25.0 ps, worst hold 7.6 ps``). Slack by class on the
routed layouts, func at SS, the layout tool's extraction, one corner a
session, with release 2.0's layout at 690 ps beside it:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 2.0 at 690 ps (ps)
     - Release 3.0 at 625 ps (ps)
   * - L1, register to register
     - +50.0
     - +35.7
   * - L1, from a reachability SRAM
     - +51.8
     - +37.3
   * - L1, from a usage SRAM
     - +356.9
     - +76.1
   * - L2
     - +27.8
     - +25.2
   * - L3
     - +39.5
     - +38.8
   * - SRAM write data
     - +53.3
     - +66.2
   * - SRAM write mask
     - +74.3
     - +102.2
   * - SRAM write address
     - +94.4
     - +41.6
   * - SRAM write enable
     - +118.9
     - +38.2
   * - SRAM read address
     - +81.9
     - +96.5
   * - SRAM read enable
     - +84.2
     - +81.2
   * - North edge
     - +44.9
     - +31.6
   * - West edge in
     - +33.1
     - +25.4
   * - West edge out
     - +142.9
     - +32.1
   * - East edge in
     - +38.2
     - +26.9
   * - East edge out
     - +80.8
     - +38.8
   * - Scan inputs (690 ps bound)
     - +29.0
     - +59.6
   * - Register to register, all
     - +27.8
     - +24.2

Density: 65% of the core after placement, 67% after the clock tree stage
and 68% after the ECO stage (release 2.0: 65%, 67%), and the global route
had no overflow; the density was read at each stage before routing, and no
upsizing by hand was needed.

The usage read into L1 now carries the replay of two entries and keeps
+76.1 ps (+356.9 ps on release 2.0 at 690 ps). The init paths into the SRAM write
address and enable start at the lane copies. The worst register path is the
fill counter update with its class compare, which no fix changed.

Sign-off
--------

The whole runs ``r31-func`` and ``r31-shift`` of this layout give SIGNOFF
PASS with 30 checks each (``signoff.rst``), and the worst paths with their
parasitics (``worst_paths_3.0.txt``, ``make release3-worst-paths``) read:

::

  setup                      func    SS     21.3 ps  hdr_valid (clk) -> u_ingress.bitmap[68]$_DFFE_PP_/D (clk)
  setup register to register func    SS     31.4 ps  u_split.active_pending[8]$_DFFE_PP_/QN (clk) -> u_split.cp_data[557]$_DFFE_PP_/D (clk)
  setup from SRAM            func    SS     39.9 ps  g_lane[0].u_lane.g_bank[0].u_reach.u_ram/rdata_out[21] (clk) -> g_lane[0].u_lane.l1_candidates[37]$_DFF_P_/D (clk)
  setup north edge           func    SS     25.9 ps  link_deq[7] (clk) -> u_link_in.deq_edge[7]$_DFF_P_/D (clk)
  setup east edge in         func    SS     25.5 ps  cp_ready (clk) -> u_split.cp_data[556]$_DFFE_PP_/D (clk)
  hold                       func    FF      7.3 ps  g_lane[0].u_lane.pick_link[2]$_DFF_P_/QN (clk) -> g_lane[0].u_lane.pick_link[3]$_DFF_P_/SI (clk)
  hold north edge            func    FF      8.9 ps  link_deq[58] (clk) -> u_link_in.deq_edge[58]$_DFF_P_/D (clk)

Every class meets the 20 ps of setup and 5 ps of hold kept, with 1.3 ps to
spare on the header inputs. Power is 151.7 mW func and 14.40 mW shift, the
drop 1.93% / 1.96% in func.

Not done or not checked:

- The layout flow times three modes at two corners in one session and reads
  the north edge about 6 ps (hold) and 7 ps (setup) lower than the sign-off
  timer; the edge balance and its hold cells steer by the flow's reading.
- Upsizing and SLVT were left to the routed repair; no run raised them by
  hand. SLVT rose from 10.3% on the first layout to 16.5% on this one, where
  the repair worked on the header inputs.
- L2 was not given the write-side copy of the pick register that would keep
  the usage SRAM's hold buffers off its path; it reads +25.2 ps routed and
  did not limit.
- The fill counter update with its class compare (+24.2 ps routed in the
  layout tool, +29.5 ps on the first layout at sign-off) is the worst
  register path and was not changed; splitting its compare by step gave
  nothing on a trial.

Quick sign-off runs
-------------------

``signoff run signoff/mcp_top_r3.toml -D workload=func --only ...`` between
layouts, each deciding the next step:

.. list-table::
   :header-rows: 1

   * - Run
     - Layout (DEF)
     - Items
     - Result
     - Decided
   * - ``r3q-func``
     - 86ebb2b0c76b
     - slack, electrical
     - pass; setup +25.7 ps at SS, hold +7.5 ps at FF (north edge)
     - no hold cells on that layout, since the flow's session read the
       north hold 6 ps low
   * - ``r3q2-func``
     - 0f17364d816f (26 ps latch room)
     - slack
     - pass; the project's clock check failed group 0's shift skew
       (64.1 ps)
     - the SLVT latch pad instead of more room
   * - ``r3q3-func``
     - 2ee0a02972ee (SLVT latch pads)
     - slack
     - pass; setup +21.3 ps, hold +4.9 ps at FF on ``link_live[46]``,
       under the 5 ps kept
     - the hold cells of the ECO stage (layout of record)
   * - ``r3q4-func``
     - b0eecddce551
     - slack
     - pass; setup +21.3 ps, hold +7.3 ps at FF in every mode
     - the whole runs ``r31-*``

The ``clocks`` item of these runs had not finished when they were stopped,
so the port registers' window was first read in the whole runs.
