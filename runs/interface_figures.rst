Reset and usage clear timing at the ports
=========================================

The interface gave no cycle counts for the end of a core reset or of a
usage clear, and said that ``cp_data`` is zero whenever ``cp_valid`` is 0.
We measured the three on the RTL of every release with a short testbench
of its own (kept outside the project, since the figures went into the
interface and no check depends on it). It drives the ports of ``mcp_top``
with the SRAM model and the kit cell models, in Verilator, at a ``clk`` of
625 ps and of 690 ps, with ``apb_clk`` at 5 ns started at 40 phases 125 ps
apart, so 80 runs for each of ``rtl/``, ``rtl2/`` and ``rtl3/``.

What each run did:

- Held ``rst_n`` low for 40 cycles, raised it 30% into a cycle ``c`` and
  noted the first cycle in which ``hdr_ready`` read high at the falling
  edge of ``clk``.
- Wrote one reachability row, then wrote ``CTRL`` = 1 and timed, from the
  rising edge of ``apb_clk`` that starts the setup phase, the rising edge
  of ``clk`` that starts the first cycle with ``hdr_ready`` high again.
- Sent a header whose copy waits with ``cp_ready`` low, dropped ``rst_n``
  30% into a cycle and read ``cp_valid`` and ``cp_data`` after each of the
  next five rising edges.

.. list-table::
   :header-rows: 1

   * - Figure
     - 625 ps
     - 690 ps
   * - ``hdr_ready`` first high after ``rst_n`` rises in cycle ``c``
     - ``c+132`` in every run
     - ``c+132`` in every run
   * - Setup phase of the ``CTRL`` write to ``hdr_ready`` high again
     - 144.35 to 145.16 cycles
     - 143.29 to 144.22 cycles
   * - Edge after the fall of ``rst_n`` at which ``cp_data`` is zero
     - third (``cp_valid`` 0 at once)
     - third (``cp_valid`` 0 at once)

All three releases gave the same figures. The interface now gives 132
cycles, at most 146 cycles at 625 ps and 145 at 690 ps, and the third edge,
each with the one cycle that a synchronizer can add when it resolves late.
The RTL synchronizers take their input at the first edge, so the late case
was not simulated; it is added from the two-flop synchronizer's behaviour.
Netlists and other clock ratios were not simulated.
