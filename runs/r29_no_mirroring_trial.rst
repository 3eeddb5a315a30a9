r29: the partition without optimize_mirroring (trial)
=====================================================

Run r27 found that the partition's place stage gives one of two databases
from one input: ``optimize_mirroring`` breaks ties between nets of equal
wire length by their address in memory. This trial took the call out of the
place and clock-repair stages (``flow/rrb_port/place.tcl`` and
``flow/rrb_port/cts_repair.tcl`` of 1d28067, with only those two lines
removed) and built the partition from r27's ``stitch.odb`` on eight threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - r27 (with mirroring)
     - r29 (without)
   * - place: detailed-placement wire length (HPWL)
     - 124,960 um (6,035 cells mirrored, -1.4%)
     - 126,690 um
   * - place: setup WNS at SS on estimates
     - +0.2 ps
     - +1.4 ps
   * - cts: register clock arrival at SS, estimated wires
     - 290.3 to 356.4 ps, mean 317.9 ps
     - 281.0 to 348.0 ps, mean 306.3 ps
   * - cts: setup WNS / TNS before repair
     - -76.8 / -400.0 ps
     - -67.5 / -1,481.8 ps
   * - cts: port registers' latest arrival after the mean
     - 33.8 ps
     - 40.7 ps (``u_ring.done_seq[0]``), over the stage's 40 ps stop

The clock stage stopped, as it must above 40 ps, and wrote no ``cts.odb``.
Without mirroring, the wire length rose by 1.4% and the estimated
port-register skew rose past the stage's stop, so the call stays.

What was adopted instead: the stage writes its database, a new
single-threaded OpenROAD session reads it and mirrors, and the stage sets
the orientation and origin of each changed cell (``flow/common/mirror.tcl``).
Three place stages side by side on r27's ``stitch.odb`` (eight threads each)
and three clock-repair stages on r27's ``cts.odb`` each gave r27's database
byte for byte (``place.odb`` and ``cts_repair.odb`` by MD5). Before the
change, the same three place stages, with the address randomisation of the
process turned off (``setarch -R``), gave r27's database twice and r25's
(6,034 cells mirrored) once; six mirroring-only sessions on one database,
three with and three without address randomisation, all gave one result.
The order therefore depends on the allocations of the multithreaded repairs
that run before the mirroring in the same session, not on the address
randomisation. ``make rrb_port-bad-mirror`` shows the helper stopping on
each kind of bad change file.
