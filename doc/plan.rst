Etrog-RRB implementation plan
=============================

Etrog-RRB is the read direction of the SSD package bridge die. It takes page
data from eight NAND die ports, packs it into frames with a per-port sequence
number and a CRC-32, keeps every frame in a replay ring until the controller
acknowledges it, and sends the frames to the host-link PHY over one 256-bit
link. It is built in ASAP7 at 1.1 GHz as eight placements of one hardened port
partition (``rrb_port``) under a top level (``etrog_rrb``) that holds the frame
arbiter, the output mux, the acknowledge decoder, replay control, the
registers and a scripted clock H-tree.

This document is the specification of the implementation. The behaviour at the
pins and registers is in :doc:`interface`, the partition port budgets in
:doc:`budgets`, the top floorplan in :doc:`floorplan`, and the protocol models
in :doc:`protocol_models`.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - core clock ``clk``
     - 909 ps (1.1 GHz) at SS, 0.63 V, 100 C; setup uncertainty 25 ps, hold
       8 ps; hold also at FF
   * - APB clock ``pclk``
     - 10 ns, asynchronous to ``clk``
   * - modes
     - ``func`` and ``shift`` (scan shift at 100 MHz)
   * - die-port budget
     - 410 ps in and out
   * - acknowledge input, link output
     - 320 ps
   * - APB
     - 5 ns each way
   * - clock
     - insertion delay under 595 ps, flat skew under 100 ps, tap arrivals
       within 20 ps of one another
   * - hold buffers
     - under 10% of cell area at each level
   * - SLVT cells
     - at most 25% of cells at each level
   * - static IR drop
     - 3% per rail, shared as 1% in a partition and 2% at the top
   * - replay
     - first replayed beat at most 12 cycles after a NAK on an idle link
   * - throughput
     - no die-port back-pressure at 13 words in 16 cycles on every port;
       back-to-back link beats under saturation

Data flow
---------

Each die port delivers 32-bit words on the core clock. The partition registers
the port, collects eight words into a 256-bit beat and runs a CRC-32 over the
words as they arrive. A frame is one header beat and up to 16 payload beats.
The header beat is written last, into a ring slot that was reserved when the
frame opened, because its CRC and its flags are known only at the close. A
one-cycle finish stage folds the header fields into the CRC while the running
register restarts on the next frame's first word.

Beats pass a one-beat holding stage, four (72,64) SEC-DED encoders and a write
buffer of ``WBUF_DEPTH`` entries into the ring. The ring is 256 entries of 288
bits in four 256x64 SRAMs (payload lanes) and one 256x32 SRAM (eight check
bits for each lane). It is single-ported, so a cycle either reads for the link
or drains one write-buffer entry.

The partition reports its completed frames and their lengths to the arbiter.
A granted frame is read on consecutive cycles, corrected, and driven onto the
partition's frame bus. The top ANDs each frame bus with a copy of the owner
register placed beside the partition, ORs the eight buses in two trees (one
for each leg of the floorplan) and registers the result at the link output.

The acknowledge channel carries ACK, NAK, credit and link-init words. ACKs
release ring space, and a NAK rewinds the port's read pointer to the NAKed
frame (go-back-N). A per-port timeout rewinds a port whose oldest frame stays
unacknowledged, which recovers a frame whose header port field was damaged on
the link.

Pipeline and latency
--------------------

A grant decided by the arbiter in cycle t reaches the partition in cycle t+1.
The partition reads the header in cycle t+2 and the payload after it, one beat
a cycle. The read data is registered in t+3, corrected and registered in t+4,
and leaves the frame-bus register in t+5. The link register takes it in t+6,
so the header is at the pins in cycle t+7. Every placement has this latency.

The arbiter decides the next grant in cycle t+n after a grant of n beats, when
two reads of the current frame remain, so the frames follow one another on the
link without a gap.

The arbiter decides in cycle t from ``ar_*`` registered in t-1, which show the
grants decided up to t-3. Grants are at least two cycles apart, so at most one
grant of a port is not yet shown, and only for a 2-beat frame. For that port
the arbiter takes the length from ``ar_beats_next`` and needs ``ar_frames`` of
at least 2.

Replay budget
~~~~~~~~~~~~~

The replay bound is 12 cycles from the NAK at the pins to the first replayed
beat at the pins, on an idle link.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - NAK on ``ak_data``, sampled into the acknowledge register
   * - 1
     - decode; the arbiter excludes the port (on an idle link every port);
       rewind request registered toward the partition
   * - 2
     - partition registers ``rp_*``
   * - 3
     - descriptor lookup, rewind, ``ar_*`` registered
   * - 4
     - arbiter grant decided and registered, rewound port first
   * - 5
     - partition registers ``ar_grant``
   * - 6
     - header slot address to the SRAM
   * - 7
     - SRAM data registered
   * - 8
     - SEC-DED correction registered
   * - 9
     - ``fb_*`` registered
   * - 10
     - ``lk_*`` registered
   * - 11
     - first replayed beat at the pins

One cycle is spare. No stage may be added between the acknowledge register and
the link register, so the long frame-bus wires must be closed in one cycle by
placement and buffering, not by pipelining.

Throughput and write-buffer depth
---------------------------------

Eight ports returning a word on 13 of 16 cycles offer 8 x 13/16 x 32 = 208
bits a cycle. With full frames the link carries 256 x 16/17 = 240.9 payload
bits a cycle, so it runs at 86% load. Each ring takes 13/16 / 8 x 17/16 =
0.108 writes a cycle.

The longest stretch without a write slot is two back-to-back frames of one
port seen through the two-cycle lag of ``ar_frames``: 20 cycles. Up to 17
words arrive in it, and with 7 already in the packer they can complete the
16th beat of a frame, its header, a one-word tail beat of a 129-word transfer,
the tail frame's header and one beat of the next transfer. That is five writes.
The partition withholds ``ar_frames`` while more than one entry waits, so one
entry can already be waiting, and the buffer needs six entries.
``WBUF_DEPTH`` is therefore at least 6 and at most 8, and the holding stage
ahead of the encoders keeps a header and a beat that complete in adjacent
cycles in order. ``dpN_ready`` counts the words in the packer, the holding
stage and the encoders against the space left in the write buffer, the ring
and the 16-entry descriptor table. The guarantee of no back-pressure holds
for transfers of at least 128 words, since NAND pages are longer.

The ring holds 256 / 17 = 15 full frames. At 0.108 writes a cycle a full ring
lasts about 2,300 cycles, far longer than the acknowledge round trip.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Per partition
     - Macro
     - Size (um)
     - Holds
   * - 4
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - payload lanes 0 to 3
   * - 1
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - eight check bits for each lane

There are forty macros in all. Their pins lie on one 42 um edge on M4, and M1
to M4 are obstructed over them. Their Liberty views are typical only (clock to
output 218 ps, setup and hold 50 ps). Sign-off derates them by 10%, and every
timing and power figure that rests on them is an estimate. The testbench uses
a project model of each macro in which a write replaces the word.

Partition floorplan
-------------------

The partition is 68.04 x 170.1 um, which is 1260 sites by 630 rows, with an
aspect ratio of 1:2.5. Its area is 11,574 um2, of which the five macros take
3,160 um2 (27%). At 52% utilization the standard cells get 2,858 um2, or an
average of 0.136 um2 for each of the 21,000 planned cells.

The die port is on the outer short edge (the bottom in R0), and the frame bus,
arbiter, replay, configuration, status, scan and reset pins are on the inner
short edge, with ``clk`` at its centre. The macros stand in two columns against
the long edges with their pins facing the centre. The left column (MY) holds
two payload macros and the check-bit macro, 126 um of macro that runs about
130 um from the inner edge. The right column (R0) holds two payload macros and
runs about 86 um. The outer end is therefore L-shaped, and it holds the
die-port registers, the packer and the CRC. The write buffer, the encoders, the
read registers and the decoder fill the central channel between the columns,
and the frame-bus register lines the inner edge.

Top floorplan
-------------

::

   380 +---------+---------+--+  . . . . . . . . . . . . . . . . .
       |  p6 MX  |  p7 MX  |  |  notch: host-link SerDes PHY
       |  dp top |  dp top |  |  (blockage on every layer)
   205 +---------+---------+--*==== lk pins ====  ak pins on x = 159
       |  spine: top logic, OR tree, H-tree, APB and scan pins at x = 0
   175 +---------+---------+---------+---------+---------+---------+
       |  p0 R0  |  p1 R0  |  p2 R0  |  p3 R0  |  p4 R0  |  p5 R0  |
       |  dp bot |  dp bot |  dp bot |  dp bot |  dp bot |  dp bot |
     0 +---------+---------+---------+---------+---------+---------+
       0                                                         458

The lower row holds six partitions of 68.04 um with five channels of 8 um,
448.2 um in all, and 5 um of margin on each side gives the width of 458.2 um.
The upper row holds ``u_port6`` and ``u_port7`` with an 8 um channel and 10 um
to the notch, which puts the notch's inner corner at x = 159.1 um. Each row is
175 um high with its margin, and the spine between them is 30 um, so the
bounding box is about 458.2 x 380.2 um. Rounded up to the site and row grids
it is 458.568 x 380.43 um (174,453 um2), the outline frozen at RTL freeze. The notch is 299 x 175 um,
30% of the box, and the L that remains is 121,883 um2. All partitions keep one
orientation family (R0 and MX), since ASAP7 rows cannot be turned by 90
degrees.

The frame buses run along the spine on M4 and M6. Each leg's OR tree merges its
partitions' buses near their inner edges, so a spine segment carries one
256-bit bus. The link output register sits at the notch corner below the
``lk_*`` pins. The far bit of ``u_port5`` is then about 294 um along the spine
and 30 um across it, about 325 um of wire, from the link register.

Partitions route signals on M1 to M6 and bring their power pins out on M6. The
top routes on M1 to M7 and carries power on M8 and M9 over the L only, with via
stacks down to the partition pins. The top is fed at bump positions over the L.

Clocking
--------

Each partition's clock pin drives one root buffer at a fixed place beside the
pin, and the partition's own tree is built from it. This is the root-cell
scheme of *Design and Verification Methodology for Complex Three-Dimensional
Digital Integrated Circuit*, section 3.4.2, which there made the first level of
each tier's tree predictable. Here it gives every placement the same pin load
and the same insertion delay.

The top tree is a scripted H-tree from the root at the notch corner to one tap
at each partition clock pin and one tap for the top's own registers. It is
balanced over the L, with equal wire and equal buffer stages from root to
every tap. Group A (``u_port0``, ``u_port1``, ``u_port6``, ``u_port7``) is an H
across the spine, and group B (``u_port2`` to ``u_port5``) is a binary tree
along it. The two meet at a balance point at about (229, 190), so every tap is
about 290 um of wire from the root: 85 um of trunk from (159.1, 205.1) and
about 205 um of branch. Equal wire is not enough for a 20 ps tap spread, so
each stage also drives matched loads. Horizontal branches use M6 in the spine
and vertical ones M7, at double width and spacing.

The ninth tap, for the top's own registers, hangs from the root through a
branch of its own. That branch is a replica of the path to ``u_port0``'s tap,
with the same six buffers, the same wire between stages and the same number of
buffer inputs on each stage's net. It is laid straight along the spine, each
stage east or west, so that it ends near the middle of the top's registers. A
chain of delay cells could match the partition taps at one corner only, and
the replica follows them at every corner. The top's own tree is built from
that tap to the partitions' internal insertion delay, which the partition's
timing view gives as its clock-tree path. The 13 top registers east of
x = 230 um sit beside the partitions they serve and get leaves of their own,
and every top clock net over 60 um gets a repeater every 40 um.

Flat timing reads both levels' netlists and the per-partition parasitics into
one session, as section 3.5 of the same thesis does for its tiers, and it
measures the insertion delay, the flat skew and the tap arrivals.

Port budgets
------------

A die-port input has 909 - 410 - 25 = 474 ps inside the block after the
uncertainty, and an acknowledge input or link output has 909 - 320 - 25 = 564
ps. The budgets count from the mean clock arrival at the port registers, so the
PHYs must clock at that phase (see :doc:`interface`). The partition port budgets
are derived from the worst of the eight placements in :doc:`budgets`.

Power
-----

The static drop limit of 3% per rail is shared as 1% inside a partition and 2%
at the top, because the drops of the two levels add. Sign-off takes 1.5 mW for
each 256x64 macro and 0.8 mW for each 256x32 macro.

Resets and test
---------------

Both reset pins are synchronized in their own domain, and each must be held low
for at least four periods of the slower clock so that the other domain sees it.
Every other flop resets synchronously, because ASAP7 scan flops have no
asynchronous reset. A core reset alone clears the rings, sequence numbers,
credits, counters and registers and raises ``lk_init``. An APB reset alone
returns the bridge to idle and keeps the core state.

Each partition has four scan chains. Top chains 0 to 3 run from ``scan_in``
through ``u_port6``, ``u_port0``, ``u_port1``, ``u_port7`` and ``u_port2`` to
``u_port5``, then through the top's own core flops to ``scan_out``. Chain 4
holds the APB-domain flops. Hops join neighbours only, and their hold is
closed in flat timing. Flops are swapped to ``SDFH`` cells and stitched by the
project's own script. ``SDFH`` has only a QN output, so the chains invert. In
mode ``shift``, ``scan_en`` is 1 by case analysis.

Size
----

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (plan)
     - Macros
     - Outline, frozen
   * - ``rrb_port``
     - 21,000
     - 5
     - 68.04 x 170.1 um (11,574 um2)
   * - ``etrog_rrb`` own logic
     - 12,000
     - 8 partitions
     - 458.568 x 380.43 um bounding box of the L (174,453 um2)
   * - all levels
     - 180,000
     - 40
     -

The outlines were sized at RTL freeze for 52% utilization, and the
specification holds each level to them as a goal on the die area (at most
11,580 um2 and 174,500 um2). A new outline needs a reason from a report.

The top was first planned at 16,000 cells. Synthesis of the frozen RTL gives
10,806 cells for the top's own logic, and the clock tree, repair and hold
buffers bring the routed top to 12,053 placed cells in run r16 and to 12,189
in run r25 (commit cee3a77). The plan now reads 12,000, because the frame
arbiter, output mux and acknowledge decoder need fewer cells than the first
estimate. The function is unchanged. Placed counts of each run are in the
run table under ``runs/``.

RTL freeze
----------

The RTL is frozen at commit 09be81d. At that commit the bench passes on both
levels, mutants pass at both levels (27 of 30 and 20 of 20 at the top, 27 of
30 and 19 of 20 in the partition), and coverage passes (the partition at 313 of
313 lines and 133 of 133 branches). A later RTL change needs a reason from a
report, a review finding or a failing test, and its commit message names it.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Commit
     - Reason
     - Change
   * - 45bea69
     - placed timing of the top, -49.4 ps from ``u_port5/ar_beats`` to the
       arbiter's beat-count register
     - the granted frame's beat count is selected in the cycle after the
       grant, from registered candidates, with the same value in the same
       cycle
   * - be680d9
     - bench, replay phase: a port that receives a one-word transfer in
       every cycle replayed 15 to 21 cycles after the NAK on an idle link,
       against the 12-cycle bound
     - the ring offers a rewound port's frames to the arbiter from the
       rewind's effect until the regrant, whatever its write buffer holds
   * - be680d9
     - bench, order phase: after a NAK that rewinds no port at once, the
       arbiter looked only at the new precedence and round robin passed over
       a port that kept its precedence
     - the arbiter picks a new precedence, then a kept one, then round robin,
       each class picked in parallel
   * - be680d9
     - bench, acknak phase: an ACK that met the regrant of the frame it named
       was ignored and counted in ``ACK_ERRORS``
     - the ring judges an ACK, NAK or timeout in its grant cycle with the
       frame just granted in the window and the ignore period ended
   * - be680d9
     - bench, short-timeout run: an ``ACK_TIMEOUT`` below the acknowledge
       round trip kept every port replaying its oldest frames
     - the register raises a nonzero value below 128 to 128, and the
       interface bounds the controller's answer time
