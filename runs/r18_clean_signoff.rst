r18: make signoff from a clean checkout
=======================================

``make signoff`` ran at 26bdcf8 from a fresh clone whose ``build/`` was an
empty folder, with the partition's stages on eight threads and the top's on
four. It built both levels from synthesis to GDS, ECO stages included, ran
``signoff run`` on both levels without ``--record``, then the own checks and
simulations. The partition ran with the budgets corrected from the flat
timing of r16 (``doc/budgets.rst``).

::

   step                 result   minutes
   rrb_port-build       pass     92
   etrog_rrb-build      pass     81
   rrb_port-signoff     fail     9
   etrog_rrb-signoff    fail     34
   own-checks           fail     11
   scan-sim-port        pass     1
   scan-sim-top         pass     4
   xprop                pass     2
   floorplan-port       pass     0
   floorplan-top        pass     0

   SIGNOFF FAIL rrb_port (not signed off): 28 passed; failed: clocks
     fail slew/func/TT: 67.057 ps (at most 60), u_dec.syndrome_q[7]$_DFF_P_/CLK; 10 of 5168 pins over
   SIGNOFF FAIL etrog_rrb (not signed off): 29 passed; failed: levels
     fail rrb_port: build/signoff/rrb_port/report.json says FAIL

Both ``record`` checks passed (17 of 17 and 18 of 18), so every main
figure lies within 2% of r9 and r16. Nothing was recorded, since neither run
passed. The wall time of each stage (``scripts/stage_times.py``) was 45.6
minutes for the partition's detailed route, 34.7 for its ECO, 45.2 for the
top's route and under 5 for every other stage, while a second build and a
trial shared the machine.

Misses
------

The partition's clock slew missed at TT on one leaf: 12 registers spread
over 43 um with the leaf buffer at one end. The flow split leaves only by
their register count. Since c2f4a8d it also splits a leaf whose registers
span more than 30 um (38 splits on r18's placement against 30). That run
(r19) had not finished when this record was written. The top failed only
``levels``, which follows the partition.

Flat timing met every slack, clock and tap target, but three boundary
groups still ran over the corrected budgets at SS: ``ar`` of ``u_port0``
(top's margin -12.4 ps), ``fb`` of ``u_port5`` (-21.4 ps) and ``st`` of
``u_port5`` (-8.6 ps). The top's placement moved from r16, so these budgets
need another correction with margin.

The ECO stage ran on both levels. The partition's routed database missed
the setup margin (+3.3 ps against 10) and one resized cell brought it to
+11.4 ps after extraction. The top's routed database missed setup by
20.6 ps; five resized cells and 18 rerouted nets gave +17.2 ps, with no
router marker left.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r9 / r16
     - r18
   * - ``rrb_port`` setup at SS / hold at FF
     - +11.3 / +8.9 ps
     - +10.4 / +5.4 ps
   * - ``rrb_port`` register clock slew at TT
     - 47.6 ps
     - 67.1 ps (limit 60)
   * - ``rrb_port`` placed cells, utilization
     - 21,062, 59.0%
     - 20,799, 58.9%
   * - ``rrb_port`` static drop, power
     - 0.37%, 27.1 mW
     - 0.45%, 27.1 mW
   * - ``etrog_rrb`` setup at SS / hold at FF
     - +13.3 / +8.2 ps
     - +17.2 / +7.0 ps
   * - ``etrog_rrb`` placed cells
     - 12,053
     - 12,060
   * - ``etrog_rrb`` static drop, power of all levels
     - 0.92%, 223 mW
     - 0.93%, 223 mW
   * - flat setup at SS / hold at FF, func
     - +11.3 / +8.2 ps
     - +17.4 / +7.0 ps
   * - flat insertion at SS, flat skew SS / FF
     - 549.5 ps, 73.3 / 60.4 ps
     - 553.8 ps, 81.3 / 60.2 ps
   * - tap spread SS / FF
     - 3.2 / 3.2 ps
     - 6.1 / 5.3 ps
   * - hold-buffer area, partition / top
     - 6.70% / 0.80%
     - 6.02% / 0.91%

Worst paths
-----------

Flat timing writes the worst setup path at SS and hold path at FF of each
class, with its three largest stages, to
``build/own/flat_timing_<mode>_<corner>_classes.txt``. In r18 the worst flat
setup ends at ``u_port6/ar_beats[2]`` (+17.4 ps), a frame-count register
behind two OR5 stages, and the worst flat hold is a scan hop into
``lk_data[62]`` (+7.0 ps at FF). The level-alone class reports
(``make path-classes``) were not run on r18.

Not run
-------

``make handoff`` and ``signoff run --release`` were not run on r18, since
neither level passed. A ``--release`` run of the partition (in
``build/signoff/rrb_port_release``) failed on the same clock slew.
