Scan
====

Every flop of ``mcp_top`` is a scan flop, and the flops sit on 16 chains that
are stitched by placement. In shift the flops are clocked from ``scan_clk`` in
four stagger groups, and group ``g`` takes its edge ``g`` delay-line steps
after group 0. A chain stays inside one group, except where it runs on into
the next group through a lockup latch. This note covers how the flow builds
the groups and the chains, what the chain description holds, and how we check
and simulate the result. The clocking itself is in the plan ("Clocks and
modes").

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Use
   * - ``scan_clk``
     - in
     - Shift and capture clock, 4 ns
   * - ``scan_mode``
     - in
     - Test mode, static
   * - ``scan_en``
     - in
     - Shift enable, taken by each group at the falling edge of its tap
   * - ``scan_in[k]``
     - in
     - Head of chain ``k``
   * - ``scan_out[k]``
     - out
     - Tail of chain ``k``

Stagger groups
--------------

The scan flops come in at the scan swap after the floorplan, with their scan
pins open. After global placement, ``flow/stagger.tcl`` collects clusters
from the five clock roots of ``u_clocking`` (the four group muxes and the APB
mux). A cluster is one clock gate with every flop below it, or one ungated
flop. Clusters are then taken west to east by the mean x of their flops and cut
into four runs of nearly equal flop count. Every cluster is wired to the
group clock of its run (the ``Y`` pin of ``u_clocking.g_group[g].u_clock_mux.u_mux``),
and the test enable of its clock gate and the ``SE`` pin of each of its flops
go to the group scan enable, which is the ``B2`` net of the same mux.

Some clusters keep the group they have:

- The flops of ``u_clocking`` (the reset synchronizers).
- The APB side, whose clock in test is the clock of group ``APB_GROUP``. The
  script reports where the centre of the APB side lies, so that the parameter
  can follow the floorplan.
- The SRAM clock gates. They follow the cuts by position, but their test
  enable stays tied low, because the SRAM clocks stop in shift.

Large clusters make the cuts coarse. At the first synthesis the largest was
the copy output register of the split unit with 600 flops, and six copy queue
entries carried 144 each. For that reason each cut is tried at every place
within 2% of a quarter of the flops, and the three cuts that leave the groups
closest in size are kept. The script stops when the groups differ by more than
5%.

Chains
------

``flow/scan_stitch.tcl`` runs right after the stagger step, in the same
session. The flops of each group are cut into eight columns of equal count
(two per chain), and the columns run north and south in turn. Each chain then
starts and ends near the south edge, where the scan ports are, and the last
column of a group ends next to the first column of the following group. The
groups are joined west to east into one order, and the order is cut into
16 chains:

- Chains ``4g`` to ``4g+3`` start in group ``g``.
- The first chain of group ``g`` starts at the first flop of the group or at
  ``g/4`` of all chained flops, whichever comes later. If a group holds fewer
  flops than its share, the last chain of the group before it continues into
  it.
- The chains of one group share its flops equally.

Off the chains are the four scan-enable registers of ``u_clocking``, which
run on the falling tap edges, and the first stage of every synchronizer. Their
``SE`` and ``SI`` pins are tied low.

ASAP7 scan flops (``SDFHx*``) have only ``QN``, so every flop inverts the
shifted data. The bit shifted into ``scan_in[k]`` reaches flop ``j`` of the
chain (counted from 0 at the scan input) as its complement when ``j`` is odd,
and ``scan_out[k]`` gives the bit that entered ``L`` edges earlier inverted
when the chain length ``L`` is odd.

Lockup latches
--------------

A lockup latch (``DLLx1``) is transparent while its clock is low. It is
clocked by the group that sends the data. The sending edge closes it, so the
receiving group, which takes its edge one step later, still sees the old bit.
The latch opens again half a period after the sending edge, and the new bit
then has the rest of the period to reach the receiving flop.

A chain enters a group in one of two ways, and both pass a latch:

- From the previous group, where the chain runs over. The latch is clocked by
  the sending group.
- From its scan input, for chains 4 to 15. The scan inputs are timed against
  the ``scan_clk`` pin with a minimum input delay of 0, while group 3 takes its
  edge up to three steps later. The latch at the head is clocked by group 0.

The latches are named ``scan_lockup_chain<k>_<n>``. A latch at a group
boundary is placed on its sending flop and a head latch on the first flop of
its chain, before legalization. The group tree reaches each latch like any
other sink.

The head latch must open only after the latest group has taken its edge.
Group 3 takes its edge three steps plus insertion after the pin, about
1.5 ns + 0.38 ns = 1.9 ns at SS. Group 0 opens the latch at its falling edge,
at 2.0 ns plus its own insertion of about 0.3 ns, which leaves about 0.4 ns.
The scan outputs need no latch. The last flop of a group 3 chain changes about
2.1 ns after the pin edge at SS, and the outputs are due 1.0 ns before the
next edge, 3.0 ns after the pin edge.

Sizes
-----

The figures below come from the first synthesis at ``LANES = 8`` with a trial
placement. They will move with the final netlist.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - From
   * - Flops on group clocks
     - 6,169
     - synthesis (6,173 registers, less 4 falling-edge)
   * - Flops off the chains
     - 13
     - 4 scan-enable registers and 9 synchronizer first stages
   * - Chained flops
     - 6,160
     - 6,169 less the 9 first stages
   * - Chain length
     - 385
     - 6,160 / 16
   * - Flops per group
     - about 1,540
     - 6,169 / 4, within 5%
   * - Lockup latches
     - 15 at most
     - 12 at chain heads and one at each of three group boundaries
   * - Shift cycles per load
     - 385
     - 1.54 us at 250 MHz

Chain description
-----------------

The stitch step writes ``build/place/mcp_top.chains.json`` next to the placed
database. It holds:

.. list-table::
   :header-rows: 1

   * - Field
     - Content
   * - ``groups``
     - per group its clock root and scan enable pins, and its chained flops
   * - ``chains[].scan_in``, ``scan_out``
     - the ports of the chain
   * - ``chains[].groups``
     - the groups that the flops of the chain belong to, in chain order
   * - ``chains[].length``
     - the number of flops
   * - ``chains[].inversion_parity``
     - the length modulo 2, which tells whether ``scan_out`` gives the
       complement of the bit shifted in
   * - ``chains[].lockup_latches``
     - each latch with its clock group and its position in ``cells``
   * - ``chains[].cells``
     - every cell of the chain from scan input to scan output, flops and
       latches, each with its group
   * - ``unchained``
     - the flops that are on no chain

Scan check
----------

``scripts/check_scan.py`` reads the netlist and the cell LEFs. It traces every
chain back from its scan output through buffers, inverters, flops (``QN`` to
``SI``) and lockup latches (``Q`` to ``D``), and it traces every clock pin
back through the tree and the clock gates to a group root. It reports the
flops per group, the chains and every group crossing. It fails when any of
these holds:

- The groups or the chains differ by more than 5%.
- A chain crosses into another group without a lockup latch, or its latch is
  not clocked by the sending group.
- A chain is broken, or it does not start in its own group or at its own scan
  input.
- A flop is on no chain, other than the scan-enable registers and the
  synchronizer first stages.
- A flop or a clock gate has its scan enable on another group, or an SRAM
  clock gate has a test enable that is not tied low.
- The chain description differs from the netlist.

``make check-scan`` runs it on the placed netlist. ``make check-scan-bad``
runs it on ``tests/cases/scan_missing_lockup.v``, a netlist of 16 short
chains in which chain 3 runs from group 0 into group 1 without a latch, and
passes only if the check fails there.

Shift simulation
----------------

``tb/scan_shift_tb.sv`` runs the netlist with the kit's cell models and the
SRAM model. ``scripts/scan_sim_data.py`` writes an include file from the chain description
(lengths, parities and one capture probe on the ``D`` pin of every flop). The
testbench keeps a model of every chain and compares every ``scan_out`` bit
that the model knows. It strobes 3.0 ns after each rising edge of
``scan_clk`` and changes ``scan_in`` and ``scan_en`` 1.0 ns after it, as the
port budgets allow. The run goes through these steps:

#. ``scan_mode`` is set high and ``scan_en`` stays high for three cycles, so
   that the group enables settle.
#. Two chain lengths of random bits are loaded. The second half shows every
   chain flushing with its length and parity.
#. ``scan_en`` is low for exactly one edge, which is the capture edge. Each
   probe records the ``D`` value at the capture edge of its flop. A flop
   behind a closed clock gate gets no edge and keeps its bit.
#. Two chain lengths more are shifted. The first unloads the captured bits,
   the second flushes the new load.

The testbench also records the rising edge at each group clock root. It fails
unless each group shifts after the one before it and all groups capture on
the same edge. It also fails on any mismatch, and when fewer bits were
compared than three chain lengths less the flops that captured an unknown
value. Flops that take SRAM read data are the main source of unknown values,
because the SRAM model starts empty.

Until the layout is routed, the netlist runs with unit delays from a
generated SDF file:

.. list-table::
   :header-rows: 1

   * - Cell
     - Delay
   * - every gate and clock gate
     - 10 ps
   * - delay line cells of ``u_clocking``
     - 30 ps, so a stagger step is 300 ps
   * - flop clock to output, latch clock to output
     - 100 ps

The flop delay is longer than any clock path before the tree, so the result
does not depend on the order of events, and a step is longer than a flop, so
a chain without its lockup latch fails.

The final netlist also runs with the delays of the routed layout.
``flow/sdf.tcl`` writes an SDF file of the ECO stage's database at one corner
from its extracted parasitics, with the capture constraints' port drivers and
loads and no constant on ``scan_mode`` or the functional clocks, so that every
arc has a delay. The SS run takes the late delays of the slow corner's file,
the FF run the early delays of the fast corner's. The kit's scan flops carry
each setup and hold check twice, unconditioned and under the states in which
the pin decides the next value (``D`` under ``SE`` low, ``SI`` under ``SE``
high, ``SE`` where ``D`` and ``SI`` differ); the unconditioned ``D`` check
fires in shift, where ``D`` is not sampled, so
``scripts/sdf_exact_checks.py`` drops each unconditioned check that also has
conditioned lines and keeps the rest. An annotated run passes when every
chain shifts and unloads as above, the capture edge takes the same bits as
the unit-delay run (which the testbench writes to a file in each run), no
SRAM clock pin rises while the chains shift, and the simulator's timing
checks report no violation from the first ``scan_clk`` edge on. Violations
before that edge come from the random start state settling and are listed
only.

``make scan-sim`` runs the unit-delay simulation, ``make scan-sim-ss`` and
``make scan-sim-ff`` the annotated ones (with ``SCAN_NETLIST`` set to the
final netlist). ``make scan-sim-broken`` runs the unit-delay simulation four
times, each with one fault, and passes only if every run fails: the scan
input of the middle flop of chain 5 forced low, the root of group 1 held low
(a group without its shift clock), the root of group 3 inverted (an inverted
tap), and one SRAM read clock driven by ``scan_clk`` (an SRAM clock not
stopped in shift). The last three are the netlist forms of the three RTL
mutants that the bench does not catch.

What was run
------------

We ran the steps on the first synthesized netlist, with a trial floorplan and
global placement of our own in place of the flow's.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Stagger groups
     - 1,520 / 1,535 / 1,557 / 1,557 flops (2.4% apart)
   * - Stitching
     - 16 chains of 385, 15 lockup latches, 13 flops off the chains
   * - Scan check
     - passed
   * - Scan check on the bad case
     - failed on the crossing of chain 3, as it must
   * - Shift simulation, unit delays
     - passed, 1,034 to 1,157 bits compared a chain, 0 to 123 unknown
       captures a chain, 75 s
   * - Shift simulation with chain 5 broken
     - failed, as it must
   * - Shift simulation with one lockup latch bypassed (by hand, on a small
       trial design)
     - failed, as it must

On the final layout (RTL commit f97fa09, layout of commit 96952ea with the
clock trim), with the flow's own placement and the final netlist:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Stagger groups
     - 1,597 / 1,631 / 1,597 / 1,655 flops; 600 ``cp_data`` registers kept in
       group 3
   * - Scan check
     - passed: 16 chains within 5%, every crossing through a lockup latch
   * - Shift simulation, unit delays
     - passed
   * - Shift simulation, SS delays (late)
     - **failed** on timing checks: groups shift 0.531, 1.064 and 1.581 ns
       after group 0 and capture within 3 ps of it; capture equal to the
       unit-delay run; no SRAM clock edge while shifting; but 143 setup and
       hold violations at five SRAMs between 4,476 and 4,611 ps, on the first
       ``scan_clk`` edge (listed in ``signoff/pending`` as
       ``scan_sim_ss_timing_checks``)
   * - Shift simulation, FF delays (early)
     - **failed** on timing checks: groups shift 0.291, 0.576 and 0.852 ns
       after group 0 and capture within 7 ps of it; capture equal to the
       unit-delay run; no SRAM clock edge while shifting; but 207 setup and
       hold violations at five SRAMs between 4,224 and 4,314 ps, on the first
       ``scan_clk`` edge (``scan_sim_ff_timing_checks``)
   * - The four broken runs
     - each failed, as it must: chain 5 wrong in load; X from group 1 in
       load; wrong bits after capture with group 3 inverted; 3,240 SRAM clock
       edges while shifting

The first ``scan_clk`` edge of a run comes before any tap edge, while the
group scan enables, which are registered on the falling tap edges, still hold
their random start values. Where such a value is 0 the SRAM clock gates pass
that edge, and the staggered groups change the SRAM inputs around it. With
seed 1 the layouts of f97fa09 and d7a0f26 had no violation there, those of
d648eea and the final layout (96952ea) had 154 and 143 at SS, and the final
layout 207 at FF; the layout of d648eea had none with seed 2. Neither the test sequence nor the design makes
that edge safe, and both annotated runs stay failed on it; ``make
scan-sim-ss`` and ``make scan-sim-ff`` print it as LISTED while the pending
rows stand.

The annotated runs take about three to five minutes each on four threads.
The SDF files hold no crosstalk, and the start state of the registers comes
from one random seed.
