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
clean run r25 (commit cee3a77), judged against the budgets of that commit.
Every group held its budget in every placement and both modes except the
frame-bus hold of ``u_port2`` at FF, where the top's shortest path to the
link register left 2.1 ps less than the 20 ps hold budget then allowed,
while the flat path kept 40.7 ps of hold slack. The frame bus is now held
30 ps (section Hold). The two FF sessions of the flat timing, run again on
r25's databases against the 30 ps budget (``make flat-timing
OWN_SESSIONS="func_FF shift_FF"``, commit 2547d18), passed every item, 0
FAIL in each; the top's margin on the frame bus of ``u_port2`` is now
+7.9 ps, with the partition holding the bus 33.1 ps beyond the budget. The
SS sessions were not run again, since the change moves only a hold budget.
The tables below are r25's as generated, with the 20 ps budget. The tables of r16, judged against the first
budgets, were the reason for the corrections in the sections above (run
records r16 and r18). ``make budget-table`` writes the tables from the
``flat_timing_<mode>_<corner>_boundary.csv`` files of ``make flat-timing``.

.. budget table begin
   Generated from the flat timing of r25 by: python3 scripts/budget_table.py --dir build/own_rec --run r25 --update doc/budgets.rst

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
     - 114.4 / 5.1
     - 114.2 / 5.5
     - 111.0 / 9.0
     - 109.6 / 10.0
     - 111.3 / 8.5
     - 109.2 / 10.6
     - 114.6 / 4.9
     - 114.6 / 5.1
   * - ``fb``
     - 109.8 / 81.0
     - 144.5 / 108.2
     - 148.6 / 116.1
     - 98.8 / 62.0
     - 151.4 / 130.2
     - 81.0 / 90.7
     - 95.2 / 73.6
     - 150.8 / 119.7
   * - ``ar``
     - 132.0 / 99.8
     - 132.1 / 107.1
     - 149.9 / 121.6
     - 92.9 / 68.3
     - 100.1 / 75.4
     - 76.0 / 52.7
     - 123.7 / 94.2
     - 182.9 / 159.8
   * - ``rp``
     - 280.3 / 209.7
     - 389.2 / 318.7
     - 404.9 / 333.4
     - 298.7 / 228.0
     - 149.7 / 76.4
     - 107.7 / 42.5
     - 281.2 / 210.5
     - 362.1 / 286.5
   * - ``cf``
     - 255.4 / 243.0
     - 315.8 / 298.9
     - 237.3 / 222.4
     - 36.7 / 22.2
     - 75.2 / 59.5
     - 33.3 / 18.6
     - 257.6 / 244.6
     - 273.9 / 261.9
   * - ``st``
     - 196.6 / 140.9
     - 248.2 / 162.4
     - 220.9 / 150.2
     - 214.4 / 118.9
     - 75.6 / 12.2
     - 90.3 / 9.9
     - 256.7 / 194.9
     - 352.5 / 272.9
   * - ``rst_n``
     - 161.9 / 175.1
     - 138.8 / 153.1
     - 162.2 / 173.2
     - 100.7 / 117.1
     - 93.9 / 111.7
     - 56.6 / 68.6
     - 97.3 / 109.1
     - 149.1 / 162.3
   * - ``scan``
     - 310.0 / 227.3
     - 310.0 / 283.4
     - 298.7 / 239.9
     - 287.2 / 203.4
     - 287.2 / 233.5
     - 315.6 / 279.4
     - 234.7 / 231.5
     - 298.7 / 227.2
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
     - 17.7 / 9.6
     - 18.1 / 9.9
     - 20.1 / 12.2
     - 22.1 / 12.6
     - 20.6 / 12.5
     - 21.9 / 12.3
     - 17.3 / 9.6
     - 17.2 / 9.6
   * - ``fb``
     - 91.6 / 46.0
     - 78.4 / 38.1
     - 40.7 / **-2.1**
     - 89.1 / 45.5
     - 106.0 / 58.8
     - 140.3 / 92.4
     - 104.6 / 53.7
     - 69.7 / 31.1
   * - ``ar``
     - 60.9 / 47.8
     - 33.9 / 17.1
     - 26.9 / 13.0
     - 57.9 / 42.4
     - 101.5 / 84.9
     - 138.1 / 119.2
     - 56.6 / 43.1
     - 41.8 / 22.7
   * - ``rp``
     - 56.6 / 38.9
     - 67.5 / 47.3
     - 62.4 / 43.3
     - 110.8 / 89.5
     - 93.2 / 74.5
     - 111.7 / 95.8
     - 55.4 / 37.7
     - 67.3 / 48.8
   * - ``cf``
     - 76.2 / 51.6
     - 95.3 / 65.6
     - 128.3 / 105.6
     - 196.6 / 164.9
     - 212.1 / 180.4
     - 263.0 / 231.9
     - 81.1 / 54.8
     - 97.3 / 67.6
   * - ``st``
     - 55.4 / 22.3
     - 31.8 / 2.6
     - 69.8 / 35.1
     - 93.4 / 63.7
     - 164.6 / 121.0
     - 148.6 / 112.9
     - 51.7 / 17.0
     - 36.2 / 5.6
   * - ``rst_n``
     - 55.3 / 39.0
     - 66.6 / 49.4
     - 56.3 / 40.8
     - 100.2 / 81.2
     - 100.8 / 82.2
     - 134.9 / 119.3
     - 82.0 / 67.6
     - 59.9 / 43.7
   * - ``scan``
     - 133.4 / 99.5
     - 133.1 / 118.4
     - 154.1 / 131.8
     - 156.8 / 124.1
     - 156.8 / 128.9
     - 15.3 / 5.9
     - 64.5 / 51.5
     - 133.1 / 99.9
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
     - 9205.4 / 5.1
     - 9205.2 / 5.5
     - 9202.0 / 9.0
     - 9200.6 / 10.0
     - 9202.3 / 8.5
     - 9200.2 / 10.6
     - 9205.6 / 4.9
     - 9205.6 / 5.1
   * - ``fb``
     - 9200.8 / 81.0
     - 9235.5 / 108.2
     - 9239.6 / 116.1
     - 9189.8 / 62.0
     - 9242.4 / 130.2
     - 9172.0 / 90.7
     - 9186.2 / 73.6
     - 9241.8 / 119.7
   * - ``ar``
     - 9223.0 / 99.8
     - 9223.1 / 107.1
     - 9240.9 / 121.6
     - 9183.9 / 68.3
     - 9191.1 / 75.4
     - 9167.0 / 52.7
     - 9214.7 / 94.2
     - 9273.9 / 159.8
   * - ``rp``
     - 9371.3 / 209.7
     - 9480.2 / 318.7
     - 9495.9 / 333.4
     - 9389.7 / 228.0
     - 9240.7 / 76.4
     - 9198.7 / 42.5
     - 9372.2 / 210.5
     - 9453.1 / 286.5
   * - ``cf``
     - 9346.4 / 243.0
     - 9406.8 / 298.9
     - 9328.3 / 222.4
     - 9127.7 / 22.2
     - 9166.2 / 59.5
     - 9124.3 / 18.6
     - 9348.6 / 244.6
     - 9364.9 / 261.9
   * - ``st``
     - 9287.6 / 140.9
     - 9339.2 / 162.4
     - 9311.9 / 150.2
     - 9305.4 / 118.9
     - 9166.6 / 12.2
     - 9181.3 / 9.9
     - 9347.7 / 194.9
     - 9443.5 / 272.9
   * - ``rst_n``
     - 9252.9 / 175.1
     - 9229.8 / 153.1
     - 9253.2 / 173.2
     - 9191.7 / 117.1
     - 9184.9 / 111.7
     - 9147.6 / 68.6
     - 9188.3 / 109.1
     - 9240.1 / 162.3
   * - ``scan``
     - 9401.0 / 227.3
     - 9401.0 / 283.4
     - 9389.7 / 239.9
     - 9378.2 / 203.4
     - 9378.2 / 233.5
     - 9406.6 / 279.4
     - 9325.7 / 231.5
     - 9389.7 / 227.2
   * - ``scan_en``
     - 8699.3 / 4601.7
     - 8426.3 / 4349.4
     - 8428.1 / 4332.0
     - 8540.0 / 4459.7
     - 8439.0 / 4351.3
     - 8417.5 / 4333.8
     - 8742.3 / 4645.1
     - 8449.4 / 4372.3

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
     - 17.7 / 9.6
     - 18.1 / 9.9
     - 20.1 / 12.2
     - 22.1 / 12.6
     - 20.6 / 12.5
     - 21.9 / 12.3
     - 17.3 / 9.6
     - 17.2 / 9.6
   * - ``fb``
     - 91.6 / 46.0
     - 78.4 / 38.1
     - 40.7 / **-2.1**
     - 89.1 / 45.5
     - 106.0 / 58.8
     - 140.3 / 92.4
     - 104.6 / 53.7
     - 69.7 / 31.1
   * - ``ar``
     - 60.9 / 47.8
     - 33.9 / 17.1
     - 26.9 / 13.0
     - 57.9 / 42.4
     - 101.5 / 84.9
     - 138.1 / 119.2
     - 56.6 / 43.1
     - 41.8 / 22.7
   * - ``rp``
     - 56.6 / 38.9
     - 67.5 / 47.3
     - 62.4 / 43.3
     - 110.8 / 89.5
     - 93.2 / 74.5
     - 111.7 / 95.8
     - 55.4 / 37.7
     - 67.3 / 48.8
   * - ``cf``
     - 76.2 / 51.6
     - 95.3 / 65.6
     - 128.3 / 105.6
     - 196.6 / 164.9
     - 212.1 / 180.4
     - 263.0 / 231.9
     - 81.1 / 54.8
     - 97.3 / 67.6
   * - ``st``
     - 55.4 / 22.3
     - 31.8 / 2.6
     - 69.8 / 35.1
     - 93.4 / 63.7
     - 164.6 / 121.0
     - 148.6 / 112.9
     - 51.7 / 17.0
     - 36.2 / 5.6
   * - ``rst_n``
     - 55.3 / 39.0
     - 66.6 / 49.4
     - 56.3 / 40.8
     - 100.2 / 81.2
     - 100.8 / 82.2
     - 134.9 / 119.3
     - 82.0 / 67.6
     - 59.9 / 43.7
   * - ``scan``
     - 133.4 / 99.5
     - 133.1 / 118.4
     - 154.1 / 131.8
     - 156.8 / 124.1
     - 156.8 / 128.9
     - 15.3 / 5.9
     - 64.5 / 51.5
     - 133.1 / 99.9
   * - ``scan_en``
     - 230.8 / 90.2
     - 334.5 / 186.6
     - 376.6 / 233.9
     - 368.7 / 218.2
     - 429.3 / 281.9
     - 445.7 / 296.5
     - 208.2 / 68.2
     - 345.8 / 198.2

Groups below their budget in the flat timing of r25, with the top's margin:

- ``fb``, func hold at FF: u_port2 -2.1 ps at ``fb_data[43]``.
- ``fb``, shift hold at FF: u_port2 -2.1 ps at ``fb_data[43]``.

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
