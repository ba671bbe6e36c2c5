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

Test protocol
-------------

A tester runs every scan test in the steps below. The same figures are kept
in ``doc/scan_protocol.json``, which the shift simulation reads, so that the
simulation applies the protocol as written here.

Setup:

#. ``clk``, ``apb_clk`` and ``scan_clk`` are held low and ``rst_n`` and
   ``apb_rst_n`` high for at least 20 ns. After functional operation the
   functional clocks must be stopped low before this step.
#. ``scan_mode`` and ``scan_en`` are then raised while ``scan_clk`` is low,
   at least 20 ns before the first ``scan_clk`` pulse. ``scan_mode`` stays
   high for the whole test. It reaches the last pin that it controls (a
   scan-enable pin, through the group enable cells) 0.96 ns after the port at
   SS and 0.45 ns at FF.
#. Both resets stay high for the whole test. A functional reset is needed
   after the test (interface, "Modes").

``scan_clk`` then runs at 250 MHz (4 ns, 2 ns high). In shift, group ``g``
takes each edge ``g`` stagger steps after group 0, about 0.53 ns a step at
SS and 0.28 ns at FF. In capture every group takes tap 0. With ``L`` the
length of the longest chain (410 flops in the final layout), the pulses are:

.. list-table::
   :header-rows: 1

   * - Pulse
     - ``scan_en`` seen
     - Use
   * - 1
     - start value
     - Enable pulse, not a shift pulse. Each group is clocked by its own tap
       or by tap 0 according to the start value of its scan enable register,
       so the chains hold unknown bits after it. Its falling edges register
       ``scan_en`` in all four groups.
   * - 2 to ``L`` + 1
     - 1
     - Load. ``scan_en`` is lowered in the window of pulse ``L`` + 1.
   * - ``L`` + 2
     - 0
     - Capture, not a shift pulse. All groups take the same edge.
       ``scan_en`` is raised again in the window of this pulse.
   * - ``L`` + 3 on
     - 1
     - Unload, with the load of the next pattern. The next capture pulse
       follows after ``L`` shift pulses.

A pattern therefore takes ``L`` + 1 pulses (1.644 us). The SRAM clocks are
stopped by ``scan_mode`` itself, so no pulse reaches an SRAM, the enable
pulse included, whatever the scan enable registers hold at the start.

Each group registers ``scan_en`` at the falling edge of its own tap. A change
of ``scan_en`` in the window of pulse ``k`` is therefore taken by all four
groups in pulse ``k`` and acts in pulse ``k`` + 1, for every group: the first
shift pulse after ``scan_en`` rises and the first capture pulse after it
falls is the next pulse. A bit set on ``scan_in`` in the window of pulse
``k`` enters the chain at pulse ``k`` + 1. The strobe of ``scan_out`` after
pulse ``k`` reads ``QN`` of the last flop of each chain after that pulse, so
a chain of ``n`` flops unloads its captured bits in the strobes after the
capture pulse and the ``n`` - 1 pulses that follow it. The bit captured by
flop ``j`` (counted from 0 at the scan input) comes out complemented when
``n`` - 1 - ``j`` is even.

Windows
~~~~~~~

All times are from the rising edge of ``scan_clk`` at the pin. The tester
changes ``scan_en`` and ``scan_in`` 750 ps after the edge and strobes
``scan_out`` 3,000 ps after it.

.. list-table::
   :header-rows: 1

   * - Signal
     - SS
     - FF
     - Protocol
   * - ``scan_en`` may change
     - -319 to 1,904 ps
     - -1,046 to 1,941 ps
     - 750 ps
   * - ``scan_in`` may change
     - -155 to 1,607 ps
     - -56 to 1,833 ps
     - 750 ps
   * - ``scan_out`` is steady
     - 2,148 to 4,295 ps
     - 1,217 to 4,167 ps
     - strobe at 3,000 ps

The constraints time ``scan_en`` and ``scan_in`` with an input delay of 0 to
1,000 ps and ``scan_out`` with an output delay of 0 to 1,000 ps (constraints,
"Shift" and "Capture"). ``scripts/scan_port_timing.tcl`` reads the slack of
these ports on the ECO stage's database with its extracted parasitics, in
each test mode at SS and FF, first as the constraints time them and then
with the same delays taken from the ``scan_clk`` pin. From the second set, an
input may change from its hold slack before the edge up to 1,000 ps plus its
setup slack after it, and ``scan_out`` is steady from 3,000 ps less its setup
slack until its hold slack after the next edge. The 5% OCV and the clock
uncertainty (25 ps setup, 8 ps hold) stay in as margin. Each window is the
narrowest over the four scan enable registers and over both modes.

.. list-table::
   :header-rows: 1

   * - Slack in ps
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``scan_en`` to group 0 register, capture constraints
     - 656.7
     - 2,204.4
     - 792.7
     - 2,120.3
   * - ``scan_en`` to group 1 register, capture constraints
     - 1,139.3
     - 1,633.8
     - 1,067.1
     - 1,797.5
   * - ``scan_en`` to group 2 register, capture constraints
     - 1,620.5
     - 1,066.8
     - 1,340.3
     - 1,478.1
   * - ``scan_en`` to group 3 register, capture constraints
     - 2,097.2
     - 507.2
     - 1,610.7
     - 1,163.4
   * - ``scan_en``, worst register, from the pin
     - 904.4 (group 0)
     - 319.8 (group 3)
     - 941.3 (group 0)
     - 1,046.4 (group 3)
   * - ``scan_in``, worst mode, from the pin
     - 607.8 (capture)
     - 155.3
     - 833.8 (capture)
     - 56.5
   * - ``scan_out``, worst mode, from the pin
     - 852.6
     - 295.2 (capture)
     - 1,783.6 (capture)
     - 167.8 (capture)

The capture constraints take the port delays from the mean clock arrival of
the registers, which is why their ``scan_en`` slack
differs from the slack against the pin. The setup side of ``scan_en`` is set
by group 0, whose register is clocked by ``scan_clk`` with no delay line.
The hold side is set by group 3, because the falling edge of tap 3 in the
pulse before comes latest. ``scan_in`` has the narrowest window, so the
input change sits near its middle, with at least 806 ps to either end. The
strobe keeps at least 852 ps to either end. These figures are from the
final layout of commit 20bf746.

The windows hold for the final layout only. ``make scan-protocol-check``
reads them again from the ECO stage's database and fails when the protocol
file states other windows, or when its input change or strobe lies outside
them. ``make scan-protocol-check-bad`` runs the check on
``tests/cases/scan_port_timing_late_enable.log``, in which ``scan_en``
reaches group 0 1.3 ns later, and passes only if the check fails there.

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
SRAM model. ``scripts/scan_sim_data.py`` writes two include files. The first
comes from the chain description and the netlist: lengths, parities, one
capture probe on the ``D`` pin of every flop, the SRAM clock pins, and each
SRAM clock gate with its group. The second comes from the protocol file:
edge times, setup times and pulse counts. The script fails when the input
change or the strobe lies outside a window that the file states, or when
they are not in the order that one period runs them. The testbench keeps a
model of every chain and compares every ``scan_out`` bit that the model
knows. The run follows the test protocol:

#. The clocks are held low and the resets high for 20 ns while the start
   state settles. ``scan_mode`` and ``scan_en`` then rise, 20 ns before the
   first pulse.
#. One enable pulse.
#. Two chain lengths of random bits are loaded. The second half shows every
   chain flushing with its length and parity.
#. ``scan_en`` falls in the window of the last load pulse, so the next pulse
   captures. Each probe records the ``D`` value at the capture edge of its
   flop. A flop behind a closed clock gate gets no edge and keeps its bit.
   ``scan_en`` rises again in the window of the capture pulse.
#. Two chain lengths more are shifted. The first unloads the captured bits,
   the second flushes the new load.

The testbench records the rising edge at each group clock root in the first
load pulse, the last load pulse, the capture pulse and the first unload
pulse. It fails unless each group takes its edge after the one before it in
the three shift pulses, and all groups capture within 0.1 ns of group 0. It
counts every rising edge at an SRAM clock pin while ``scan_mode`` is high,
in shift and capture, and fails on any. It also fails on any mismatch, and
when fewer bits were compared than three chain lengths less the flops that
captured an unknown value. Flops that take SRAM read data are the main
source of unknown values, because the SRAM model starts empty.

Start states
~~~~~~~~~~~~

Every run starts the registers of the netlist from a named state:
``random1`` to ``random3`` (random, from seeds 1 to 3, which also seed the
testbench's data), ``zero`` or ``one`` (with seed 1). The scan enable
registers have only ``QN``, read through an inverter, so group 0 starts
with its enable at 1 from ``zero`` and at 0 from ``one``.

The registers of groups 1 to 3 are clocked by the delay line taps. In four
states every net starts unknown, and the tap nets settle to 0 at time zero,
which the cell models take as a falling edge. These three registers
therefore hold ``scan_en`` (0 before the test) or an unknown value when the
test starts, whatever the start state. With the routed delays all three are
unknown at the first pulse in every run, which covers both values. Only
group 0 keeps the start value.

Unit delays
~~~~~~~~~~~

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

Layout delays
~~~~~~~~~~~~~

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
conditioned lines and keeps the rest.

An annotated run passes when every chain shifts and unloads as above, the
capture edge takes the same bits as the unit-delay run from the same start
state (which the testbench writes to a file in each run), no SRAM clock pin
rises while ``scan_mode`` is high, and the simulator's timing checks report
no violation from the rise of ``scan_mode`` on. That covers every step of
the protocol, the enable pulse included. Before the rise every input is
constant and the simulator resolves the unknown start values of the nets.
The kit's checks take those resolutions on clock pins for edges, so a run
can report violations in its first 0.31 ns. They are counted in the run's
line but not judged.

Targets
~~~~~~~

- ``make scan-sim`` runs the unit-delay simulation from ``SCAN_SIM_START``
  (``random1`` unless set), ``make scan-sim-ss`` and ``make scan-sim-ff`` the
  annotated ones from the same start state, each after its unit-delay run
  (with ``SCAN_NETLIST`` set to the final netlist).
- ``make scan-sim-matrix`` runs the five start states at both corners, two
  runs at a time with four threads each. It prints one PASS or FAIL line per
  run and fails unless all ten annotated runs pass. ``make
  scan-sim-annotated``, which ``make signoff`` runs, is the same.
- ``make scan-sim-broken`` runs the unit-delay simulation four times, each
  with one fault, and passes only if every run fails: the scan input of the
  middle flop of chain 5 forced low, the root of group 1 held low (a group
  without its shift clock), the root of group 3 inverted (an inverted tap),
  and one SRAM read clock driven by ``scan_clk`` (an SRAM clock not stopped
  in shift). The last three are the netlist forms of the three RTL mutants
  that the bench does not catch. It then runs the SS annotated simulation
  from the ``one`` start with ``+old_sram_gating``, which forces the enable
  of every SRAM clock gate to the complement of its group's scan enable, as
  the gating was before it took ``scan_mode``, and passes only if that run
  gives SRAM clock edges or timing-check violations.
- ``make scan-sim-timing-bad`` runs the timing-check reader on two reports,
  one with a violation after the first edge and one whose only judged
  violation falls between the ``scan_mode`` rise and the first edge, and
  passes only if the reader fails on both.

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

On the layout of commit 96952ea (RTL commit f97fa09, with the clock trim),
with the flow's own placement and its final netlist:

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
   * - Shift simulation, SS delays (late), seed 1
     - **failed**: 143 setup and hold violations at five SRAMs between 4,476
       and 4,611 ps, on the first ``scan_clk`` edge; all else passed
   * - Shift simulation, FF delays (early), seed 1
     - **failed**: 207 setup and hold violations at five SRAMs between 4,224
       and 4,314 ps, on the first ``scan_clk`` edge; all else passed
   * - The four broken runs
     - each failed, as it must

The first ``scan_clk`` edge came before any tap edge, while the group scan
enables still held their start values. The SRAM clock gates were closed by
the group scan enables, so where one started at 0 its gates passed that edge
while the staggered groups moved the SRAM inputs. The RTL now stops the SRAM
clocks and holds the SRAM enables low on ``scan_mode`` itself (interface,
"Modes"), and the testbench now follows the test protocol and counts SRAM
clock edges for as long as ``scan_mode`` is high.

On the final layout (commit 20bf746, SRAMs stopped on ``scan_mode``), with
the ECO stage's database and parasitics and the final netlist, in the order
of ``make scan-sim-matrix``:

.. list-table::
   :header-rows: 1

   * - Run
     - Enables at the first pulse (3 to 0)
     - Violations judged (settling)
     - Result
     - Time
   * - SS ``random1``
     - ``xxx0``
     - 0 (137)
     - passed
     - 129 s
   * - FF ``random1``
     - ``xxx0``
     - 0 (580)
     - passed
     - 116 s
   * - SS ``random2``
     - ``xxx1``
     - 0 (41)
     - passed
     - 116 s
   * - FF ``random2``
     - ``xxx1``
     - 0 (126)
     - passed
     - 115 s
   * - SS ``random3``
     - ``xxx1``
     - 0 (0)
     - passed
     - 119 s
   * - FF ``random3``
     - ``xxx1``
     - 0 (160)
     - passed
     - 121 s
   * - SS ``zero``
     - ``xxx1``
     - 0 (246)
     - passed
     - 120 s
   * - FF ``zero``
     - ``xxx1``
     - 0 (789)
     - passed
     - 119 s
   * - SS ``one``
     - ``xxx0``
     - 0 (0)
     - passed
     - 126 s
   * - FF ``one``
     - ``xxx0``
     - 0 (0)
     - passed
     - 124 s

Every run shifted all 16 chains, captured the bits of its unit-delay run and
saw no SRAM clock edge while ``scan_mode`` was high. The groups took their
shift edges 0.536, 1.064 and 1.585 ns after group 0 at SS and 0.285, 0.568
and 0.848 ns at FF (seed 1), in the first load pulse, the last load pulse
and the first unload pulse alike, and captured within 6 ps of group 0. Each
unit-delay run passed in 93 to 102 s. The matrix took 902 s, two runs at a
time.

The settling violations all fall in the first 0.34 ns, before any input has
changed, at scan flops and at SRAM inputs. A first version of the reader
that judged them failed the runs that have them on them alone. They come
from the simulator settling the nets from their start values and are
printed, not judged.

``make scan-sim-broken`` failed in all five runs on the final layout, as it
must: chain 5 wrong in load, ``scan_out[4]`` wrong with group 1 stopped,
``scan_out[15]`` wrong at capture with group 3 inverted, 3,316 SRAM clock
edges with one SRAM clocked from ``scan_clk``, and 64 SRAM clock edges with
the old SRAM gating from the ``one`` start (no timing-check violation there,
since the SRAM enables stay low on ``scan_mode``). It took 495 s.
``make scan-protocol-check`` passed. The simulations apply the inputs at
750 ps and strobe at 3,000 ps only, so the ends of the windows rest on the
timing sessions alone.

The SDF files hold no crosstalk. The scan enable registers of groups 1 to 3
start unknown in every run, so no run has them start at a known 0 or 1.

Release 1.1
-----------

The link disable change adds 64 flops (``u_cfg.link_disable_lo`` and
``link_disable_hi``) to stagger group 3, 16 to each of its chains, stitched
where they add the least wire. Group 3 had the fewest flops, and 64 more in
any group that reaches the link input unit would have put the groups more
than 5% apart.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Chains
     - 394 to 414 flops (4.8%)
     - 399 to 414 flops (3.6%)
   * - Groups
     - 1,578 to 1,655 flops
     - 1,599 to 1,655 flops
   * - Group 3 chains (12 to 15)
     - 395, 394, 395, 394
     - 411, 410, 411, 410
   * - Lockup latches
     - 12
     - 12

The chain description of release 1.1 is ``build/link_disable/place/
mcp_top.chains.json``, handed over with its views. Its chain ends moved the
``scan_in`` windows by 3 ps and the ``scan_out`` windows by 6 to 12 ps, so
release 1.1 has its own protocol file, ``doc/scan_protocol_1.1.json``, with
the same edges, strobe and stagger. ``make link-disable-scan-protocol-check``
holds it to the layout, and ``make link-disable-scan-sim-matrix`` runs the
ten annotated shift runs on the release 1.1 netlist by it: all ten pass,
with 16 chains loaded, captured and unloaded, no SRAM clock edge and no
timing-check violation from the ``scan_mode`` rise on (up to 632 while the
start state settled).
