Mortirolo-MCP timing constraints
================================

The block is timed in three modes, each from its own SDC file in
``constraints/``. The files are in ps and fF, and each one stands alone, so
that synthesis, the router and sign-off read the same file for a mode. Objects
are found by query on the flat netlist (the clock muxes by the name
``*clock_mux*`` and the cell ``AO222*``, registers by ``all_registers``, clock
gates and SRAMs by cell name), so the constraints follow the netlist through
scan insertion, clock tree synthesis and repair.

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - func
     - ``mcp_top.func.sdc``
     - 0
     - 0
     - ``clk`` 690 ps, ``apb_clk`` 5 ns, ``scan_clk`` 4 ns
   * - shift
     - ``mcp_top.shift.sdc``
     - 1
     - 1
     - ``scan_clk`` 4 ns, ``scan_group0`` to ``scan_group3`` and
       ``scan_apb`` at the mux outputs
   * - capture
     - ``mcp_top.capture.sdc``
     - 1
     - free
     - ``scan_clk`` 4 ns, ``scan_tap1`` to ``scan_tap3`` at the tap inputs of
       the muxes

Every mode has the locked uncertainty (25 ps setup, 8 ps hold), a derate of
0.95 early and 1.05 late on every cell and net, and 0.90 and 1.10 on the SRAM
delays, because the SRAM has a typical view only. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs carry 4 fF. Port delays are set against the
mean clock arrival at the registers (``at_mean_arrival``), except the scan
ports in shift, which are timed from the ``scan_clk`` pin.

Functional mode
---------------

``clk`` and ``apb_clk`` are unrelated. ``scan_clk`` is declared only because
the four scan enable registers of ``mcp_clocking`` sit on its taps. With
``scan_mode`` at 0 the clock muxes pass ``clk`` and ``apb_clk`` alone, and the
scan enable registers take a constant, so ``scan_clk`` times no path.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input (ps)
     - Output (ps)
   * - headers, west
     - ``hdr_valid``, ``hdr_data``, ``hdr_ready``
     - ``clk``
     - 300
     - 300
   * - link state, north
     - ``link_live``, ``link_deq``
     - ``clk``
     - 380
     -
   * - copies, east
     - ``cp_ready``, ``cp_valid``, ``cp_data``
     - ``clk``
     - 310
     - 310
   * - APB, south
     - ``apb_*`` but ``apb_clk`` and ``apb_rst_n``
     - ``apb_clk``
     - 2200
     - 2200
   * - scan ports
     - ``scan_out``
     - ``clk``
     - 
     - 175

Every ``-min`` is 0. The scan ports carry nothing in this mode. ``scan_out``
gets the general budget of a quarter period, and ``scan_in`` is bounded like
an asynchronous input (see the exceptions).

Shift
-----

Each clock mux selects tap g of the delay line for its group while the group
scan enable register holds 1. The timer cannot follow that register, so the
mux select pins are held by case analysis. A generated clock at each mux
output names the group, and the ports are timed against the mean arrival of
the group that holds their registers: ``hdr_*`` and ``link_*`` against group
0, ``cp_*`` against group 3 and ``apb_*`` against the APB side clock. All
these budgets are 1.0 ns, a quarter of the period. ``scan_in`` and
``scan_out`` have 1.0 ns each way against the ``scan_clk`` pin, as the groups
are clocked apart. The resets are driven by the tester and get the same 1.0 ns
as the other inputs.

Capture
-------

Every group takes tap 0, and the APB side is clocked with group 0. All ports
have 1.0 ns each way against the mean arrival of ``scan_clk``. The port
``scan_en`` has no case analysis in this mode, so that its fall at the end of
shift is timed into the four scan enable registers.

The switch from shift to capture is timed in the same file. After the last
shift edge the scan enable register of group g falls on the falling edge of
tap g, and the first capture edge is the next rising edge of tap 0 for every
group. We leave the mux selects free and give the tap g input of each mux a
clock of its own (``scan_tap1`` to ``scan_tap3``). A register of group g then
has two clocks:

- ``scan_tap<g>`` through tap g, which launches the data of the last shift
  edge. A path from it to a register on ``scan_clk`` has 4 ns less the
  stagger of tap g, with the derates on the delay line.
- ``scan_clk`` through tap 0, which launches and captures every capture
  path.

The scan enable registers are clocked from the tap nets directly and stay on
``scan_clk``, so the group scan enables and the clock gate test enables are
timed from the falling edge of tap g to the capture edge of tap 0, through the
real delay line. The clock generated at a tap input takes its latency from the
``scan_clk`` pin through the delay line, so the stagger is measured on the
layout and not typed in.

The check covers setup from the last shift edge into every register and
clock gate, and the scan enable nets of every group. The SRAMs take no clock
in either test mode, since their clock gates take ``scan_mode``, so under the
case analysis of ``scan_mode`` no SRAM pin is timed there and none needs an
exception. The muxes of group 0 and the APB side take tap 0 on their shift
input alone, with their capture inputs tied low, and get no tap clock. It does not cover
the clock mux select pins themselves, whose change is a few gates from the
same register inside ``mcp_clocking`` and is not a timing check of the timer,
nor the switch from capture back to shift, where the first shift edge of group
g comes a whole period after the capture edge and the scan enables have half a
period, both of which the shift and capture checks already bound.

Reset gates
-----------

``hdr_ready`` and ``cp_valid`` are ANDed with the raw ``rst_n`` pin, and the
bound of one core period from ``rst_n`` reaches the ports with their budgets,
which leaves 390 ps and 380 ps inside the block. ``apb_pready`` is ANDed with
the raw ``apb_rst_n`` pin, but its port budget of 2.2 ns is longer than the
bound, so no bound of one core period to the port can be met. Each gate is
therefore a named cell (``mcp_reset_gate``), and the bound from ``apb_rst_n``
ends at the input pins of ``u_pready_gate``. The gate to the port is timed as
the ``apb_pready`` output path.

Exceptions
----------

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Mode
     - Exception
     - Reason
   * - all
     - case analysis on ``scan_mode`` and ``scan_en`` (capture: ``scan_mode``
       only)
     - the mode's test control levels
   * - func
     - ``set_max_delay 690 -ignore_clock_latency`` from ``rst_n``, from
       ``apb_rst_n`` to the registers and to the ``apb_pready`` gate, and ``set_false_path -hold`` from both
     - both resets are asynchronous at the pins. The synchronizers and the raw
       gates on ``hdr_ready`` and ``cp_valid`` get one core period, the 300 ps
       and 310 ps port budgets included
   * - func
     - the same bound and hold cut between ``clk`` and ``apb_clk``, both ways
     - the toggles cross through two-flop synchronizers and the address and
       data behind them are held until the toggle is seen
   * - shift, capture
     - case analysis 0 on ``clk`` and ``apb_clk``
     - the functional clocks are stopped in scan tests, and the muxes
       deselect them too
   * - shift
     - case analysis 1 on B2 and 0 on C2 of every clock mux
     - the mux selects tap g during the whole of shift, through a register
       that the timer cannot follow
   * - shift
     - generated clocks at the clock mux outputs
     - port budgets against the group that holds the port registers
   * - shift
     - false path to the D pin of every edge-triggered register but the scan
       enable registers, and to the ENA pin of every clock gate
     - ASAP7 scan flops check D whatever SE holds. In shift the flops take SI
       and the clock gates are held open, so these pins are not sampled.
       Timed, a path from group 0 into group 3 would need three stagger steps
       of hold buffers. The synchronizer first stages take D in shift, but
       only the next stage reads them and it takes SI
   * - func
     - ``set_max_delay 690 -ignore_clock_latency`` and no hold check from
       ``scan_in``
     - the scan inputs reach only scan-in pins and lockup latches, which are
       not sampled while ``scan_en`` is low; their hold buffers are sized in
       shift
   * - shift
     - case analysis 1 on ``rst_n`` and ``apb_rst_n``
     - the tester holds the resets inactive while shifting; otherwise the raw
       gates time a group 0 input against a group 3 output
   * - capture
     - generated clocks ``scan_tap1`` to ``scan_tap3`` at the tap inputs of
       the clock muxes
     - the shift to capture switch, see above
   * - capture
     - false path from ``scan_clk`` to the ``scan_tap`` clocks
     - after the switch no register takes a stagger edge. Paths from one tap
       clock to another stay timed, with a whole period
   * - capture
     - false path for hold from the ``scan_tap`` clocks
     - the last shift edge has no hold relation with the capture edge. Chain
       hold is timed in shift

Three of these exceptions are false paths inside one clock, which the
sign-off timer does not prove. Each is covered by the annotated shift
simulation of the final netlist (``make scan-sim-matrix``: ten runs, SS and
FF delays of the routed layout, five register start states each), through
the comparison below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Exception
     - Run and comparison
   * - shift: false path to the functional D pins
     - Every chain is loaded and unloaded, and each bit read at
       ``scan_out`` must equal the testbench's model of the chain (the bits
       shifted in, and after the capture the bits captured), whatever the
       functional D pins carry. The simulator's timing checks
       on the scan flops (exact checks on SI, SE and the clock) must report
       no violation from the rise of ``scan_mode`` on.
   * - shift: false path to the ENA pin of every clock gate
     - The same runs. A gate that closed on its functional enable in shift
       would stop the clock of the flops behind it, and their chain would
       lose bits in the load and unload comparison.
   * - capture: false path from ``scan_clk`` to the ``scan_tap`` clocks
     - The same runs capture once between the load and the unload. The
       capture edges of the four groups must lie within 0.1 ns of each other
       (the testbench's alignment check), and the bits captured with the
       routed delays must equal those of the unit-delay run from the same
       start state (``capture_unit.txt`` against ``capture_SS.txt`` and
       ``capture_FF.txt`` of each start state). A register that took a
       stagger edge after the switch would capture different data.
