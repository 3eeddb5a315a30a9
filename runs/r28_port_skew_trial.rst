r28: port-register skew repair at the partition's clock stage (trial)
=====================================================================

The partition's clock stage stops a build whose port registers arrive more
than 40 ps from the mean arrival of all flops on estimated wires, but
nothing repairs the skew. This trial moved the clock pin of each far port
register onto a buffered leaf that arrives nearer the mean, in the
register's own clock-gate domain, after the tree's legalisation and before
the existing estimate and stop. Only clock pins move, so no cell is added
and the placement stays legal. Each leaf takes one register per round, the
tree is timed again between rounds (at most four), and a move that leaves a
port register of the new leaf beyond the trigger is undone. The change is
``runs/patches/r28_port_skew_repair.patch``, written by ``git
format-patch`` from a branch of 4c74a4a. It is not part of the flow.

All stages ran on four threads from r26's placement (equal to r25's) in
trial folders outside the build. With the default trigger of 35 ps the
clock stage wrote a ``cts.odb`` and scan-chain file equal byte for byte to
the flow's, and only listed the one move it would make.

.. list-table::
   :header-rows: 1

   * - Trigger
     - Estimate at the clock stage, late / early
     - After the tree's repair, late
     - Setup WNS / TNS at SS after the tree's repair
     - Hold at SS / FF
   * - none (the flow)
     - 33.9 / 19.3 ps
     - 35.4 ps
     - -9.5 / -172.0 ps
     - +9.2 / -0.1 ps
   * - 25 ps
     - 25.0 / 19.3 ps
     - 24.2 ps
     - -6.7 / -92.4 ps
     - +9.2 / +1.4 ps
   * - 20 ps
     - 24.9 / 19.3 ps
     - 24.2 ps
     - -6.7 / -111.5 ps
     - +9.1 / +1.4 ps

At 25 ps seven ungated registers moved (``u_ring.done_seq[2..4]``,
``u_ring.grant_seq[0..2]`` and ``st_dp_error``), from 32.9 to 33.9 ps after
the mean to 0.1 to 10.1 ps. The latest port register is then the gated
``u_ring.u_desc.entry[371]`` at 25.0 ps. Every leaf under the descriptor
gates arrives 20 to 27 ps after the mean, so moving pins cannot bring that
group nearer. At 20 ps fourteen more ungated registers moved (ten
``fb_data`` bits, ``u_wbuf.write_select[3,4]`` and ``release_slot[3,5]``),
16 gated moves were undone, and 270 port registers stayed beyond 20 ps.

Routing
-------

The 25 ps trial stopped in global routing (GRT-0232, congestion) during its
second repair round, which started from -64.7 ps of setup and resized 1,185
cells. The same stage passes on the flow's tree at four threads. The cause
was not found. The 20 ps trial routed with 0 violations left, and
``signoff run signoff/rrb_port.toml --only clocks,timing`` (own ``--out``)
judged its detailed-route database, before the ECO stage, against the
flow's detailed-route database of r26:

.. list-table::
   :header-rows: 1

   * -
     - The flow (r26)
     - Trigger 20 ps
   * - port-register skew at SS
     - 39.8 ps
     - 35.4 ps
   * - setup at SS
     - +8.4 ps
     - -40.7 ps (``fb_data[4]`` output, 6 of 287 endpoints)
   * - hold at FF / SS
     - +2.2 / +29.6 ps
     - +3.1 / +20.4 ps
   * - verdict
     - PARTIAL
     - FAIL (slack)

The moved ``fb_data[4]`` register is clocked 339.9 ps after the root (mean
304.3 ps), about where the unmoved ``fb_data[23]`` sits in the flow's build,
so its later clock alone does not explain the setup miss. Global routing
read -69.6 ps at ``fb_data[4]`` against -11.3 ps for the flow, so the data
path and its repair drifted, for a cause not found.

Not run: the ECO, final and view stages of any trial, a routed trial at 25
ps or at the default, and a whole sign-off. The repair lowers the skew but
breaks setup and routing in both routed attempts, so it is not adopted, and
the skew margin stays an open item.
