Mortirolo-MCP plan
==================

Mortirolo-MCP is the multicast pruning unit of a fabric element. It takes a
header, picks one output link for every present destination group, merges the
groups that picked the same link and sends one copy per link. The fabric
element carries four instances, each serving 64 output links. We harden it
flat in ASAP7 as one level, ``mcp_top``, at 690 ps (SS, 0.63 V, 100 C). The
ports, registers and ordering rules are in :doc:`interface`; this note is the
specification of how the block does it, with its floorplan and clocking.

Sizing
------

The sizing parameter ``LANES`` is 8, the top of the accepted range of 4 to 8.
At 8 lanes a header passes each lane as two half-cells (groups 0 to 7, then 8
to 15), so a header can start every second cycle: 725 Mcells/s at 1.45 GHz with
up to eight copies a cell. At 4 lanes a cell takes four cycles. Lane ``l``
serves the groups with ``g mod LANES = l``. The RTL also elaborates at
``LANES = 4``, where each lane owns two SRAMs of each kind; the block always has
16 SRAMs.

Each lane owns one reachability SRAM and one usage SRAM (fakeregfile_128x64,
one read and one write port, 8.36 x 33.6 um). Row ``{s, g div LANES}`` of lane
``g mod LANES`` holds global group ``G = 16s + g``. 1,024 groups by 64 links
fill eight SRAMs of each kind.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Unit
     - Module
     - Function
   * - ingress
     - ``mcp_ingress``
     - header register, credit check, half-cell issue, row addresses, start
       offsets, cell context queue (bitmap and handle) to the split unit
   * - link input
     - ``mcp_link_in``
     - registers ``link_live`` and ``link_deq`` at the north edge and repeats
       them to the lanes and counters
   * - fill counters
     - ``mcp_fill``
     - 64 pending counters, fill classes, hot-link mask
   * - group lane
     - ``mcp_lane`` (x ``LANES``)
     - reachability AND live, load filter, usage filter with bypass, hash
       picker, usage write-back
   * - split
     - ``mcp_split``
     - copy queue, link equality matrix, merge, four copies a beat
   * - register file
     - ``mcp_regs``, ``mcp_cfg``
     - APB slave and handshake (APB side); configuration, reachability writes,
       status counters (core side)
   * - init
     - ``mcp_init``
     - clears all 16 SRAMs after a core reset, and the usage SRAMs on a usage
       clear
   * - clocking
     - ``mcp_clocking``
     - stagger delay line, group clock muxes, per-group scan enable registers,
       reset synchronizers

Kit cells stay behind wrappers: ``mcp_sram_2p`` (one SRAM),
``mcp_clock_gate`` (ICG), ``mcp_sync`` (two-flop synchronizer),
``mcp_clock_mux`` and ``mcp_delay_line``. Registers use synchronous resets,
because no ASAP7 scan flop has an asynchronous reset.

Pipeline
--------

Cycle 0 is the header handshake. Cycles are those of half-cell 0; half-cell 1
trails by one cycle in the lanes.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Cycle
     - Stage
     - Work
   * - 0
     - handshake
     - ``hdr_valid`` and ``hdr_ready`` high
   * - 1
     - ingress
     - header register drives the row address, buffered, to all 16 SRAMs,
       which capture it at the end of the cycle; group fields and start offsets
       go to lane-side registers at the same edge
   * - 2
     - L1
     - SRAM read data; candidates = reach AND live; load filter; register
   * - 3
     - L2
     - usage filter with bypass; register
   * - 4
     - L3
     - two find-first searches (links at or above the start offset, and all
       links); the first wins if it finds one; pick registered
   * - 5
     - write
     - usage SRAM written at the end of the cycle (half-cell 1: cycle 6)
   * - 6
     - split 1
     - picks of both half-cells registered at the split input (copy queue)
   * - 7
     - split 2
     - link equality matrix and first-occurrence flags for 16 groups
   * - 8
     - split 3
     - select the next four first-occurrence groups, merge their sub-bitmaps
   * - 9
     - output
     - ``cp_valid`` and ``cp_data`` from the output register

Header to first copy is 9 cycles against a budget of 12. The lanes never
stall.

Credit loop. The ingress issues a header only when the copy queue has room for
it and for every header already issued and not yet popped. A queue entry is
taken when the header is accepted (its context is written in cycle 1) and
freed when its last beat moves. For a header of two beats accepted in cycle
``c`` the last beat moves in cycle ``c+10``, ``credit_return`` is high in
``c+11`` and the ingress can raise ``hdr_ready`` again for ``c+12``, so an
entry is held for 12 cycles. At one header every two cycles that needs six
entries, which is the queue depth, with no margin: a further register stage
anywhere in the loop needs a seventh entry. Back-pressure from ``cp_ready``
stops headers at ``hdr_ready`` and nothing in between.

Pick rule
---------

Per present group: candidates are reach AND live; the load filter removes hot
links unless that leaves none; the usage filter removes links already in the
group's usage row unless that leaves none, and then the usage row restarts
from the new pick alone; the pick is the first remaining link at or after the
start offset. The offset of group ``g`` is bits [5:0] of the flow hash rotated
right by ``2g``, so each group of a flow starts at its own place, and the
usage filter spreads the cells of a group over its links. A group with no candidate is
dropped and counted. :doc:`interface` gives the exact rule.

Fill loop
---------

A link's counter rises by one for each header that sends it a copy and falls
by one for each ``link_deq`` strobe. Counters are 8 bits and saturate at 0 and
255, and a rise and a fall at the same event time cancel. Counting is per
half-cell: half-cell 0 raises the links it picked, and half-cell 1 raises only
those that half-cell 0 of the same header did not, so a header raises each link
once.

A pick registered at the end of cycle ``t`` is counted in the hot mask that
every L1 uses from cycle ``t+4`` on. The path has three register stages: pick
codes to the counters (end of ``t+1``), counter update with the class compare
done on the new value (end of ``t+2``), and the hot mask repeated to the lanes
(end of ``t+3``). A dequeue strobe in cycle ``d`` is registered at the north
edge at the end of ``d`` and repeated to the counters at the end of ``d+1``,
so it meets the picks registered at the end of ``d`` in the same update.

Half-cell ``h`` of a header accepted in cycle ``c`` registers its picks at the
end of ``c+4+h``, and they reach the hot mask of cycle ``c+8+h``. At full rate
half-cell ``h`` of header N+3 is the first to see the picks of half-cell ``h``
of header N, and half-cell 1 of N+3 sees all of N. The requirement that a
cell's load filter sees the previous cell's picks within four cycles is met as
this four-cycle loop latency (pick register to load filter), which is the
shortest that three register stages and the lane-to-centre distance allow.

Usage read-modify-write
-----------------------

The usage SRAM is written at the end of cycle 5, one cycle after the pick
(half-cell 1: cycle 6). A later header on the same row that captures its read
address at the end of cycle 5 or earlier reads a row without this write: at
full rate header N+1 reads before the write and header N+2 reads at the write
edge, where the SRAM returns old data. Each lane therefore keeps its usage
writes of the last three cycles, with their rows, and applies every matching one
over the read data in L2, oldest first, so that the newest wins. An entry holds
the link, the restart flag and the row, not a whole row: the usage SRAM is
written with its bit mask, so a pick without restart sets one bit and a restart
or a clear writes the whole row. Row matches are made one cycle early, in L1,
on the registers that become the entries. A half-cell in L2 in cycle ``k`` needs every write whose
pick was registered at the end of ``k-3``, ``k-2`` or ``k-1``; earlier writes
are already in the row that it read. Since the two half-cells of a lane use
different rows, at most two of the three entries can match one half-cell,
which are the "last two writes per half-cell". A usage clear invalidates all
entries.

Live mask
---------

``link_live`` is registered at the north edge and repeated once to the lanes,
so a value present in cycle ``d`` is used by L1 from cycle ``d+2`` on.

Split and copies
----------------

The copy queue takes both half-cells' picks (link and valid for 16 groups) at
the end of cycle 6 and the matching bitmap and handle from the ingress context
queue. The split unit compares the links of all 16 groups, flags the first
group of each distinct link, and sends four flagged groups a beat in group
order, each with the OR of the bitmap bytes of every group that picked its
link. It never mixes two headers in a beat, so a header of up to eight copies
takes two beats, which matches the two-cycle header rate.

Usage clear and init
--------------------

After a core reset ``mcp_init`` writes zeros to the 128 rows of all 16 SRAMs,
one row a cycle in parallel, and only then is ``hdr_ready`` raised. A usage
clear stops issue, waits until the last issued header has written its usage
rows, clears the 128 rows of the eight usage SRAMs, invalidates the bypass
entries and reopens. Reachability is never cleared by it.

Resets
------

``rst_n`` and ``apb_rst_n`` are asynchronous at the pins and synchronized by
two flops in each domain that they affect; every register then resets
synchronously. ``hdr_ready`` and ``cp_valid`` are ANDed with the raw ``rst_n``
pin and ``apb_pready`` with the raw ``apb_rst_n`` pin, so that no port accepts
a transfer during the synchronizer delay. These gates are bounded by
``set_max_delay`` of one core period (for ``apb_pready`` up to the gate's
input, since its 2.2 ns output budget is longer than the bound). Either reset clears both sides of the
APB to core handshake: the core's edge detector follows the synchronized
request level while the APB reset is seen, and the APB side follows the
acknowledge level while the core reset is seen, so a reset never creates a
request or an acknowledge. The minimum reset length (20 ns) covers a two-flop
synchronizer of the slower clock, one cycle to clear the handshake and one
cycle of margin.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clock at the registers
   * - func
     - 0
     - 0
     - ``clk`` (690 ps) for the core, ``apb_clk`` (5 ns) for the APB side
   * - shift
     - 1
     - 1
     - ``scan_clk`` (4 ns), group ``g`` delayed by ``g`` stagger steps
   * - capture
     - 1
     - 0
     - ``scan_clk`` (4 ns), no stagger, APB side included

``clk`` and ``scan_clk`` enter at the southwest corner. ``mcp_clocking`` sits
there and holds a delay line on ``scan_clk`` (taps 0 to 3) and one clock mux
per stagger group, which selects ``clk`` in func, tap ``g`` in shift and tap 0
in capture. The APB clock mux selects ``apb_clk`` in func and, in test, the
clock of the stagger group whose region holds the APB side; its tree is built
to that group's insertion. Every group tree starts at its mux and carries both
clocks. Group 0 and the APB side take tap 0 in shift and capture alike, so
their muxes take the tap on one input, selected by ``scan_mode``, with the
capture inputs tied low. With the tap on two inputs that switch together the
timer read the mux 21 ps apart between its late and early delay, which put
the APB side 7.9 ps over the shift skew target of group 0.

The skew targets are read with 5% OCV, and the group trees share only the
path ahead of their muxes, so in the timer's early view each sink arrives
about 16% before its late arrival and the late arrivals of all group trees
may spread over about 20 ps at SS. The clock tree stage therefore builds the
trees, joins the SRAM clocks with their registers' arrival, builds the APB
tree to group 0's insertion, and then trims every tree to a window of 16 ps
at SS: early leaves get a small buffer or a smaller driver, late branches
SLVT cells. The lockup latches take one pad at most, since the sign-off
command holds them to the mean arrival of the port registers. After
routing, late branches take SLVT cells once more on the extracted wires
(``runs/clock_trim.rst``).

Each SRAM clock gate (ICGx8DC, about 57 ps into the two 25 fF clock pins)
joins the tree at the net that brings the SRAM clock closest to the lower
third of the register window, with lateness weighted ten times, because the
trim can pad an early SRAM clock but cannot make a late one earlier. With
the gate at ICGx5 (85 ps) and aimed at the middle, the SRAM clocks formed a
late tail after routing, and the func core skew read 60.5 to 70.4 ps at SS.

``scan_en`` is registered for each group on the falling edge of that group's
tap and ANDed with ``scan_mode``; the result drives the group's scan-enable
pins, its clock-gate test enables and its mux select, so each group sees a
change of ``scan_en`` at its own next rising edge and its mux switches while
both inputs are low. These registers are not on a chain.

Each stagger step is sized so that the latest arrival in group ``g`` and the
earliest in group ``g+1`` are at least 200 ps apart at FF, read with 5% OCV
and the path to tap ``g``, which both share, credited back. A step is two
SLVT inverters and nine HB4xp67 hold buffers, about 290 ps at FF and 540 ps
at SS. Eight buffers gave 275 ps, and the gap with OCV then read 192.9 ps at
FF. The step cannot grow much further: group 3's enable nets settle in half a
period less three steps (below), which left 37 ps of capture setup at SS with
nine at the ECO stage, and 60 ps in the sign-off run of the final layout.

The shift to capture switch. After the last shift edge the group enables fall
at each group's own falling tap edge, and the capture edge is tap 0's next
rising edge for every group. Group ``g``'s enable nets therefore have half a
period minus ``g`` steps plus its insertion to settle, and data launched by
group ``g``'s last shift edge has a period less ``g`` steps. Both are timed in
the capture constraints: paths launched by group ``g`` are limited to 4 ns
less its stagger, and the enable nets are timed from tap ``g``'s falling edge
to tap 0's capture edge.

Scan
----

Every flop is a scan flop. The flow swaps flops after the floorplan and
stitches 16 chains by placement after global placement, four starting in each
stagger group, balanced within 5% of the longest. Stagger groups are four
placement regions of equal flop count, west to east; each clock-gating
cluster joins the group whose region holds its centre. Clusters with a
register that drives an output port through buffers alone keep their RTL
group, since the test constraints time each port against the group of its
side: the 600 ``cp_data`` registers stay in group 3. A chain that runs out
of its group continues in the next through a DLLx1 lockup latch clocked by the
sending group. The SRAM clocks are stopped and their enables held low
whenever ``scan_mode`` is 1, in shift and capture, so their pins are cut in
both test modes. A group scan enable would not do, since its register holds
its start value at the first ``scan_clk`` edge, and with it the annotated
shift runs failed 143 timing checks at SS and 207 at FF on that edge. Logic
behind the SRAM read data therefore sees constant data in capture. In shift the constraints cut functional D and clock-gate enable pins,
because the ASAP7 scan flops carry unconditioned D arcs and those paths are
not sampled while ``scan_en`` is high; scan-in, lockup and enable paths stay
timed.

RTL freeze
----------

The RTL was frozen at commit f97fa09, which set nine buffers a delay step. Its
outline is a die of 135.810 x 113.670 um (15,437.5 um2) with a core of
133.650 x 111.510 um. A later change to the RTL needs a reason from a report
or a failing test, and is named with that reason in its commit. Commit e609715
changed it for two failing checks: the SRAM clocks stop on ``scan_mode``
(first-edge timing checks of the annotated shift runs), and tap 0 enters the
group 0 and APB muxes once (shift skew of group 0).

Floorplan
---------

The outline is 1.2 wide to 1 high, sized at the first synthesis for 62%
utilization counting standard cells after scan insertion and the macros, and
frozen since (a core of 133.650 x 111.510 um): the floorplan takes the frozen
size and only reports the size that 62% would give. Data flows west to east.

The requirements estimate about 80,000 placed cells. The measured size is
about 35,000 placed cells at 8 lanes, the top of the allowed range: 36,000 or
so after the ECO stage of the final layout (``README.md`` gives the figure
and its run). Nothing is padded to reach the estimate and nothing was cut.

The first synthesis at ``LANES = 8`` gives 30,093 cells, 6,484 of them flops
(23,490 and 5,405 at ``LANES = 4``). After the scan swap the standard cells
cover 4,716 um2 and the sixteen SRAMs 4,494 um2, so 62% needs a core of
14,890 um2, which at 1.2:1 is 133.5 x 111.5 um inside a 1.08 um margin (a die
of 135.7 x 113.7 um). A row of four lane pairs with 3 um left at each end then
leaves 15.2 um for each channel rather than the 18 um first planned, and the
channel rows, 13.2 um long inside the 1 um macro halos, get their taps from
the flow. The port strips are 5.4 um deep.

- The SRAMs stand in two rows of eight, north and south, each a port strip
  away from its edge. Lanes below ``LANES/2`` use the north row. A lane's two
  SRAMs face each other with their pins across a channel of about 15 um,
  which holds the lane's logic and the SRAM hold buffers. Neighbouring lanes
  stand back to back. Macros stay R0 or MY because their pins are horizontal
  M4 shapes on a vertical edge.
- The ingress sits at the west end of the middle band, the split unit at the
  east end, and the fill counters in the centre between all eight lanes.
  ``mcp_link_in`` lines the north port strip and ``mcp_regs`` the south one.
- ``mcp_clocking`` is placed at the southwest corner beside the clock ports.
- Taps are placed in every channel row by the flow, and macro halos are set
  by the flow.

The picture below is the final layout built by ``make gds``, drawn by ``make
layout-picture``. The standard cells are coloured by the unit in their
instance name. Synthesis flattens the hierarchy and names most gates without
a unit, so each of these takes the unit of most of the cells that it drives
or loads, and the borders between units are therefore approximate. The
clock tree, port, hold and repair buffers stay grey, and the power grid is
left out.

.. figure:: layout_units.png
   :width: 100%

   The final layout built by ``make gds``, with the sixteen SRAMs, the
   standard cells by unit, the five clock muxes and the signal pins of each
   edge (``make layout-picture``).

Signals route on M1 to M7. M8 and M9 carry only power: VDD and VSS bumps
alternate on a 50 um grid centred on the die, each a 16 um square pad on M9
modelled as supply pins over the straps under it. The static drop limit is 3%
at 1.25 times each workload's power, that is 2.4% at the workload's own power.
SRAMs count 1.5 mW each in func and 0.2 mW in shift.

The grid has the M1 and M2 rails, 0.12 um M5 and 0.288 um M6 stripes at a
2.7 um pitch, 0.544 um M7 stripes at 5.4 um, and 2.0 um M8 and M9 straps at
6.0 um, so that each rail covers 33% of M8 and of M9. The bump grid keeps every
bump whose centre lies over the core, which is 3 x 3 on this die (five VDD and
four VSS). The outer rows overhang the die by about 1 um and keep only the
strap pins under them. At the floorplan we spread 60 mW of logic evenly over
the taps, add 1.5 mW for each SRAM, scale the load by 1.25 and solve with the
bump pins as the only sources. The drop is then 2.1% on VDD and 2.5% on VSS,
against 3%. This is an estimate from a uniform load, and the workloads give
the sign-off figure.

The rows on an SRAM's pin side end at its halo and hold its clock gate, which
alone draws about 40 uW in func, since it drives the SRAM's clock pins every
cycle. Beside the reach SRAMs the nearest M5 pair lay 2.3 um inside those
rows, so their ends were fed from one side, and the functional drop peaked at
2.39% on VDD and 2.06% on VSS at two such clock gates (signoff-func7). The
floorplan now finds each SRAM's pin side and places one more M5 pair at the
row end where the nearest pair lies more than a micron inside. The first
power run with those pairs read 2.20% (run ir-func1 of ``runs/README.rst``).

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Core clock
     - 690 ps at SS, setup uncertainty 25 ps, hold 8 ps, 5% OCV
   * - Headers (west)
     - 300 ps in and out
   * - Link state (north)
     - 380 ps in
   * - Copies (east)
     - 310 ps out, 310 ps in for ``cp_ready``
   * - APB (south)
     - 2.2 ns each way on 5 ns
   * - Scan ports
     - 1.0 ns each way against the ``scan_clk`` pin, in shift
   * - Core insertion
     - at most 380 ps, skew at most 60 ps; each stagger group 60 ps in shift
   * - Stagger
     - at least 200 ps between groups at every corner
   * - Hold buffers
     - under 7% of cell area
   * - SLVT
     - at most 28% of cells
   * - Static IR drop
     - 2.4% of the supply per rail at each workload's own power

Change after release 1.0: link disable
--------------------------------------

Software must be able to take a link out of service, for maintenance or
after a link error that the link layer does not show on ``link_live``,
without a reset and without rewriting reachability rows. Release 1.0 stays
frozen and ``make gds`` keeps rebuilding its database. The change is made as
a functional ECO on that routed database and ships as release 1.1. The RTL,
reference model and testbench changes are patches in ``eco/`` that make
applies to a copy of the sources.

Function
~~~~~~~~

Two core-side registers are added at the next free offsets,
``LINK_DISABLE_LO`` (0x040, links 31 to 0) and ``LINK_DISABLE_HI`` (0x044,
links 63 to 32). They are read and write, reset to 0 by the core reset like
``FILL_THRESH``, and kept through an APB reset alone. A set bit removes its
link from the live mask in effect, so step 1 of picking becomes reach AND
live AND NOT disable. Nothing else changes:

- a disabled link's counter still falls on its dequeue strobes, and its fill
  class still reads
- a present group whose candidates are all disabled is dropped and counted in
  ``DROP_COUNT``
- picks made before the change still send their copies and raise their
  counters
- ports, pins, outline, SRAMs and clocks are those of release 1.0

The interface states the effect against the APB transfer, because the core
cycle in which a write is taken lies behind the request synchronizer and is
not fixed at the ports. A header accepted after the write's ``apb_pready``
sees the change in both half-cells, one accepted before the write's setup
phase does not, and for one accepted during the transfer the outcome is free
for each half-cell.

Logic
~~~~~

The disable bits are registers of ``mcp_cfg``, written through the existing
request and acknowledge toggle. A write taken in core cycle ``t`` loads the
register at the end of ``t+1``, like the other configuration registers. The
inverted bits are ANDed into the live mask inside ``mcp_link_in``, after the
north-edge register and ahead of the repeat register that feeds the lanes,
which takes the new mask at the end of ``t+2``. The first cycle of effect is
therefore ``t+3``. The cycle ``t`` is not visible at the ports, so this is an
assertion inside the design in the RTL simulation (the wrapper around the
testbench), and the port-level testbench checks the rule of the interface. The north input path, the
worst setup path of release 1.0, gains no logic. The read-back joins the
core-side read multiplexer, and the APB side's address decode in
``mcp_regs`` accepts the two offsets as core-side words, which changes the
cones of the request toggle, the wait state, ``apb_pready`` and
``apb_pslverr``.

The registers take their write enable as a multiplexer on D. A clock gate
hung from a leaf of the trimmed tree would arrive about one gate delay (57 to
91 ps at SS) after the other sinks and break the 60 ps skew. We expect about
64 flops and 180 to 260 gates of new function (D multiplexers and reset,
the 64 AND-NOT gates, the decode and the new read terms). The ECO copies
the whole fan-in cone of every changed register, so the core-side read
multiplexer behind ``ack_rdata`` (about 160 to 175 gates at twelve readable
words) and the APB side's decode cones (20 to 40 gates) are copied too,
although most of their function is unchanged.

After the first ECO run (2,077 nets rerouted against the goal below), the
RTL patch keeps the release's read multiplexer and core-side decode whole,
as nets of their own with the ``keep`` attribute, and ORs the new words and
offsets on behind them. The function is the same; the copied cones then
stop at those nets, which the release layout already holds, and the
read-back costs one gate a bit.

ECO stage
~~~~~~~~~

The patched RTL is synthesized with the release script. The ECO stage starts
from the release 1.0 final database and:

- copies the fan-in cones of the new and changed registers into the
  database (register names match between the netlists, gate and net names do
  not) and sweeps the gates left dead
- places the new cells legally while every old cell stays locked, the new
  flops inside the chosen group's region
- hangs each new flop's clock pin on an ungated leaf of that group's tree,
  no more than the leaf's driver can carry, resizing that driver in place
  where the sinks need it
- stitches them into that group's four chains, 16 to each
- starts a new gate whose only load is a rewired pin of an old cell beside
  that cell, and buffers and sizes the new nets on the placement estimate
  with every old cell and net held, before global routing
- routes the changed nets incrementally, and repairs setup and hold with
  buffers and with sizes of new cells only (old data cells are not
  resized), aiming at the release margins of 25 ps setup and 6 ps hold
  slack beyond the constraints' uncertainties (25 ps and 8 ps)
- gives each net whose pins did not change, but whose wires the router
  moved, its release wiring back wherever the router's rule check stays
  clean, and times the result
- runs the clock check again on the routed and extracted ECO

Release 1.0 has chains of 394 to 414 flops and groups of 1,578 to 1,655.
Sixty-four flops added to the largest group would give a spread of 8.2%, so
the flops go to the group with the fewest flops, group 3 (1,578), 16 to
each of its chains. The link input unit lies in the regions of groups 0 to
2, but 64 more flops in any of them would put the groups 7.8% (group 0),
8.2% (group 1) or 5.1% (group 2) apart. In group 3 the new flops sit at the
west edge of its region, 35 to 100 um from the registers that they read and
feed, which costs wire and some capture setup on group 3's scan enable.
Group 3 is mostly gated (the split unit), and only seven of its leaves are
driven by a plain tree buffer, so five of those take up to 18 flops each on
a driver resized in place, and two take two each. While a chain of 394 flops stays
in another group, no chain may exceed 414 flops, so a chain takes at most 18
new flops. The stagger gap of release 1.0 is 225.6 ps at FF with OCV; sinks
added to group ``g`` delay its late arrivals and eat the gap to group
``g+1``, which the clock check on the placed ECO must show above 200 ps. The scan check (chains and
groups within 5%) and the clock check (insertion, core skew, group skew and
stagger gap at every corner and mode) run on the placed ECO before routing.
Adding sinks to a leaf moves its other sinks too, so every path through a
touched clock net is timed again, and a clock cell on a touched leaf may be
resized.

The ECO has its own sign-off configuration with the same locked limits. Its
frozen table against the release 1.0 final layout keeps ports, pins, pin
order and outline, and placement and clock tree except for the cells and
sinks that the ECO adds or removes and any clock cell that it resizes on a
touched leaf, each with its reason. Its goals on the frozen figures follow
from the estimate above:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
   * - ``cells_moved``
     - 0
     - every old cell is locked
   * - ``cells_added``
     - at most 800
     - 64 flops, up to 260 gates of new function, up to 215 gates of copied
       cones, about 130 repair buffers, and 130 cells of margin
   * - ``nets_rerouted``
     - at most 1,500
     - about 670 nets driven by the new cells, the held write data and
       strobe nets that gain loads, about 16 clock leaf nets, up to 64 chain
       nets, the group's scan enable and reset nets, and neighbours that the
       router moves

Equivalence compares the ECO netlist with the synthesized patched RTL and
with the patched RTL itself. Every target of release 1.0 is measured again on
the ECO layout, in all three modes, with the shift simulation through every
chain.

Release 2.0: power recovery on the SRAM clocks
----------------------------------------------

Release 1.1 draws 171.4 mW in the functional workload at TT (run
``r12-func``), and 150.9 mW of it is the SRAMs: 124.8 mW of Liberty internal
power, almost all of it on their clock pins, 2.2 mW of leakage and data pin
power, and the 24.0 mW that the specification adds (1.5 mW an SRAM). Each
macro has a read clock pin and a write clock pin, each taking 1.345 pJ on a
rising and on a falling edge, which is 3.9 mW a pin at 1.45 GHz. One clock
gate per macro, enabled by read OR write, drives both pins, so all 32 pins
toggle in every cycle of the workload. In the workload window the eight
reachability SRAMs are read every cycle and never written, and the eight
usage SRAMs are read and written every cycle. Gating each write clock on
its own write enable saves 8 x 3.9 = 31 mW.

Release 2.0 is a whole new layout with the function, ports, pins, pin
order, outline, SRAMs, clocks and registers of release 1.1. Release 1.0 and
1.1 stay as they are and keep rebuilding their final DEFs exactly.

Function and RTL
~~~~~~~~~~~~~~~~

The RTL of release 2.0 is a source tree of its own (``rtl2/``), with the
link disable registers of release 1.1 folded into ``mcp_cfg``, ``mcp_regs``,
``mcp_link_in`` and ``mcp_top`` as ordinary RTL. The read-back and the
core-side decode are written whole again, without the kept nets that the
release 1.1 patch needed for its ECO. The sign-off testbench is release
1.1's, as it stands, so the workload that sets the power is the same.

SRAM clocking
~~~~~~~~~~~~~

``mcp_sram_2p`` has two clock gates side by side:

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Drives
   * - ``u_read_gate``
     - ``read_enable & ~scan_mode``
     - ``rclk``
   * - ``u_write_gate``
     - ``write_enable & ~scan_mode``
     - ``wclk``

Both clocks stop in shift and capture from any register state, as before.
The macro's ``ren_in`` and ``wen_in`` are the same two enables. The two
pins of one macro can now arrive a few ps apart, and the design must not
depend on their order: a read and a write of one row at the same edge may
return the old or the new row. The usage path already reapplies every
matching write of the last three cycles over the read data, oldest first,
so either answer gives the same row. A reachability read during a software
write may take the old or the new row, whole, as the interface allows. An
own testbench run with a macro model that returns the new row shows this.

Clock tree
~~~~~~~~~~

The clock stage keeps release 1.0's rule with one join net per macro. Both
gates of a macro are taken off the tree while it is built, moved beside the
macro's clock pins outside the halo, and joined to one ungated leaf net
chosen for the later of the two SRAM clocks: the net whose arrival plus gate
delay comes closest to a target in the lower third of the register window,
lateness weighted ten times, because routing leaves SRAM clocks up to 15 ps
later than the clock stage estimates. Each gate is ``ICGx8DC``, the cell of
release 1.0, and is never sized down for its smaller load, so the read path
out of the SRAM keeps its margin. Where the trim finds the pair early, one
pad buffer goes ahead of both gates, so they stay on one net. The 32 extra
gate loads sit where 16 sat before.

The 64 link disable flops are placed, grouped and stitched by the ordinary
flow. The floorplan, SRAM places and power grid come from the same scripts
as release 1.0, and the signal pins are copied from release 1.0's final DEF.
Where release 2.0 needs a shared flow script to act differently, the change
takes effect only under its settings (``flow/release2.tcl``):

- the SRAM gates join and are trimmed per macro (``flow/cts.tcl``,
  ``flow/clock_trim.tcl``)
- the signal pins are read from release 1.0's final DEF
  (``flow/floorplan.tcl``, ``flow/pins_from_def.tcl``)
- the port register trace of the stagger grouping passes the reset gates
  on ``hdr_ready``, ``cp_valid`` and ``apb_pready`` (``flow/stagger.tcl``),
  since the first layout put ``u_split.cp_valid[3]`` in group 2 and missed
  shift hold by 355 ps against group 3's port clock
- latch leaves may take more than one pad, a late SLVT leaf takes a larger
  buffer, and the trim runs up to ten passes (``flow/clock_trim.tcl``)

A latch leaf takes a further pad only while it lies at least 18 ps below
the end of the trim window, so its pads end inside the window. Both gates
have their test enable tied low.

Release 2.0 is the current release: ``make signoff`` builds and signs it
off, and the earlier releases on request. On its layout we run both whole
sign-off workloads on its own activity (function, coverage, mutants,
crossings, timing in every mode and corner, power and IR), the clock check
on the placed layout with its tree and on the routed layout at every corner
and mode, a check that each macro's two gates are ``ICGx8DC`` side by side
on one net on both layouts, the cell and scan checks, the shift simulation through every chain
with unit delays and the annotated matrix at SS and FF, the scan protocol
windows, the four-state reset check, the views, and both equivalence jobs.
The final DEFs of release 1.0 and 1.1 are compared with their checksums.

Equivalence
~~~~~~~~~~~

The final netlist is proved equal to the release 2.0 RTL as for the other
releases. The release 2.0 RTL is proved equal to the release 1.1 RTL with
the SRAMs as black boxes, on every output and every macro input. The 32
clock pins differ by design, since release 1.1 clocks the read pin during
writes and init sweeps and the write pin during reads. In the release 1.1
side of that proof each clock pin is therefore driven by a copy of its gate
enabled by the macro's own ``ren_in`` or ``wen_in``, so that the same proof
shows each release 2.0 gate's enable equal to its macro's read or write
enable. Each job must fail on a copy with one gate's enable cut.

Power budget
~~~~~~~~~~~~

By class, functional workload at TT, from the sign-off power of ``r12-func``
(release 1.1), the expected saving, and the sign-off power of ``r22-func``
(release 2.0, layout of f3b90bc, ``make power-classes``; the first release
2.0 layout, e6bd9a7, read 141.0 mW in ``r21-func``). The SRAM clock pins are the macros'
Liberty internal power, almost all of which is on those pins.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1 (mW)
     - Release 2.0, expected (mW)
     - Release 2.0, measured (mW)
   * - SRAM clock pins
     - 124.8
     - 93.6
     - 93.5
   * - SRAM leakage and data pins
     - 2.2
     - 2.2
     - 2.2
   * - SRAMs, added by the specification
     - 24.0
     - 24.0
     - 24.0
   * - Clock tree
     - 5.7
     - 6.0
     - 6.0
   * - Registers
     - 9.2
     - 9.2
     - 9.2
   * - Other logic
     - 5.6
     - 5.6
     - 5.7
   * - Total
     - 171.4
     - 140.6
     - 140.6

At SS, TT and FF the project's corner power script gives the figures of
:doc:`power`, section "Release 2.0". The 16 more gates add about 0.3 mW to the clock tree. The goal is at most
145 mW in the functional workload, and the shift power may rise no more than
2% above release 1.1's 14.3 mW, since both clocks stop in shift already.
Sign-off takes each SRAM's Liberty power plus the specification's 1.5 mW,
so a reachability SRAM falls from about 9.4 to 5.5 mW (41%) and a usage
SRAM stays at 9.4 mW. The drop of release 1.1 (2.20% VDD, 1.99% VSS) peaks
at reachability SRAMs of the south row, so we expect about 1.8% and 1.6%,
with the usage SRAMs and their two gates as the next peak. These figures are
estimates, and every figure that touches the SRAMs rests on their
typical-only views. The measured ones are in the run record of the power
recovery.

Budgets and risks
~~~~~~~~~~~~~~~~~

Every target and margin of release 1.1 is kept: setup at least +20 ps at SS
and hold at least +5 ps at FF in every mode, core skew and skew within each
stagger group at most 60 ps on the placed and the routed layout, stagger gap
at least 200 ps, insertion at most 380 ps, hold buffers under 7% and SLVT at
most 28%. The skew and hold targets see two sinks per macro where there was
one net. Release 2.0 has its own sign-off configuration with the same
locked limits, a frozen table against release 1.0's final DEF that keeps
ports, pins, pin order and outline, and its power goals.

Release 3.0: a 1.6 GHz speed grade
----------------------------------

Release 3.0 is the fast bin of the block: the core clock at 625 ps at SS
(0.63 V, 100 C), with the same 5% OCV and the same uncertainty (25 ps setup,
8 ps hold). At two cycles a cell that is 800 Mcells/s, against 725 Mcells/s
at 690 ps. The function, ports, pins, pin order, outline, SRAMs and the two
clock gates per SRAM are release 2.0's, cycle for cycle at every port, so
the chip can take release 3.0 in release 2.0's place. Releases 1.0, 1.1 and
2.0 stay as they are, rebuild their final DEFs exactly and keep their limits.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Release 2.0 (ps)
     - Release 3.0 (ps)
   * - ``clk``
     - 690
     - 625
   * - ``scan_clk``
     - 4,000
     - 4,000
   * - ``apb_clk``
     - 5,000
     - 5,000

The port budgets are the chip's flight times and the neighbours' delays,
which do not shrink with this block's clock, so they stay in picoseconds
(:doc:`interface`, section "Speed grades"). What is left of the period
after the budget and the 25 ps setup uncertainty:

.. list-table::
   :header-rows: 1

   * - Edge
     - Budget (ps)
     - Left at 690 ps
     - Left at 625 ps
   * - West, headers in and ``hdr_ready`` out
     - 300
     - 365
     - 300
   * - North, link state in
     - 380
     - 285
     - 220
   * - East, copies out and ``cp_ready`` in
     - 310
     - 355
     - 290
   * - South, APB
     - 2,200
     - 2,775
     - 2,775

The clock targets stay in picoseconds: insertion at most 380 ps, core skew
and skew within each stagger group at most 60 ps, stagger gap at least
200 ps. The crossing and reset bounds follow the core period. The scan
inputs keep their 690 ps bound in the functional mode, because nothing
samples them while ``scan_en`` is low, and the chain heads of stagger
groups 1 to 3 need their shift hold buffers on that path, which a 625 ps
bound would forbid. The speed grade has limits of its own beside release
1.x's, which only release 3.0's sign-off configuration includes, so the
older releases keep 690 ps.

Constraints. The core period is one variable of the functional
constraints, ``core_period`` (690 ps unless set), and the crossing and reset
bounds follow it. Release 3.0's constraints set it to 625 ps and read
release 2.0's. The older releases' constraints keep their effect.

Placed trial
~~~~~~~~~~~~

The release 2.0 RTL was placed and given its clock tree at 625 ps with
release 2.0's flow settings, scan flops, clock gates, OCV and uncertainty
(``make release3-trial`` at 0a787e5, before any change to the RTL). The
slack of each class, func at SS after the clock tree stage's repair, with
release 2.0's own layout at 690 ps beside it (the layout tool's estimate
from placement, ``flow/slack_classes.tcl``):

.. list-table::
   :header-rows: 1

   * - Class
     - 690 ps, release 2.0 (ps)
     - 625 ps, trial (ps)
   * - L1, register to register
     - +29.3
     - +43.1
   * - L1, from a reachability SRAM
     - +37.9
     - +30.5
   * - L1, from a usage SRAM
     - +353.9
     - +280.3
   * - L2
     - +3.5
     - +5.2
   * - L3
     - +16.8
     - +22.3
   * - SRAM write data
     - +76.9
     - +77.2
   * - SRAM write address
     - +116.8
     - +64.5
   * - SRAM write enable
     - +116.3
     - +74.4
   * - SRAM read address and enable
     - +71.9
     - +92.2
   * - North edge (``link_live``, ``link_deq``)
     - +65.3
     - -4.2
   * - West edge in (``hdr_valid``, ``hdr_data``)
     - +19.2
     - -1.9
   * - East edge in (``cp_ready``)
     - +27.5
     - -29.1
   * - East edge out (``cp_*``)
     - +74.6
     - +51.8
   * - Scan inputs (690 ps bound)
     - +425.5
     - +550.1

The clock tree stage repairs to 5 ps of setup, so the register classes
read near that margin whatever their depth, and the edges read what the
repair could not mend. The trial failed 27 endpoints, all at the edges:
11 in the split unit behind ``cp_ready``, 15 north edge registers and one
header path. The lane stages were 4 ps to 27 ps under their 690 ps slack
after repair, with L2 the tightest. The routed layout of such a trial read
-28.5 ps (release 2.0's RTL with the first edge fixes), with the north edge
registers at -22 ps, the split unit's ``cp_ready`` paths at -28 ps and L2
at -20 ps.

Fixes
~~~~~

No register stage is added or removed anywhere: the credit loop (six queue
entries, no margin), the fill loop (four cycles from pick to hot mask) and
the usage bypass window (three cycles) take exactly release 2.0's stages.
Each fix is judged at placement with the clock tree, and on the routed
layout, and entered with what it gained in the run record of the speed
grade.

- Synthesis. Synthesis counts the port delays on a real clock from its
  source, so before the tree every input gained the depth of the tree and
  the edge logic was built for area. Release 3.0's synthesis constraints
  put the port budgets on a virtual copy of the core clock, whose edge is
  the registers' edge, and raise the setup uncertainty from 25 ps to 55 ps
  on every path, which stands for the 5% OCV that ideal clocks do not show
  (late and early derates on about 300 ps of insertion, less the common
  part). Synthesis runs at high effort. Sign-off and the layout stages read
  the functional constraints unchanged. Gained: the clock tree stage of a
  trial went from -30.4 ps to -1.1 ps, and its routed layout from -28.5 ps
  to +8.5 ps, every class but the north edge at +14.1 ps or better.
- Header and output registers. In release 2.0 the 182 header registers are
  clocked by a gate enabled by ``accept = hdr_valid & hdr_ready``, and the
  600 ``cp_data`` registers by a gate enabled by
  ``out_load = beat_go | out_moves | rst``, where
  ``beat_go = beat_ready & out_free``, ``out_moves = cp_valid[0] & cp_ready``
  and ``out_free = ~cp_valid[0] | cp_ready``. Both enables wait for a port,
  and the gates take their clock high in the tree with a setup of 50 ps to
  85 ps at SS. In release 3.0 the header gate is enabled by the internal
  ``hdr_ready`` register (not the port, which is ANDed with the raw
  ``rst_n`` pin) and the registers load when ``hdr_valid`` is high, and the
  output gate is enabled by ``beat_ready | cp_valid[0] | rst``, a superset of
  ``out_load``, and the registers load when ``out_load`` is high. Every
  register therefore takes release 2.0's value in every cycle, including
  ``cp_data`` clearing when the last beat leaves. Gained: the gate enable
  paths (-29.1 ps at the trial's clock tree stage) are gone; with the
  synthesis fix the east and west inputs read +25.5 ps and +21.3 ps on the
  release 3.0 layout at sign-off's parasitics.
- Lane stages. The usage SRAM's read has about 280 ps to spare in L1. A
  half-cell in L2 in cycle ``k`` needs the writes whose picks were registered
  at the ends of ``k-3``, ``k-2`` and ``k-1``. In release 3.0 L1, in cycle
  ``k-1``, applies the first two over the read data, oldest first: the pick
  registered at the end of ``k-3`` (then in the history register) and that of
  ``k-2`` (then in the pick register), each matched on its row in the same
  cycle and dropped by ``bypass_flush``. L2 applies only the pick registered
  at the end of ``k-1``, over them, as before. A restart still replaces the
  whole row. The SRAM read is not moved into a bare register, which would
  only load L2 further. Gained: L2's worst path no longer starts at the
  third entry's history register; routed, L2 reads +25.2 ps at 625 ps
  against +27.8 ps on release 2.0 at 690 ps, and the usage read into L1
  keeps +76.1 ps.
- Masks. The fill unit repeats ``cool = live & ~hot`` to the lanes instead
  of ``hot``, formed at the same edge from the value that the live register
  takes and the class 3 flags (``hot`` counts as 0 in reset, as before). L1
  computes ``candidates = reach & live``, ``cool_candidates = reach & cool``
  and takes ``cool_candidates`` unless it is empty, which is release 2.0's
  load filter, since a hot or a dead link never enters either mask.
  Gained: L1 register to register reads +35.7 ps routed.
- Init fan-out. Every init register that reaches SRAM pins across the die,
  the usage clear flag (``clear_valid``), the reachability clear flag
  (``init_busy``) and the row counter (``clear_row``), gets a copy per lane
  (``*_lane``) with the same next-state logic and reset value, so a copy
  never differs from its original. Synthesis keeps every register
  (``set_register_policy keep``), so it does not join the copies again.
  Gained: the worst paths into the SRAM write pins start at a lane copy or a
  pick register and read +45.8 ps (enable) to +108.1 ps (mask) at sign-off's
  parasitics, where the trial's write address read +64.5 ps at its clock
  tree stage.
- North edge. ``link_live`` and ``link_deq`` are registered straight from
  the pins, so the logic has no lever. The registers are placed at their
  pins. At SS a register has 625 - 380 - 25 = 220 ps, less the setup time
  (about 18 ps) and the OCV between the budget's reference register and its
  own clock (about 45 ps), for its port buffer and hold buffers. At FF the
  same buffers must cover the minimum input delay of 0 ps, the 8 ps hold
  uncertainty, the hold time (about 6 ps) and the lateness of its own clock
  against the reference (up to 35 ps), and every picosecond of buffer delay
  at FF costs about 2.3 ps at SS. Before routing the estimate put these
  clocks later at FF than the routed wires do, so the north edge's hold is
  repaired on the routed layout alone, and its buffer chains then trade
  setup for hold by threshold voltage, which keeps every footprint and wire.
  Clock delay does not help here: a picosecond added before a register
  gives a picosecond of setup and costs about 0.7 ps of hold at FF, which
  buys back less than it costs. Registers whose chain is RVT throughout and
  whose hold stays short take one more SLVT buffer where their setup has
  room, and are balanced again. Gained, on the routed layouts of the
  trials: +7.6 ps to +12.0 ps from leaving the hold to the routed repair,
  +22.0 ps with the balance, and on release 3.0 +25.9 ps of setup with
  +8.9 ps of hold at FF at sign-off's parasitics.
- Scan chains. The trial's stagger groups came out 1,660 and 1,582 flops
  (4.7% apart, within 5%), which left chains 5.3% apart, so the first chain
  of each group starts at its equal share of all flops, and a large group's
  last flops run on into the next group's first chain through a lockup
  latch. Gained: chains of 408 to 409 flops.
- Lockup latches. Sign-off holds every register on a port path within 5% of
  the period of the mean arrival, 31.25 ps at 625 ps, and the lockup latches
  on the scan inputs count. With release 2.0's clock trim the latest latch
  read 32.8 ps over the mean; a latch leaf's pad is now the SLVT buffer
  (about 13 ps at SS against 20 ps). Gained: 22.8 ps over the mean, with
  group 0's shift skew at 56.4 ps.
- SLVT and upsizing only after these, within 28% SLVT, reading the density
  map before routing (66.5% in release 2.0). The routed repair did the rest:
  16.5% SLVT on the final layout, and no upsizing by hand.

Equivalence
~~~~~~~~~~~

The final netlist is proved equal to the release 3.0 RTL as for the other
releases. The release 3.0 RTL is proved equal to release 2.0's with the
SRAMs as black boxes, their read data the same free inputs in both, and
every output and every SRAM input pin compared, clock pins included. The
registers that match keep their names and are paired one to one; the lane
copies of the init registers, the cool mask register (moved across the AND
of live and hot), and ``l1_usage`` with the history register (the replay
moved into L1) are proved by a sequential proof from reset, with both
resets held for their synchronizers and the test controls held low. Each
proof must fail once on a broken copy. The raw reset gates on
``hdr_ready``, ``cp_valid`` and ``apb_pready`` are unchanged and lie
outside a proof from reset; the testbench's reset runs cover them.

Power budget
~~~~~~~~~~~~

Dynamic power rises with the clock, by 690/625 = 1.104. Of release 2.0's
140.6 mW in the functional workload at TT (``r22-func``), 24.0 mW is the
specification's fixed 1.5 mW an SRAM, which does not scale, so the rest
(116.6 mW) becomes about 128.7 mW and the total about 152.7 mW, with the
leakage of more SLVT cells on top. The goal is at most 171.4 mW, release
1.1's power at 1.45 GHz, at which the grid and the chip's supply were signed
off. A total under release 1.1's does not bound the drop at each macro,
though: a usage SRAM, read and written every cycle, rises from about 9.4 mW
to about 10.2 mW, and the usage SRAMs were the second peak of release 2.0's
drop (1.82% VDD, 1.81% VSS in ``r22-func``). We expect about 1.9% to 2.0%
against the 2.4% limit, at the usage SRAMs or the reachability SRAMs of the
south row, and sign-off's IR analysis on release 3.0's own activity gives
the measured peak. The shift workload runs the same scan clock and fill as
release 2.0 (14.27 mW in ``r22-shift``), and only leakage grows with the
extra SLVT cells, a few percent at most, so its goal is 15.0 mW. Both goals
are set in the release 3.0 configuration before its first whole run.

Budgets and risks
~~~~~~~~~~~~~~~~~

Every target and margin of release 2.0 is kept: setup at least +20 ps at SS
and hold at least +5 ps at FF in every mode, core skew and skew within each
stagger group at most 60 ps on the placed and the routed layout, stagger gap
at least 200 ps, insertion at most 380 ps, hold buffers under 7%, SLVT at
most 28%, chains and groups within 5%. The north edge is the main risk: its
inputs have no logic to restructure, and their hold buffers at FF cost about
twice their delay at SS. If three attempts miss a margin, the figure stands
in the pending list with what limits it. Release 3.0 has its own sign-off
configuration with the speed grade's limits, a frozen table against release
1.0's final DEF (ports, pins, pin order and outline) and its power goals.
Every check of release 2.0 carries over to release 3.0's layout: the two
gates per SRAM side by side, the clock check on the placed and the routed
layout at every corner and mode, the cell and scan checks, the shift
simulation with unit delays and the annotated matrix at SS and FF, the scan
protocol windows, the four-state reset check, the collision run, the views
and both equivalence jobs. The bench's throughput run counts cycles, so
800 Mcells/s follows from its two cycles a cell at 625 ps.
