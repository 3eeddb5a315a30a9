r26: clean make signoff at 2547d18, and checks on r25's databases
=================================================================

``make signoff`` was started at 2547d18 from a fresh clone whose ``build/``
was an empty folder, with the partition's stages on eight threads and the
top's on four, as in r25. The commit differs from r25's (cee3a77) in the
frame-bus hold budget (held 30 ps past the partition's mean clock, where it
was 20 ps), in the clock stage's port-register skew stop, and in records and
documents. ``signoff/pending`` was empty. The run started in the fifth hour
of a session, and a whole ``make signoff`` took seven hours in r25, so it
was stopped after the partition's build. Nothing of it is signed off.

Partition stages against r25
----------------------------

The partition's repaired clock tree (``cts_repair.odb``) and its globally
routed database (``global_route.odb``) of r26, written as DEF, are equal
byte for byte to r25's, and the stage logs print the same figures: the
repaired tree at setup -9.5 ps at SS and hold -0.1 ps at FF before routing,
and global routing with 280 and 226 SRAM inputs given a hold buffer in two
rounds, then setup -11.3 ps and hold +10.9 ps at FF. The post-route ECO
of r26 then reported the same changes as r25's (2 cells resized, 50 added,
107 nets rerouted, from setup +7.8 ps and hold +3.5 ps on its extraction),
so its detailed route equals r25's as far as the ECO reads it. The
partition's final database (as DEF) and its three timing views are equal byte
for byte to r25's (the GDS differs in its header's date). The run was then
stopped by hand during the top's detailed placement, since the top could
not be built and signed off before the session's end; the top's stages of
r26 are not used. The 30 ps budget
changed no repair up to there, since the frame-bus outputs keep more hold
slack than the repair margins at both values. The clock stage's new check
read the port registers at most 33.9 ps after the mean (limit 40 ps).

Checks on r25's databases
-------------------------

These ran from a second clone at 2547d18 (b774290 for the hand-off) whose
``build/`` points at r25's folder, and judge r25's databases against the
later commit's constraints.

- Partition sign-off (``signoff run signoff/rrb_port.toml -j 4``, own
  ``--out``, at 2547d18 with the 30 ps budget)::

     PASS  slack        36 of 36 items passed, 845 s
     PASS  clocks       10 of 10 items passed, 1139 s
     PASS  record       17 of 17 items passed, 0 s
     SIGNOFF PASS rrb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  with r25's figures: setup +13.5 ps at SS, hold +8.0 ps at FF in both
  modes, port-register skew 39.7 ps. Not recorded, since it judges r25's
  database rather than a clean build.
- Flat timing, FF sessions (``make flat-timing OWN_SESSIONS="func_FF
  shift_FF"``): 0 FAIL in each. The frame-bus hold of ``u_port2`` keeps
  40.7 ps of flat slack, and the top's margin to the 30 ps budget is
  +7.9 ps at ``fb_data[43]``, with the partition holding the bus 33.1 ps
  beyond it. The SS sessions were not run, since only a hold budget moved.
- Hand-off SDC (``flow/common/handoff_sdc.tcl`` as of b774290, both levels,
  both modes): PASS. The partition's ``shift`` mode reads +8.05 ps of hold
  at FF over 11,000 endpoints, where the kit's own Liberty gave -7.5 ps over
  2,096; the top reads as before (``func`` and ``shift`` +20.69 ps setup,
  +9.72 ps hold over 4,158 and 4,153 endpoints).
- Hand-off SDC bad inputs (``tests/handoff/sdc_bad.sh``): all five failed as
  they should, the new one with ``4291 of 5168 flop clock pins get no clock
  edge`` when the ``shift`` mode is read with the kit's own sequential
  Liberty. ``scripts/icg_liberty.py`` failed on a Liberty without clock-gate
  conditions (``FAIL no clock-gate condition``).
- Clock-stage skew stop: ``flow/rrb_port/cts.tcl`` on a copy of r25's
  placement wrote a database equal to r25's (DEF compared) with the default
  limit, and with ``CTS_PORT_SKEW_MOST=10`` stopped with ``port-register
  skew estimate over 10 ps`` and wrote no ``cts.odb``.

A ``make`` target for the hand-off's bad inputs, run in that clone by
mistake, found the partition's constraints newer than r25's early stages
and rebuilt them (floorplan to detailed placement, with their logs) in r25's
folder, and was stopped during the clock stage, whose log it overwrote. It
wrote no ``cts.odb``; r25's clock tree, routed, ECO and final databases,
their logs, its views and its sign-off folders were not touched, and the
checks above read only those. The comparison above used r25's own
``cts_repair.odb`` and ``global_route.odb``.

CI rehearsal
------------

``.ci/run`` from a fresh clone of 4293602 (whose flow, constraints and
hand-off equal this record's commit), with an empty ``HOME`` and build
folder, passed all seven steps of ``make check`` in 1,402 s while r26's
partition ECO ran beside it on eight threads.
