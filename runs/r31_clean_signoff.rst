r31: clean make signoff at 67aab9e
==================================

``make signoff`` started at 01:47 from a fresh clone of 67aab9e whose
``build/`` was an empty folder. The commit mirrors cells in a session of
their own (``flow/common/mirror.tcl``), gives the top's repair stages the
partition's budget views, and routes the partition on twelve threads and the
top on eight. ``signoff/pending`` was empty. The release and record runs and
a second set of own checks ran from a second clone at the same commit whose
``build/`` points at this run's folder. This record was written while the
top's ``signoff run`` and the steps after it were still running; their
results are added below when they end.

Thread counts as run
--------------------

The flow of 67aab9e set the twelve and eight threads as target-specific
variables of the routing and ECO targets, and make passes such a variable to
every target that those targets need. So in this run every partition stage
from the floorplan to the ECO took twelve threads, every top stage from the
floorplan to the ECO took eight, and every top stage up to the ECO read the
budget views, not only the repair stages. The final and GDS stages took
their own counts (eight at the partition, four at the top) and the models.
e670cc7 makes each count and the budget setting follow the recipe's own
target.

Partition
---------

The partition is r27's: its ``place.odb``, ``cts.odb``, ``cts_repair.odb``,
``global_route.odb``, ``detail_route.odb`` and ``eco_pre_route.odb`` are
equal to r27's byte for byte, and so are the final DEF and the SS timing
model. Twelve threads gave the same databases as eight. Its ECO added r27's
42 hold buffers, and its detailed route stopped once on the same scan input
without an access point (DRT-1231) and routed that net again. Stage times
(``scripts/stage_times.py``), in minutes: global placement 3.8, place 1.4,
clock tree 0.8 and its repair 2.2, global route 11.8, detailed route 63.9
(76 in r27 on eight threads), ECO 58.1 (79), final 1.9; all stages 148.0
(176.9 in r27), while trial tops ran beside it.

Its ``signoff run`` in ``make signoff`` gave::

   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rrb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A ``--release`` run beside the top's build gave SIGNOFF PASS (29 passed),
and a ``--record`` run SIGNOFF PASS (28 passed), with r27's figures.

Top
---

The top's flow took 84.2 minutes (145.2 in r27 on four threads): routing
39.7, ECO 26.6, final 4.2. Its ECO resized one cell and added 10 buffers,
and the router left no marker. Its final report: setup +17.1 ps at SS, hold
+9.9 ps at FF, the eight partition ``clk`` pins at 188.7 to 191.7 ps.

Own checks
----------

``make own-checks`` in the second clone, on this run's databases, failed one
item in each SS session:

- ``budget setup u_port5 cf``: the path from ``u_regs.inject_bits[10]`` to
  ``cf_inject[2]`` of ``u_port5`` takes 13.5 ps more than its 510 ps budget,
  while the flat path keeps 41.2 ps of slack.

Every output group now holds its budget: the status pulses of ``u_port5``
leave the top 55.9 ps (-3.9 in r27). The configuration inputs keep the model
in the budget views, as in r30, where the same group missed by 0.3 ps; r32
tried input budgets as well and is not adopted. Flat timing: setup +17.1 ps
at SS and hold +9.7 ps at FF, insertion 555.1 ps, flat skew 73.6 ps at SS
and 57.8 ps at FF (96.1 and 64.0 in r27), tap spread 3.5 and 3.0 ps. Cell
shares: hold buffers 6.31% of the partition's area and 1.41% of the top's,
SLVT 1.56% and 0.67%; the top has 12,311 cells (12,188 in r27).
