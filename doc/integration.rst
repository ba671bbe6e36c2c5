Mortirolo-MCP integration notes
===============================

``mcp_top`` is the multicast pruning unit of the fabric element, and the chip
carries four copies of it, one for each group of 64 output links. Each copy is
a hard block in ASAP7, hardened flat with its 16 SRAMs, timed at 690 ps
(1.45 GHz) at SS, 0.63 V, 100 C, with full scan in 16 chains. These notes
give what the chip needs to place, connect, clock, reset and test a copy.
What the ports and registers do is specified in :doc:`interface`, and the
power grid, bumps and IR figures are in :doc:`power`.

Outline and edges
-----------------

The frozen outline is a die of 135.810 x 113.670 um (1.2 to 1, long side
east-west), with the core 1.08 um inside each edge. Data flows west to east:
headers enter on the west edge, link state on the north edge, copies leave on
the east edge, and the APB port, clocks, resets and scan ports are on the
south edge. Each bus stays on one edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Ports
     - Clock
     - Chip's share of the period
   * - west
     - headers
     - ``hdr_valid``, ``hdr_data``, ``hdr_ready``
     - ``clk``
     - 300 ps in, 300 ps out
   * - north
     - link state
     - ``link_live``, ``link_deq``
     - ``clk``
     - 380 ps in
   * - east
     - copies
     - ``cp_valid``, ``cp_data``, ``cp_ready``
     - ``clk``
     - 310 ps out, 310 ps in for ``cp_ready``
   * - south
     - APB
     - ``apb_*`` but ``apb_clk`` and ``apb_rst_n``
     - ``apb_clk`` (5 ns)
     - 2.2 ns in, 2.2 ns out
   * - south
     - scan, in shift
     - ``scan_in``, ``scan_en``, ``scan_out``
     - ``scan_clk`` (4 ns)
     - 1.0 ns in, 1.0 ns out, against the ``scan_clk`` pin
   * - south
     - clocks and resets
     - ``clk``, ``scan_clk``, ``rst_n``, ``apb_clk``, ``apb_rst_n``,
       ``scan_mode``
     - 
     - asynchronous or static

A budget is the share of the period that the chip may use outside the block,
counted from the mean arrival of the block's own clock at its port
registers, so the chip's launching and capturing clocks must be balanced to
the block's insertion delay (below). Inputs are driven in the constraints by
a ``BUFx4_ASAP7_75t_R`` and outputs carry 4 fF. Every minimum input delay is
0. The budgets by mode and the exceptions behind them are in
:doc:`constraints`.

The pins of the current final layout, read from its DEF:

.. include:: handoff/pins.rst

Layers and keep-outs
--------------------

Signals route on M1 to M7 inside the block. M8 and M9 carry only the block's
power straps, and the bumps sit on M9 over the block (see :doc:`power`). The
chip must not route or place anything over the die on any layer from M1 to
M9, and it reaches the block only at the edge pins: those on the west and
east edges are on M4 and M6, those on the north and south edges on M5 and M7.
The SRAMs stand in two rows of eight, a 5.4 um port strip away from the north
and south edges, and the clocking cells are fenced at the southwest corner
beside the clock pins.

The bump rows overhang the north and south edges by about 1 um, and the bump
grid is centred on the die, so copies must stand apart and a multiple of
50 um from one another where the chip's bump grid is continuous.

Clocks
------

``clk``, ``scan_clk`` and ``rst_n`` enter on the south edge within 12 um of
the southwest corner, where the chip's clock spine must deliver them.
``apb_clk`` enters further east on the same edge and is asynchronous to both.
The four group clock muxes and the APB clock mux sit in the fenced clocking
block at that corner, and every tree starts at its mux.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Used in
   * - ``clk``
     - 690 ps (625 ps in the 1.6 GHz speed grade, release 3.0)
     - functional mode, every core register and SRAM
   * - ``apb_clk``
     - 5 ns
     - functional mode, the APB side
   * - ``scan_clk``
     - 4 ns
     - shift and capture, every register

The insertion delay of ``clk`` to the port registers and SRAMs is about
290 ps at SS with the late derate of the constraints, and each tree stays
within a window of about 20 ps without derate. The chip should balance its
clock at the neighbouring blocks to that insertion, since the port budgets
count from it. In shift, stagger group ``g`` takes its edge ``g`` delay-line
steps after group 0, about 540 ps a step at SS and 300 ps at FF, and the
groups are at least 200 ps apart at every corner with 5% OCV. The clock
check of the current final layout reads as follows (insertion with the late
derate, arrivals without derate):

.. include:: handoff/clocks.rst

The APB side is counted in group 0 in shift. In capture every group and the
APB side take tap 0, with no stagger.

The constraints of each mode hold the clocks that it does not use at 0, and a
clock mux changes its select without a glitch only while its clocks are low,
so those clocks must be held low:

- In functional mode ``scan_clk`` and ``scan_mode`` must be held low, and
  ``scan_en`` and ``scan_in`` are ignored.
- In shift and capture ``clk`` and ``apb_clk`` must be held low.

In functional mode ``apb_clk`` may stop low while no APB transfer is open.

``scan_mode`` is static. A functional reset of both domains is needed after
test mode (:doc:`interface`, section "Modes").

The 1.6 GHz speed grade (release 3.0) has the same pins, pin order,
outline, modes and port budgets in picoseconds as release 2.0, so the chip
can take it in release 2.0's place with a 625 ps ``clk``. Its timing models
(``views/3.0``) are written at 625 ps. Its insertion delay is about 302 ps
at SS with the late derate, and the registers on port paths, the lockup
latches on the scan inputs among them, lie within 31.25 ps (5% of the
period) of the mean arrival at every corner. Its functional power stays
under release 1.1's 171.4 mW, at which the grid and the supply were signed
off (:doc:`power`, section "Release 3.0").

Resets
------

``rst_n`` resets the core and ``apb_rst_n`` the APB side. Both are active
low, asynchronous at the pins and synchronized inside by two flops in each
domain that they reach. No port accepts a transfer while the logic behind
it is in reset, because ``hdr_ready`` and ``cp_valid`` are gated by the raw
``rst_n`` pin and ``apb_pready`` by the raw ``apb_rst_n`` pin.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``rst_n``
     - 20 ns
   * - ``apb_rst_n``
     - 20 ns
   * - both together
     - 20 ns

After ``rst_n`` rises the core clears all 16 SRAMs before it raises
``hdr_ready``, and software polls ``STATUS`` until core ready is 1. The
effect of each reset alone and the cycle counts are given in
:doc:`interface`, section "Resets". In shift the tester must hold both
resets high, as the shift constraints assume.

``rst_n`` zeroes the 64 pending counters, but copies sent before the reset
can still wait in the link queues, and their ``link_deq`` strobes then lower
the counters of later picks (down to 0), so links read cooler than they are
until those copies drain. The chip should flush its link queues with a core
reset, or else accept the low reading until they drain.

Registers
---------

Each copy has its own APB slave with a 4 KB window (12-bit byte address,
word aligned), so the chip gives each copy its own ``apb_psel``. The
register map is in :doc:`interface`, section "Registers". ``ID`` reads the
same value in all four copies.

Hand-off views
--------------

``make views`` builds the views that the chip reads from the final layout.
The abstract and the timing models are committed in ``views/``, and the
sign-off command compares them with a fresh build. The other views are built
into ``build/views/`` and not committed:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - LEF abstract: size, signal pins on their edges and layers, obstructions
       over M1 to M7, the M8 and M9 straps and the bumps
     - ``views/mcp_top.lef``
   * - Liberty timing models, func at SS, TT and FF
     - ``views/mcp_top_func_{ss,tt,ff}.lib``
   * - Liberty timing models, shift and capture at SS and FF
     - ``views/mcp_top_{shift,capture}_{ss,ff}.lib``
   * - Constraints of each mode at SS, TT and FF, as plain SDC
     - ``build/views/constraints/mcp_top.{func,shift,capture}.{ss,tt,ff}.sdc``
   * - Chain description, and a summary of it in tables
     - ``build/views/mcp_top.chains.json``, ``build/views/mcp_top.chains.txt``
   * - Final netlist, SPEF at each corner, GDS, DEF
     - ``build/views/mcp_top.{v,ss.spef,tt.spef,ff.spef,gds,def}``

Each model is written in a session with one corner, from a copy of its
mode's constraints whose driving cell leaves out the clock ports, so its
arcs hold no port driver delay on the clock. The func copy bounds
``apb_rst_n`` at the reset input of the ``apb_pready`` gate alone, so that
``apb_pready`` keeps its arcs from ``apb_clk``. The setup and hold arcs
include the 5% derate and the clock-to-output arcs are nominal, so the top
must not derate the setup and hold arcs again, and must time the models
with propagated clocks, since the models carry the clock tree's delay.
``make check-views-liberty`` holds every port's setup, hold and
clock-to-output within 2 ps or 2% of the block's own timing of the final
layout, and ``make check-views-lef`` holds the abstract to the final DEF.

Release 1.1
~~~~~~~~~~~

Release 1.1 (link disable) keeps the outline, pins, pin order, SRAMs and
clocks of release 1.0, and adds two core-side registers at 0x040 and 0x044
(:doc:`interface`, section "Registers"). Its layout is an ECO of release
1.0's, so its views are its own. ``make link-disable-views`` builds them
into ``build/link_disable/views/`` in the same form as above, and its
abstract and timing models are committed in ``views/1.1/``, which its
sign-off configuration compares with a fresh build. The abstract is
identical to release 1.0's, and the models differ by the new sinks and the
repaired paths. ``make link-disable-check-views`` holds the
release 1.1 views to its own layout as the checks below do for release
1.0. The scan protocol of release 1.1 is ``doc/scan_protocol_1.1.json``.

Release 2.0
~~~~~~~~~~~

Release 2.0 is the current release. It has release 1.1's function,
registers, outline, pins, pin order, SRAMs and clocks, so a chip can take it
in place of release 1.x, and its sign-off configuration compares its ports,
pins, pin order and outline with release 1.0's final DEF. Each SRAM's read
and write clock now has a gate of its own, which takes the functional power
from 171.4 to about 141 mW (:doc:`power`). The layout is new, so its clock
arrivals, port timing and views are its own: ``make release2-views`` builds
them into ``build/release2/views/``, the abstract and timing models are
committed in ``views/2.0/``, and ``make release2-check-views`` holds them to
the layout. The scan protocol of release 2.0 is
``doc/scan_protocol_2.0.json``; its scan port windows moved by up to 58 ps
from release 1.1's.

Constraints
~~~~~~~~~~~

The constraints in ``constraints/`` look up the reference register of each
port budget while they are read, through procedures that they source from
the sign-off command (:doc:`constraints`), so they cannot be read outside
this project. The hand-off SDC is written by the timer instead, after it
has read a mode's constraints on the final layout with the SPEF of one
corner, and the budgets then name their reference register with
``-reference_pin``. The register nearest the mean clock arrival is not the
same at every corner, so each mode has one file for each corner, and a file
must be used at its own corner with the SPEF of the views.

The written constraints are tidied without a change of meaning. Port lines
that differ only in their port are joined, whole buses are written as
``name[*]``, and a list that equals ``all_inputs``, ``all_outputs`` or
``all_registers`` in the timer is written as that query. The files are in
ps and fF (``set_units``). The shift files keep the explicit list of the
functional D pins and clock gate enables that shift does not time, about
6,600 pins. The reasons for every exception are in :doc:`constraints`.

``make check-views-sdc`` times each hand-off file and the constraints of its
mode in sessions of their own, one corner each, on the DEF and SPEF of the
views. It fails unless every endpoint has the same worst setup and hold
slack from both, to 0.001 ps, and unless the hand-off files hold SDC
commands and object queries alone.

The reference register is found by the timer that reads the constraints,
with the parasitics that it has read. ``make views`` writes the files in
the layout tool's timer with the SPEF of the views, and there they give the
project's timing exactly. The open timer that sign-off runs picks other
registers of nearly the same arrival, and so do the parasitics of a whole
sign-off run. With ``VIEWS_TIMER_CMD='$(OPENROAD_CMD)'`` and
``VIEWS_SPEF_IN`` set to the SPEF of a whole sign-off run, in a views folder
of its own (``VIEWS_DIR``), ``make check-views-sdc`` writes and checks
files that name the registers of that sign-off run. The figures of both are
in the run record "Hand-off SDC of the final layout".

The Liberty models are written from the model copies of the constraints
described above, not from the hand-off files, since those keep the driving
cell on the clock ports and the full ``apb_rst_n`` bound on the
``apb_pready`` gate.

Chain description
~~~~~~~~~~~~~~~~~

``build/views/mcp_top.chains.json`` is the chain description that the
stitch step of ``make place`` writes, and ``make views`` hands it over only
after the scan check has held it to the final netlist. It gives for each of
the 16 chains its scan input and output port, its length, its cells in
order, the stagger group of each segment, each lockup latch with its group
and place, and the flops off the chains. Its fields are listed in
:doc:`scan`, section "Chain description". ``mcp_top.chains.txt`` beside it
gives the stagger groups, the chains with their lockup latches and the flops
off the chains in tables. The IR maps and figures of both workloads are in
:doc:`power`.

Test
----

The tester loads 16 chains through ``scan_in`` and unloads them through
``scan_out`` at 250 MHz, with ``scan_mode`` high and ``scan_en`` high for
shift and low for the capture edge, by the test protocol of :doc:`scan`,
section "Test protocol", which ``doc/scan_protocol.json`` gives in a form
that the shift simulation reads. Shift and capture, the stagger groups and
the lockup latches are described in :doc:`plan`, section "Scan".

Scan does not reach every part of the block. The SRAMs are stopped whenever
``scan_mode`` is 1: their clocks do not run and their read and write enables
are held low, so in test their read data keep the value of the last
functional read and nothing written to them is seen. The counts below are
read from the final netlist and the chain description by
``scripts/scan_reach.py``:

.. include:: handoff/scan_reach.rst

In plain terms:

- The 16 SRAMs are not tested by scan. The block has no memory BIST, and APB
  gives no read-back of the SRAM rows, so their test is the chip's (for
  example functional traffic after reachability writes).
- No cell is fed by SRAM read data alone, but every read data bit reaches
  at least one cell input, and 512 of those inputs are flop D pins. In test
  they hold the last functional read, which pattern generation must take as
  unknown, so the paths from the SRAM read ports are not covered.
- The cells whose only loads are SRAM inputs (address, write data and mask
  buffers, the SRAM hold buffers, the SRAM clock gates and their clock
  buffers) are never observed in test.
- The four scan-enable registers and the synchronizer first stages are on no
  chain. The first stages are observed through the second stages in capture,
  but cannot be loaded.
- The lockup latches hold no state of their own. They are covered only by
  the chain flush, which fails if one is stuck.
- The port buffers of ``clk`` and ``apb_clk`` ahead of the clock muxes never
  switch in test, so they and the mux inputs that they drive are not
  covered.

Known limits
------------

- The SRAM has typical timing and power views only. The constraints derate
  its delays by 10% rather than 5%, and every figure that rests on the SRAM
  (timing at its pins, power, IR drop) is an estimate.
- The sign-off power adds 1.5 mW to each SRAM's own Liberty power in the
  functional workload and 0.2 mW in shift. The Liberty power alone is about
  five times the specification's 1.5 mW, so the power and IR figures
  overstate the SRAMs (:doc:`power`).
- ``scan_clk`` must be held low in functional mode, and ``clk`` and
  ``apb_clk`` low while ``scan_mode`` is 1.
- ``signoff/pending`` holds a row for the test-mode mutants that the
  testbench alone does not catch (two in releases 1.0 and 1.1, three in
  release 2.0). The bench wrapper catches them, but it counts in the
  sign-off mutant check only outside a release. Release 2.0's core skew in
  func and its group 0 skew in shift read 56.6 and 57.0 ps at SS with 5%
  OCV against the project's 60 ps, and release 3.0's 55.7 and 56.4 ps; the
  clock latencies that the timing models give already include them. The
  known weaknesses are listed in the README.
