Mortirolo-MCP release 1.0
=========================

Release 1.0 of ``mcp_top`` is the final layout built by ``make gds`` at
commit 20bf746, from the RTL of commit e609715, in the frozen outline of
135.810 x 113.670 um. The documents and records that describe it landed in
the commits after 20bf746, which touch no layout input.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
     - Check
   * - RTL, testbench, constraints, flow
     - ``rtl/``, ``tb/``, ``constraints/``, ``flow/``
     - ``make test``, ``make gds``
   * - LEF abstract
     - ``views/mcp_top.lef`` (``make views``)
     - ``make check-views-lef``, sign-off ``rebuilt``
   * - Liberty timing models, func at SS, TT, FF, shift and capture at SS
       and FF
     - ``views/mcp_top_*.lib`` (``make views``)
     - ``make check-views-liberty``, sign-off ``rebuilt``
   * - SDC of each mode at SS, TT and FF, as plain SDC
     - ``build/views/constraints/`` (``make views``, not committed)
     - ``make check-views-sdc``
   * - Netlist, SPEF at each corner, GDS, DEF
     - ``build/views/`` (``make views``, not committed)
     - the whole sign-off runs read the same layout
   * - Chain description and its summary
     - ``build/views/mcp_top.chains.{json,txt}`` (``make views``, from
       ``make place``)
     - ``make check-scan``, and the scan check on the final netlist in
       ``make views``
   * - Scan protocol
     - ``doc/scan.rst`` ("Test protocol"), ``doc/scan_protocol.json``
     - ``make scan-protocol-check``, ``make scan-sim-matrix``
   * - Power hand-off: bump map, power, IR maps
     - ``doc/power.rst``
     - ``make power-handoff``
   * - Integration notes
     - ``doc/integration.rst``
     -

Figures
-------

From the whole sign-off runs ``signoff-func8`` and ``signoff-shift8`` of the
final layout (both SIGNOFF PASS, 29 checks passed each) and the project's own
checks on it (``runs/signoff.rst``, ``runs/closure.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, worst, SS
     - +20.8 ps func, +608.6 ps shift, +87.0 ps capture
   * - Hold, worst, FF
     - +7.9 ps in every mode
   * - Core insertion and skew, func, SS, 5% OCV
     - 287.8 ps and 53.2 ps
   * - Skew in shift group 0, SS, 5% OCV
     - 51.3 ps
   * - Stagger gap, least, FF, 5% OCV
     - 225.6 ps
   * - Static IR drop, func and shift
     - 2.20% / 1.99% and 0.19% / 0.17% (VDD / VSS)
   * - Power, TT
     - 171.2 mW func, 14.0 mW shift
   * - Cells after the ECO stage
     - 36,670 (taps and fill not counted)
   * - Chains
     - 16 of 394 to 414 flops, 12 lockup latches
   * - Annotated shift runs, SS and FF, five start states
     - 10 of 10 pass
   * - Timing models against the layout, abstract against the DEF
     - 7 of 7 pass, pass

Release runs
------------

``signoff run signoff/mcp_top.toml -D workload=func --release`` and the same
for the shift workload, on the final layout at commit e5a1405 (runs
``release-func`` and ``release-shift``):

::

  SIGNOFF PASS mcp_top-func: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS mcp_top-shift: 30 passed; not applicable: frozen, antenna, levels, faults

The release runs compare their figures with the record of ``signoff-func8``
and ``signoff-shift8`` (``record`` passes) and the committed views with a
fresh build (``rebuilt`` passes). ``make signoff`` on a clean clone is
recorded in ``runs/clean_clone.rst``.

Open items
----------

``signoff/pending`` holds one row, the two test-mode mutants that the
sign-off mutant check does not catch (it passes at 29 of 30 and 19 of 20).
The known weaknesses are listed in the README: mutants that only the wrapper of the testbench catches, the
settling of the annotated shift runs, the ``apb_pready`` bound in the layout
tool, and what the timing model check does not compare.
