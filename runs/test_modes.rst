Timing of the test modes
========================

The first routed pass repaired func alone. Sign-off on its layout
(slack, electrical and clocks) failed in shift and capture:

.. code-block:: text

   fail hold/shift/SS: -0.19712 ns, scan_in[6] to scan_lockup_chain6_0/D; 26 of 13061 endpoints miss
   fail output_hold/shift/SS: -1.3489 ns, rst_n to cp_valid[0]; 4 of 655 endpoints miss
   fail setup/capture/SS: -0.32143 ns, u_clocking.g_group[3].shift_enable$_DFF_N_/QN
        to u_split.g_entry[5].bitmap[87]$_DFF_P_/SE; 994 of 21416 endpoints miss
   fail hold/capture/SS: -0.047972 ns, apb_rst_n to u_clocking.u_apb_reset_core_sync.first_stage$_DFF_P_/D
   fail slew/func/SS: 10 pins over; worst max_cap5600/A 0.3978 ns, u_clocking.u_apb_clock_mux.u_mux/A2 0.3958 ns
   fail port_buffers: 25 ports meet logic with no buffer or pad between: apb_paddr[10], ...

Causes and fixes
----------------

- The global route, detailed route and ECO stages now load each mode at
  each corner as a scene (func, shift and capture at SS and FF), so repair
  sees the scan-in hold of the later stagger groups and the capture setup
  of the group scan enables. The clock tree stage keeps func alone, because
  the shift constraints put generated clocks on the mux outputs.
- The nets behind scan_mode are constant in every mode, and repair leaves
  such nets alone unless asked, so every repair_design call takes
  -case_ports. That cleared the slew at the clock mux selects.
- Every port gets a buffer that later repairs keep (buffer_ports), and clk
  and apb_clk get a BUFx12f in front of their muxes. A first attempt with
  plain insert_buffer lost the rst_n buffer to setup repair.
- Two failures were constraints, not layout. In shift, rst_n reached
  cp_valid through the raw reset gate and was timed from group 0 to group 3
  (-1.3 ns of hold). In func, the idle scan inputs had a 175 ps budget,
  which with latch borrowing at the head lockup latches and the bound
  between clk and apb_clk left no room for the shift hold buffers at three
  scan inputs. Both were changed in the constraints.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup (SS)
     - Worst hold
     - Hold buffers
     - SLVT
   * - func only
     - +2.2 ps (func)
     - -1,349 ps (shift, sign-off)
     - 4.7% of cell area
     - 5.4%
   * - three modes, old constraints
     - 0.0 ps (func)
     - -1,252 ps (shift, cp_valid)
     - 6.5%
     - 11.5%
   * - three modes, new constraints
     - +1.1 ps (func)
     - +3.0 ps (capture, FF)
     - 6.2%
     - 6.1%

The hold buffers now stand at 6.2% of cell area against a limit of 7%, so
the margin is small. Most of the increase over func alone is shift hold on
scan-in pins inside the stagger groups.
