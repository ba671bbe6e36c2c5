SRAM clocks after the tree
==========================

The SRAM clock gates are taken off their group clock before the tree is
built and hung on the register tree afterwards. The first attempt joined
each gate to the input net of the leaf buffer of the nearest register. After
the tree, before repair:

.. code-block:: text

   g_lane[3].u_lane.g_bank[0].u_usage.u_ram/wdata_in[32]  hold -100.8 (fast)
     ... g_lane[3].u_lane.u_l2_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
     ... g_lane[3].u_lane.g_bank[0].u_usage.u_clock_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)  39.6
     ... u_usage.u_ram/wclk  78.9
   g_lane[7].u_lane.l1_candidates[5]/D  setup -117.9 (slow), launched by the reach SRAM
     at a clock 140 ps later than the capturing register

Setup repair ended at -75.9 ps and hold repair stopped at its buffer cap
after 2,257 buffers with -98.2 ps left.

Cause
-----

- The nearest register sat behind a lane clock gate, so the SRAM gate hung on
  a gated clock. That is a functional fault as well as a late clock.
- Global placement had left the SRAM gates next to their enable logic, up to
  45 um from the macro clock pins, and an ICGx2 drove 50 fF of pins over that
  wire (79 ps at FF, 124 ps at SS).

Fix
---

- Only registers whose leaf buffer input reaches the group root through
  buffers alone are candidates.
- Before the tree each SRAM gate is moved into the channel beside its
  macro's clock pins, outside the halo, and legalized.
- The SRAM gates become ICGx5_ASAP7_75t_L.

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - Setup WNS (SS)
     - Setup TNS
     - Hold (FF)
     - Hold buffers
   * - first attempt
     - -75.9 ps
     - -20,022 ps
     - -98.2 ps, stopped
     - 2,257 (cap)
   * - after the fix
     - +0.5 ps
     - 0
     - +5.0 ps
     - 2,158 (3.6% of cell area)

The SRAM clock pins still arrive about 50 ps after the registers at SS
(282 to 302 ps against 226 to 245 ps on the routed layout). Hold into the
SRAMs is met with repair buffers, and the read paths meet setup.
