r27: clean make signoff at 4c74a4a
==================================

``make signoff`` ran at 4c74a4a from a fresh clone whose ``build/`` was an
empty folder, with the partition's stages on eight threads and the top's on
four. The commit holds the frame bus 30 ps past the partition's mean clock
(20 ps in r25), stops the partition's clock stage on a port-register skew
estimate over 40 ps, and reads the hand-off's SDC sessions with
unconditional clock-gate arcs. ``signoff/pending`` was empty. The release
and record runs ran from a second clone at the same commit whose ``build/``
points at this run's folder, so that the first clone's
``runs/signoff.csv`` stayed as committed for the record check of ``make
signoff``.

Partition
---------

The partition's build differs from r25's and r26's from detailed placement
on. ``optimize_mirroring`` mirrored 6,035 cells where r25, r26 and the six
other builds of this placement on this machine whose logs were kept
mirrored 6,034, from a ``stitch.odb`` equal byte for byte to r26's. The
place stage was then run twice more on this run's ``stitch.odb`` at eight
threads, and both wrote a ``place.odb`` equal byte for byte to r26's. An
upstream OpenROAD change describes the cause: the mirroring step sorts nets
of equal half-perimeter in the order of their addresses in memory, so a tie
can fall either way from one process to the next. The installed OpenROAD
(26Q2) shows this behaviour. One cell's orientation then gave a different
clock tree (a port-register estimate of 33.8 ps against 33.9 ps) and a
different build from there on. The flow was not changed, since removing the
step changes every later stage and would need a new clean run.

The post-route ECO added 42 hold buffers and rerouted 84 nets, its detailed
route stopped once on a scan input without an access point
(``u_wbuf.entry[480]$_DFF_P_/SI``, DRT-1231) and routed that net again,
and the router's own report kept 408 markers, which sign-off's routing and
DRC checks do not find (341 in r25).

The release run (``signoff run signoff/rrb_port.toml -j 4 --release``, own
``--out``) passed every check::

   PASS  clocks       10 of 10 items passed, 1195 s
   PASS  drc          3 of 3 items passed, 1874 s
   PASS  mutants      2 of 2 items passed, 2126 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rrb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The port-register skew is 38.2 ps at SS against 45.45 ps, at
``u_ring.u_desc.entry[407]`` (39.7 ps in r25), and 33.1 and 33.7 ps at TT
and FF. A ``--record`` run beside it wrote the partition's figures to
``runs/signoff.csv`` (SIGNOFF PASS, 28 passed).
