r23: clean make signoff, partition port skew over
==================================================

``make signoff`` ran at ed9bb64 from a fresh clone whose ``build/`` was an
empty folder, with the partition's stages on eight threads and the top's on
four. It judged the fixes made after r22: the ECO's buffers beside partition
inputs whose wire alone breaks the model's 80 ps limit, the partition model's
320 ps limit on ``scan_en``, and two budget corrections from the flat timing
of r22 and of the trial top build after it: the status pulses at 690 ps
(from 665) and ``scan_en`` at half the 10 ns shift cycle (from 750 ps).
``signoff/pending`` was empty.

The partition's flow ran slower than in r22 (detailed route 73.6 minutes
against 33.2, the ECO 54.0 against 41.6), partly because a rehearsal of the
continuous integration and an early sign-off run shared the machine during
its first hour.

Partition
---------

The partition failed one check, ``clocks``, on its port-register skew
(``signoff run signoff/rrb_port.toml --release`` on the same build, before
``make signoff`` reached its own sign-off step)::

   FAIL  clocks       7 of 10 items passed, 283 s
           fail port_skew/func/SS/clk: 0.055575 ns (at most 0.04545), u_ring.done_seq[4]$_SDFF_PN0_/CLK at 0.3448, mean 0.2892; 5 of 1098 port registers over
           fail port_skew/func/TT/clk: 0.050864 ns (at most 0.04545), u_ring.done_seq[4]$_SDFF_PN0_/CLK at 0.2645, mean 0.2136; 2 of 1098 port registers over
           fail port_skew/func/FF/clk: 0.048967 ns (at most 0.04545), u_ring.done_seq[4]$_SDFF_PN0_/CLK at 0.2199, mean 0.1709; 2 of 1098 port registers over
   SIGNOFF FAIL rrb_port (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, ``record`` included (17 of 17 against r22's
figures): setup +7.2 ps at SS, hold +7.7 ps at FF, register clock slew
44.4 ps at TT, static drop 0.24%, 27.2 mW, 21,419 placed cells.

Diagnosis
~~~~~~~~~

The latest port registers are the ring's ``done_seq`` bits, which the
synchronous reset makes port registers. Timed on the final database and its
extraction (``report_checks -format full_clock_expanded``), their clock
passes ``clkbuf_6_15__f_clk_root_regs_split``, a copy made by the flow's
split of a wide leaf (``clock_split_leaves`` in ``flow/common/clock.tcl``),
whose stage takes 69.2 ps for 15 loads, against 31 to 44 ps for the other
stages of that path. The copy is fed from the net of the leaf's driver and
placed halfway toward the registers that move, so its input wire is long.

The skew was already visible after the tree was built. A script that lists
the 1,098 port registers as sign-off counts them (registers reached from an
input port other than ``clk`` and ``scan_en``, or reaching an output port)
and estimates their clock arrival on the placement, with the clock wires
estimated on M5 as the flow does, gave on the repaired tree
(``cts.odb``): mean arrival 328.1 ps, latest port register 43.0 ps after it
(``done_seq[4]``, 371.1 ps), with 91 port registers more than 30 ps after
the mean. On the final database with its extraction the same script gave
58.3 ps, so the estimate after the tree reads 10 to 15 ps short. Most port
registers sit on the late side of the mean: the mean includes the registers
near the clock pin, and the split copies add delay to their part of a leaf.

The build differs from r22's from placement on. The flow of r22's commit
(087921e) and this commit with the status pulses at 665 ps again were then
built side by side from empty folders: the repaired clock trees of the two
(``cts_repair.odb``, written as DEF) were equal byte for byte, while r23's
placement already differed from both. The 690 ps budget is what changed the
partition's build, and the port-register skew of this flow ranges over
38.2 ps (r22), 46.5 ps (r19) and 55.6 ps (r23) from one build to the next.
The status pulses have 665 ps again since 6504f06 (section Outputs to the
top of the budgets guide), and the partition's flow then gives the tree of
r22. The margin of the port-register skew itself stays open.

Top
---

The top's flow ran on the partition of this run. Its ECO found no slew
violation, so it put no buffer beside a partition input; it added 10 hold
buffers and rerouted 20 nets with no router marker left. Its final report:
setup +18.1 ps at SS, hold +9.3 ps at FF, the eight partition ``clk`` pins at
191.4 to 195.3 ps. Its sign-off verdict is in the section Top's sign-off below.

Flat timing
~~~~~~~~~~~

``make own-checks`` ran on this run's final databases from a second clone at
the same commit, with its own output folder, while ``make signoff`` went on
(its own-checks step reads the same databases). Flat setup +18.1 ps at SS and
hold +7.2 ps at FF in the functional mode, insertion 559.9 ps, flat skew
92.1 ps at SS (75.1 ps in r22: the partition's wider tree) and 78.7 ps at FF,
tap spread 4.0 ps. Cell shares: hold buffers 7.30% of the partition's cell
area and 0.86% of the top's, SLVT cells 1.82% and 0.79%. Every slack, clock
and tap target and every path class passed.

18 boundary groups failed their budgets, all with positive flat slack:

- ``dp`` in the shift mode, in all eight placements: the top's margin is
  -5.4 to -9.7 ps at SS (setup) and -2.3 to -5.3 ps at FF (hold), while the
  functional mode leaves +9.6 to +10.3 ps at SS. In r22 the two modes
  differed by under 2 ps. The top's die-port delays count from the mean clock
  arrival that its SDC resolves when it is read, and in the shift mode it is
  read with ``scan_en`` held at 1, so registers behind a clock gate, whose
  test enable is then 1, get no clock edge in OpenSTA and drop out of that
  mean; flat timing moves the case analysis to the scan flops only after the
  SDC is read. The shift mode was run again on the same databases, from a
  second clone whose ``constraints/etrog_rrb/shift.sdc`` sets the case
  analysis after the budgets: at SS the die ports got the functional mode's
  margins (+10.3 ps at ``u_port0``, +9.6 ps at ``u_port5``) and all 168
  items passed; at FF only the status-pulse hold of ``u_port7`` below stayed
  over (167 of 168). The top's shift mode now sets the case analysis there
  (06bdb3f).
- ``st`` hold at FF of ``u_port7`` in the functional mode, -1.1 ps (the top's
  shortest path from ``st_dp_error`` to its counters).

``scan_en`` held its new budget in every placement (top's margin 4,370 ps or
more), and the status pulses their 690 ps (33.1 ps at ``u_port5``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r22
     - r23
   * - ``rrb_port`` setup at SS / hold at FF
     - +10.1 / +7.0 ps
     - +7.2 / +7.7 ps
   * - ``rrb_port`` register clock slew at TT
     - 44.0 ps
     - 44.4 ps (limit 60)
   * - ``rrb_port`` port-register skew at SS
     - 38.2 ps
     - 55.6 ps (limit 45.45)
   * - ``rrb_port`` static drop, power
     - 0.26%, 27.2 mW
     - 0.24%, 27.2 mW
   * - ``etrog_rrb`` setup at SS / hold at FF
     - +9.6 / +10.0 ps
     - +18.1 / +9.2 ps
   * - ``etrog_rrb`` static drop, power of all levels
     - 0.93%, 224 mW
     - 0.91%, 223.8 mW
   * - flat setup at SS / hold at FF, func
     - +9.6 / +9.7 ps
     - +18.1 / +7.2 ps
   * - flat insertion at SS, flat skew SS / FF
     - 553.7 ps, 75.1 / 57.9 ps
     - 559.9 ps, 92.1 / 78.7 ps
   * - tap spread SS / FF
     - 3.7 / 3.1 ps
     - 4.0 / 4.0 ps
   * - boundary groups over budget
     - 2 (``scan_en``, shift)
     - 18 (``dp`` in shift, ``st`` hold)
   * - hold-buffer area, partition / top
     - 6.31% / 0.85%
     - 7.30% / 0.86%
   * - SLVT cells, partition / top
     - 1.56% / 0.70%
     - 1.82% / 0.79%
   * - placed cells, partition / top / all
     - 21,015 / 12,206 / 180,326
     - 21,419 / 12,203 / 183,555

Stage wall times (``scripts/stage_times.py``, partition on eight threads):
synthesis to placement 3.4 minutes, tree and repair 2.2, global route 9.5,
detailed route 73.6, ECO 54.0, final, GDS and views 3.5; 146.8 in all.

Next
----

Run r24 started at 6504f06 from a fresh clone, with the status pulses at
665 ps, which gives the partition's tree of r22, and ``scan_en`` at half the
shift cycle.

Top's sign-off
--------------

The top's ``signoff run`` in ``make signoff`` passed every check but
``levels``, which reads the partition's verdict::

   FAIL  levels       0 of 1 items passed, 0 s
           fail rrb_port: build/signoff/rrb_port/report.json says FAIL
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL etrog_rrb (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

``electrical`` passed, so no partition input broke its 80 ps slew limit, and
the ECO's input buffers had nothing to do. Setup +18.1 ps at SS, hold +9.2 ps
at FF, static drop 0.91%, 223.8 mW for all levels, outline 174,453 um2. Its
``drc`` took 56 minutes beside another run's detailed routing. The own-checks
and simulation steps of ``make signoff`` came after this record; the
flat-timing figures above are from the second clone.
