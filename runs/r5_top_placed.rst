r5: etrog_rrb placed
====================

The top was placed twice with the eight partitions as abstracts (LEF and a
Liberty timing model written from the partition's database) on the L-shaped
floorplan with the notch blocked on every layer. Timing is at SS with ideal
clocks, 5% OCV, 25 ps setup uncertainty and the partition models as given.

The first placement (flow at ff4dcbe, arbiter before the model fixes, views
from the placed partition of r2) met timing:

::

   placed_report: 11298 own cells of 1478.4 um2, 14161 taps and end caps, spine utilization 11.5% (1482.7 of 12942.8 um2)
   placed_report: SS setup WNS 0.1 ps, TNS 0.0 ps

After the arbiter took the exclusion and precedence rules of the protocol
models (RTL freeze, 09be81d), the top was placed again in a separate build
folder with the routed partition's views:

::

   detail_place: WNS -49.4 ps, TNS -49.4 ps
   placed_report: 11418 own cells of 1491.3 um2, 14161 taps and end caps, spine utilization 11.5% (1494.5 of 12942.8 um2)

.. list-table::
   :header-rows: 1

   * - Figure
     - ff4dcbe
     - 09be81d
   * - WNS / TNS at SS
     - +0.1 / 0 ps
     - -49.4 / -49.4 ps
   * - own cells
     - 11,298
     - 11,418
   * - SLVT share
     - 0.4%
     - 1.6%

Only one endpoint fails. The worst path starts at ``u_port5/ar_beats[3]``
(148.6 ps at the pin), crosses the spine to the arbiter through two long
wires (a NAND3 with a 90 ps output slew, then an OA211 driving 15 fF), and
ends at ``u_arbiter.granted_beats[4]``: the one-cycle grant of review item
R11's far partition. A second ``repair_timing`` with 20 ps of setup margin
and 20 passes made it worse after legalization (-51.5 ps), so the fix must
come from the arbiter's structure or its place in the spine, not from more
repair. The target of -45 ps after placement is missed by 4.4 ps.

A change after the RTL freeze, with this report as its reason (45bea69),
takes the selection of the granted frame's beat count out of the decision
cycle: each port's wanted length is registered every cycle and selected by
the registered grant in the next one, which gives the same value in the same
cycle as before. Bench, coverage and mutants pass as before (27 of 30 and 20
of 20). Placed again in its own build folder with the same views:

::

   placed_report: SS setup WNS 8.7 ps, TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - 09be81d
     - 45bea69
   * - WNS / TNS at SS
     - -49.4 / -49.4 ps
     - +8.7 / 0 ps
   * - own cells / area
     - 11,418 / 1491.3 um2
     - 11,309 / 1488.0 um2
   * - SLVT cells
     - 177
     - 3

The worst path is now the credit compare into ``ar_grant[4]``, the grant
decision itself, with 8.7 ps to spare. It has not yet been through the clock
tree or routing.
