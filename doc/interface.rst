Mortirolo-MCP interface
=======================

Mortirolo-MCP (``mcp_top``) takes multicast headers, picks one output link for
each present destination group, merges groups that picked the same link and
sends one copy per link. This note gives what is seen at the ports and
registers, in enough detail to verify the block from. Cycle numbers follow the
plan (:doc:`plan`, section "Pipeline").

Cycles are counted in ``clk``. "Cycle c" is the clock period that ends at the
rising edge which samples the signals present in it. A handshake "in cycle c"
means that both valid and ready are high in cycle c, so the transfer completes
at the end of cycle c.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, 690 ps (625 ps in the 1.6 GHz speed grade)
   * - ``rst_n``
     - in
     - async
     - Core reset, active low, synchronized inside
   * - ``hdr_valid``
     - in
     - clk
     - Header valid
   * - ``hdr_ready``
     - out
     - clk
     - Header ready, forced low while ``rst_n`` is low
   * - ``hdr_data[181:0]``
     - in
     - clk
     - Header, see "Header format"
   * - ``link_live[63:0]``
     - in
     - clk
     - Link is up, one bit per output link
   * - ``link_deq[63:0]``
     - in
     - clk
     - Dequeue strobe from the link queues, one pulse lowers the link's
       pending counter by one
   * - ``cp_valid[3:0]``
     - out
     - clk
     - Copy slot k holds a copy; forced low while ``rst_n`` is low
   * - ``cp_ready``
     - in
     - clk
     - Downstream accepts the beat
   * - ``cp_data[599:0]``
     - out
     - clk
     - Four copy slots, see "Copy format"
   * - ``apb_clk``
     - in
     - 
     - APB clock, 5 ns, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - async
     - APB reset, active low, synchronized inside
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - apb_clk
     - APB control
   * - ``apb_paddr[11:0]``
     - in
     - apb_clk
     - Byte address; bits [1:0] are ignored
   * - ``apb_pwdata[31:0]``
     - in
     - apb_clk
     - Write data
   * - ``apb_prdata[31:0]``
     - out
     - apb_clk
     - Read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - apb_clk
     - Transfer done; forced low while ``apb_rst_n`` is low
   * - ``apb_pslverr``
     - out
     - apb_clk
     - Transfer failed, valid with ``apb_pready``
   * - ``scan_clk``
     - in
     - 
     - Scan shift and capture clock, 4 ns
   * - ``scan_mode``
     - in
     - static
     - Test mode; 0 in functional operation
   * - ``scan_en``
     - in
     - scan_clk
     - Shift enable, used only when ``scan_mode`` is 1
   * - ``scan_in[15:0]``
     - in
     - scan_clk
     - Chain inputs
   * - ``scan_out[15:0]``
     - out
     - scan_clk
     - Chain outputs; 0 in the RTL, driven by the chains in the netlist

Header format
-------------

.. list-table::
   :header-rows: 1

   * - Bits of ``hdr_data``
     - Field
   * - [181:176]
     - Segment ``s``
   * - [175:48]
     - Destination bitmap; bits [48+8g+7 : 48+8g] are group ``g`` (0 to 15)
   * - [47:16]
     - Flow hash
   * - [15:0]
     - Handle

A group is present when any of its eight bitmap bits is set. Segment ``s`` and
group ``g`` name the global group ``G = 16s + g`` (0 to 1,023), which selects
one reachability row and one usage row.

Copy format
-----------

Slot ``k`` (0 to 3) of ``cp_data`` is bits [150k+149 : 150k]:

.. list-table::
   :header-rows: 1

   * - Bits within the slot
     - Field
   * - [149:144]
     - Output link (0 to 63)
   * - [143:16]
     - Sub-bitmap: the header's bitmap bits of every group that picked this
       link, in their original positions, and zero elsewhere
   * - [15:0]
     - Handle of the header

``cp_valid`` is one of ``0000``, ``0001``, ``0011``, ``0111`` and ``1111``: slots
fill from 0 upward. A slot whose ``cp_valid`` bit is 0 carries all zeros, and
so does the whole of ``cp_data`` while ``cp_valid`` is 0. A beat moves in a
cycle in which ``cp_ready`` is high and ``cp_valid`` is not zero. Until it
moves, the beat holds: ``cp_valid`` and ``cp_data`` do not change.
``cp_valid`` never depends on ``cp_ready`` in the same cycle.

After ``rst_n`` falls, ``cp_valid`` is 0 at once, but until the zero rule
starts ``cp_data`` can carry a beat: the one waiting at the fall or, while
``cp_ready`` is high, a later one. None of these beats moves. The zero rule
starts at the third rising edge of ``clk`` after the fall (the fourth if the
reset synchronizer takes the fall a cycle late), at which the synchronized
reset clears the output register.

Header handshake
----------------

``hdr_ready`` comes from a register and does not depend on ``hdr_valid``. It
is low in the cycle after each handshake, so at most one header is accepted in
any two consecutive cycles. It is also low while the core is in reset,
initializing or clearing the usage masks, and while the copy queue lacks room
for one more cell beyond those already accepted and not yet sent. A queue
entry counts as free from the second cycle after its header's last beat
moves. ``hdr_valid`` may fall again before a handshake. A header
accepted in cycle ``c`` is always issued to the lanes in cycle ``c+1``; the
block never holds an accepted header back.

Picking
-------

For each present group ``g`` of a header accepted in cycle ``c``:

1. Candidates are the reachability row of ``G`` AND the live mask in effect
   for cycle ``c+2+h``, where ``h = 0`` for groups 0 to 7 and ``h = 1`` for
   groups 8 to 15 (the half-cell). From release 1.1 the links set in
   ``LINK_DISABLE_LO`` and ``LINK_DISABLE_HI`` are removed as well: the
   candidates are reach AND live AND NOT disable.
2. The load filter removes links that are hot in cycle ``c+2+h``, unless that
   leaves none, in which case the candidates are kept as they were.
3. The usage filter removes links set in the group's usage row, unless that
   leaves none, in which case the candidates are kept and the usage row
   restarts.
4. The pick is the first remaining link at or after the start offset, counting
   upward and wrapping from 63 to 0. The start offset of group ``g`` is bits
   [5:0] of the flow hash rotated right by ``2g`` bits, that is, hash bits
   ``(2g+i) mod 32`` for ``i = 0`` to 5.
5. The usage row of ``G`` becomes the old row with the pick set, or, after a
   restart, the pick alone.

A present group with no candidate after step 1 is dropped: it has no pick, no
copy and no usage write, and it adds one to ``DROP_COUNT``. An absent group
does nothing.

Usage rows behave as if every cell were processed alone in order of
acceptance: a cell sees the usage writes of every earlier cell, whatever the
spacing between them. The block keeps this order with a bypass of its last
usage writes (:doc:`plan`, section "Usage read-modify-write").

Live mask and dequeue timing
----------------------------

The value on ``link_live`` in cycle ``d`` is the live mask in effect for
cycles ``d+2`` onward, until the next change.

Sixty-four pending counters, one per link, 8 bits each (0 to 255), set the fill
classes. A header raises the counter of each link that it picked once,
whatever the number of its groups that picked the link. Half-cell 0 (groups 0
to 7) raises its links at the end of cycle ``c+4``, and half-cell 1 raises the
links that half-cell 0 did not pick at the end of cycle ``c+5``. A pulse on
``link_deq[k]`` in cycle ``d`` lowers counter ``k`` at the end of cycle ``d``.
A raise and a lowering of the same counter at the end of the same cycle cancel.
Otherwise a counter stays at 255 when raised and at 0 when lowered.

These "end of cycle t" times name the event; the counter is updated two cycles
later. A link is hot in cycle ``t+4`` and later when its counter, after all
events up to the end of cycle ``t``, is at least ``T3``. So the picks of
half-cell ``h`` of a header accepted in cycle ``c`` are first seen by the load
filter of cycle ``c+8+h``. At one header every two cycles, half-cell ``h`` of
the third header after is the first to see them, and half-cell 1 of that
header sees the whole of the earlier header. The fill class of a link is 3 when
its counter is at least ``T3``, else 2 when at least ``T2``, else 1 when at
least ``T1``, else 0. Only class 3 (hot) changes picking; all four classes can
be read in ``FILL_CLASS0`` to ``FILL_CLASS3``.

Copies
------

The copies of a header are the distinct picked links, ordered by the lowest
group that picked each. Each copy carries the link, its sub-bitmap and the
header's handle. Copies leave four a beat in that order, and a beat never
holds copies of two headers. Headers leave in order of acceptance. A header
with no pick sends nothing, but it keeps its queue entry until its turn comes
and the output register holds no copy of an earlier header. Without back-pressure and with an empty queue,
``cp_valid`` of the first beat of a header accepted in cycle ``c`` is high in
cycle ``c+9``, and its later beats follow in consecutive cycles. A header of up
to eight copies takes two beats, so at one header every two cycles the port
carries a beat in every cycle.

Registers
---------

The APB slave answers a transfer after ``apb_pready``; it inserts wait states
while a core-side register is reached. Core-side registers cross to ``clk``
through a request and acknowledge toggle with held address and data. Bits not
listed read 0 and ignore writes. A write to a read-only register is ignored
and completes without error. Reads of ``CTRL`` and ``REACH_WRITE`` return 0
and have no effect. An address that is not listed completes with
``apb_pslverr`` and has no effect.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 8 14 44

   * - Offset
     - Name
     - Access
     - Side
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - APB
     - 0x4D435001
     - Block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - APB
     - 0
     - [0] core ready (out of reset, initialized, not clearing); [1] init busy,
       also while ``rst_n`` is low; [2] usage clear busy. Levels synchronized
       from ``clk``
   * - 0x008
     - ``CTRL``
     - WO
     - core
     - 0
     - [0] write 1 to clear every usage row; ignored while a clear is running
   * - 0x00C
     - ``FILL_THRESH``
     - RW
     - core
     - 0x00201008
     - [7:0] ``T1``, [15:8] ``T2``, [23:16] ``T3``
   * - 0x010
     - ``REACH_LO``
     - RW
     - core
     - 0
     - Links 31 to 0 of the next reachability row
   * - 0x014
     - ``REACH_HI``
     - RW
     - core
     - 0
     - Links 63 to 32 of the next reachability row
   * - 0x018
     - ``REACH_WRITE``
     - WO
     - core
     - 
     - [9:0] global group ``G``; writes {``REACH_HI``, ``REACH_LO``} to its
       reachability row
   * - 0x020
     - ``CELL_COUNT``
     - RO
     - core
     - 0
     - Headers accepted, modulo 2^32
   * - 0x024
     - ``DROP_COUNT``
     - RO
     - core
     - 0
     - Present groups dropped for lack of a candidate, modulo 2^32
   * - 0x028
     - ``COPY_COUNT``
     - RO
     - core
     - 0
     - Copies sent (valid slots of beats that moved), modulo 2^32
   * - 0x030 to 0x03C
     - ``FILL_CLASS0`` to ``FILL_CLASS3``
     - RO
     - core
     - 0
     - Register ``r``, bits [2j+1:2j]: fill class of link ``16r+j``
   * - 0x040
     - ``LINK_DISABLE_LO``
     - RW
     - core
     - 0
     - Release 1.1. Bit ``k`` set: link ``k`` (31 to 0) is not a candidate
   * - 0x044
     - ``LINK_DISABLE_HI``
     - RW
     - core
     - 0
     - Release 1.1. Bit ``k`` set: link ``32+k`` (63 to 32) is not a candidate

A read of a counter returns its value at the core cycle in which the request
is taken.

A disabled link keeps everything but its candidacy. Its counter still falls
on its ``link_deq`` strobes and rises for picks made before the disable took
effect, whose copies are still sent, and its fill class still reads. A
present group whose candidates are all disabled is dropped and counted in
``DROP_COUNT`` like a group with no live candidate. In release 1.0 the
offsets 0x040 and 0x044 are not listed and complete with ``apb_pslverr``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Reachability write and a header reading the same row
     - A header accepted after the write's ``apb_pready`` rises uses the new
       value. One accepted before the write's setup phase reads the old row.
       For a header accepted during the transfer the order is free: it reads
       the old or the new row, whole.
   * - Back-to-back headers on the same usage row
     - The later header sees the earlier one's usage write, at any spacing
       (bypass, see "Picking").
   * - A pick and a dequeue on one counter in one cycle
     - They cancel; the counter keeps its value, also at 0 and at 255.
   * - Dequeue at 0, pick at 255
     - The counter stays at 0 or at 255.
   * - Two groups of one header picking one link
     - One copy, whose sub-bitmap holds both groups; the counter rises by one.
   * - ``FILL_THRESH`` write during traffic
     - A header accepted after the write's ``apb_pready`` rises uses the new
       value. For those accepted during the transfer the order is free.
   * - APB access to a core-side register while the core is in reset or
       initializing
     - Completes with ``apb_pslverr`` and has no effect. ``ID`` and ``STATUS``
       answer without error at any time out of APB reset.
   * - Usage clear during traffic
     - ``hdr_ready`` falls when the core takes the command. Headers accepted
       before the ``CTRL`` write completes are processed and write their usage
       before the clear; headers accepted after it see cleared usage rows.
       Reachability rows and counters are kept. No header is accepted until
       the clear ends, which is after the write completes. ``hdr_ready`` is
       high again at most one ``apb_clk`` cycle and 142 ``clk`` cycles after
       the rising edge of ``apb_clk`` that starts the write's setup phase,
       which is 150 ``clk`` cycles at 625 ps and 149.25 at 690 ps, one more
       if a synchronizer takes the request a cycle late. The bound covers
       headers accepted up to the last cycle before the core stops issue. If
       the copy queue lacks room when the clear ends, ``hdr_ready`` rises
       once it has room.
   * - ``CTRL`` write while a clear runs
     - Ignored; completes without error.
   * - ``LINK_DISABLE_LO`` or ``LINK_DISABLE_HI`` write during traffic
       (release 1.1)
     - A header accepted after the write's ``apb_pready`` rises uses the new
       value in both half-cells. One accepted before the write's setup phase
       uses the old mask in both. For a header accepted during the transfer the
       outcome is free for each half-cell, except that half-cell 1 uses the
       new mask whenever half-cell 0 does. Picks made with the old mask send
       their copies.
   * - ``apb_rst_n`` falls during a ``LINK_DISABLE_LO`` or
       ``LINK_DISABLE_HI`` write (release 1.1)
     - The transfer never completes. After the reset the register holds
       either its old value or the whole new value, never a mix.
   * - ``LINK_DISABLE`` bit set while ``link_live`` of the same link changes
     - The link is a candidate only while it is live and not disabled; the
       two act independently, each with its own timing.

Resets
------

``rst_n`` resets the core: pipelines, the copy queue, counters, thresholds,
the staging registers ``REACH_LO`` and ``REACH_HI``, the link disable
registers (release 1.1), status counters and the core side of the APB
handshake. After it rises the core clears all 16 SRAMs (every reachability
and usage row becomes 0) in 128 cycles, and ``hdr_ready`` is first high 132
cycles after the cycle in which ``rst_n`` rises (133 if the reset
synchronizer takes the rise a cycle late). While ``rst_n`` is low
``hdr_ready`` and ``cp_valid`` are low. Copies that had not moved are lost.
The APB side sees the reset through a synchronizer: a transfer to a
core-side register that is waiting then completes with ``apb_pslverr``, and
the handshake starts afresh.

``apb_rst_n`` resets the APB side and the core side of the handshake. Core
configuration, the link disable registers included, counters and traffic are
kept. While ``apb_rst_n`` is low
``apb_pready`` is low. A write whose request had already reached the core is
done once; a request that had not is dropped; no reset ever makes a request.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_n``
     - 20 ns (4 ``apb_clk`` cycles, 29 ``clk`` cycles at 690 ps, 32 at 625 ps)
     - two-flop synchronizers in both domains, one more cycle to reset the
       handshake state, one cycle of margin
   * - ``apb_rst_n``
     - 20 ns (4 ``apb_clk`` cycles)
     - the same in both domains
   * - both together
     - 20 ns
     - as above

A first access may be made in the first ``apb_clk`` cycle after ``apb_rst_n``
rises: its setup phase may come at the first rising edge of ``apb_clk`` at
which ``apb_rst_n`` is high. A setup phase that falls inside the delay of the
APB side's reset synchronizer is taken in the first access cycle out of
reset, so such a transfer only gets more wait states. After ``rst_n`` rises software polls ``STATUS`` until core ready is 1;
earlier accesses to core-side registers fail as above.

Modes
-----

In functional mode ``scan_mode`` is 0 and ``scan_en`` and ``scan_in`` are
ignored. Shift (``scan_mode`` 1, ``scan_en`` 1) and capture (``scan_mode`` 1,
``scan_en`` 0) clock every register from ``scan_clk``; the plan gives the
stagger groups and the chains. In shift, stagger group ``g`` is clocked by
tap ``g`` of ``scan_clk`` (``scan_clk`` delayed by ``g`` stagger steps), with
the rising edge of ``scan_clk`` giving the rising edge of every group clock.
Each group takes ``scan_en`` at the falling edge of its own tap. In capture
every register, the APB side included, takes tap 0, so the registers work
as in functional mode with ``scan_clk`` as their only clock.

The SRAM clocks are stopped and the SRAM read and write enables held low
whenever ``scan_mode`` is 1, in shift and capture alike and from any
register state. While ``scan_mode`` is 1 no SRAM is read or written, and
the SRAM read data keep the value of the last functional read, so traffic
in capture does not follow the functional behaviour. A functional reset is
needed after test mode.

The RTL has no chains. The testbench keeps to the ports and checks in the
test modes that every output changes only in the high half of ``scan_clk``.
A wrapper around it, which ``make bench`` builds, also checks the test-mode
clocking at the group clock muxes and scan enable cells, and the clock,
enable and read data pins of every SRAM. Its probes are bound to those cell
types, so the sign-off mutant check, which simulates the design flattened,
runs it as a second bench. The scan shift simulation of the laid-out
netlist checks the chains, the stagger, the lockup latches and the switch
to capture.

Speed grades
------------

The block comes in two speed grades with the same function, ports and
cycle timing. Releases 1.0 to 2.0 run the core clock at 690 ps and release
3.0 at 625 ps, both at SS (0.63 V, 100 C). A cell takes two cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.45 GHz grade
     - 1.6 GHz grade
   * - ``clk`` period at SS
     - 690 ps
     - 625 ps
   * - Cells per second, every group present
     - 725 M
     - 800 M
   * - ``hdr_valid``, ``hdr_data`` in
     - 300 ps
     - 300 ps
   * - ``hdr_ready`` out
     - 300 ps
     - 300 ps
   * - ``link_live``, ``link_deq`` in
     - 380 ps
     - 380 ps
   * - ``cp_ready`` in
     - 310 ps
     - 310 ps
   * - ``cp_valid``, ``cp_data`` out
     - 310 ps
     - 310 ps
   * - APB in and out (``apb_clk``, 5 ns)
     - 2.2 ns
     - 2.2 ns
   * - ``scan_clk`` period (shift)
     - 4 ns
     - 4 ns

A budget is the share of the period that the chip takes outside the block,
counted from the mean clock arrival at the block's registers. The budgets
stay in picoseconds in the faster grade, because they are flight times and
the neighbours' delays, so the block keeps 65 ps less on each edge.
