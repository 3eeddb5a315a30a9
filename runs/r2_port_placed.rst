r2: rrb_port placed from a clean checkout
=========================================

This run repeats the CI part of the flow (synthesis to detailed placement,
gate, early sign-off, floorplan rules) in a fresh clone, with
``WBUF_DEPTH`` 8. The first attempt failed the placement gate: 1,694 supply
pins of repair buffers were left off VDD and VSS, because the placement
stage added buffers after the last ``global_connect``.

::

   gate: FAIL unconnected supply pin input1266/VDD

The fix was a ``global_connect`` at the end of the placement stage. The run
then passed:

::

   rrb_port place: WNS 4.7 ps, TNS 0.0 ps at SS
   rrb_port place: utilization 54.4% with macros and taps
   rrb_port place: 15565 cells (5168 scan flops, 39 clock gates, 2527 buffers and inverters), 1727 taps, 5 macros
   gate: PASS
   PASS  sdc          20 of 20 items passed
   check_floorplan: rrb_port, 12 rules, 0 failed

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - unconnected supply pins
     - 1,694
     - 0
   * - floorplan rules on the global placement
     - 11 of 12 (cells in a macro halo before legalization)
     - 12 of 12 on the detailed placement

The floorplan rules are now judged on the detailed placement, where the
macro halos are enforced. The run took 4 minutes on 8 threads.
