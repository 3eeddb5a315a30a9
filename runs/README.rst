Runs
====

Each run that decided something has a record beside this table. WNS, TNS and
hold are at the slow corner (SS, 0.63 V, 100 C) unless marked FF, in ps, with
5% OCV, 25 ps setup uncertainty and the SRAM views derated by 10%. Figures
that rest on the typical-only SRAM views are estimates. A dash means the run
did not reach that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - :doc:`r1_port_trial`
     - ``rrb_port``, ``WBUF_DEPTH`` 6, 295d854
     - detailed placement
     - +3.0
     - 0
     - -
     - -
     - -
     - 15,800 cells, 52.7%
   * - :doc:`r2_port_placed`
     - ``rrb_port``, ``WBUF_DEPTH`` 8, a509396
     - detailed placement (clean clone)
     - +4.7
     - 0
     - -
     - -
     - -
     - 15,565 cells, 54.4%
   * - :doc:`r3_bench_mutants`
     - both levels, RTL at 09be81d
     - bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`r4_port_routed`
     - ``rrb_port``, ``WBUF_DEPTH`` 8, 35f1bb5
     - GDS, whole sign-off run
     - +9.7
     - 0
     - FF +0.8
     - 0
     - 0 judged
     - 19,201 cells, 57.6%
   * - :doc:`r5_top_placed`
     - ``etrog_rrb``, ff4dcbe with partition views from r2
     - detailed placement, ideal clock
     - +0.1
     - 0
     - -
     - -
     - -
     - 11,298 own cells, spine 11.5%
   * - :doc:`r5_top_placed`
     - ``etrog_rrb``, 09be81d with views of the routed partition
     - detailed placement, ideal clock
     - -49.4
     - -49.4
     - -
     - -
     - -
     - 11,418 own cells, spine 11.5%
   * - :doc:`r5_top_placed`
     - ``etrog_rrb``, 45bea69 with views of the routed partition
     - detailed placement, ideal clock
     - +8.7
     - 0
     - -
     - -
     - -
     - 11,309 own cells, spine 11.5%
   * - :doc:`r6_port_signoff`
     - ``rrb_port``, ae7abe7
     - GDS, whole sign-off run
     - +12.6
     - 0
     - FF -2.9
     - 0
     - 0
     - 19,860 cells, 58.0%
   * - :doc:`r7_port_signoff`
     - ``rrb_port``, 8574438
     - GDS, whole sign-off run
     - +5.7
     - 0
     - FF +4.0
     - 0
     - 0
     - 20,204 cells, 58.4%
   * - :doc:`r9_port_signoff`
     - ``rrb_port``, 900cd77
     - GDS, whole sign-off run, recorded
     - +11.3
     - 0
     - FF +8.9
     - 0
     - 0
     - 21,062 cells, 59.0%
   * - :doc:`r8_top_routed`
     - ``etrog_rrb``, fa923e1 with views of r7
     - GDS, flow's extraction
     - -32.6
     - -202.3
     - FF +8.1
     - 0
     - -
     - -
   * - :doc:`r8_top_routed`
     - ``etrog_rrb``, 7b24052 with views of r9
     - GDS, whole sign-off run, flat timing
     - +9.0
     - 0
     - FF +8.5
     - 0
     - not judged
     - 11,912 own cells
   * - :doc:`r12_top_signoff`
     - ``etrog_rrb``, 320dec7 (r11)
     - GDS after ECO, whole sign-off run
     - +19.3
     - 0
     - FF +8.2
     - 0
     - 11 opens
     - -
   * - :doc:`r12_top_signoff`
     - ``etrog_rrb``, 34f15b0 (r12)
     - GDS after ECO, whole sign-off run, flat timing
     - +11.6
     - 0
     - FF +8.2
     - 0
     - see record
     - 11,936 own cells
   * - :doc:`r14_top_trials`
     - ``etrog_rrb``, 8154803 (r14)
     - GDS after ECO, electrical, routing, LVS, DRC
     - -
     - -
     - -
     - 0
     - 6 (M7.W.3)
     - -
   * - :doc:`r14_top_trials`
     - ``etrog_rrb``, 8d98a28 (r15)
     - GDS after ECO, electrical and slack
     - +13.5
     - 0
     - FF +8.2
     - 0
     - not run
     - -
   * - :doc:`r16_top_signoff`
     - ``etrog_rrb``, 1101a2e, views of r9
     - GDS, whole sign-off run (PASS), flat timing, recorded
     - +13.3
     - 0
     - FF +8.2
     - 0
     - 0
     - 12,053 own cells, 54.5%
   * - :doc:`r17_eco_trial`
     - ``rrb_port``, routed r9 with the shared ECO stage at 15 ps hold margin (a138684, trial)
     - ECO, GDS, sign-off routing, drc and timing (PASS)
     - +11.7
     - 0
     - FF +14.6
     - 0
     - 0 judged
     - 283 hold buffers added
   * - :doc:`r18_clean_signoff`
     - both levels, 26bdcf8, ``make signoff`` from a clean checkout
     - GDS, ECO, whole sign-off runs (FAIL: partition clock slew, top levels), own checks
     - +10.4 / +17.2
     - 0
     - FF +5.4 / +7.0
     - 0
     - 0
     - 20,799 and 12,060 cells
   * - :doc:`r19_clean_signoff`
     - both levels, c2f4a8d, ``make signoff`` from a clean checkout
     - GDS, ECO, whole sign-off runs (FAIL: partition port skew, top levels), own checks (FAIL: flat setup, budgets)
     - +13.0 / +16.5
     - 0
     - FF +9.3 / +10.1
     - 0
     - 0
     - 20,982 and 12,064 cells
   * - :doc:`r20_partition_margin`
     - ``rrb_port``, c8b0a9d, ``make signoff`` from a clean checkout
     - global routing (GRT-0232 after two rounds of hold buffers)
     - -
     - -
     - FF -23.0 before repair
     - too high
     - -
     - -
   * - :doc:`r22_clean_signoff`
     - both levels, 087921e, ``make signoff`` from a clean checkout
     - GDS, ECO, whole sign-off runs (partition PASS, release PASS, recorded; top FAIL: one input slew 1.4 ps over), own checks (FAIL: two ``scan_en`` budgets in shift)
     - +10.1 / +9.6
     - 0
     - FF +7.0 / +10.0
     - 0
     - 0
     - 21,015 and 12,206 cells
   * - :doc:`r23_clean_signoff`
     - both levels, ed9bb64, ``make signoff`` from a clean checkout
     - GDS, ECO, partition sign-off (FAIL: port-register skew 55.6 ps), own checks (FAIL: 18 budget groups, ``dp`` in shift and one ``st`` hold)
     - +7.2 / +18.1
     - 0
     - FF +7.7 / +9.3
     - 0
     - 0
     - 21,419 and 12,203 cells
   * - :doc:`r25_clean_signoff`
     - both levels, cee3a77, ``make signoff`` from a clean checkout
     - both levels GDS, ECO, SIGNOFF PASS, also with ``--release``, figures recorded; own checks FAIL on one budget group (``fb`` hold, ``u_port2``, -2.1 ps)
     - +13.5 / +20.7
     - 0
     - FF +8.0 / +9.7
     - 0
     - 0
     - 21,522 and 12,189 cells
   * - :doc:`r26_clean_signoff`
     - both levels, 2547d18, ``make signoff`` from a clean checkout
     - partition built, equal to r25's (final DEF and views byte for byte), then stopped by hand before the top could be built; r25's databases pass the partition's sign-off; r25's databases pass the flat FF budgets at the new commit
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`r27_clean_signoff`
     - both levels, 4c74a4a, ``make signoff`` from a clean checkout
     - both levels GDS, ECO, SIGNOFF PASS, the partition also with ``--release``, figures recorded; own checks FAIL on one budget group (``st`` setup, ``u_port5``, -3.9 ps)
     - +10.1 / +26.0
     - 0
     - FF +7.0 / +10.1
     - 0
     - 0
     - 21,015 and 12,188 cells
   * - :doc:`r28_port_skew_trial`
     - ``rrb_port``, 4c74a4a with a trial clock-stage skew repair (not adopted)
     - clock stage at triggers 35, 25 and 20 ps; global route stopped at 25 ps (congestion); detailed route at 20 ps, judged by ``--only clocks,timing``: skew 35.4 ps against 39.8, setup FAIL
     - -40.7
     - -
     - FF +3.1
     - 0
     - -
     - -
   * - :doc:`r29_no_mirroring_trial`
     - ``rrb_port``, 1d28067 without ``optimize_mirroring`` (not adopted)
     - placement from r27's ``stitch.odb``; the clock stage stopped on its port-register skew estimate (40.7 ps, stop at 40 ps)
     - +1.4 at placement
     - 0
     - -
     - -
     - -
     - 15,981 cells
   * - :doc:`r30_top_budget_views_trial`
     - ``etrog_rrb``, af58f83 on r27's partition (trial)
     - top from r27's clock tree to GDS with the budget views, then the own checks; the status pulses now hold their budget (+33.8 ps), the configuration inputs of ``u_port5`` miss theirs by 0.3 ps
     - +36.1
     - 0
     - FF +10.3
     - 0
     - -
     - 12,264 top cells
   * - :doc:`r32_input_budgets_trial`
     - ``etrog_rrb``, 345ba14 with input budgets on r27's partition (trial, not adopted)
     - top from r27's clock tree to GDS with the partition inputs' checks at their budgets, then the own checks; configuration inputs now within budget (+43.7 ps), but the ECO's input-slew buffer took the replay input of ``u_port5`` 88.8 ps over its budget and the die-port inputs of two placements 7 ps over
     - +38.6
     - 0
     - FF +9.9
     - 0
     - -
     - -
   * - :doc:`r31_clean_signoff`
     - both levels, 67aab9e, ``make signoff`` from a clean checkout
     - partition equal to r27's, SIGNOFF PASS, also with ``--release``; top on budget views SIGNOFF PASS (30 passed), figures recorded; own checks FAIL on one budget group (``cf`` setup, ``u_port5``, -13.5 ps)
     - +10.1 / +17.1
     - 0
     - FF +7.0 / +9.9
     - 0
     - 0
     - 21,015 and 12,311 cells
   * - :doc:`r33_input_setup_trial`
     - ``etrog_rrb``, r32 with hold on the model, on r27's partition (trial, not adopted)
     - top from r27's clock tree to GDS, then flat timing in the functional mode; every input and output group within budget but the replay input of ``u_port5`` (-88.6 ps), lengthened by the ECO's input-slew buffer
     - +38.6
     - 0
     - FF +9.9
     - 0
     - -
     - -
   * - :doc:`r35_eco_estimates_trial`
     - ``etrog_rrb``, 1f5aaec on r27's partition (trial)
     - ECO with wire estimates and input setup budgets on r33's routed top, to GDS, then the own checks and ``signoff run --only timing``; no input-slew buffer, every boundary group within budget, 0 FAIL in the own checks; setup figure 21.5 ps above r31's record
     - +38.6
     - 0
     - FF +9.9
     - 0
     - 0
     - 12,274 top cells
   * - :doc:`r34_clean_signoff`
     - both levels, 1f5aaec, ``make signoff`` from a clean checkout
     - partition equal to r27's, SIGNOFF PASS, also with ``--release``; top with input setup budgets built in 79 minutes, SIGNOFF FAIL on ``record`` only (setup figure 21.5 ps above r31's); own checks PASS with every boundary group within budget, simulations and floorplan checks PASS; 9 of 10 steps in 279 minutes
     - +10.1 / +38.6
     - 0
     - FF +7.0 / +9.9
     - 0
     - 0
     - 21,015 and 12,274 cells
   * - :doc:`r37_eco_input_slew_trial`
     - ``etrog_rrb``, 1f5aaec with the ECO's input-slew limit at 70 ps, on r34's routed top (trial)
     - ECO to GDS, own checks and ``signoff run --only routing,timing``: 17 input buffers beside their pins, routed clean, the pins at 16 ps; two inputs read about 20 ps off on placement estimates; own checks 0 FAIL, 9 checks passed
     - +38.5
     - 0
     - FF +9.9
     - 0
     - 0
     - 12,291 top cells
   * - :doc:`r36_clean_signoff`
     - both levels, 07a1d6d (flow of 1f5aaec), ``make signoff`` from a clean checkout
     - every step passed in 250 minutes: both levels SIGNOFF PASS with ``record`` against the recorded figures (``rrb_port`` 29, ``etrog_rrb`` 30 passed), the partition also with ``--release``; own checks PASS with every boundary group within budget; both levels equal r34's byte for byte
     - +10.1 / +38.6
     - 0
     - FF +7.0 / +9.9
     - 0
     - 0
     - 21,015 and 12,274 cells
   * - :doc:`r38_clean_signoff`
     - both levels, d381687 (RTL of be680d9), ``make signoff`` from a clean checkout, bench of da86b8a
     - 9 of 10 steps in 346 minutes: partition SIGNOFF PASS (29 passed, ``record`` 17 of 17); top SIGNOFF FAIL on ``record`` only (cell area 2.5% over the recorded figure); own checks PASS with every boundary group within budget, simulations and floorplan checks PASS
     - +14.7 / +22.9
     - 0
     - FF +7.6 / +10.8
     - 0
     - 0
     - 20,534 and 12,577 cells
   * - :doc:`r39_clean_signoff`
     - both levels, e5e6336 (RTL of be680d9), ``make signoff`` from a clean checkout against the figures recorded from r38
     - every step passed in 283 minutes: both levels SIGNOFF PASS with ``record`` (``rrb_port`` 29, ``etrog_rrb`` 30 passed); own checks PASS with every boundary group within budget, simulations and floorplan checks PASS; both levels' databases equal r38's byte for byte; ``make handoff`` passed, and both levels SIGNOFF PASS with ``--release``
     - +14.7 / +22.9
     - 0
     - FF +7.6 / +10.8
     - 0
     - 0
     - 20,534 and 12,577 cells
