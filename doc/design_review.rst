Design review
=============

The plan was reviewed against the requirements before design work started,
and again later by working further cases through it. The link disable
change of release 1.1 (rows 16 to 27) was reviewed on the plan with its
change section, and rows 20 to 27 come from a review of the fixed plan by a
reviewer who had only the requirements and the plan. Release 2.0 (rows 28 to
37) was reviewed the same way on its plan section by a fresh reviewer who had
only the requirements and the plan; rows 28 and 29 are the two findings of
the review of the change's first plan, in our terms. Release 3.0, the
1.6 GHz speed grade (rows 38 to 59), was reviewed the same way on its plan
section by a fresh reviewer; rows 38 to 42 are the five findings of the
review of the change's first plan, in our terms. Each row gives the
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
   * - 16
     - New flops break chain and group balance. Chains are 394 to 414 flops and
       groups 1,578 to 1,655; one flop on the 414 chain gives 415, against
       which 394 is out of 5%, and 64 flops in the 1,655 group give an 8.2%
       spread.
     - serious
     - The flops go to the group with the fewest flops whose region reaches the
       link input unit, 16 to each of its four chains, with the scan check on
       the placed ECO before routing.
     - scan check on the placed and the final ECO netlist; shift simulation
       through every chain of the ECO netlist
   * - 17
     - New clock sinks break the trimmed tree. A clock gate per new register
       hung from a leaf arrives 57 to 91 ps after the 16 ps window, about 113
       ps of skew; added sinks also move a leaf's old sinks.
     - serious
     - Write enable as a multiplexer on D, sinks a few per leaf, resized clock
       cells on touched leaves listed as frozen exceptions, every path through
       a touched clock net timed again, clock check before routing.
     - clock check at every corner and mode on the placed and the routed ECO
   * - 18
     - The APB side rejects the new offsets. Its decode accepts only the listed
       core-side words, so a write to 0x040 completes with ``apb_pslverr`` and
       never reaches the core.
     - serious
     - The APB decode changes too, and the ECO's cones, equivalence and repair
       include it.
     - testbench run that writes, reads back and uses both registers;
       equivalence of the ECO netlist with the patched RTL
   * - 19
     - The first cycle of effect is not fixed at the ports. The core takes a
       write behind a two-flop synchronizer, so the same stimulus gives one
       cycle or the next, and a header in that cycle splits between its half-
       cells.
     - serious
     - The interface states the effect against the APB transfer (after
       ``apb_pready`` both half-cells, before the setup phase neither, during
       it free per half-cell), and the internal cycle is an assertion.
     - testbench checks at the ports by that rule; the internal assertion in
       the wrapper around the testbench
   * - 20
     - The plan said the testbench asserts cycle ``t+3`` after the take, but
       ``t`` lies behind the synchronizer and a port-level testbench cannot
       compute it; a hierarchical probe would not survive the flat ECO netlist.
     - serious
     - The internal cycle is an assertion inside the design in RTL simulation
       only (the wrapper), and the port-level testbench checks the interface
       rule.
     - the wrapper's assertion in ``make bench`` on the patched RTL; the port-
       level write-during-traffic run on the RTL and the netlists
   * - 21
     - The ``cells_added`` goal of 500 left 6 cells of margin over new function
       alone, but the ECO copies whole fan-in cones, so the core-side read
       multiplexer (about 160 to 175 gates) and the APB decode cones are copied
       too: 514 to 594 cells.
     - serious
     - Goals derived with the copied cones: at most 800 cells added, 1,500 nets
       rerouted, with the net count derived again.
     - the frozen figures of the ECO's sign-off against its goals
   * - 22
     - Every stagger region reaches the link input unit, which lines the north
       edge, so the group rule chooses nothing, and a placer may put a flop far
       from its group's leaves: a 100 um branch is about 40 clock pins of load.
       Placement-ordered stitching can put 40 flops into one chain (9.4%
       spread).
     - serious
     - New flops placed inside the chosen group's region, each on the nearest
       leaf with no branch longer than release 1.0's longest, exactly 16 to a
       chain and at most 18.
     - scan check and clock check on the placed ECO; the layout picture with
       the ECO's cells marked
   * - 23
     - The group rule ignores the stagger gap (225.6 ps at FF) and the group 3
       enable nets: added sinks delay a group's late arrivals and eat the gap
       to the next group.
     - minor
     - The choice is named with its reason in the ECO record, and the stagger
       gap is checked at every corner on the placed and routed ECO.
     - clock check (stagger gap) and capture timing of the enable nets on the
       ECO
   * - 24
     - The hold margin of 6 ps read as an uncertainty would be below the 8 ps
       of the budgets.
     - minor
     - Stated as repair margins of 25 ps setup and 6 ps hold slack beyond the
       constraints' uncertainties of 25 ps and 8 ps.
     - sign-off hold at SS and FF in every mode on the ECO
   * - 25
     - Resizing old cells on a locked database at 62% utilization either
       overlaps a neighbour or moves it, and resized data cells are not frozen
       exceptions; the clock check ran only before routing.
     - minor
     - Old data cells are not resized; clock cell changes only on touched
       leaves, listed; the clock check runs again on the routed ECO.
     - frozen comparison of the ECO sign-off; clock check on the routed ECO
   * - 26
     - For a header accepted during a disable write the text allowed half-cell
       0 on the new mask and half-cell 1 on the old, which one write can never
       give, so a testbench would pass an RTL that swapped the half-cells'
       timing.
     - minor
     - Half-cell 1 uses the new mask whenever half-cell 0 does.
     - the testbench's write-during-traffic check
   * - 27
     - An APB reset during a disable write was specified against whether the
       request had reached the core, which the ports do not show.
     - minor
     - Stated at the ports: the transfer never completes, and the register then
       holds its old or its whole new value.
     - testbench reset runs with a disable write in flight and a read-back
       after the reset
   * - 28
     - Equivalence with release 1.1 fails on the read clock pins as well as
       the write clock pins: after ``rst_n`` rises the init unit writes every
       row of every SRAM and reads none, so release 1.1 pulses ``rclk`` where
       release 2.0 does not, and on read-only cycles it pulses ``wclk``.
     - serious
     - All 32 clock pins differ by design. In the release 1.1 side of the
       proof each clock pin is driven by a copy of its gate enabled by the
       macro's own ``ren_in`` or ``wen_in``, so the proof over every output
       and macro input shows each release 2.0 gate's enable equal to its
       macro's enable.
     - ``make release2-rtl-equiv`` and its broken cases
       (``release2-rtl-equiv-bad``: write gate on read OR write, read gate
       cut)
   * - 29
     - A join of each clock pin to its own arrival target hangs the SRAM clock
       on a gated net or aims it late, where routing adds up to 15 ps and the
       SRAM read path loses its margin.
     - serious
     - Release 1.0's rule stays: one ungated join net per macro, lower third
       of the register window, lateness weighted ten times, both gates side
       by side on it as ``ICGx8DC``, an early pair padded as a pair.
     - clock check and SRAM gate check (``make release2-sram-gates-check``)
       on the placed and the routed release 2.0 layout; worst SRAM paths in
       the worst-path report
   * - 30
     - Release 2.0 edits flow scripts that release 1.0 and 1.1 are built
       with. A setting that leaks into their build changes their final DEFs
       and the database that the release 1.1 ECO starts from.
     - serious
     - Every change acts only under release 2.0's settings, and the final
       DEFs of both older releases are compared with their recorded
       checksums.
     - ``make release-defs-check`` in CI and in ``make signoff``, with its
       broken case
   * - 31
     - A software reachability write meeting a read of the same row at one
       edge could return a row that is neither old nor new if the macro
       mixed bits, and the group would then be dropped.
     - moderate
     - No RTL change, since the function must stay release 1.1's. The same
       collision exists in release 1.1 with one clock on both pins; the plan
       relies on the macro returning one whole row, old or new, and a
       bitwise mix lies outside the macro model. Listed as a weakness.
     - sign-off bench (old row) and ``make release2-collision`` (new row);
       the mixed case is not covered
   * - 32
     - If the two new gates took a group scan enable on their test enable,
       both SRAM clocks would run in shift (about 21.5 mW) and the first
       ``scan_clk`` edge would reach the macros.
     - moderate
     - Both gates have their test enable tied low in ``mcp_sram_2p`` and are
       enabled by their port's enable AND NOT ``scan_mode``.
     - annotated shift simulation matrix (no edge on either SRAM clock pin);
       the bench wrapper's test-mode check; shift power goal
   * - 33
     - The verification list of release 2.0 named only clocks, equivalence
       and power, and left out the shift simulation through the new chains,
       the four-state reset check, crossings, timing in every mode and IR on
       release 2.0's own activity.
     - moderate
     - The plan lists every check that runs on release 2.0.
     - ``make signoff`` for release 2.0 and the CI lanes of release 2.0
   * - 34
     - Latch leaves may take more than one pad, with no bound, while sign-off
       holds the lockup latches near the arrival of the port registers.
     - moderate
     - A latch leaf is padded only while it lies at least 18 ps below the end
       of the trim window, so pads end inside the window.
     - sign-off clock check (port skew) and clock check on the routed layout
   * - 35
     - Mutants of the new gate enables (an enable reduced to NOT
       ``scan_mode``) leave every port result correct and survive the
       testbench.
     - minor
     - The release 2.0 bench wrapper checks that each SRAM clock pin rises
       exactly at the edges where its own enable is high.
     - ``make release2-bench`` and ``release2-bench-wrapper-bad``; sign-off
       mutants with the wrapper
   * - 36
     - The IR estimate took a quarter off the reachability SRAMs, where the
       plan's own figures give 9.4 to 5.5 mW (41%), and the usage SRAMs keep
       their load beside a second gate.
     - minor
     - Estimates restated per SRAM kind and marked as estimates; the measured
       drop comes from sign-off on release 2.0's own activity.
     - sign-off IR of both workloads on release 2.0
   * - 37
     - Release 2.0 reads its pin places from release 1.0's final DEF, which
       is built, not committed, so a clean build of release 2.0 routes
       release 1.0 first; the plan did not name the current release.
     - minor
     - Release 1.0 rebuilds exactly and CI builds it anyway, so its DEF stays
       the source of the pins; the frozen table compares them. Release 2.0 is
       named the current release, which ``make signoff`` builds by default.
     - frozen check of the release 2.0 configuration; CI run time
   * - 38
     - Moving the SRAM read into a bare register puts L1's live AND, load filter, OR and select into L2, already the tightest register stage (+3.5 ps at the clock tree stage at 690 ps), and leaves L1's spare time unused.
     - serious
     - The lanes are rebalanced by measured slack: the replay of the two older bypass entries moves into L1, where the usage read has about 280 ps to spare, and L2 keeps only the newest entry. The SRAM read is not moved.
     - slack by class (``flow/slack_classes.tcl``) on the trial and on each release 3.0 layout; ``make release3-bench``; ``make release3-rtl-equiv``
   * - 39
     - ``init_busy`` drives the write data, address and enable of all eight reachability SRAMs, a second init fan-out besides the usage clear flag; copying only the usage flag leaves it.
     - serious
     - Every init register that reaches SRAM pins across the die, ``clear_valid``, ``init_busy`` and ``clear_row``, gets a copy per lane with the same reset value.
     - worst paths into each SRAM pin class (write data, mask, address, enable) on the trial and the final layout; ``make release3-rtl-equiv``
   * - 40
     - ``link_live`` and ``link_deq`` are registered straight from the pins, so at 625 ps the north edge has no logic to restructure and sign-off's port-register window caps a later clock at 31 ps.
     - serious
     - The edge registers are placed at their pins (``edge_registers``); the north edge's slack is reported first, and if three attempts miss the margin the figure stands in the pending list with what limits it.
     - north edge class in the slack by class and the worst-path report of the final layout
   * - 41
     - A bound of one core period on the scan inputs in the functional mode would forbid the shift hold buffers of chain heads in stagger groups 1 to 3 (``scan_in[2]`` would read -41.6 ps at 625 ps, +23.4 ps at 690 ps in ``r22-func``).
     - moderate
     - The scan inputs keep their 690 ps bound in every speed grade, written as its own value with the reason that nothing samples them while ``scan_en`` is low; the crossing and reset bounds follow the core period.
     - sign-off's sdc and exceptions checks; hold at FF in shift
   * - 42
     - Setting a 625 ps period in the locked limits of releases 1.0 to 2.0 fails all three, whose constraints time ``clk`` at 690 ps, and a release 3.0 configuration cannot include that file and tighten it.
     - moderate
     - The speed grade has its own locked limits file, which only release 3.0's configuration includes.
     - ``signoff lock``; whole runs of all four releases
   * - 43
     - The north edge has no fix that reaches +20 ps: a later clock buys a picosecond of setup for about a picosecond of hold buffers at FF, which cost twice that at SS, and the plan did not give the edge's budget line by line.
     - serious
     - The plan gives the north budget at SS and FF. The registers are placed at their pins, their hold is repaired on the routed layout alone (the estimate put their clocks later at FF than the routed wires), and their buffer chains trade setup for hold by threshold voltage. Clock delay is not used. What is missed stands in the pending list with the figure and what limits it.
     - setup at SS and hold at FF of every north register on the final layout (``flow/edge_balance.tcl`` log, worst paths); sign-off timing; hold buffer share
   * - 44
     - If the port alone selected new or held data, a beat ready while ``cp_valid`` is low and ``cp_ready`` is low would not load, and a beat leaving with none behind would not clear ``cp_data``; a header gate enabled by the port ``hdr_ready`` would put the raw ``rst_n`` pin on a gate enable.
     - serious
     - The registers load on release 2.0's exact terms (``accept``; ``out_load = beat_go | out_moves | rst``), the gates open on registered supersets (the internal ``hdr_ready``; ``beat_ready | cp_valid[0] | rst``), as the plan now states.
     - ``make release3-bench`` (back-pressure, reset and random runs); ``make release3-rtl-equiv``, which pairs every register
   * - 45
     - Only the three worst classes had fixes; L2 lost about 25 ps from placement to routing in the first routed trial, and L1, L3, the fill loop and the split stages had no routed figure.
     - serious
     - Routed slack by class is recorded for each fix in the run record; no register stage may be added anywhere, as the plan now states.
     - slack by class and worst paths of the final layout; sign-off timing
   * - 46
     - Read as the buffer's two oldest entries at L1 time, the split of the bypass replay would miss the pick of a header three cycles earlier on the same row.
     - moderate
     - The plan defines the split by age: in cycle ``k-1`` L1 applies the picks registered at the ends of ``k-3`` and ``k-2``, each matched on its row in that cycle; L2 applies the pick of ``k-1``; ``bypass_flush`` drops both.
     - ``make release3-bench`` (random and workload runs at full rate and with gaps), ``make release3-collision``; ``make release3-rtl-equiv`` and its broken replay order
   * - 47
     - The mask pair was not written down; a second mask of NOT hot alone would let a dead or disabled link be picked as a cool candidate.
     - moderate
     - ``cool = live & ~hot``, formed at the same edge from the value that the live register takes; L1 takes ``reach & cool`` unless empty, else ``reach & live``.
     - ``make release3-bench`` (link disable and random runs); ``make release3-rtl-equiv``
   * - 48
     - ``cp_ready`` now selects 600 data registers along the east edge and ``hdr_valid`` 182, a fan-out the plan did not budget.
     - moderate
     - Judged on the routed layout: the east and west edge classes in the slack by class.
     - slack by class and worst paths (east and west edges) of the final layout
   * - 49
     - The equivalence plan did not say which registers are paired and which are proved from reset, nor that the SRAM input pins are compared.
     - moderate
     - The plan lists them; every output and SRAM input pin, clock pins included, is compared, and each job must fail on a broken copy.
     - ``make release3-rtl-equiv`` and ``release3-rtl-equiv-bad``; ``make release3-equiv`` and ``release3-equiv-bad``
   * - 50
     - Synthesis may join the per-lane copies of a register again, and the fix would vanish while equivalence still passes.
     - moderate
     - Synthesis keeps every register (``set_register_policy keep``); the copies are named ``*_lane`` and counted in the netlist.
     - netlist count of the lane copies; placement of the copies by lane in the layout picture
   * - 51
     - A total power under release 1.1's does not bound the drop at each SRAM: a usage SRAM rises to about 10.2 mW against 9.4 mW.
     - moderate
     - The plan gives the per-SRAM estimate and takes the measured peak from sign-off's IR analysis on release 3.0's own activity.
     - sign-off IR for both workloads on release 3.0
   * - 52
     - The stagger groups were 4.7% apart in the trial, with about five flops of room under 5%, and the chain start rule was ambiguous.
     - minor
     - The rule is stated (each group's first chain starts at its equal share of all flops); groups and chains are read on every layout.
     - sign-off's scan balance; the scan check and the shift simulations of release 3.0
   * - 53
     - The extra synthesis uncertainty tightens every path, not only the port paths.
     - minor
     - Kept on every path: it stands for the clock tree's OCV, which every register pair sees, less the common part; synthesis area is recorded.
     - synthesis report of release 3.0 (cells, area) against release 2.0's
   * - 54
     - The slack table compared release 2.0's layout at 690 ps with the trial at 625 ps after a repair that aims at 5 ps, so lane stages read better at 625 ps than at 690 ps.
     - minor
     - The plan says what the two columns are: each after the clock tree stage's repair, so slack near the margin says little about depth.
     - the run record of the speed grade, which gives routed figures too
   * - 55
     - Release 2.0's checks were not listed for release 3.0, and synchronizers settle 65 ps less a stage.
     - minor
     - Every check of release 2.0 carries over (listed in the plan). The synchronizers keep their two flops; their settling time at 625 ps is not computed, which the README lists.
     - the release 3.0 steps of ``make signoff`` and CI; sign-off's crossings check
   * - 56
     - The reason given for the scan inputs' 690 ps bound looked wrong, on a path estimate of about 265 ps that would leave room under 625 ps.
     - minor
     - The reason stands on the measured path: ``scan_in[2]`` reads +23.4 ps under 690 ps on release 2.0 (``r22-func``), so 625 ps would fail it by about 41.6 ps; the plan cites the figure.
     - sign-off timing of release 3.0 in func (the scan input path)
   * - 57
     - Written through ``core_period``, the scan inputs' bound would silently become 625 ps in release 3.0.
     - minor
     - The scan bound is a value of its own (``scan_in_bound``, 690 ps); only the crossing and reset bounds follow ``core_period``.
     - sign-off's sdc check; the final DEFs of releases 1.0 to 2.0 against their checksums
   * - 58
     - The time left of the period at each edge left out the clock OCV, the setup time and the hold buffers.
     - minor
     - The north budget in the plan gives each of them; the other edges are judged on their routed slack.
     - slack by class of the final layout
   * - 59
     - It was unclear that the 625 ps period comes from the speed grade's locked limits and that 171.4 and 15.0 mW are goals of the configuration.
     - minor
     - The plan says so.
     - ``signoff lock``; the release 3.0 configuration
