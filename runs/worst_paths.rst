Worst paths and the sign-off timer
==================================

``make worst-paths`` read +75.1 ps of capture setup and +7.2 ps of capture
hold on the final layout, where the whole sign-off run ``signoff-func8``
reads +87.0 ps and +7.9 ps. The old report and the sign-off report:

.. code-block:: text

   setup                  capture SS     75.1 ps  u_clocking.g_group[3].shift_enable$_DFF_N_/QN (scan_clk) -> u_split.g_entry[4].bitmap[95]$_DFF_P_/SE (scan_clk)
   hold                   capture FF      7.2 ps  u_split.cp_data[482]$_DFF_P_/QN (scan_clk) -> cp_data[482] (scan_clk)

   setup/capture/SS pass 0.086968 ns (at least 0), u_clocking.g_group[3].shift_enable$_DFF_N_/QN to u_split.g_entry[4].bitmap[95]$_DFF_P_/SE
   hold/capture/FF pass 0.00793 ns (at least 0), u_split.cp_data[397]$_DFF_P_/QN to u_split.cp_data[102]$_DFF_P_/SI
   output_hold/capture/FF pass 0.040153 ns (at least 0), u_split.cp_data[482]$_DFF_P_/QN to cp_data[482]

Both sessions read the final DEF, the SPEF that ``signoff-func8`` extracted
(one file serves all three corners on ASAP7), the corner libraries of all
three threshold voltages and the SRAM's typical view, and the committed
constraints with their 5% derates (10% on the SRAM). Both propagate every
clock, the capture tap clocks ``scan_tap1`` to ``scan_tap3`` included. They
differ in the timer. The sign-off command times in OpenROAD, one session a
mode and corner, while the report ran in the layout tool.

Diagnosis
---------

Capture setup is the same path in both timers, and the data arrives at the
SE pin at 4024.8 ps in both. The capture clock differs at the group 3 clock
mux, whose C1 input takes ``scan_clk`` and whose B1 input takes tap 3 of the
delay line. By default the layout tool times inputs of one gate that carry
one signal as switching together, so it reads the early C1 to Y delay as
21.2 ps, against 32.3 ps in the sign-off timer. The tap edge comes at least
one stagger step (over 200 ps) after ``scan_clk``, so the two inputs never
switch together. With that reading turned off, the layout tool also gives
87.0 ps.

The old capture hold line is the output hold check at ``cp_data[482]``, not
a register path. Its required time is the clock arrival at the reference
register that ``at_mean_arrival`` gives the port budget. Three things moved
it:

- ``at_mean_arrival``, which the constraints source from the sign-off
  command, runs other code in the layout tool and picked
  ``u_split.g_entry[3].link[10]`` (group 2) there. The sign-off timer picked
  ``g_lane[4].u_lane.l1_candidates[20]``.
- The layout tool takes the late arrival of the reference register for a
  hold check (148.3 ps), the sign-off timer the early one (122.5 ps).
- The joint reading of the group 3 mux brings the launch clock of
  ``u_split.cp_data[482]``, and so the data, 7.2 ps earlier.

The layout tool reads 18.5 ps on this port without the joint reading. The
sign-off timer reads 40.2 ps, and its worst hold in every mode is the chain
path into ``u_split.cp_data[102]/SI`` at 7.9 ps. The reference register also
explains func setup, 23.3 ps in the layout tool against 20.8 ps, because
``link_deq[25]`` counts from ``u_split.cp_data[371]`` there and from
``u_split.g_entry[3].bitmap[109]`` in sign-off (2.3 ps later).

The sign-off figures stand. The README and the release note quote them and
are unchanged.

Fix
---

``scripts/worst_paths.tcl`` runs in OpenROAD now, one session after the
other. It also lists the three worst setup paths between registers in func
at SS and the worse of two SRAM paths, the worst into an SRAM input pin and
the worst out of an SRAM output. ``PATHS_RUN`` defaults to the func run that
``make signoff`` writes (``build/signoff/mcp_top-func``). ``worst_paths.txt``
was made with ``PATHS_RUN`` pointing at a copy of ``signoff-func8``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old report
     - New report
     - ``signoff-func8``
   * - Setup, func, SS
     - +23.3 ps
     - +20.8 ps
     - +20.8 ps
   * - Setup, capture, SS
     - +75.1 ps
     - +87.0 ps
     - +87.0 ps
   * - Hold, capture, FF
     - +7.2 ps (output ``cp_data[482]``)
     - +7.9 ps (``cp_data[102]/SI``)
     - +7.9 ps (``cp_data[102]/SI``), output +40.2 ps
   * - Hold, func and shift, FF
     - +7.9 ps
     - +7.9 ps
     - +7.9 ps
   * - Setup between registers, func, SS
     - not listed
     - +32.4 ps
     - +32.4 ps
   * - Setup at an SRAM pin, func, SS
     - not listed
     - +31.0 ps (out of ``rdata_out[59]``)
     - +31.0 ps

The new register and SRAM lines equal the endpoint slacks in
``signoff-func8/timing/func/SS``. The worst path into an SRAM input pin
there has +44.8 ps (``u_init.init_busy`` to ``wdata_in[3]`` of the reach
SRAM of lane 7), so the SRAM line is the read side.

Not checked
-----------

- The new sessions read the kit's sequential libraries, while the sign-off
  run reads a copy without the condition on the clock gates' CLK to GCLK
  fall arc. Every figure matched, but a path whose clock falls through a
  gate whose enables are held could differ.
- The project's clock, cell and view checks still time in the layout tool.
  In shift at SS the joint reading takes about 11 ps off the early clock of
  the registers we looked at in groups 2 and 3, and nothing in group 0. That
  would make the stagger gap of ``check-clocks`` pessimistic by up to that
  much. The skew within a group should not move, because the mux is common
  to its sinks. We did not measure these with the sign-off timer.
- No sign-off run was repeated. Every sign-off figure above is that of
  ``signoff-func8``.
