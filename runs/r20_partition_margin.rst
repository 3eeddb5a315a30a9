r20: partition setup margin, stopped at global routing
======================================================

``make signoff`` started at c8b0a9d from a fresh clone with an empty
``build/``. Besides the changes recorded in r19's closing section, that
commit made the partition repair setup with 15 ps to spare at placement,
after the clock tree and at global routing, so that it would keep the
smaller share of the output budgets that moved toward the top.

::

   rrb_port cts_repair: setup WNS 12.8 ps, TNS 0.0 ps at SS
   rrb_port cts_repair: hold WNS 14.4 ps at SS, 2.1 ps at FF
   rrb_port global_route: setup WNS -4.3 ps at SS, hold WNS -23.0 ps at FF before repair
   [INFO RSZ-0032] Inserted 637 hold buffers.          (round 1)
   [INFO RSZ-0032] Inserted 339 hold buffers.          (round 2)
   [ERROR GRT-0232] Routing congestion too high.
   === rrb_port-build: fail (exit 2)

r19 read -3.7 ps of hold at FF at the same point and inserted 89 and 66
hold buffers. The margin was taken out of the partition's flow in 8b64bae;
the partition's post-route ECO, which repairs setup below 10 ps, gives the
outputs their last picoseconds instead. The top keeps its 20 ps.

Clock tree estimates
--------------------

While r20 ran, the partition's clock tree was rebuilt on r20's and r19's
placements with each way of splitting a leaf, and timed with placement
parasitics and the clock wires estimated on M3 (``set_wire_rc -clock -layer
M3``), which came closer to the routed figures of r18 and r19 than the
flow's M5 estimate. Latest register after the mean of all registers at SS,
and worst register clock slew at TT:

.. list-table::
   :header-rows: 1

   * - Split
     - r19 placement
     - r20 placement
   * - by count only (r18)
     - +46.0 ps, 49.6 ps (routed in r18: skew within 45.45, slew 67.1)
     - +45.6 ps, 64.2 ps
   * - drivers to the middle of each half (r19)
     - +56.0 ps, 29.9 ps (routed in r19: 46.5 and 30.8)
     - not run
   * - copy beside the nearest sink of the moved part (c8b0a9d)
     - not run
     - +66.9 ps, 30.8 ps
   * - copy beside the driver
     - not run
     - +39.5 ps, 55.0 ps
   * - copy halfway between them (cadaccd)
     - +37.8 ps, 30.1 ps
     - +45.1 ps, 41.8 ps
   * - tree builder's sink clustering, 14 sinks within 30 um
     - not run
     - +28.7 ps, 28.6 ps, but 66 ps more insertion delay

Sink clustering balanced the tree best, but its extra level would have put
the flat insertion delay near 630 ps against the 595 ps target, so the flow
splits leaves halfway. These are estimates; the clean run that follows
judges them routed.
