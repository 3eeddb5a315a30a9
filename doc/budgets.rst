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
clean run r31 (commit 67aab9e), judged against the budgets of that commit,
whose top's repair stages read the budget views (section Budget views for
the top's repair). Every group held its budget in every placement and both
modes except the configuration inputs of ``u_port5`` at SS, where the top
took 13.5 ps more than the 510 ps that their budget gives it, while the flat
path kept 41.2 ps of setup slack. In r27, before the budget views, the
status pulses of ``u_port5`` were the one group over (-3.9 ps); in r31 they
leave the top 55.9 ps. The tables of r16, judged against the first budgets,
were the reason for the corrections in the sections above (run records r16
and r18). ``make budget-table`` writes the tables from the
``flat_timing_<mode>_<corner>_boundary.csv`` files of ``make flat-timing``.

.. budget table begin
   Generated from the flat timing of r31 by: python3 scripts/budget_table.py --dir build/own_rec --run r31 --update doc/budgets.rst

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
     - 108.0 / 14.0
     - 107.7 / 13.6
     - 108.4 / 14.5
     - 106.9 / 12.9
     - 107.8 / 13.4
     - 105.7 / 11.3
     - 108.2 / 14.1
     - 108.1 / 14.0
   * - ``fb``
     - 134.2 / 84.0
     - 198.4 / 142.8
     - 166.3 / 115.5
     - 150.0 / 94.1
     - 154.3 / 122.0
     - 62.2 / 7.5
     - 141.7 / 98.9
     - 134.5 / 86.4
   * - ``ar``
     - 120.9 / 78.7
     - 130.1 / 103.2
     - 126.9 / 106.6
     - 104.0 / 74.7
     - 86.3 / 44.4
     - 66.4 / 47.0
     - 95.2 / 74.4
     - 178.4 / 149.7
   * - ``rp``
     - 309.9 / 212.6
     - 423.9 / 327.1
     - 401.8 / 315.4
     - 316.1 / 217.5
     - 164.1 / 67.3
     - 115.8 / 25.4
     - 310.7 / 213.3
     - 396.3 / 294.1
   * - ``cf``
     - 322.7 / 303.1
     - 345.9 / 324.1
     - 277.5 / 227.5
     - 183.3 / 132.5
     - 147.4 / 94.9
     - 41.2 / **-13.5**
     - 301.8 / 273.1
     - 249.4 / 223.2
   * - ``st``
     - 188.5 / 88.7
     - 247.2 / 159.3
     - 202.8 / 132.4
     - 199.6 / 99.4
     - 117.2 / 38.4
     - 118.4 / 55.9
     - 249.1 / 182.8
     - 332.1 / 249.3
   * - ``rst_n``
     - 168.2 / 182.7
     - 146.0 / 161.0
     - 158.3 / 172.2
     - 85.9 / 104.6
     - 97.1 / 116.9
     - 30.7 / 44.3
     - 135.1 / 150.0
     - 154.5 / 167.6
   * - ``scan``
     - 304.6 / 257.2
     - 304.6 / 266.1
     - 252.3 / 215.2
     - 274.9 / 228.1
     - 274.9 / 241.8
     - 308.9 / 246.0
     - 259.8 / 229.5
     - 252.3 / 199.1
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
     - 20.6 / 10.5
     - 21.1 / 10.2
     - 20.3 / 10.2
     - 21.6 / 9.7
     - 22.3 / 9.7
     - 23.5 / 8.5
     - 20.7 / 10.6
     - 20.7 / 10.4
   * - ``fb``
     - 83.0 / 53.0
     - 69.6 / 46.3
     - 47.5 / 25.9
     - 80.9 / 60.1
     - 107.6 / 77.5
     - 137.0 / 103.4
     - 88.1 / 59.5
     - 60.1 / 39.9
   * - ``ar``
     - 61.8 / 43.8
     - 39.8 / 23.1
     - 35.3 / 20.9
     - 56.7 / 47.0
     - 116.1 / 104.2
     - 138.8 / 122.9
     - 54.7 / 40.5
     - 30.7 / 20.7
   * - ``rp``
     - 64.4 / 40.0
     - 70.9 / 44.6
     - 57.9 / 41.9
     - 118.3 / 90.1
     - 98.1 / 74.3
     - 111.5 / 85.4
     - 58.8 / 34.1
     - 65.6 / 47.8
   * - ``cf``
     - 76.4 / 53.0
     - 96.0 / 59.3
     - 126.1 / 103.1
     - 185.8 / 145.5
     - 218.4 / 184.1
     - 268.6 / 239.4
     - 85.6 / 54.9
     - 101.1 / 63.2
   * - ``st``
     - 53.9 / 24.2
     - 49.7 / 21.2
     - 64.2 / 34.2
     - 95.8 / 71.6
     - 137.0 / 114.8
     - 162.1 / 135.1
     - 51.0 / 24.4
     - 50.0 / 22.3
   * - ``rst_n``
     - 51.2 / 34.6
     - 62.9 / 45.8
     - 56.7 / 40.8
     - 104.9 / 85.9
     - 102.0 / 81.3
     - 141.3 / 122.7
     - 65.9 / 49.4
     - 57.6 / 41.8
   * - ``scan``
     - 128.5 / 97.1
     - 129.3 / 118.7
     - 149.2 / 130.3
     - 153.9 / 129.6
     - 153.9 / 121.9
     - 42.0 / 22.6
     - 66.5 / 53.0
     - 129.3 / 97.9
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
     - 9199.0 / 14.0
     - 9198.7 / 13.6
     - 9199.4 / 14.5
     - 9197.9 / 12.9
     - 9198.8 / 13.4
     - 9196.7 / 11.3
     - 9199.2 / 14.1
     - 9199.1 / 14.0
   * - ``fb``
     - 9225.2 / 84.0
     - 9289.4 / 142.8
     - 9257.3 / 115.5
     - 9241.0 / 94.1
     - 9245.3 / 122.0
     - 9153.2 / 7.5
     - 9232.7 / 98.9
     - 9225.5 / 86.4
   * - ``ar``
     - 9211.9 / 78.7
     - 9221.1 / 103.2
     - 9217.9 / 106.6
     - 9195.0 / 74.7
     - 9177.3 / 44.4
     - 9157.4 / 47.0
     - 9186.2 / 74.4
     - 9269.4 / 149.7
   * - ``rp``
     - 9400.9 / 212.6
     - 9514.9 / 327.1
     - 9492.8 / 315.4
     - 9407.1 / 217.5
     - 9255.1 / 67.3
     - 9206.8 / 25.4
     - 9401.7 / 213.3
     - 9487.3 / 294.1
   * - ``cf``
     - 9413.7 / 303.1
     - 9436.9 / 324.1
     - 9368.5 / 227.5
     - 9274.3 / 132.5
     - 9238.4 / 94.9
     - 9132.2 / **-13.5**
     - 9392.8 / 273.1
     - 9340.4 / 223.2
   * - ``st``
     - 9279.5 / 88.7
     - 9338.2 / 159.3
     - 9293.8 / 132.4
     - 9290.6 / 99.4
     - 9208.2 / 38.4
     - 9209.4 / 55.9
     - 9340.1 / 182.8
     - 9423.1 / 249.3
   * - ``rst_n``
     - 9259.2 / 182.7
     - 9237.0 / 161.0
     - 9249.3 / 172.2
     - 9176.9 / 104.6
     - 9188.1 / 116.9
     - 9121.7 / 44.3
     - 9226.1 / 150.0
     - 9245.5 / 167.6
   * - ``scan``
     - 9395.5 / 257.2
     - 9395.5 / 266.1
     - 9343.3 / 215.2
     - 9365.9 / 228.1
     - 9365.9 / 241.8
     - 9399.9 / 246.0
     - 9350.8 / 229.5
     - 9343.3 / 199.1
   * - ``scan_en``
     - 8575.3 / 4491.3
     - 8335.9 / 4270.6
     - 8431.0 / 4365.2
     - 8625.7 / 4550.2
     - 8504.8 / 4420.8
     - 8477.2 / 4400.0
     - 8625.6 / 4543.9
     - 8272.1 / 4206.9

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
     - 20.6 / 10.5
     - 21.1 / 10.2
     - 20.3 / 10.2
     - 21.6 / 9.7
     - 22.3 / 9.7
     - 23.5 / 8.5
     - 20.7 / 10.6
     - 20.7 / 10.4
   * - ``fb``
     - 83.0 / 53.0
     - 69.6 / 46.3
     - 47.5 / 25.9
     - 80.9 / 60.1
     - 107.6 / 77.5
     - 137.0 / 103.4
     - 88.1 / 59.5
     - 60.1 / 39.9
   * - ``ar``
     - 61.8 / 43.8
     - 39.8 / 23.1
     - 35.3 / 20.9
     - 56.7 / 47.0
     - 116.1 / 104.2
     - 138.8 / 122.9
     - 54.7 / 40.5
     - 30.7 / 20.7
   * - ``rp``
     - 64.4 / 40.0
     - 70.9 / 44.6
     - 57.9 / 41.9
     - 118.3 / 90.1
     - 98.1 / 74.3
     - 111.5 / 85.4
     - 58.8 / 34.1
     - 65.6 / 47.8
   * - ``cf``
     - 76.4 / 53.0
     - 96.0 / 59.3
     - 126.1 / 103.1
     - 185.8 / 145.5
     - 218.4 / 184.1
     - 268.6 / 239.4
     - 85.6 / 54.9
     - 101.1 / 63.2
   * - ``st``
     - 53.9 / 24.2
     - 49.7 / 21.2
     - 64.2 / 34.2
     - 95.8 / 71.6
     - 137.0 / 114.8
     - 162.1 / 135.1
     - 51.0 / 24.4
     - 50.0 / 22.3
   * - ``rst_n``
     - 51.2 / 34.6
     - 62.9 / 45.8
     - 56.7 / 40.8
     - 104.9 / 85.9
     - 102.0 / 81.3
     - 141.3 / 122.7
     - 65.9 / 49.4
     - 57.6 / 41.8
   * - ``scan``
     - 128.5 / 97.1
     - 129.3 / 118.7
     - 149.2 / 130.3
     - 153.9 / 129.6
     - 153.9 / 121.9
     - 42.0 / 22.6
     - 66.5 / 53.0
     - 129.3 / 97.9
   * - ``scan_en``
     - 288.7 / 142.8
     - 379.5 / 228.7
     - 363.4 / 213.4
     - 298.4 / 148.0
     - 366.1 / 220.0
     - 387.5 / 237.4
     - 261.6 / 114.6
     - 409.4 / 258.5

Groups below their budget in the flat timing of r31, with the top's margin:

- ``cf``, func setup at SS: u_port5 -13.5 ps at ``cf_inject[2]``.
- ``cf``, shift setup at SS: u_port5 -13.5 ps at ``cf_inject[2]``.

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
