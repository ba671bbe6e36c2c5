Design review
=============

The plan was reviewed against the requirements before design work started,
and again later by working further cases through it. Each row gives the
failing case that was shown, its severity, the fix now in the plan (or why
there is none) and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Half-cell 1 of header N picks a link at the end of cycle 6 (relative to
       N's cycle 0 at full rate); half-cell 0 of N+3 filters in cycle 9 and
       may still pick it, while a model that counts whole cells removes it.
     - serious
     - Counting is per half-cell: half-cell 1 raises only the links that
       half-cell 0 did not. The hot-mask latency is stated per half-cell in
       cycles (plan, "Fill loop").
     - testbench run on the boundary cycle (hot link picked in half-cell 1 of
       N, offered to both half-cells of N+3), model cycle-exact
   * - 2
     - A usage clear also cleared the reachability SRAMs, so every group lost
       its links; an in-flight write-back or bypass entry restored pre-clear
       usage bits.
     - serious
     - Only the eight usage SRAMs are cleared, after issue stops and the
       lanes drain; the bypass entries are invalidated.
     - testbench run with a usage clear in mid-traffic
   * - 3
     - The credit rule left out the header being issued: with a four-entry
       queue, three full and one header in the lanes, a fifth was issued and
       its picks were lost after they had raised the counters.
     - serious
     - Issue needs room for the new header and every issued one not yet
       popped; the queue has six entries for a nine-cycle credit loop.
     - testbench run with ``cp_ready`` low for long stretches under
       full-rate headers
   * - 4
     - ASAP7 scan flops keep their D setup and hold arcs with ``scan_en``
       high, so in shift every functional path into a later stagger group
       needed up to 780 ps of hold at FF.
     - serious
     - The shift constraints cut functional D and clock-gate enable pins,
       with a written reason; scan-in, lockup and enable paths stay timed.
     - sign-off hold in shift at SS and FF; shift simulation of the final
       netlist with annotated delays
   * - 5
     - ``scan_en`` switched a group clock mux while its taps differed, which
       clipped a pulse so that group 3 shifted one bit more; ``scan_en`` was
       timed in no mode.
     - serious
     - ``scan_en`` is registered per group on the falling edge of the group's
       tap and drives its scan enables, gate test enables and mux select.
     - shift simulation with a capture between loads; sign-off timing of the
       enables in shift and capture
   * - 6
     - With synchronous resets only, ``hdr_ready`` and ``cp_valid`` stayed
       high for two cycles after ``rst_n`` fell, and copies sent then were
       dequeued against counters already at 0.
     - serious
     - ``hdr_ready``, ``cp_valid`` and ``apb_pready`` are gated by the raw
       reset pins on bounded paths; counters saturate at 0 and 255.
     - testbench runs with each reset in mid-traffic; dequeue at 0 and pick
       at 255
   * - 7
     - ``apb_rst_n`` alone returned the request toggle to 0 and the core saw
       a request; ``rst_n`` alone made the core replay the last write.
     - serious
     - Each reset clears both sides of the handshake, the edge detectors
       follow the synchronized level during the other side's reset, and a
       core-side access during core reset or init fails with
       ``apb_pslverr``.
     - testbench runs with each reset alone swept over an APB transfer, and
       an access during init
   * - 8
     - Mux, 300 um trunk, branch, clock gate and leaf came to about 490 ps in
       RVT with derates, against 380 ps, and the mux was left out of the
       insertion.
     - serious
     - LVT or SLVT clock cells; mux and gate counted in the insertion.
     - the project's clock script on every layout; SLVT share
   * - 9
     - With the platform's 2 um row halo the SRAM channel rows were 8 um
       long, below the 14 um at which taps are placed, so lane cells broke
       the tap distance rule.
     - serious
     - Channels of about 18 um, halos set by the flow, taps placed in every
       channel row by script.
     - early sign-off on the placed layout in CI; floorplan check script
   * - 10
     - A bump grid starting at (25, 25) um left the east 45 um without bumps,
       where the split unit sits.
     - serious
     - The bump grid is centred on the die; dense M8 and M9 straps; static
       IR from the first floorplan.
     - sign-off IR for both workloads; IR estimate at the floorplan
   * - 11
     - Stagger groups by unit held about 3,000 and 1,900 flops.
     - serious
     - Groups are four placement regions of equal flop count, assigned by
       clock-gating cluster.
     - the project's scan script (flops per group, chain lengths, 5%)
   * - 12
     - The APB side took tap 0 through its own short tree in shift, about
       150 ps early inside its group.
     - serious
     - The APB clock mux takes its group's clock in test and its tree is
       built to that group's insertion.
     - the clock script's skew per stagger group in shift, APB flops included
   * - 13
     - A lane-side address register reached the SRAM capture one cycle late,
       so every later cycle number was one short.
     - minor
     - The ingress register drives the address; header to first copy is 9
       cycles.
     - testbench latency figure and the cycle-exact model
   * - 14
     - At 4 lanes the south SRAM row and stagger group 2 were empty.
     - minor
     - Rows by ``LANES/2``, groups by placement.
     - elaboration at ``LANES = 4``
   * - 15
     - The shift to capture switch was timed in no mode. At SS group 3's
       last shift edge comes 1.5 ns after group 0's, its enables fall at tap
       3's falling edge and must settle before tap 0's capture edge, and its
       last shift data has only 4 ns less the stagger; capture, which has no
       stagger, checks 4 ns.
     - serious
     - The capture constraints limit paths launched by group ``g`` to 4 ns
       less its stagger and time the enable nets from tap ``g``'s falling
       edge to tap 0's capture edge (plan, "Clocks and modes").
     - sign-off timing in capture with OCV; shift simulation with a capture
       between loads
