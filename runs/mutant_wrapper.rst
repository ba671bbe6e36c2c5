Test-mode mutants and the bench wrapper
=======================================

In ``signoff-func8`` the mutant check caught 29 of 30 mutants and 19 of 20
in control logic. The two survivors were both in the test-mode clocking:

- mutant 8, ``u_clocking.g_group[2].shift_enable`` stuck at 0
- mutant 102, group 1's clock mux without its shift select

The testbench keeps to the ports, and the RTL has no chains, so a group
clocked from the wrong tap or not at all in shift changes nothing at the
ports. The bench wrapper (``mcp_clock_tb``) checks the group clocks, the
scan enables and the SRAM pins inside the design, and failed on the group 1
mutant applied by hand.

The wrapper as a second bench
-----------------------------

We gave sign-off the wrapper's ``test_clocks`` run as an ``[[extra_bench]]``
(run ``mut1``, ``--only design,bench,coverage,mutants``). The design and
bench checks read only the design's own bench and passed. Coverage built
and ran the wrapper on the RTL and passed. The mutant check could not build
it:

::

  ERROR mutants      0 of 1 items passed, 291 s
          error run: the bench does not build: %Error: tb/mcp_clock_tb.sv:39:47: Can't find
          definition of 'u_clocking' in dotted scope/variable: 'bench.dut.u_clocking'; see
          /var/cache/mcp/build-mutants/mut1/mutants/bench1/build.log

The mutant check simulates the design as one flattened module. Only the kit
cells and SRAM macros stay instances there, each named by its full RTL path
(``u_clocking.g_group[2].u_scan_enable`` as one escaped name). No
hierarchical name reaches both that form and the RTL.

The wrapper now reads the design through probes bound to three cell types:
the AND-OR clock muxes (group clock and tap), the scan enable AND cells and
the SRAM macro (clocks, enables, read data and contents). Each probe takes
its group or SRAM from its own instance path, which prints the same in both
forms, and the wrapper fails when it does not find five muxes, four scan
enables and 16 SRAMs. The checks themselves are unchanged. The SRAM
requests ahead of the test-mode gate are on no cell pin, so the wrapper now
shows that the test modes had SRAM work by the headers and APB writes taken
at the ports while ``scan_mode`` is 1.

Hand-applied mutants
--------------------

Each mutant was applied to a copy of the RTL in the build folder and the
wrapper built on it by ``make bench-build``. The mutant's first message is
shown.

.. list-table::
   :header-rows: 1

   * - RTL
     - Wrapper with hierarchical names
     - Wrapper with bound probes
   * - as it is
     - not run again
     - all 13 runs pass
   * - group 2 shift enable stuck at 0
     - test_clocks and shift_power fail, "group 2 scan enable 0, expected 1"
     - the same
   * - group 1 mux without its shift select
     - test_clocks fails, "group 1 clock does not follow tap 1 in shift"
     - test_clocks fails the same, shift_power on the edge count

No test change was needed for the group 2 mutant. The wrapper had not been
tried on it before, but its scan enable check fails on the first half
period of shift.

Result
------

Run ``mut2`` (the same configuration, ``-j 3``, the draw of
``signoff-func8``):

::

  PASS  mutants      2 of 2 items passed, 410 s
          note: all: 96.7% by the design's own bench alone, which is what binds at a release
          note: control: 95.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - Run
     - All (at least 26 of 30)
     - Control (at least 14 of 20)
     - Survivors
   * - signoff-func8
     - 29
     - 19
     - 8, 102
   * - mut2, both benches
     - 30
     - 20
     - none
   * - mut2, own bench alone (binds at a release)
     - 29
     - 19
     - 8, 102

Both mutants fail ``mcp_clock_tb.test=test_clocks`` in ``mut2``. Run alone
on the mutant build of ``mut2``, that run also fails on every other
test-mode mutant of the draw (6, 10, 13 and 109), which the testbench
already caught. Coverage stays at 99.8% of lines and 99.4% of branches. The
wrapper's run takes 0.35 s and the testbench's twelve take 7.9 s together,
against 40 s for each bench.

Time
----

CI's function step (``--only lock,design,bench,coverage,mutants`` at
``-j 4``) was run twice with and twice without the second bench, in
alternating order on the shared machine:

.. list-table::
   :header-rows: 1

   * - Run
     - Second bench
     - Bench done
     - Step done
   * - func-base
     - no
     - 218 s
     - 307.5 s
   * - func-wrapper
     - yes
     - 334 s
     - 411.4 s
   * - func-wrapper2
     - yes
     - 315 s
     - 376.8 s
   * - func-base2
     - no
     - 195 s
     - 274.9 s

The second bench adds about 100 s (104 s and 102 s in the two pairs).
Nearly all of it is the wrapper's two extra builds, for coverage and for
the mutants, which share the four threads with the builds of the testbench.
Both runs with the second bench catch 30 of 30 and 20 of 20, and both
without it leave mutants 8 and 102.

Not run: the release runs were not repeated, since the second bench does
not count there, and neither were gate-level simulation and the layout
checks, which the change does not touch.
