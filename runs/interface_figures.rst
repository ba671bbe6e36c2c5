Reset and usage clear timing at the ports
=========================================

The interface gives three cycle counts at the ports: when ``hdr_ready`` is
first high after a core reset, when it is high again after a usage clear,
and the edge after the fall of ``rst_n`` from which ``cp_data`` is zero
while ``cp_valid`` is 0. Each rests on a count of the register stages in
the RTL, written out below, and on a measurement of the RTL of every
release with headers offered in every cycle.

What the usage clear figure rests on
------------------------------------

The count is the same in ``rtl/`` (release 1.0, and release 1.1 with its
patch), ``rtl2/`` and ``rtl3/``: the request detector (``mcp_cfg``), the
init unit's phases (``mcp_init``) and the ingress ready and drain logic
(``mcp_ingress``, four stages from issue to the lane pick register, two
parts a header) are alike in all of them. ``T`` is the rising edge of
``apb_clk`` that starts the ``CTRL`` write's setup phase, and ``s1`` the
first rising edge of ``clk`` after ``T`` plus one ``apb_clk`` cycle.

.. list-table::
   :header-rows: 1

   * - Edge
     - What happens
   * - ``T`` + 5 ns
     - The APB side takes the transfer (it is taken in its setup phase) and
       toggles the request.
   * - ``s1``, ``s2``
     - The two synchronizer flops; the detector sees the change in cycle
       ``s2``.
   * - ``s3``, ``s4``
     - ``access_valid``, then ``usage_clear_start``.
   * - ``s5``
     - Phase ``HOLD``; ``issue_hold`` rises. ``hdr_ready`` is loaded from
       the old ``issue_hold`` here, so a header can still be accepted in
       cycle ``s5``, the last one.
   * - ``s6``, ``s7``
     - ``hdr_ready`` is low from ``s6``. That last header issues its two
       parts in cycles ``s6`` and ``s7``. Phase ``SETTLE``, then ``DRAIN``.
   * - ``s8`` to ``s11``
     - Its second part passes the four stages to the lane pick register
       and writes its usage rows.
   * - ``s12``
     - First cycle with ``pipeline_empty``.
   * - ``s13`` to ``s140``
     - Phase ``CLEAR``: usage rows 0 to 127.
   * - ``s141``
     - Phase ``IDLE``; ``issue_hold`` falls.
   * - ``s142``
     - ``hdr_ready`` is high, if the copy queue has room.

Since ``s1`` comes at most one ``clk`` cycle after ``T`` + 5 ns, ``hdr_ready``
is high again at most 5 ns plus 142 cycles after ``T``: 150 cycles at 625 ps
and 149.25 at 690 ps (149.246). With no header in flight, ``pipeline_empty``
holds already in cycle ``s7``, the clear runs in ``s8`` to ``s135`` and
``hdr_ready`` is high at ``s137``, five cycles earlier. A synchronizer that
takes the request a cycle late moves every edge by one. A full copy queue
holds ``hdr_ready`` low after ``s142`` until an entry frees; it does not
change the drain, which depends on the ingress stages alone.

What the other two figures rest on
----------------------------------

- ``hdr_ready`` first high after ``rst_n`` rises in cycle ``c``: the reset
  synchronizer releases the core reset for the edge ``c+3``, the init unit
  clears rows 0 to 127 in cycles ``c+3`` to ``c+130``, ``issue_hold`` falls
  at ``c+131`` and ``hdr_ready`` is high from ``c+132``. Every register on
  the way is reset, ``hdr_ready`` is low throughout, and no port input
  reaches these stages, so traffic cannot move the figure.
- ``cp_data`` after ``rst_n`` falls in cycle ``c``: ``cp_valid`` is gated
  with the raw pin at once; the synchronized reset reaches the registers
  at ``c+3`` and clears the output register there. Before it, the output
  register keeps its beat or, with ``cp_ready`` high, loads later beats,
  since the split unit still sees its own ``cp_valid``. The figure stands
  with traffic; the interface says that ``cp_data`` can carry a later beat
  until then.

The measurement
---------------

A short testbench of its own, kept outside the project since no check
depends on it, drives the ports of ``mcp_top`` with the SRAM model and the
kit cell models in Verilator, with a time precision of 1 fs, on ``rtl/``,
on ``rtl/`` with the release 1.1 patch applied, on ``rtl2/`` and on
``rtl3/``, at a ``clk`` of 625 ps and of 690 ps and ``apb_clk`` at 5 ns. For
each release and grade it moved the start of ``apb_clk`` over one ``clk``
cycle in 24 steps, so that ``T`` fell at 24 phases of the ``clk`` cycle, and
for each step:

- held ``rst_n`` low for 40 cycles with ``hdr_valid`` high, raised it 30%
  into a cycle ``c`` and noted the first cycle with ``hdr_ready`` high;
- wrote the reachability rows of groups 0 to 7 (one link each), offered a
  header with groups 0 to 7 present in every cycle (accepted in every
  second cycle, eight copies in two beats), with the stream started on
  either parity of the ``clk`` cycle (2 runs), with ``cp_ready`` high and
  with ``cp_ready`` random (2 runs), wrote ``CTRL`` = 1 and timed from ``T``
  the rising edge that starts the first cycle with ``hdr_ready`` high after
  at least 12 low cycles; the same once with no header offered;
- dropped ``rst_n`` 30% into a cycle with copies flowing and read
  ``cp_valid`` and ``cp_data`` after each of the next five rising edges.

Once per release and grade the stream ran with ``cp_ready`` low, so that
the copy queue was full when the clear ended.

.. list-table::
   :header-rows: 1

   * - Figure (every release alike)
     - 625 ps
     - 690 ps
   * - ``hdr_ready`` first high after ``rst_n`` rises in cycle ``c``, headers offered
     - ``c+132`` in all 242 runs
     - ``c+132`` in all 242 runs
   * - ``T`` to ``hdr_ready`` high again, headers offered, ``cp_ready`` high (48 runs)
     - 148.04 to 150.00 cycles
     - 147.25 to 149.21 cycles
   * - The same, ``cp_ready`` random (48 runs)
     - 148.33 to 149.50 cycles
     - 147.59 to 148.54 cycles
   * - The same, no header offered (24 runs)
     - 144.04 to 145.00 cycles
     - 143.25 to 144.21 cycles
   * - Last header accepted, after ``T``
     - at most 13.00 cycles
     - at most 12.21 cycles
   * - Copy queue full when the clear ends
     - ``hdr_ready`` low until ``cp_ready`` rose
     - the same
   * - Edge after the fall of ``rst_n`` at which ``cp_data`` is zero
     - third in every run
     - third in every run
   * - ``cp_data`` at the first and second edge, ``cp_ready`` high
     - a later beat, not zero, in all 48 runs
     - the same

In every run with headers offered, ``hdr_ready`` rose again 137 cycles
after the last header was accepted, which is ``s5`` to ``s142``; the runs
whose stream put the last acceptance in ``s4`` reopened a cycle earlier.
The largest figures meet the count: 150.00 at 625 ps, where 5 ns is eight
whole cycles and a ``clk`` edge can meet the ``apb_clk`` edge, and 149.21 at
690 ps against 149.246. The late synchronizer was not simulated, since the
RTL synchronizers take their input at the first edge; its cycle comes from
the two-flop synchronizer's behaviour. Netlists and other clock ratios were
not simulated.

How the figures were corrected
------------------------------

The first figures in the interface (at most 146 cycles at 625 ps and 145 at
690 ps for the usage clear) came from a sweep with no header in flight, so
they left out the drain of a header accepted in the last cycle before the
hold, which adds five cycles; a clear during traffic exceeded them by up to
4.2 cycles. That sweep also ran at a time precision of 1 ps, which rounds
the half period of a 625 ps clock to 313 ps, so its 625 ps figures
(144.35 to 145.16 cycles) came from a 626 ps clock. Its reset figure
(``c+132``) and ``cp_data`` edge (third) stand; its sentence that ``cp_data``
can keep a waiting beat left out the later beats that a high ``cp_ready``
loads, and the interface now names them. The bound also did not say that a
full copy queue holds ``hdr_ready`` low past it; it now does.
