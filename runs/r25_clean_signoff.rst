r25: clean make signoff at cee3a77
==================================

``make signoff`` ran at cee3a77 from a fresh clone whose ``build/`` was an
empty folder, with the partition's stages on eight threads and the top's on
four. It judges the partition with the status pulses at 665 ps again and
``scan_en`` at half the 10 ns shift cycle, and the top's shift mode with the
case analysis of ``scan_en`` set after the budgets. ``signoff/pending`` was
empty.

Run r24 had started at 6504f06, whose partition flow is this commit's, and
was stopped by the end of a session during its partition's ECO stage. Its
stages are not used here. Its repaired clock tree (``cts_repair.odb``,
written as DEF) was equal byte for byte to this run's and to that of the
flow of r22's commit built from an empty folder.

Partition
---------

The partition's release run (``signoff run signoff/rrb_port.toml -j 4
--release``, from a second clone at the same commit whose ``build/`` points
at this run's folder) passed every check::

   PASS  clocks       10 of 10 items passed, 756 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rrb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The port-register skew is 39.7 ps at SS against 45.45 ps, at
``u_ring.u_desc.entry[407]`` (38.2 ps in r22, 55.6 ps in r23); 33.5 and
33.7 ps at TT and FF. A separate ``--record`` run then wrote the partition's
figures to ``runs/signoff.csv`` (SIGNOFF PASS, 28 passed).

The partition's build equals r22's up to the repaired tree, and differs from
global routing on: 21,522 placed cells against 21,015, setup +13.5 ps
against +10.1 ps. The cause was not traced; the ``scan_en`` budget changed
between the two commits, and the repair after global routing reads it.

An estimate of the port-register skew on this build's database after
detailed routing, with its own extraction (a script that lists the port
registers as sign-off counts them and reads their clock arrival at SS),
gave 43.2 ps (r23's database: 58.4 ps, signed off at 55.6 ps), and 35.4 ps
on the repaired tree before routing (r23: 43.0 ps). The margin of this
check is 5.8 ps in this build; the flow still neither checks nor repairs it.

Top
---

The top's flow was still running when this part of the record was written.
