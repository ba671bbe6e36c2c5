Stagger gap with OCV
====================

The clock check read its skew and stagger gaps without derate until this run.
It now reads them with the constraints' 5% OCV, the late arrival of one end
less the early arrival of the other, with the common path credited back at
the pin where the two paths part: tap ``g`` for the gap between groups ``g``
and ``g+1``, since it feeds both the mux of group ``g`` and the next delay
step. The reading without derate stays in the report.

On the layout of commit f53c3dc (eight hold buffers a delay step) the shift
check at FF gave:

.. code-block:: text

   FAIL stagger gap 0 to 1: 194.6 ps ... with 5% OCV, the path to scan_clk credited (253.5 ps without derate), least 200
   PASS stagger gap 1 to 2: 203.1 ps ... (259.7 ps without derate), least 200
   FAIL stagger gap 2 to 3: 192.9 ps ... (250.5 ps without derate), least 200

Fix
---

A ninth HB4xp67 per step. The step grows by about 30 ps at FF and 55 ps at
SS. The limit on the other side is capture: group 3's scan enable is launched
by tap 3's falling edge and must reach every scan enable and clock gate of the
group before tap 0's next rising edge, half a period less three steps. Capture
setup at SS was +168 ps at the ECO stage with eight buffers.

The first trial layout with nine buffers missed hold in shift by 352 ps at SS
after routing:

.. code-block:: text

   Startpoint: u_split.cp_data[299]$_DFF_P_ (rising edge-triggered flip-flop clocked by scan_group2)
   Endpoint: cp_data[299] (output port clocked by scan_group3)
   -352.3   slack (VIOLATED)

The longer delay cells moved the placement a little, the region of group 3
started 1.6 um further east, and the cluster of the 600 ``cp_data`` registers
fell into group 2. The test constraints time the east outputs against group 3,
so a group 2 register launches a step before the port's clock. The stagger
step now keeps the RTL group of every cluster with a register that drives an
output port through buffers and inverters alone (one cluster, the 600
``cp_data`` registers). A first version also kept the registers of input
ports, which put the 310 header and link registers, spread along the west and
north edges, into group 0 and raised its shift skew to 52.3 ps at SS; input
ports need no such rule and it was dropped.

Result
------

The final layout (RTL commit f97fa09) at the ECO stage: setup +6.5 ps func SS,
capture setup +37.2 ps at SS, hold +1.6 ps (capture FF), router DRC 0. Clock
check, with 5% OCV and common path credit:

.. code-block:: text

   shift-FF PASS stagger gap 0 to 1: 216.4 ps (276.9 ps without derate), least 200
   shift-FF PASS stagger gap 1 to 2: 226.7 ps (287.0 ps without derate), least 200
   shift-FF PASS stagger gap 2 to 3: 212.9 ps (271.1 ps without derate), least 200
   func-SS  FAIL func core skew: 87.0 ps with 5% OCV and common path credit (49.4 ps without derate), limit 60
   shift-SS FAIL shift skew group 0: 80.1 ps with 5% OCV and common path credit (38.8 ps without derate), limit 60

The skew readings with OCV miss at SS and TT and stand in ``signoff/pending``.
The four group trees share only the clock port, so 5% OCV adds about
0.05 x (latest + earliest arrival), 26 ps at SS, to the spread of arrivals;
60 ps would need a spread of about 34 ps across all four trees. The group 0
reading in shift includes the APB tree, which shares only the ``scan_clk``
port with the group 0 tree. No fix was tried.
