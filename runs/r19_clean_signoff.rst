r19: second make signoff from a clean checkout
==============================================

``make signoff`` ran at c2f4a8d from a fresh clone whose ``build/`` was an
empty folder, with the partition's stages on eight threads and the top's on
four, as r18 did. It tested two changes made after r18: partition clock
leaves split also when their registers span more than 30 um, and a hold
margin of 10 ps in the ECO stage.

::

   step                 result   minutes
   rrb_port-build       pass     110
   etrog_rrb-build      pass     62
   rrb_port-signoff     fail     9
   etrog_rrb-signoff    fail     25
   own-checks           fail     8
   scan-sim-port        pass     0
   scan-sim-top         pass     3
   xprop                pass     2
   floorplan-port       pass     0
   floorplan-top        pass     0

   SIGNOFF FAIL rrb_port (not signed off): 28 passed; failed: clocks
     fail port_skew/func/SS/clk: 0.046537 ns (at most 0.04545), u_ring.read_slot[2]$_SDFFE_PN0P_/CLK at 0.353, mean 0.3064; 2 of 1098 port registers over
   SIGNOFF FAIL etrog_rrb (not signed off): 29 passed; failed: levels
     fail rrb_port: build/signoff/rrb_port/report.json says FAIL

Both ``record`` checks passed (17 of 17 and 18 of 18). Stage wall times
(``scripts/stage_times.py``): the partition's detailed route 43.3 minutes and
its ECO 54.5 (three detailed-route passes after DRT-1231 stops on
``u_wbuf.entry[513]``, ``beat_data[210]`` and ``beat_data[220]``), the top's route 33.6 and its ECO 20.1; every other stage took under
6 minutes.

What it showed
--------------

The clock slew at TT fell from 67.1 ps (r18) to 30.8 ps: the span rule split
38 leaves against 30. The split moved each driver to the middle of its half,
though, and on one leaf whose registers lie scattered over 43 um the copy
stood 50 um from its parent buffer. Its six registers, ``u_ring.read_slot[2]``
among them, were clocked 46.5 ps after the mean of the port registers at SS,
against 45.45 ps. Since c8b0a9d the leaf is cut at its widest gap, the
original driver stays where the tree builder balanced it, and the copy goes
beside the nearest sink of the part that moves. On r19's placement, with
placement estimates, that gives the port registers at most +26.0 ps over
their mean against +30.0 ps for r19's rule, with the same worst clock slew
(45.4 ps at SS).

Flat timing found a setup miss that the top alone did not: -23.7 ps at SS
from the top's reset register ``port_rst_n[5]`` into the clock gate
``u_port5/u_ring.u_capture_gate``, while the top's sign-off read +31.2 ps on
the same path. The top drove ``u_port5/rst_n`` over a long wire with a
222 ps slew, and the partition's timing model gives its setup and hold
constraints as single values taken with an ideal slew at the pin. 113
partition inputs arrived with more than 100 ps. Since c8b0a9d the model
limits every partition input to 80 ps, so that the top's repair buffers such
wires and the model's constraint stays close to flat timing.

Two boundary groups ran over their budgets while their flat slack was
positive: the frame counts of ``u_port5`` (top's margin -12.6 ps at SS,
flat slack +22.3 ps) and their hold at ``u_port4`` (-4.1 ps at FF, flat
slack +17.9 ps). The frame bus and status pulses, over in r18, were within
budget. The budgets and both levels' repair margins were corrected in
c8b0a9d (``doc/budgets.rst``, section Outputs to the top).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r18
     - r19
   * - ``rrb_port`` setup at SS / hold at FF
     - +10.4 / +5.4 ps
     - +13.0 / +9.3 ps
   * - ``rrb_port`` register clock slew at TT
     - 67.1 ps (limit 60)
     - 30.8 ps
   * - ``rrb_port`` port skew at SS
     - within 45.45 ps
     - 46.5 ps (limit 45.45)
   * - ``rrb_port`` static drop, power
     - 0.45%, 27.1 mW
     - 0.45%, 27.2 mW
   * - ``etrog_rrb`` setup at SS / hold at FF
     - +17.2 / +7.0 ps
     - +16.5 / +10.1 ps
   * - ``etrog_rrb`` static drop, power of all levels
     - 0.93%, 223 mW
     - 0.97%, 224 mW
   * - flat setup at SS / hold at FF, func
     - +17.4 / +7.0 ps
     - -23.7 / +9.3 ps
   * - flat insertion at SS, flat skew SS / FF
     - 553.8 ps, 81.3 / 60.2 ps
     - 563.1 ps, 74.9 / 64.0 ps
   * - tap spread SS / FF
     - 6.1 / 5.3 ps
     - 4.9 / 4.1 ps
   * - hold-buffer area, partition / top
     - 6.02% / 0.91%
     - 6.55% / 0.92%

A second flat run of the func mode at SS with sign-off's own SPEF files of
both levels in place of the flow's gave the same figures (-23.7 ps at the
same pin), so the flow's extraction is not the cause.

Not run
-------

``make handoff``, ``make path-classes`` and ``signoff run --release`` were
not run on r19, since neither level passed.
