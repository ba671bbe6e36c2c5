Equivalence of the final netlist with the RTL
=============================================

``make equiv`` proves the final netlist (``build/final/mcp_top.final.v``)
equal to the RTL in one job, against a reference written from the RTL. CI
runs it after the flow, beside the sign-off command's ``equiv`` and ``rtl``
checks. The job compares the functional mode:

- ``scan_mode`` and ``scan_en`` are held at 0.
- ``scan_out`` is removed from the reference and from a copy of the netlist.
- All three clocks are named (``clk``, ``apb_clk``, ``scan_clk``).
- Registers may pair in any way, and the netlist must act as the RTL from
  any state in which it powers up.
- Glitches on clocks and resets are not looked for, because the design has
  several clocks, and the 16 SRAMs are compared at their pins.

The RTL files, the netlist and the job folder are ``EQUIV_RTL_FILES``,
``EQUIV_NETLIST`` and ``EQUIV_DIR``, so that the ECO stage can prove its
patched RTL copy against its own netlist with the same job. Every run below
is on the final netlist of release 1.0 (final DEF ``1f100eb8433e``), at
4 threads with a 600 s budget. The checker's own lines of each run are kept
in ``tools/equiv_runs.txt``.

Attempts
--------

The three attempts share the job settings above and differ only in the
netlist copy.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Netlist copy
     - Result
     - Exit
     - Time
   * - 1
     - ``scan_out`` removed
     - no answer: no pairing of the registers found
     - 2
     - 225 s
   * - 2
     - as 1, and the 12 lockup latches replaced by buffers from D to Q
     - no answer, the search used up its share of the budget
     - 2
     - 422 s
   * - 3
     - as 1, and every scan flop written as the plain flop behind its scan
       mux
     - proved
     - 0
     - 3 s

The first attempt named the 12 lockup latches as registers without a
partner, and 5,043 points differed under the pairing that it guessed, with
4,485 RTL registers left unknown. The retired proof had blamed the 30 clock
gate copies of the stagger step and 15 lockup latches. The layout of
release 1.0 has no gate copies, because whole clusters met the 5% group
balance, and it has 12 latches. The second attempt treated the latches as
transparent, which changes nothing in the functional mode, since they only
feed scan inputs behind a low scan enable. It ended the same way.

Cause
-----

We ran the same job on other netlists to find what breaks the pairing:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
     - Time
   * - synthesized
     - proved
     - 3 s
   * - synthesized, every load of group clock 1 moved to group clock 2
     - proved
     - 2 s
   * - synthesized, every flop swapped for its scan twin, SE and SI tied to 0
     - no answer
     - 421 s
   * - placed (scan swap, stagger groups, chains and latches)
     - no answer
     - 235 s

The scan flop cell alone stops the proof. The kit describes its next state
as a sum of products of D, SE and SI over the complement of the stored bit,
and the checker pairs no RTL register with it, even with SE tied low. The
moves between group clocks and the lockup latches play no part. The
checker's setting that lets a register hold its partner's complement needs
registers paired by name and clocks that reach the flops through buffers and
clock gates alone, and the group clocks pass through the AO222 muxes, so
that setting was refused.

Fix
---

``scripts/plain_scan_flops.tcl`` writes each scan flop of the netlist copy
as the plain flop of the same edge and threshold voltage behind an inverter
and an AO22, which is the cell's own function, QN = !(SE ? SI : D). Nothing
is tied or removed, so a scan enable on the wrong net still shows. Its line
in the run reads ``Scan flops: 6480 written as plain flops behind their scan
mux``. The lockup latches stay in the copy. They have no partner in the RTL,
and every output and SRAM pin is proved, so nothing that the functional mode
shows rests on them.

``make equiv`` takes 5 s with the reference and the copies, and
``make equiv-broken`` 21 s. ``make equiv-broken`` must find a difference
(exit 1) in both of its broken netlists, and no answer fails it:

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Result
     - Time
   * - gate
     - the AND that gates ``cp_valid[0]`` with the raw reset turned into an
       OR
     - differs at ``cp_valid[0]``
     - 10 s
   * - enable
     - ``hdr_valid`` on the scan enable of ``u_regs.apb_pready``, before the
       scan flops are rewritten
     - differs at ``u_regs.apb_pready``
     - 10 s

Not checked
-----------

- The shift and capture modes. The chains and lockup latches are covered by
  the shift simulations, not by this job.
- Glitches on clocks and resets, and the crossings between the three clocks.
- The rewrite itself is not proved. The enable case shows that it keeps the
  scan enable, and a scan cell that it does not know stops the job.
- Attempt 2 and the runs on other netlists were made by hand on copies in
  the build folder. Attempt 3 and the broken cases are the make targets.
- The ECO stage's call of the job has not been run.

Earlier proof
-------------

Until commit 566b90a the project chained two jobs, the RTL against the
synthesized netlist (proved) and that netlist against the final one (no
answer on the layouts of 96952ea and f97fa09), and then retired both for
the sign-off command's checks. The second job was not rerun, but its final
netlist held the same scan flops.

Release 2.0
-----------

Release 2.0 has the function of release 1.1, with one change at the SRAMs.
Each macro gets a read gate on ``rclk`` and a write gate on ``wclk``, where
release 1.1 clocks both pins from one gate enabled by a read or a write. We
prove it in two steps:

- ``make release2-rtl-equiv`` compares the release 2.0 RTL with the release
  1.1 RTL (the copy that ``make eco-src`` writes).
- ``make release2-equiv`` compares the final netlist of release 2.0
  (``R2_FINAL_V``) with its own RTL, in the job of release 1.0.

The checker takes the RTL reference only as the golden design, so each RTL
job takes the other release as the generic gates of the first bit stage of
synthesis. The job runs both ways round, and each release is golden once.

The 32 clock pins of the SRAMs differ between the releases by design. In a
first job with the clock pins as written, they were the only points that
differed. We therefore rebuild the clock pins of release 1.1, in both of
its texts, with ``scripts/split_macro_clocks.tcl``. Each clock pin is cut
from the shared gate and driven by a copy of that gate, enabled by the
macro's own ``ren_in`` or ``wen_in`` and named as the release 2.0 gate.
Every output and all 146 input pins of each SRAM are then compared, so the
proof shows that each SRAM gets a read clock edge on every read and on no
other cycle, and a write clock edge likewise. Since ``ren_in`` and ``wen_in``
are compared as well, a wrong enable can't hide behind a matching gate.

Both jobs hold ``scan_mode`` and ``scan_en`` at 0, as the netlist job does.
The runs below are on an earlier release 2.0 flow run with final DEF
``a6ee65d98e22`` (netlist ``f0f827558325``), at 4 threads with a 600 s
budget. On the first layout of record (DEF ``5457bba1999d``, netlist
``28676afb1682``) ``make release2-equiv`` proved the final netlist equal to
the RTL again in 2 s, and CI ran both jobs and their broken cases on it
(``runs/clean_clone.rst``). On the layout of record now (DEF
``04f8d9acb591``, netlist ``1629176dae19``) ``make release2-equiv`` proved it
again in 2 s, ``make release2-equiv-bad`` failed on its broken copy, and
``make release2-rtl-equiv`` proved the RTL jobs again (3 s and 2 s).

.. list-table::
   :header-rows: 1

   * - Job
     - Compared
     - Result
     - Time
   * - release 2.0 gates against the release 1.1 reference
     - 655 outputs, 2,336 SRAM pins
     - proved
     - 1.3 s
   * - release 1.1 gates against the release 2.0 reference
     - 655 outputs, 2,336 SRAM pins
     - proved
     - 1.6 s
   * - final netlist against the release 2.0 RTL
     - 639 outputs (no ``scan_out``), 2,336 SRAM pins
     - proved
     - 2.2 s

The synthesized and placed netlists of the same flow run were also proved
(2 s each, ``make release2-equiv R2_FINAL_V=...``). ``make release2-rtl-equiv``
takes 8 s and ``make release2-equiv`` 4 s with the references and copies.

Broken cases
~~~~~~~~~~~~

``make release2-rtl-equiv-bad`` (70 s) and ``make release2-equiv-bad``
(23 s) change a copy in the build folder and pass only if every job finds a
difference (exit 1). A copy that comes out unchanged fails, and so does no
answer.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Result
   * - RTL ``write_or_read``
     - the write gate of ``mcp_sram_2p`` enabled by a read or a write
     - both jobs differ at the 16 ``wclk`` pins
   * - RTL ``read_off``
     - the read gate of ``mcp_sram_2p`` tied off
     - both jobs differ at the 16 ``rclk`` pins
   * - netlist ``write_on_read_enable``
     - ``ENA`` of the write gate of lane 0's reach SRAM on the enable net of
       its read gate
     - differs at the input of that gate
   * - netlist ``write_tied_on``
     - the same ``ENA`` tied to 1
     - differs at the input of that gate

With a 1 s budget (``EQUIV_WALL_S=1``) the RTL broken jobs ended with no
answer (exit 2), and ``make release2-rtl-equiv-bad`` failed as it must.

Not checked
~~~~~~~~~~~

- The generic gates of each release and the rewrite of the release 1.1
  clock pins are not proved against their source. The old gates stay in the
  rewritten text and drive nothing.
- As in release 1.0, glitches on clocks and resets, the crossings between
  the clocks, and the shift and capture modes.
- The first job with the clock pins as written, and the one with the new
  gates under other names (37 s), were run by hand in the build folder.

Release 3.0
-----------

Release 3.0 has the function of release 2.0, cycle for cycle at every port,
on a 625 ps core clock. Its RTL moves or copies registers, and widens two
clock gate enables:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 2.0
     - Release 3.0
   * - ``u_init``
     - ``clear_valid``, ``init_busy`` and ``clear_row`` drive the SRAM pins
       of all eight lanes
     - a copy of each per lane (``clear_valid_lane``, ``init_busy_lane``,
       ``clear_row_lane``), same next value and reset value
   * - ``u_fill``, ``u_link_in``
     - ``hot`` register, AND with ``live`` in L1
     - ``cool`` register, live AND NOT hot, loaded from the inputs of the
       live and hot registers
   * - ``u_lane``
     - bypass entries 3, 2 and 1 replayed over ``l1_usage`` in L2, two
       history stages
     - entries 3 and 2 replayed before ``l1_usage`` in L1, entry 1 in L2,
       one history stage
   * - ``u_ingress``, ``u_split``
     - header and ``cp_data`` gates enabled by ``accept`` and ``out_load``
     - gates enabled by ``hdr_ready`` and by a beat ready, a beat held or
       reset, with the old terms as data enables

We prove it in two steps, as for release 2.0:

- ``make release3-rtl-equiv`` compares the release 3.0 RTL with the release
  2.0 RTL. The SRAMs are black boxes, their read data are the same free
  inputs in both, and every output and all 146 input pins of each SRAM are
  compared.
- ``make release3-equiv`` compares the release 3.0 netlist with its own RTL,
  in the job of release 1.0.

RTL job
~~~~~~~

Release 2.0's job lets each release power up in any state and looks for a
pairing of the registers. No pairing exists from every power-up, because a
lane copy can power up unlike its source and ``l1_usage`` holds other data.
We therefore prove the two releases alike from reset. Both resets are held
for 8 rounds of all three clocks, which covers the two-flop reset
synchronizers, and what happens in those rounds is not compared. Registers
without a reset (the data path) may hold anything after the reset, as they
may in the chip. ``scan_mode`` and ``scan_en`` are held at 0. The attempts,
on rtl3 at abeea2b unless noted, at 4 threads:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Golden
     - Result
     - Exit
     - Time
   * - 1, the job of release 2.0
     - release 2.0
     - differs, the ``cool`` registers paired with ``hot``
     - 1
     - 17 s
   * - 1, the job of release 2.0
     - release 3.0
     - no pairing of the registers found
     - 2
     - 35 s
   * - 2, from reset, no clock ticks in the reset
     - release 2.0
     - differs in frame 1 at lane 3's usage SRAM write data
     - 1
     - 113 s
   * - 3, from reset, 8 rounds of every clock
     - release 2.0
     - no relation found within the budget
     - 2
     - 857 s
   * - 4, as 3, registers without reset free after the reset
     - release 2.0
     - no relation found within the budget
     - 2
     - 876 s
   * - 5, as 4
     - release 3.0
     - proved
     - 0
     - 124 s
   * - 5 on rtl3 at 7c74c6f (``make release3-rtl-equiv``)
     - release 3.0
     - proved
     - 0
     - 235 s

Attempt 2 held the reset without counting clock ticks, because the job
names three clocks, so the frames under reset were compared. The lane copies
then showed their power-up values at the SRAM pins before the synchronized
reset reached them. Attempts 3 and 4 used up their share of the 1,200 s
budget. In release 2.0's text, ``history_link[2]`` and ``history_link[3]``
are the two history stages, while in release 3.0's the same names are bits
of its one stage. With release 2.0's stages renamed, attempt 4 still gave
no answer (708 s). Runs made by hand with one change at a time (the replay
alone, then with the cool mask) gave no answer either (660 s and 252 s), so
no single change is to blame. With release 3.0 as the golden the proof takes
two minutes, and that is the side that ``make release3-rtl-equiv`` runs.

The pass line does not list the pairing. Attempt 1 with release 3.0 as the
golden shows which registers the search paired one to one and which it did
not, although that run gave no answer. Every register not listed here
paired by name or behaviour:

.. list-table::
   :header-rows: 1

   * - Release 3.0 registers
     - Release 2.0 registers
     - Attempt 1 found
   * - ``u_init.clear_valid_lane``, ``init_busy_lane``,
       ``clear_row_lane[0]`` to ``[7]``
     - ``u_init.clear_valid``, ``init_busy``, ``clear_row``
     - merged, each copy with its source
   * - ``g_lane[*].u_lane.history_link``, one stage
     - ``history_restart[3]``, ``l1_hit[2]``, ``l1_hit[3]``, 5 bits of
       ``history_link[3]`` and 2 of ``history_link[2]`` in each lane
     - no partner
   * - ``u_fill.cool``, ``g_lane[*].u_lane.l1_usage``
     - ``u_fill.hot``, ``g_lane[*].u_lane.l1_usage``
     - paired by behaviour but unlike

These registers rest on the proof from reset. The header and ``cp_data``
registers keep their values and names, and paired in every run.

Netlist job
~~~~~~~~~~~

The final netlist of release 3.0 (``R3_FINAL_V``) has not been built in
this work. The synthesized netlist of rtl3 at 7c74c6f (31,881 cells, 6,548
registers, every lane copy kept under its own name) was proved equal to its
RTL in 3 s (``make release3-equiv R3_FINAL_V=build/release3/synth/mcp_top.synth.v``),
with 655 outputs and 2,336 SRAM pins compared.

Broken cases
~~~~~~~~~~~~

``make release3-rtl-equiv-bad`` and ``make release3-equiv-bad`` change a copy
in the build folder and pass only if every job finds a difference (exit 1).
An RTL edit must replace exactly one line with the new text, and a netlist
edit must change exactly one line, or the case fails.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Result
     - Time
   * - RTL ``valid_copy_reset``
     - ``clear_valid_lane[lane] <= lane == 5`` in reset
     - differs at lane 5's SRAM write pins
     - 5 s
   * - RTL ``row_copy_late``
     - ``clear_row_lane`` of lane 2 loads ``clear_row`` in place of the next
       row
     - differs at lane 2's SRAM write addresses
     - 5 s
   * - netlist ``valid_copy_tied``
     - ``D`` of ``u_init.clear_valid_lane[5]`` tied to 1
     - differs at that register
     - 8 s
   * - netlist ``write_tied_on``
     - ``ENA`` of the write gate of lane 0's reach SRAM tied to 1
     - differs at the input of that gate
     - 7 s

``make release3-rtl-equiv-bad`` takes 21 s and ``make release3-equiv-bad``
16 s. An edit whose old text was not found failed each target as it must.

A third RTL copy, ``replay_order``, had the L1 replay take entry 2 before
entry 3, so that the older write ends on top. The proof gave no answer
(exit 2, 865 s), and the target failed as it must. The replay acts only on
headers, which wait for the 128-row init sweep after reset, and the search
did not reach that depth. The case was taken out of the target.

Not checked
~~~~~~~~~~~

- The RTL job with release 2.0 as the golden, which gives no answer.
- A broken copy of a moved register (the L1 replay or the cool mask) that
  the proof from reset finds. Only the lane copies of the init unit are
  seen to fail.
- The reset rounds themselves, and what registers without reset hold just
  after the reset. The four-state reset check and the testbench's reset
  runs cover these.
- The final netlist of release 3.0, which needs ``make release3`` first.
- As in release 2.0, glitches on clocks and resets, the crossings between
  the clocks, and the shift and capture modes.
