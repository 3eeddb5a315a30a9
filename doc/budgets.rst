Partition port budgets
======================

The port partition ``rrb_port`` is hardened once and placed eight times, so
one set of port delays must hold in every placement. Each budget below is
taken from the placement in which the top-level path is longest, and it
splits the 909 ps cycle between the partition and the top. The partition's
constraints (``constraints/rrb_port``) carry these numbers, and the top's own
paths must meet the remainder.

Every delay counts from the mean clock arrival at the registers, as the
partition constraints set it with ``at_mean_arrival``. Setup uncertainty is
25 ps and hold uncertainty 8 ps at both levels. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs see 4 fF, the input of the top's first
gate.

Top-level distances
-------------------

The distances come from the floorplan of the *Etrog-RRB implementation plan*
(sections Top floorplan and Partition floorplan). The lower row holds
``u_port0`` to ``u_port5`` at x = 5 + 76.04 p um, and the upper row holds
``u_port6`` and ``u_port7`` above the 30 um spine. The link register sits at
the notch corner (159.1, 205.1), and the register file and the scan pins at
the left end of the spine.

.. list-table::
   :header-rows: 1

   * - Top-level path
     - Worst placement
     - Wire
   * - partition inner edge to the link register or the arbiter
     - ``u_port5``, far bit
     - 294 um along the spine and 30 um across it, about 325 um
   * - register file or scan pins to the partition inner edge
     - ``u_port5``
     - about 450 um
   * - scan hop between neighbouring partitions
     - ``u_port7`` to ``u_port2``
     - 76 um along the spine and 40 um across it, about 120 um
   * - die-port pin to the outer edge
     - every placement
     - under 20 um, since each outer edge lies on the die edge

A long wire is estimated at 0.6 ps/um at SS. That figure is a BUFx4 repeater
every 100 um on M6, using the platform's layer RC (11.9 ohm/um and
0.176 fF/um): about 52 ps for the buffer driving 18 fF and 8 ps for the
distributed wire. The top can do better with wider buffers or wider wires, so
the budgets below hold with margin.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Max (ps)
     - Min (ps)
     - Outside the partition
     - Inside the partition
   * - ``dp_valid``, ``dp_data``, ``dp_first``, ``dp_last``, ``dp_tag``,
       ``dp_die``
     - in
     - 450
     - 0
     - 410 PHY, 40 top port buffer and wire
     - 434
   * - ``dp_ready``
     - out
     - 450
     - 0
     - 410 PHY, 40 top port buffer and wire
     - 434
   * - ``fb_*``
     - out
     - 715
     - -30
     - link path, see below
     - 169
   * - ``ar_frames``, ``ar_beats``, ``ar_beats_next``, ``ar_unacked``
     - out
     - 740
     - -40
     - 325 um to the arbiter, then its grant logic
     - 144
   * - ``st_*``
     - out
     - 665
     - -30
     - 450 um to the port counters, then their increment
     - 219
   * - ``scan_out``
     - out
     - 650
     - -60
     - neighbour's scan input, or the top's first chain flop
     - 234
   * - ``ar_grant``, ``rp_*``
     - in
     - 500
     - 0
     - top register, 325 um
     - 384
   * - ``cf_enable``, ``cf_inject``, ``cf_port_id``
     - in
     - 510
     - 0
     - register file, 450 um
     - 374
   * - ``rst_n``
     - in
     - 250
     - 0
     - the partition's own last reset stage, beside the inner edge
     - 634
   * - ``scan_en``
     - in
     - 5000
     - 0
     - scan pin at the spine's left end, 450 um, counted in the 10 ns shift
       cycle
     - 4975, shift cycle
   * - ``scan_in``
     - in
     - 500
     - -20
     - neighbour's scan output, 120 um
     - 384

The inside figure is what the partition has from its clock to the pin, or
from the pin to its register, after the setup uncertainty: 909 - 25 minus the
budget, or 10,000 - 25 minus the budget for ``scan_en``, which only the shift
mode times.

Outputs to the top
~~~~~~~~~~~~~~~~~~

Every output leaves a register at the inner edge through the inverter that
restores Q from the scan flop's QN and through a port buffer. At SS that takes
about 100 ps of clock-to-output and 40 ps for each of the two cells, 180 ps in
all, and the register's clock may arrive up to 30 ps after the mean. The
partition keeps 234 ps for it, and the rest of the cycle goes to the top,
whose frame-bus path is the longest one on the die:

.. list-table::
   :header-rows: 1

   * - Step of the ``u_port5`` frame-bus path
     - ps
   * - 325 um of repeated wire
     - 200
   * - owner AND gate beside the partition
     - 25
   * - OR tree of the leg and the final OR
     - 75
   * - setup of the link register
     - 30
   * - total, against the 715 ps budget
     - 330

The remaining 385 ps covers the flat skew between the partition's clock tap
and the link register (under 100 ps by the clock targets) and the repeaters
that the top inserts along the spine. ``ar_*`` and ``st_*`` have budgets of
the same size because the arbiter and the counters are as far away and need logic
after the wire.

The first budgets gave every output 650 ps. Flat timing of r16 showed the top
taking up to 696 ps on the frame bus (``u_port5``) and 714 ps on the frame
counts (``u_port5`` and ``u_port4``), while the partition kept 95 to 113 ps of
its 234 ps unused on those pins. The frame bus then got 700 ps and the counts
720 ps (section Budgets in the eight placements).

The clean runs r18 and r19 still found the top taking up to 721 ps on the
frame bus (``u_port5``, r18), 733 ps on the frame counts (``u_port0`` in r18,
``u_port5`` in r19) and 659 ps on the status pulses (``u_port5``, r18), while
the partition left routing with 13 to 24 ps beyond those budgets. The cause is
in the flows: each level repaired setup only to zero slack, and the top sees
the partitions through timing models that are faster than their budgets, so
its repair stopped before its own side met them. The frame bus now has 715 ps,
the counts 740 ps and the status pulses 665 ps, and the top repairs setup with
20 ps to spare so that it stays within the larger share. The partition keeps
the smaller share through its post-route ECO, which repairs setup below 10 ps;
a partition flow that repaired with 15 ps to spare from placement on (run r20)
overflowed global routing with hold buffers. A trial top build after r22
then took 669 ps on the status pulses of ``u_port5``, 3.9 ps over their
665 ps, while the partition's side of the status pulses kept at least 61 ps
of slack in every placement of r22. Run r23 gave them 690 ps. That changed
the partition's build, whose port-register skew then failed (55.6 ps against
45.45 ps), so they have 665 ps again. Built from empty folders side by
side, the partition's flow of r22's commit and of this one (with the
``scan_en`` budget below) then wrote the same repaired clock tree, its DEF
equal byte for byte, while r23's placement already differed. In the clean
run r25, built with 665 ps, the top kept 9.9 ps of it at ``u_port5``. The inside figures above follow from these
budgets.

Inputs from the top
~~~~~~~~~~~~~~~~~~~

Top registers drive ``ar_grant``, ``rp_*`` and ``cf_*``. Over 450 um of wire
they arrive after about 50 ps of clock-to-output and 270 ps of wire, 320 ps in
all, so 500 ps leaves 180 ps for skew and buffering.

The reset is different, because it reaches every flop and every clock-gate
enable of the partition, and a gate is clocked about 150 ps before the
registers that it feeds. The top therefore keeps the last stage of its reset
pipeline as one register for each partition, which you place beside that
partition's inner edge. Its clock-to-output and at most 50 um of wire take
about 80 ps, so 250 ps leaves margin for the skew between the top's register
and the partition, and the partition keeps 634 ps for its reset tree.

The configuration inputs arrived 7 ps later than their first 500 ps at
``u_port5`` and now have 510 ps.

``scan_en`` is held at 0 in the functional mode and at 1 in the shift mode, so
neither level's sign-off times it against the clock, and neither level's flow
repairs its delay. It changes only between the shift cycles and the capture
cycle, and both run at the 100 MHz shift rate (the specification has no
at-speed capture mode), so its timing requirement is one shift cycle. Flat
timing of the shift mode, with the pin free and the scan flops' SE pins held
at 1, times it from the ``scan_en`` pin to the partitions' clock-gate test
enables. Its first budget, 750 ps, counted it in the functional cycle: the
top took up to 710 ps in an early flat run and up to 835 ps in r22 (in r22 the
partition's model limited ``scan_en`` to 80 ps, and the top buffered it for
that slew without regard to delay; the model now gives it the cells' 320 ps),
and 808 ps in the trial top build after r22, with over 8 ns of flat slack in
every case. The budget is now half the shift cycle, 5 ns, as the APB has at
the top, and the partition keeps the other half for the gates' enable path.

Die port
~~~~~~~~

The interface specification gives the die-port PHY 410 ps outside the block
(*Etrog-RRB interface*, section Clocks at the boundary). The top adds a port
buffer and less than 20 um of wire. They were first given 30 ps, and took up
to 34 ps in flat timing of r16, so they now have 40 ps, the partition sees
450 ps and keeps 434 ps for its input register.

Hold
~~~~

Inputs have a minimum delay of 0 ps, since a top register's clock-to-output
and wire at FF are never negative, except on ``scan_in``. A scan hop joins two
partitions with no logic between them, and their clock taps may differ by up
to 20 ps (section Clocking of the plan), so ``scan_in`` takes -20 ps and the
partition holds the hop by itself.

Outputs were first given 0 ps as well. The top's own registers are clocked
later than the partition's mean arrival, though, and a hold budget counts
from the partition's early arrival. Flat timing of r16 found the
top short of hold by up to 24 ps on the frame counts, 26 ps on the status
pulses, 11 ps on the frame bus and 52 ps on the last scan hop of a chain
(``u_port5`` into the top's flops), while the partition held those pins 53 to
68 ps beyond its budget. The partition now holds the frame bus 20 ps, the
counts and status pulses 30 ps, and the scan outputs 60 ps past its mean
clock, so that every placement keeps hold within its budget. In r19 the
arbiter's shortest path from the counts of ``u_port4`` took 4 ps more than
the 30 ps allowed, with the partition holding its counts 24 ps beyond the
budget at FF, so the counts are now held 40 ps. In r25 the top's shortest path
from the frame bus of ``u_port2`` to the link register took 2.1 ps more than
the 20 ps allowed, with the partition holding the bus 42.8 ps beyond the
budget at FF, so the frame bus is now held 30 ps.

Budget views for the top's repair
---------------------------------

The top is built against the partition's timing models, which carry the
partition's own delays. Those are faster than the output budgets, by the
slack that the partition keeps, so a top repaired to zero slack on the
models can still take more of the cycle than a budget gives it: in r27 the
top stopped repairing the status pulses of ``u_port5`` with 77.7 ps of flat
slack and took 3.9 ps more than their 665 ps. The top's repair stages (the
clock-tree repair, routing and the ECO) therefore read a budget view of the
partition in place of the model (``flow/rrb_port/budget_views.tcl``, written
by ``scripts/budget_view.py``):

- At SS, read as the corner's late (``-max``) library, each output's
  clock-to-output arc is raised, where it is faster, so that at the budget's
  4 fF it reaches the latest arrival that the budget allows: the reference
  arrival of the partition's constraints plus the cycle, less the setup
  uncertainty and the output's budget.
- At FF, read as the early (``-min``) library, each output's arc is lowered,
  where it is slower, to the earliest arrival that the budget allows: the
  reference arrival plus the hold uncertainty, less the output's hold budget.
- Both are worked out under the top's on-chip-variation derates and then
  divided by the derate that the top applies to the arc. Each table moves by
  one shift, so the arc keeps the model's dependence on load.
- The other side of each corner (early delays at SS, late at FF) and every
  input keep the model. An input is timed at the top against the clock's
  early (setup) or late (hold) arrival at the partition's pin, where the flat
  check counts its budget from the mean late or early arrival at the
  partition's registers. On r27's databases, budget views of the inputs made
  the top's view of the replay and configuration inputs of ``u_port5`` about
  30 ps more pessimistic than the flat check, and the die-port inputs 11 ps
  at SS and 21 ps at FF, so that setup and hold repair would have worked
  against each other there.

The table compares, on r27's final top and partition views, the worst slack
that the top reads through each output group with the flat check's margin
to the budget (``flat_timing_func_<corner>_boundary.csv`` of r27), over the
eight placements, in ps. A positive difference means the top's view is
optimistic. The comparison was a session of its own on r27's databases, not
a build.

.. list-table::
   :header-rows: 1

   * - Group, corner
     - Worst flat margin in r27
     - Model's slack less the flat margin
     - Budget view's slack less the flat margin
   * - ``st``, SS
     - -3.9 (``u_port5``)
     - +53.5 to +90.1
     - -27.7 to +8.9
   * - ``st``, FF
     - +8.3
     - +35.6 to +51.0
     - -4.1 to +1.3
   * - ``fb``, SS
     - +6.4
     - +32.2 to +46.5
     - -2.4 to +11.8
   * - ``fb``, FF
     - +18.0
     - +30.0 to +50.0
     - -5.1 to +5.1
   * - ``ar``, SS
     - +9.9
     - +13.9 to +35.1
     - -8.4 to +11.1
   * - ``ar``, FF
     - +20.6
     - +21.6 to +27.6
     - -2.9 to +0.1

With the models, the top's view of every output group was 14 to 90 ps
optimistic. With the budget views it lies within 12 ps of the flat check on
the optimistic side, which the repair margins cover (20 ps at the clock-tree
repair and 10 ps in the ECO), and up to 28 ps on the pessimistic side, where
the status pulses drive the most load. What remains comes from the top's
side: the model's output slew and the clock slew at each partition's pin. A
variant that clamps each table at the budget's arrival instead of shifting
it (so that the arc no longer depends on load below the crossing) read
-1.5 to +11.0 ps at SS and -4.6 to -1.2 ps at FF on the same databases. It
was measured after the clean run r31 had started with the shift, so the
shift is the flow's; the flat margins of later runs decide between them.

In the first builds with the budget views, r30 (a top on r27's partition)
and the clean run r31, every output group held its budget in every
placement: the status pulses of ``u_port5`` left the top +33.8 and +55.9 ps,
against -3.9 ps in r27. The configuration inputs of ``u_port5``, which keep
the model, fell from +20.9 ps in r27 to -0.3 ps (r30) and -13.5 ps (r31), as
the top's repairs moved their paths while the model still read 77 ps of
slack. The trial r32 assigned each input's setup and hold at its budget as
well (``runs/r32_input_budgets_trial.rst``); it is not part of the flow.

Input budgets at the top
~~~~~~~~~~~~~~~~~~~~~~~~

From 5b4d9be the top's repair stages also assign each partition input's
setup at SS at its budget (``flow/etrog_rrb/input_budgets.tcl``). The budget
view of each corner is written with a table of the budget-implied check of
every input (``rrb_port_budget_<corner>.csv``) and a table of the model's own
rise and fall values (``rrb_port_checks_<corner>.csv``). For each placement,
the stage takes the spread between the late and the early clock arrival at
that instance's ``clk`` pin in its own session, and sets the check from the
pin's ``clk`` to each input at the implied value less that spread, never
below the model's (``set_assigned_check``), so that the top's setup repair
sees the budget rather than the model. Hold stays on the model: the trial
r32, which assigned hold as well, let the ECO's hold repair chase the die-port
inputs' hold budgets and break their setup budgets in two placements, while
the model's hold values met the flat hold budgets in r27, r30 and r31. In the
trial r33 (setup only) every input and output group held its budget but the
replay input of ``u_port5``, which the ECO's design repair had lengthened on
nets without wire estimates (``runs/r33_input_setup_trial.rst``); that
repair now estimates the nets that it changes (``flow/common/eco.tcl``,
``eco_round -extraction``).

Budgets in the eight placements
-------------------------------

The flat timing (``make flat-timing``) holds every placement to these
budgets. Each path that crosses a partition pin is split at that pin, and for
each group of pins the run reports the worst flat slack and the margin that
the top leaves within the group's budget on its worst path. The budget is
counted as the partition's constraints count it, from the mean clock arrival
at the partition's registers, late for setup at SS and early for hold at FF,
and the net that crosses the pin is counted to the top. A negative margin
means that the top takes more of the cycle than the budget gives it, so the
flat path meets timing only on slack that the partition keeps beyond its
budget. Such a group fails the flat timing even when its flat slack is
positive, and so does a group without a timed path. The exception is
``scan_en`` in the functional mode, which case analysis holds at 0.

The tables below give the flat slack and the top's margin of every group and
placement in ps, with failures in bold. They come from the flat timing of the
clean run r34 (commit 1f5aaec), judged against the budgets of that commit,
whose top's repair stages read the budget views for outputs and assign the
inputs' setup budgets (sections Budget views for the top's repair and Input
budgets at the top). Every group holds its budget in every placement, both
modes and both corners; the smallest margins are the die-port inputs of
``u_port1`` at FF (+7.3 ps) and of ``u_port5`` at SS (+16.3 ps), and the
replay inputs of ``u_port5`` at SS (+19.3 ps). In r31, before the input
budgets, the configuration inputs of ``u_port5`` took 13.5 ps more than
their 510 ps with 41.2 ps of flat slack (+41.6 ps in r34), and in r27,
before the budget views, the status pulses of ``u_port5`` were the one
group over (-3.9 ps; +38.0 ps in r34). The tables of r16, judged against
the first budgets,
were the reason for the corrections in the sections above (run records r16
and r18). ``make budget-table`` writes the tables from the
``flat_timing_<mode>_<corner>_boundary.csv`` files of ``make flat-timing``.

.. budget table begin
   Generated from the flat timing of r36 by: python3 scripts/budget_table.py --dir build/own --run r36 --update doc/budgets.rst

.. list-table:: func, setup at SS: flat slack / top's margin to the budget (ps)
   :header-rows: 1
   :stub-columns: 1

   * - Group
     - ``u_port0``
     - ``u_port1``
     - ``u_port2``
     - ``u_port3``
     - ``u_port4``
     - ``u_port5``
     - ``u_port6``
     - ``u_port7``
   * - ``dp``
     - 114.6 / 20.1
     - 115.2 / 17.3
     - 113.3 / 19.5
     - 113.9 / 19.3
     - 111.9 / 17.8
     - 110.5 / 16.3
     - 114.9 / 20.3
     - 115.5 / 17.1
   * - ``fb``
     - 173.2 / 123.8
     - 138.8 / 91.0
     - 130.9 / 77.0
     - 193.0 / 138.1
     - 185.7 / 144.2
     - 80.9 / 26.1
     - 91.4 / 52.0
     - 181.0 / 130.6
   * - ``ar``
     - 132.6 / 103.3
     - 144.1 / 114.7
     - 156.5 / 137.7
     - 95.9 / 66.5
     - 79.5 / 63.3
     - 76.8 / 52.5
     - 132.9 / 111.9
     - 198.5 / 170.7
   * - ``rp``
     - 299.8 / 200.7
     - 417.4 / 317.4
     - 424.2 / 334.5
     - 326.8 / 231.7
     - 193.3 / 92.2
     - 101.0 / 19.3
     - 300.9 / 201.8
     - 391.9 / 290.2
   * - ``cf``
     - 395.6 / 376.7
     - 330.9 / 309.8
     - 263.0 / 244.6
     - 188.3 / 167.9
     - 149.3 / 127.2
     - 67.3 / 41.6
     - 370.1 / 341.7
     - 277.0 / 220.1
   * - ``st``
     - 180.7 / 117.2
     - 256.1 / 168.2
     - 227.6 / 159.2
     - 172.3 / 72.6
     - 145.4 / 63.1
     - 125.9 / 38.0
     - 266.6 / 195.1
     - 344.9 / 262.1
   * - ``rst_n``
     - 156.5 / 171.6
     - 161.6 / 175.4
     - 151.6 / 166.7
     - 96.0 / 113.7
     - 91.3 / 110.1
     - 30.7 / 44.9
     - 136.0 / 150.7
     - 157.9 / 171.6
   * - ``scan``
     - 301.5 / 255.2
     - 301.5 / 257.9
     - 231.4 / 194.3
     - 294.6 / 245.7
     - 270.0 / 222.7
     - 270.0 / 234.8
     - 258.0 / 225.6
     - 231.4 / 187.9
   * - ``scan_en``
     - untimed
     - untimed
     - untimed
     - untimed
     - untimed
     - untimed
     - untimed
     - untimed

.. list-table:: func, hold at FF: flat slack / top's margin to the budget (ps)
   :header-rows: 1
   :stub-columns: 1

   * - Group
     - ``u_port0``
     - ``u_port1``
     - ``u_port2``
     - ``u_port3``
     - ``u_port4``
     - ``u_port5``
     - ``u_port6``
     - ``u_port7``
   * - ``dp``
     - 20.2 / 9.5
     - 17.3 / 7.3
     - 19.9 / 9.7
     - 21.2 / 9.0
     - 21.6 / 9.1
     - 22.7 / 8.1
     - 20.1 / 9.6
     - 17.0 / 7.4
   * - ``fb``
     - 84.7 / 53.7
     - 71.7 / 48.2
     - 46.0 / 21.6
     - 84.3 / 61.2
     - 105.6 / 69.4
     - 148.8 / 113.8
     - 97.4 / 66.5
     - 63.8 / 43.5
   * - ``ar``
     - 68.2 / 53.4
     - 36.6 / 23.1
     - 30.7 / 19.0
     - 68.7 / 55.2
     - 114.2 / 102.0
     - 135.6 / 117.1
     - 63.6 / 52.6
     - 37.4 / 21.7
   * - ``rp``
     - 62.3 / 38.0
     - 64.1 / 40.1
     - 60.9 / 40.4
     - 117.1 / 89.1
     - 84.2 / 65.4
     - 107.8 / 79.8
     - 56.3 / 35.2
     - 66.9 / 48.5
   * - ``cf``
     - 69.2 / 44.1
     - 96.3 / 59.7
     - 129.7 / 107.2
     - 178.6 / 160.4
     - 213.5 / 191.9
     - 245.6 / 205.3
     - 77.4 / 54.8
     - 97.5 / 64.3
   * - ``st``
     - 46.3 / 19.8
     - 50.0 / 21.9
     - 67.2 / 37.0
     - 124.7 / 92.8
     - 133.2 / 110.9
     - 180.3 / 144.4
     - 45.4 / 18.2
     - 44.9 / 21.6
   * - ``rst_n``
     - 55.6 / 38.5
     - 50.9 / 35.5
     - 58.1 / 41.2
     - 96.2 / 77.8
     - 99.0 / 78.3
     - 145.5 / 125.2
     - 65.5 / 48.5
     - 52.3 / 36.9
   * - ``scan``
     - 128.6 / 96.8
     - 129.1 / 118.4
     - 146.8 / 129.8
     - 157.0 / 125.5
     - 156.6 / 128.2
     - 40.5 / 19.1
     - 69.0 / 54.8
     - 129.1 / 97.6
   * - ``scan_en``
     - untimed
     - untimed
     - untimed
     - untimed
     - untimed
     - untimed
     - untimed
     - untimed

.. list-table:: shift, setup at SS: flat slack / top's margin to the budget (ps)
   :header-rows: 1
   :stub-columns: 1

   * - Group
     - ``u_port0``
     - ``u_port1``
     - ``u_port2``
     - ``u_port3``
     - ``u_port4``
     - ``u_port5``
     - ``u_port6``
     - ``u_port7``
   * - ``dp``
     - 9205.6 / 20.1
     - 9206.2 / 17.3
     - 9204.3 / 19.5
     - 9204.9 / 19.3
     - 9202.9 / 17.8
     - 9201.5 / 16.3
     - 9205.9 / 20.3
     - 9206.5 / 17.1
   * - ``fb``
     - 9264.2 / 123.8
     - 9229.8 / 91.0
     - 9221.9 / 77.0
     - 9284.0 / 138.2
     - 9276.7 / 144.2
     - 9171.9 / 26.1
     - 9182.4 / 52.0
     - 9272.0 / 130.6
   * - ``ar``
     - 9223.6 / 103.3
     - 9235.1 / 114.7
     - 9247.5 / 137.7
     - 9186.9 / 66.5
     - 9170.5 / 63.3
     - 9167.8 / 52.5
     - 9223.9 / 111.9
     - 9289.5 / 170.7
   * - ``rp``
     - 9390.8 / 200.7
     - 9508.4 / 317.4
     - 9515.2 / 334.5
     - 9417.8 / 231.7
     - 9284.3 / 92.2
     - 9192.0 / 19.3
     - 9391.9 / 201.8
     - 9482.9 / 290.2
   * - ``cf``
     - 9486.6 / 376.7
     - 9421.9 / 309.8
     - 9354.0 / 244.6
     - 9279.3 / 167.9
     - 9240.3 / 127.2
     - 9158.3 / 41.6
     - 9461.1 / 341.7
     - 9368.0 / 220.1
   * - ``st``
     - 9271.7 / 117.2
     - 9347.1 / 168.2
     - 9318.6 / 159.2
     - 9263.3 / 72.6
     - 9236.4 / 63.1
     - 9216.9 / 38.0
     - 9357.6 / 195.1
     - 9435.9 / 262.1
   * - ``rst_n``
     - 9247.5 / 171.6
     - 9252.6 / 175.4
     - 9242.6 / 166.7
     - 9187.0 / 113.7
     - 9182.3 / 110.1
     - 9121.7 / 44.9
     - 9227.0 / 150.7
     - 9248.9 / 171.6
   * - ``scan``
     - 9392.5 / 255.2
     - 9392.5 / 257.9
     - 9322.4 / 194.3
     - 9385.6 / 245.7
     - 9361.0 / 222.7
     - 9361.0 / 234.8
     - 9349.0 / 225.6
     - 9322.4 / 187.9
   * - ``scan_en``
     - 8672.2 / 4586.2
     - 8341.8 / 4277.0
     - 8464.9 / 4379.2
     - 8547.4 / 4478.9
     - 8436.0 / 4361.9
     - 8411.1 / 4324.0
     - 8716.6 / 4633.6
     - 8260.7 / 4195.7

.. list-table:: shift, hold at FF: flat slack / top's margin to the budget (ps)
   :header-rows: 1
   :stub-columns: 1

   * - Group
     - ``u_port0``
     - ``u_port1``
     - ``u_port2``
     - ``u_port3``
     - ``u_port4``
     - ``u_port5``
     - ``u_port6``
     - ``u_port7``
   * - ``dp``
     - 20.2 / 9.5
     - 17.3 / 7.3
     - 19.9 / 9.7
     - 21.2 / 9.0
     - 21.6 / 9.1
     - 22.7 / 8.1
     - 20.1 / 9.6
     - 17.0 / 7.4
   * - ``fb``
     - 84.7 / 53.7
     - 71.7 / 48.2
     - 46.0 / 21.6
     - 84.3 / 61.2
     - 105.6 / 69.4
     - 148.8 / 113.8
     - 97.4 / 66.5
     - 63.8 / 43.5
   * - ``ar``
     - 68.2 / 53.4
     - 36.6 / 23.1
     - 30.7 / 19.0
     - 68.7 / 55.2
     - 114.2 / 102.0
     - 135.6 / 117.1
     - 63.6 / 52.6
     - 37.4 / 21.7
   * - ``rp``
     - 62.3 / 38.0
     - 64.1 / 40.1
     - 60.9 / 40.4
     - 117.1 / 89.1
     - 84.2 / 65.4
     - 107.8 / 79.8
     - 56.3 / 35.2
     - 66.9 / 48.5
   * - ``cf``
     - 69.2 / 44.1
     - 96.3 / 59.7
     - 129.7 / 107.2
     - 178.6 / 160.4
     - 213.5 / 191.9
     - 245.6 / 205.3
     - 77.4 / 54.8
     - 97.5 / 64.3
   * - ``st``
     - 46.3 / 19.8
     - 50.0 / 21.9
     - 67.2 / 37.0
     - 124.7 / 92.8
     - 133.2 / 110.9
     - 180.3 / 144.4
     - 45.4 / 18.2
     - 44.9 / 21.6
   * - ``rst_n``
     - 55.6 / 38.5
     - 50.9 / 35.5
     - 58.1 / 41.2
     - 96.2 / 77.8
     - 99.0 / 78.3
     - 145.5 / 125.2
     - 65.5 / 48.5
     - 52.3 / 36.9
   * - ``scan``
     - 128.6 / 96.8
     - 129.1 / 118.4
     - 146.8 / 129.8
     - 157.0 / 125.5
     - 156.6 / 128.2
     - 40.5 / 19.1
     - 69.0 / 54.8
     - 129.1 / 97.6
   * - ``scan_en``
     - 256.4 / 111.1
     - 387.6 / 237.5
     - 362.6 / 217.9
     - 355.3 / 202.3
     - 424.4 / 273.6
     - 443.8 / 290.8
     - 233.5 / 86.9
     - 417.9 / 267.8

Every group keeps its budget in every placement in the flat timing of r36.

.. budget table end

The first budgets, judged by the flat timing of r16, were exceeded in
several groups although every flat slack was positive:

- The frame bus of ``u_port5`` took 46 ps more than its 650 ps at SS, and
  the arbiter outputs of ``u_port4`` and ``u_port5`` took 56 and 64 ps more.
  These flat paths met timing because the partition's own side of them had
  78 to 113 ps more than the 234 ps that the budget left it. The
  configuration inputs of ``u_port5`` arrived 7.4 ps after their 500 ps.
- The top's port buffer and wire on the die port took up to 34 ps, 3.9 ps
  more than the 30 ps allowed, in every placement.
- On output hold at FF the budget's minimum of 0 ps counted from the
  partition's early clock arrival, while a top register captures on its late
  arrival. The short top paths from ``ar``, ``st`` and the frame bus of
  ``u_port2`` therefore fell up to 26 ps short, and the last scan hop, from
  ``scan_out[0]`` of ``u_port5`` into the top's own chain, 52 ps short.
- ``scan_en`` reached the clock-gate test enables of six partitions up to
  214 ps after its 500 ps budget.

With those budgets, a partition that closed exactly on its constraints would
have failed the flat timing in those placements. The sections above give the
corrections.
