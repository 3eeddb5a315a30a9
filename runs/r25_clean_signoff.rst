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

The top's flow ran on this run's partition (125 minutes in r23 on four
threads). Its ECO repaired hold only, with 10 buffers and 20 rerouted nets,
and the router left no marker. Its final report: setup +20.7 ps at SS, hold
+9.7 ps at FF, the eight partition ``clk`` pins at 188.9 to 194.5 ps.

Flat timing
~~~~~~~~~~~

``make own-checks`` ran on this run's final databases from the second clone,
with its own output folder (``build/own_rec``), while ``make signoff`` went
on. Functional mode: setup +17.0 ps at SS, hold +8.0 ps at FF, insertion
556.1 ps, flat skew 77.6 ps at SS and 62.7 ps at FF, tap spread 5.6 ps at SS
and 4.6 ps at FF. Every path class passed in both modes. Cell shares: hold
buffers 7.18% of the partition's cell area and 0.91% of the top's, SLVT
cells 2.15% and 0.70%.

One boundary group of the 656 items ran over its budget, in both modes::

   FAIL budget hold u_port2 fb: worst slack 40.7 ps, u_port2/fb_data[49]$_SDFF_PN0_/CLK to lk_data[49]$_DFF_P_/D, 260 endpoints; top's margin to the budget -2.1 ps at fb_data[43]; the top takes more than the budget leaves it

The frame bus of ``u_port2`` reaches the link register at FF 2.1 ps sooner
than its hold budget allows the top, while the flat path keeps 40.7 ps of
hold slack. The shift mode's die ports, which r23 put 5 to 10 ps over, now
keep +5.1 ps or more (the top's shift SDC sets ``scan_en`` after the
budgets), the status pulses of ``u_port5`` keep +9.9 ps of their 665 ps and
those of ``u_port7`` +5.6 ps of their hold budget.
