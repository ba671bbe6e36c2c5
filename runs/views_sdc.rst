Hand-off SDC of the final layout
================================

The views used to carry the mode constraints as they stand. Those source
the sign-off command's procedures and call ``at_mean_arrival``, so no tool
outside the project can read them. ``make views`` now writes each mode at
each corner as plain SDC from the timer (integration notes, section
"Constraints"), and ``make check-views-sdc`` holds every endpoint's setup
and hold slack from those files to the slack from the project's
constraints.

Every run below is on the final layout of 20bf746 (final DEF sha256
1f100eb8433e), with one corner a session. Unless the last section says
otherwise, the timer is the layout tool's and the parasitics are the ECO
stage's extraction, which is the SPEF of the views and which CI builds. The
whole sign-off runs extract their own, with via resistance, and those exist
only after such a run.

One file for each corner
------------------------

The constraints take as the reference of each port budget the register
nearest the mean clock arrival, found afresh at each corner. For ``clk`` in
func that is ``u_split.cp_data[524]`` at SS and
``u_split.g_entry[4].g_leader[11].leader[2]`` at FF. A file written at SS
and timed at FF moves the port paths, so each corner has its own file:

.. list-table::
   :header-rows: 1

   * - Mode at FF
     - SS file: endpoints that differ
     - Largest difference (ps)
     - FF file
   * - func
     - 2,124
     - 25.1
     - equal
   * - shift
     - 1,278
     - 2.5
     - equal
   * - capture
     - 2,159
     - 29.4
     - equal

Check on the final layout
-------------------------

``make check-views-sdc`` took 70 s and 81 s in two runs at three threads,
18 sessions of about 4 s and the comparison. Writing the nine files in
``make views`` took 28 s, and ``make check-views-sdc-bad`` 4 s.
Worst slack in ps, from the check's report:

.. code-block:: text

   mode      corner  setup hand-off  setup project  hold hand-off  hold project  endpoints
   func      SS              22.803         22.803         17.833        17.833      30847
   func      TT             109.449        109.449         11.690        11.690      30847
   func      FF             154.935        154.935          7.985         7.985      30847
   shift     SS             607.779        607.779         17.833        17.833      27426
   shift     TT             755.289        755.289         11.690        11.690      27426
   shift     FF             833.802        833.802          7.985         7.985      27426
   capture   SS              70.770         70.770         17.833        17.833      47676
   capture   TT             569.205        569.205         11.268        11.268      47676
   capture   FF             690.875        690.875          7.985         7.985      47676
   18 passed, 0 failed

Every endpoint agrees to 0.001 ps in all nine pairs. These are the layout
tool's figures, which differ from the sign-off figures by a few ps (func at
SS: 22.8 ps here, 20.8 ps in signoff-func8) because the timer and the
parasitics differ.

``make check-views-sdc-bad`` passes, since the check fails on each case:

.. code-block:: text

   FAIL func SS setup cp_data[17] clk: hand-off 114.387, project 134.387
   FAIL func SS: handoff table build/views-check/sdc/bad/cut/func.ss.handoff.txt: cut off before its end
   FAIL plain unplain.sdc: command source, query at_mean_arrival

The longer output delay leaves the worst slack of func at SS as it was
(22.803 ps), which is why the check compares every endpoint.

Other timers and parasitics
---------------------------

The files of the views name the reference registers that the layout tool's
timer picks with the ECO stage's SPEF. The open timer that sign-off runs
picks others (run record "Worst paths and the sign-off timer"), and so do
the parasitics of a whole sign-off run. The check sessions on the files of
the views, run in the open timer with the ECO stage's SPEF, give:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Endpoints that differ
     - Largest difference (ps)
   * - func SS
     - 1,921
     - 0.11
   * - func FF
     - 1,926
     - 0.31
   * - shift SS
     - 1,210
     - 0.29
   * - shift FF
     - 1,210
     - 0.06
   * - capture SS
     - 2,137
     - 2.16
   * - capture FF
     - 2,138
     - 3.58

In the layout tool with the SPEF of signoff-func8 they differ by up to
18.5 ps (shift at SS). Files written on those parasitics in the layout tool,
in a views folder of their own (``VIEWS_SPEF_IN``, ``VIEWS_DIR``), agree
again at every endpoint.

With ``VIEWS_TIMER_CMD`` set to OpenROAD and ``VIEWS_SPEF_IN`` to the SPEF
of signoff-func8, the files were written and checked in the open timer. In
every mode and corner they name the reference registers of signoff-func8,
and the constraints that the timer wrote equal that run's own written
constraints line by line but for the units. The check passes at every
endpoint, with the figures of signoff-func8:

.. code-block:: text

   mode      corner  setup hand-off  setup project  hold hand-off  hold project  endpoints
   func      SS              20.762         20.762         17.794        17.794      30847
   func      TT             109.506        109.506         11.651        11.651      30847
   func      FF             154.900        154.900          7.930         7.930      30847
   shift     SS             608.566        608.566         17.794        17.794      27426
   shift     TT             755.479        755.479         11.651        11.651      27426
   shift     FF             833.957        833.957          7.930         7.930      27426
   capture   SS              86.968         86.968         17.794        17.794      47670
   capture   TT             573.180        573.180         11.651        11.651      47670
   capture   FF             689.153        689.153          7.930         7.930      47670
   18 passed, 0 failed

That run took 26 minutes at three threads, about 50 s for each of the nine
files and 60 s for each of the 18 check sessions, too long for CI, which
keeps the layout tool. It needs the SPEF of a whole sign-off run, which
``make signoff`` writes. Not checked: the files in any timer outside this
machine, and the slew, capacitance and pulse-width limits, which no file
sets.
