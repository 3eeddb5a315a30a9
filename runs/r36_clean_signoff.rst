r36: clean make signoff at 07a1d6d, every step passed
=====================================================

``make signoff`` started at 16:53 from a fresh clone of 07a1d6d whose
``build/`` was an empty folder, and ended at 21:03 (250 minutes) with every
step passed. The flow of 07a1d6d is that of 1f5aaec (r34): the commits
between them change only records, documents and ``runs/signoff.csv``, which
now holds r34's top figures from its ``--record`` run. ``signoff/pending``
was empty. The release and record runs, the path classes, the hand-off and
the budget table ran from a second clone at the same commit whose
``build/`` points at this run's folder. The trial r37 (the top's ECO on
four threads) and CI ran beside the partition's build.

Both levels are r34's. Every database from ``place.odb`` to ``final.odb``,
the final DEF and netlist, the partition's LEF and three timing models, and
the top's ``1_synth.v`` to ``final.odb`` and ``final.def`` are equal byte
for byte to r34's. The top's extraction differs only in its ``*DATE`` line.
The GDS files differ in their bytes, and they were not compared as
layouts. The own checks' reports and the cell shares equal r34's, line for
line, apart from their run times.

Stage times
-----------

Minutes from ``scripts/stage_times.py``, at each stage's pinned thread
count (four unless named):

.. list-table::
   :header-rows: 1

   * - Level
     - Global route
     - Detailed route
     - ECO
     - Other stages
     - All
   * - ``rrb_port``
     - 8.6
     - 45.4 (twelve threads)
     - 53.6 (twelve threads)
     - 10.9
     - 118.5
   * - ``etrog_rrb``
     - 36.0 with detailed route (eight threads)
     -
     - 25.5 (eight threads)
     - 18.9
     - 80.4

The partition's ECO added the same 42 hold buffers as r34's, and stopped
once on the same scan input without an access point (DRT-1231,
``u_wbuf.entry[480]$_DFF_P_/SI``), whose net it routed again. The top's ECO
added 19 cells and rerouted 37 nets, as in r34. The top's final report:
setup +38.6 ps at SS, hold +9.9 ps at FF, the partition ``clk`` pins at
188.7 to 194.3 ps.

Verdicts
--------

The partition's ``signoff run`` in ``make signoff`` (17 minutes)::

   PASS  drc          3 of 3 items passed, 898 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rrb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's ``signoff run`` in ``make signoff`` (51 minutes), with ``record``
against r34's figures::

   PASS  drc          3 of 3 items passed, 3063 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=1627.3 wire_length_um=2.7739e+05 power_mw=223.94 period_ns=0.909 setup_slack_ns=0.038559 hold_slack_ns=0.009869 ...
   SIGNOFF PASS etrog_rrb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

In the second clone, the partition gave SIGNOFF PASS with ``--release`` (29
passed) and with ``--record`` (28 passed, figures equal to r27's, so
``runs/signoff.csv`` did not change). A ``--release`` run on the top, against the same
figures, gave SIGNOFF PASS (30 passed, ``record`` 18 of 18, DRC 5,617 s)::

   SIGNOFF PASS etrog_rrb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

make signoff
------------

::

   step                 result   minutes
   rrb_port-build       pass     118
   rrb_port-signoff     pass     17
   etrog_rrb-build      pass     80
   etrog_rrb-signoff    pass     51
   own-checks           pass     23
   scan-sim-port        pass     2
   scan-sim-top         pass     8
   xprop                pass     3
   floorplan-port       pass     0
   floorplan-top        pass     0
   make signoff: every step passed

The own checks gave no FAIL in the four flat sessions and the cell shares.
Every boundary group of every placement is within its budget, with the
margins of r34 (smallest: the die-port hold of ``u_port1`` at FF, +7.3 ps).
Flat timing: setup +19.4 ps at SS, hold +9.7 ps at FF, insertion 558.0 ps,
flat skew 74.6 and 60.1 ps, tap spread 5.6 and 5.1 ps. The scan shift
simulations passed every chain (four in the partition, five at the top,
10,729 and 70 flops), and the four-state reset simulation and both
floorplan checks passed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r9 / r16 (first sign-off)
     - r34 (1f5aaec)
     - r36 (07a1d6d)
   * - ``make signoff``
     - not run as one
     - 9 of 10 steps, top ``record`` failed
     - 10 of 10 steps
   * - ``rrb_port`` setup at SS / hold at FF
     - +11.3 / +8.9 ps
     - +10.1 / +7.0 ps
     - +10.1 / +7.0 ps
   * - ``etrog_rrb`` setup at SS / hold at FF
     - +13.3 / +8.2 ps
     - +38.6 / +9.9 ps
     - +38.6 / +9.9 ps
   * - flat setup at SS / hold at FF
     - +11.3 / +8.2 ps
     - +19.4 / +9.7 ps
     - +19.4 / +9.7 ps
   * - flat skew at SS / FF
     - 73.3 / 60.4 ps
     - 74.6 / 60.1 ps
     - 74.6 / 60.1 ps
   * - own checks
     - flat timing passed, budgets per placement not yet reported
     - pass
     - pass

The worst path of each class equals r34's (``runs/r34_clean_signoff.rst``,
section Worst paths): ``make path-classes`` on this run's databases wrote
the four tables of each level alone equal to r34's byte for byte, and the
flat sessions' class tables are equal too.

Hand-off
--------

``make handoff`` ran twice on this run's databases, and passed both times:
in the second clone at 07a1d6d, whose SDC step loads SS and FF together,
and in a clone at 6681fb8 (release 1.1), whose SDC step resolves each mode
and corner in a session of its own. The second wrote ``MANIFEST.txt`` with commit
6681fb8 and a clean tree, and passed every check in 12 minutes::

   abstract_check: PASS build/handoff/etrog_rrb/etrog_rrb.lef, 458.568 x 380.430 um, notch blocked on 10 routing layers, 750 signal pins, 71 bumps
   views_check: PASS 3 models against 720 timed ports of 752
   handoff_sdc: PASS rrb_port, modes func shift at corners SS TT FF
   handoff_sdc: PASS etrog_rrb, modes func shift at corners SS TT FF

Each of the twelve SDC files read back to its original within 0.0000 ps
with equal endpoint counts. The partition's ``func_FF.sdc`` reads +6.96 ps
of hold at FF and ``func_SS.sdc`` +10.08 ps of setup at SS, as ``signoff``
does, and ``sha256sum -c`` on the manifest passed.
