Etrog-RRB top-level floorplan
=============================

The top level ``etrog_rrb`` is an L-shaped block: a rectangular die with its
upper-right corner left to the host-link SerDes PHY. Six port partitions stand
in a row along the bottom, two more stand above the left end, and a spine
between the rows carries the top's own logic. Everything in the floorplan
follows from the data flow. Each partition takes page data at its outer short
edge and hands frames to the top at its inner short edge, and all eight frame
buses converge on the link register at the notch's inner corner, where the
link PHY and the clock root sit.

.. image:: images/etrog_rrb_placed.png
   :width: 600

The scripts ``flow/etrog_rrb/floorplan.tcl``, ``partitions.tcl``,
``pins.tcl`` and ``pdn.tcl`` build it. They find the partitions and ports by
query and derive every coordinate below from the partition's abstract, so a
new partition outline moves the whole floorplan with it.

Outline
-------

The partition is 68.04 x 170.1 um (1260 sites by 630 rows), read from its LEF.
Its signal pins lie on M5 along the two short edges. An origin must therefore
fall on a site (0.054 um) and on an M5 track (0.048 um), so that every pin
meets a top-level track in R0 and MX alike: origins in x are multiples of
0.432 um, and origins in y are whole rows.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Value (um)
   * - Partition pitch in a row
     - 68.04 + 8, rounded to 0.432
     - 76.032
   * - Channel between partitions
     - pitch less the width
     - 7.992
   * - Outer band, left and right
     - 5, rounded to 0.432
     - 5.184
   * - Outer band, top and bottom
     - 5, rounded to a row
     - 5.13
   * - Spine
     - 30, rounded to a row
     - 29.97
   * - Die width
     - 2 x 5.184 + 5 x 76.032 + 68.04
     - 458.568
   * - Die height
     - 2 x 5.13 + 2 x 170.1 + 29.97
     - 380.43
   * - Notch inner corner
     - 10 um right of ``u_port7``, on a site; at the upper row's lower edge
     - (159.3, 205.2)
   * - Notch
     - to the die's upper-right corner
     - 299.268 x 175.23

The outer band holds the port buffers of the die-port pins and the taps
along the die edge. The notch covers 30% of the bounding box. The 10.044 um
gap between ``u_port7`` and the notch is the widest channel.

Partition places
----------------

The lower row is in R0 with its die port at the bottom edge, and the upper
row is mirrored about the x axis (MX) so that its die port faces the top
edge. Both rows then turn their frame-bus edge to the spine. ASAP7 rows cannot
be turned by 90 degrees, so no other orientation is used.

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Orientation
     - Die-port edge
   * - ``u_port0``
     - (5.184, 5.13)
     - R0
     - bottom
   * - ``u_port1``
     - (81.216, 5.13)
     - R0
     - bottom
   * - ``u_port2``
     - (157.248, 5.13)
     - R0
     - bottom
   * - ``u_port3``
     - (233.28, 5.13)
     - R0
     - bottom
   * - ``u_port4``
     - (309.312, 5.13)
     - R0
     - bottom
   * - ``u_port5``
     - (385.344, 5.13)
     - R0
     - bottom
   * - ``u_port6``
     - (5.184, 205.2)
     - MX
     - top
   * - ``u_port7``
     - (81.216, 205.2)
     - MX
     - top

The partitions are locked, and rows are cut 1.08 um (four rows) around each
of them. The script stops if a partition pin is off the top's tracks.

Spine and channels
------------------

The spine runs the full width between the rows. It holds the arbiter, the
acknowledge decoder, replay control, the registers and the reset pipeline,
and the link mux with each partition's owner register and AND gates beside
that partition's inner edge. Each leg's OR tree merges its partitions' buses
in the spine, and the two legs meet at the link register below the notch
corner. The spine also carries the clock trunk. Placement fills about 11% of
its rows, which leaves room for the repeaters and the clock tree.

The channels between partitions have rows for repeaters, and otherwise carry
the top's vertical wires on M5 and M7.

Notch
-----

The notch is a placement blockage and a routing obstruction on every routing
and cut layer, M1 to Pad. The core is L-shaped, so no row, tap or supply strap
enters it. Rows and straps also keep two rows (0.54 um) clear of every edge
that carries pins, which keeps the grid off the pins.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Placement
   * - ``dp0_*`` to ``dp5_*``
     - bottom, under the partition
     - M5
     - each at the x of the partition pin that it feeds
   * - ``dp6_*``, ``dp7_*``
     - top, over the partition
     - M5
     - each at the x of the partition pin that it feeds
   * - ``lk_valid``, ``lk_first``, ``lk_last``, ``lk_poison``, ``lk_init``,
       ``lk_data[0]`` to ``lk_data[255]``
     - notch's horizontal edge (y = 205.2)
     - M5
     - from x = 160.332 outwards, four tracks apart
   * - ``ak_valid``, ``ak_data[0]`` to ``ak_data[31]``
     - notch's vertical edge (x = 159.3)
     - M4
     - from y = 206.22 upwards, four tracks apart
   * - ``clk``
     - notch's inner corner
     - M7
     - (159.76, 205.2)
   * - scan, resets, ``pclk``, APB
     - left edge in the spine
     - M4
     - y = 178.956 to 201.516, five tracks apart

Because OpenROAD dies are rectangles, the link, acknowledge and clock pins are
drawn by odb on the notch's inner edges. Each is on a track of its layer, lies
outside the notch and reaches into the L, so the router enters it from the
spine or the channel beside ``u_port7``. ``pins.tcl`` stops on a pin that is
off a track, outside the die or inside the notch.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Serves
   * - M1, M2
     - 0.018
     - 0.54
     - rails of the top's cells
   * - M5
     - 0.12
     - 5.4
     - straps over the top's rows
   * - M6
     - 0.288
     - 10.8
     - straps over the top's rows
   * - M7
     - 0.544
     - 10.8
     - the whole L, partitions included; vias to the partitions' M6 pins
   * - M8
     - 1.6
     - 10.8
     - the whole L
   * - M9
     - 1.6
     - 10.8
     - the whole L; supply pins for the bumps

The partitions bring their supplies out on M6 and obstruct M1 to M6, so the
top reaches them from M7 straps through a macro grid. Vias between M6 and M7
use a cut pitch of 0.078 um, and vias between M8 and M9 a cut pitch of
0.114 um, because the stock via arrays break the deck's cut spacing there. The
static drop is shared out as 1% inside each partition and 2% at the top.
The top is fed at bump positions over the L only, from a checkerboard of 36
VDD and 35 VSS bumps (20 um pads) at a 43.2 um pitch, four times the M8 and M9
strap pitch, so each bump is centred on a strap pair. No pad reaches the
notch, and ``scripts/bump_sources.py`` turns the bumps into the feed points of
the top's sign-off configuration. At the first grid's 21.6 um pitch a trial on
the first routed top dropped 2.67% on VDD, worst beyond the last bump column
over ``u_port5``, against the top's 2%. The pitch was halved for that reason.

Clock H-tree
------------

The script ``flow/etrog_rrb/htree.tcl`` builds the top's clock tree from the
``clk`` pin at the notch corner to nine taps: the ``clk`` pin of each
partition and one tap for the top's own registers. It finds the taps by query
and derives every point of the tree from them, so the tree follows the
partitions when the floorplan moves them. The figures below are those of run
r25 (commit cee3a77), from its H-tree stage and from the clock report.

The partition taps stand in six columns along the spine's edges. The two
columns with a partition on both sides of the spine form group A
(``u_port0``, ``u_port1``, ``u_port6``, ``u_port7``), an H across the spine
centred at x = 77.20 um with 53.12 um of wire to each tap. The four single
columns form group B (``u_port2`` to ``u_port5``), a binary tree along the
spine centred at x = 305.29 um with 129.15 um to each tap. The script puts
the balance point on the middle of the spine where both groups are equally
far away, at (229.26, 190.22) um. The trunk runs 84.25 um from the root down
into the spine and east to that point, and every branch is 205.18 um long, so
each tap is 289.43 um of wire from the root.

A ``BUFx12f_ASAP7_75t_L`` stands at every branch point and wherever a stretch
would exceed 80 um. That gives two trunk stages and four branch stages, at
0, 76.0, 152.1 and 190.1 um from the balance point, so every tap is six
buffers from the root. Equal wire does not give equal delay when the stages
drive different loads, so the script pads every branch point with unloaded
buffers (five in all) until every branch net drives two buffer inputs.

Horizontal runs lie on M6 along the middle of the spine and vertical runs on
M7. ``flow/etrog_rrb/htree_guides.tcl`` replaces the global router's guides
of the tree nets, so that the detailed router keeps them on these two layers.
Every tree net carries the rule ``htree_double``, which keeps the layers' own
width of 0.032 um and doubles the spacing to 0.064 um on M6 and M7. A double
width was tried first and left jogs of an even multiple of the minimum width,
which the deck rejects (M6.W.3 and M7.W.3 in runs r12 and r14). The buffers
and nets are kept from repair.

The top's own tap hangs from the root through a branch of its own, a replica
of the path to ``u_port0``. It has the same six buffers, the same wire
between stages (42.1, 42.1, 76.0, 76.0, 38.0 and 15.6 um) and the same number
of buffer inputs on each stage net. Its stages run east or west along the
spine so that it ends at x = 128.6 um, near the middle of the top's
registers. Its last net ``clk_top`` drives one ``BUFx16f_ASAP7_75t_L``
(``htree_top``), the load that a partition's root buffer puts behind its
``clk`` pin. A chain of delay cells could match the partition taps at one
corner only, while the replica tracks them at every corner. The top's own
trees are built below ``htree_top`` to the partitions' internal insertion
delay.

.. list-table:: Routed H-tree of run r25, by stage (wire from the database, load from the SPEF at SS)
   :header-rows: 1

   * - Stage
     - Nets to the partitions
     - Wire (um)
     - Load (fF)
     - Replica net, wire (um)
   * - 1
     - ``htree_trunk_net_1``
     - 40.6
     - 7.39
     - 40.0
   * - 2
     - ``htree_balance_net``
     - 43.2
     - 10.29
     - 43.5
   * - 3
     - 2 branch nets
     - 75.5 to 80.7
     - 14.91 to 15.85
     - 75.5
   * - 4
     - 3 branch nets
     - 75.2 to 76.9
     - 13.85 to 15.36
     - 78.3
   * - 5
     - 6 branch nets
     - 35.4 to 41.4
     - 8.33 to 10.24
     - 42.0
   * - 6
     - 8 tap nets
     - 15.3 to 17.1
     - 4.03 to 4.47
     - 13.8

The routed tree holds 1119.7 um of wire, 95.1% of it on M6 and M7 and the
rest in the short stacks down to the buffer pins. The wire from the root to a
tap is 287.6 to 298.5 um.

You can write the clock report of a final database with ``make clock-report``
(``scripts/clock_report.tcl``, one session for each corner). It lists each
tree net with its driver, loads, wire by layer and load, the arrival at every
tap, and the top's own trees leaf by leaf. Arrivals are the latest rising
edge from the ``clk`` pin on the extracted wires, with the 5% late derate of
the functional constraints. The flat figures add the partition's own tree
from its timing view (``max_clock_tree_path`` and ``min_clock_tree_path``,
taken with the same derate) to each partition tap, so they are estimates.

.. list-table:: Clock report of run r25
   :header-rows: 1

   * - Figure
     - Target
     - SS
     - FF
   * - arrival at the nine taps
     -
     - 188.9 to 194.5 ps
     - 122.1 to 126.7 ps
   * - tap spread
     - within 20 ps
     - 5.6 ps
     - 4.6 ps
   * - partition's own tree, from its view
     -
     - 261.2 to 341.2 ps
     - 153.0 to 213.9 ps
   * - top's own ``clk`` registers
     -
     - 482.2 to 530.4 ps
     - 302.8 to 345.8 ps
   * - flat insertion, from the views
     - under 595 ps
     - 552.7 ps
     - 351.2 ps
   * - flat skew, from the views
     - under 100 ps
     - 89.5 ps
     - 68.6 ps

The view's ``min_clock_tree_path`` is the earliest register's arrival on the
min path, so the skew from the views errs high. Flat timing of both levels'
netlists (``make own-checks``) measures every register and is the figure that
sign-off holds to the targets.
