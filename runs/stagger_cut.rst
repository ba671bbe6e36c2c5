Stagger groups on the placement
===============================

The stagger step stopped after the first global placement of the flow:

.. code-block:: text

   Stagger groups: 6480 flops in 1340 clusters, 760 clusters moved
     group 0  from x      - um    1620 flops     97 fixed
     group 1  from x   37.9 um    1565 flops      0 fixed
     group 2  from x   83.9 um    1647 flops      0 fixed
     group 3  from x  111.3 um    1648 flops      0 fixed
   Error: stagger groups differ by more than 5%

Cause
-----

The cuts run between whole clock-gating clusters, sorted by the x of their
centres. Near the first cut a 182-flop cluster (the header register behind
its gate) jumps the running count from 1,341 to 1,523 flops, and near the
second two 144-flop clusters jump it from 2,928 to 3,232. No choice of three
cuts then keeps the four groups within 5%, whatever the search window: the
best is 1,554 against 1,653. The earlier trial placement of the scan work had
these clusters elsewhere and passed.

Fix
---

The step first tries whole clusters, as before. Only when that misses the
tolerance are gated clusters of more than 128 flops cut flop by flop, like
ungated flops. A gate whose flops then fall in more than one group stays
with the group of most of them, and each other group gets a copy of the gate
on the same enable, placed among its flops and given that group's clock and
scan enable. The copies do not change the logic of the netlist.

.. list-table::
   :header-rows: 1

   * - Placement
     - Groups (flops)
     - Gate copies
   * - before the fix
     - 1,620 / 1,565 / 1,647 / 1,648 (fails)
     -
   * - same placement, after
     - 1,620 / 1,620 / 1,620 / 1,620
     - 28
   * - placement of the first routed pass
     - 1,598 / 1,591 / 1,645 / 1,646 (whole clusters)
     - 0

Not checked: equivalence of a netlist with gate copies. The routed pass
needed none.
