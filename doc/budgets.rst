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
     - -20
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
equal byte for byte, while r23's placement already differed. The top's
3.9 ps over the budget at ``u_port5`` stays a listed miss. The inside figures above follow from these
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
budget at FF, so the counts are now held 40 ps.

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
clean run r22 (commit 087921e), judged against the budgets above. Every group
holds its budget in every placement except ``scan_en`` in the shift mode at
``u_port1`` and ``u_port7``, where the top buffered the pin for the 80 ps limit
of the partition's model; the model gives ``scan_en`` the cells' 320 ps again
since then (section Inputs from the top), not yet judged by a clean run. The
tables of r16, judged against the first budgets, were the reason for the
corrections in the sections above (run records r16 and r18). ``make
budget-table`` writes the tables from the
``flat_timing_<mode>_<corner>_boundary.csv`` files of ``make flat-timing``.

.. budget table begin
   Generated from the flat timing of r22 by: python3 scripts/budget_table.py --dir build/own --run r22 (in the build folder of the clean run r22) --update doc/budgets.rst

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
     - 109.3 / 8.3
     - 109.0 / 8.9
     - 111.4 / 5.9
     - 108.5 / 8.7
     - 109.9 / 7.6
     - 107.9 / 9.5
     - 109.6 / 8.0
     - 109.5 / 8.3
   * - ``fb``
     - 173.2 / 122.2
     - 141.1 / 91.6
     - 128.0 / 74.0
     - 186.9 / 132.2
     - 164.2 / 127.1
     - 72.4 / 17.4
     - 101.6 / 61.7
     - 171.8 / 124.4
   * - ``ar``
     - 121.4 / 89.4
     - 125.5 / 101.6
     - 134.3 / 115.3
     - 105.0 / 66.2
     - 81.3 / 64.6
     - 51.0 / 9.1
     - 153.8 / 132.5
     - 180.4 / 152.4
   * - ``rp``
     - 282.1 / 184.5
     - 394.1 / 304.8
     - 432.3 / 342.2
     - 315.9 / 216.0
     - 168.0 / 61.4
     - 109.8 / 23.6
     - 283.2 / 185.4
     - 371.3 / 268.9
   * - ``cf``
     - 397.9 / 378.7
     - 311.3 / 288.5
     - 266.9 / 247.0
     - 184.3 / 164.7
     - 119.5 / 99.7
     - 49.3 / 27.5
     - 376.5 / 347.9
     - 259.0 / 230.8
   * - ``st``
     - 156.4 / 94.6
     - 246.2 / 162.5
     - 202.1 / 126.6
     - 183.0 / 84.2
     - 87.6 / 26.3
     - 81.5 / 3.2
     - 257.1 / 196.1
     - 331.8 / 248.9
   * - ``rst_n``
     - 160.8 / 175.4
     - 162.6 / 175.0
     - 153.3 / 168.9
     - 97.2 / 114.6
     - 99.1 / 117.2
     - 40.5 / 53.7
     - 139.0 / 153.4
     - 158.7 / 171.3
   * - ``scan``
     - 301.2 / 254.9
     - 301.2 / 249.7
     - 232.7 / 195.9
     - 295.7 / 250.7
     - 288.7 / 241.8
     - 288.7 / 256.7
     - 260.9 / 225.4
     - 232.7 / 187.5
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
     - 21.8 / 11.1
     - 22.2 / 11.4
     - 19.5 / 9.1
     - 22.2 / 11.6
     - 21.6 / 10.7
     - 22.9 / 11.9
     - 21.8 / 11.1
     - 21.6 / 11.0
   * - ``fb``
     - 93.1 / 51.2
     - 68.9 / 36.8
     - 38.3 / 7.9
     - 86.7 / 53.6
     - 107.2 / 68.4
     - 138.2 / 100.3
     - 84.8 / 47.8
     - 61.0 / 32.0
   * - ``ar``
     - 74.1 / 57.2
     - 33.1 / 19.2
     - 33.6 / 23.0
     - 62.1 / 51.5
     - 106.0 / 93.7
     - 121.7 / 106.3
     - 58.0 / 43.9
     - 35.5 / 22.0
   * - ``rp``
     - 60.3 / 35.8
     - 67.0 / 42.0
     - 56.2 / 36.3
     - 119.4 / 93.0
     - 79.3 / 60.6
     - 88.2 / 67.3
     - 54.3 / 32.9
     - 70.7 / 50.9
   * - ``cf``
     - 68.5 / 46.9
     - 99.2 / 63.1
     - 113.2 / 91.1
     - 176.0 / 157.7
     - 205.1 / 168.1
     - 251.9 / 226.0
     - 77.3 / 51.7
     - 103.1 / 65.2
   * - ``st``
     - 52.5 / 24.8
     - 31.1 / 7.9
     - 73.2 / 45.4
     - 110.2 / 84.3
     - 133.5 / 111.1
     - 172.0 / 144.3
     - 48.8 / 21.2
     - 30.3 / 6.1
   * - ``rst_n``
     - 53.6 / 36.3
     - 53.3 / 36.9
     - 56.9 / 39.5
     - 96.2 / 77.4
     - 93.1 / 72.5
     - 127.9 / 108.4
     - 64.1 / 46.8
     - 54.3 / 38.2
   * - ``scan``
     - 128.5 / 97.2
     - 129.5 / 118.7
     - 148.6 / 127.8
     - 156.3 / 130.7
     - 156.3 / 123.5
     - 33.7 / 12.4
     - 68.7 / 53.6
     - 129.5 / 97.4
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
     - 9194.7 / 9.2
     - 9194.3 / 8.8
     - 9196.8 / 11.5
     - 9193.9 / 8.6
     - 9195.2 / 9.8
     - 9193.3 / 7.8
     - 9195.0 / 9.4
     - 9194.9 / 9.4
   * - ``fb``
     - 9264.2 / 122.2
     - 9232.1 / 91.6
     - 9219.0 / 74.0
     - 9277.9 / 132.2
     - 9255.2 / 127.1
     - 9163.4 / 17.4
     - 9192.6 / 61.7
     - 9262.8 / 124.4
   * - ``ar``
     - 9212.4 / 89.4
     - 9216.5 / 101.6
     - 9225.3 / 115.3
     - 9196.0 / 66.2
     - 9172.3 / 64.6
     - 9142.0 / 9.1
     - 9244.8 / 132.5
     - 9271.4 / 152.4
   * - ``rp``
     - 9373.1 / 184.5
     - 9485.1 / 304.8
     - 9523.3 / 342.2
     - 9406.9 / 216.0
     - 9259.0 / 61.4
     - 9200.8 / 23.6
     - 9374.2 / 185.4
     - 9462.3 / 268.9
   * - ``cf``
     - 9488.9 / 378.7
     - 9402.3 / 288.5
     - 9357.9 / 247.0
     - 9275.3 / 164.7
     - 9210.5 / 99.7
     - 9140.3 / 27.5
     - 9467.5 / 347.9
     - 9350.0 / 230.8
   * - ``st``
     - 9247.4 / 94.6
     - 9337.2 / 162.5
     - 9293.1 / 126.6
     - 9274.0 / 84.2
     - 9178.6 / 26.3
     - 9172.5 / 3.2
     - 9348.1 / 196.1
     - 9422.8 / 248.9
   * - ``rst_n``
     - 9251.8 / 175.4
     - 9253.6 / 175.0
     - 9244.3 / 168.9
     - 9188.2 / 114.6
     - 9190.1 / 117.2
     - 9131.5 / 53.7
     - 9230.0 / 153.4
     - 9249.8 / 171.3
   * - ``scan``
     - 9392.2 / 254.9
     - 9392.2 / 249.7
     - 9323.7 / 195.9
     - 9386.7 / 250.7
     - 9379.7 / 241.8
     - 9379.7 / 256.7
     - 9346.2 / 219.8
     - 9323.7 / 187.5
   * - ``scan_en``
     - 8663.7 / 325.8
     - 8313.2 / **-25.3**
     - 8435.5 / 96.2
     - 8535.1 / 194.6
     - 8488.7 / 154.7
     - 8440.2 / 82.3
     - 8668.7 / 330.9
     - 8252.9 / **-85.5**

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
     - 32.0 / 4.1
     - 32.5 / 3.7
     - 29.8 / 6.0
     - 32.4 / 3.6
     - 31.8 / 4.6
     - 33.2 / 3.4
     - 32.0 / 4.2
     - 31.8 / 4.1
   * - ``fb``
     - 93.1 / 51.2
     - 68.9 / 36.8
     - 38.3 / 7.9
     - 86.7 / 53.6
     - 107.2 / 68.4
     - 138.2 / 100.3
     - 84.8 / 47.8
     - 61.0 / 32.0
   * - ``ar``
     - 74.1 / 57.2
     - 33.1 / 19.2
     - 33.6 / 23.0
     - 62.1 / 51.5
     - 106.0 / 93.7
     - 121.7 / 106.3
     - 58.0 / 43.9
     - 35.5 / 22.0
   * - ``rp``
     - 60.3 / 35.8
     - 67.0 / 42.0
     - 56.2 / 36.3
     - 119.4 / 93.0
     - 79.3 / 60.6
     - 88.2 / 67.3
     - 54.3 / 32.9
     - 70.7 / 50.9
   * - ``cf``
     - 68.5 / 46.9
     - 99.2 / 63.1
     - 113.2 / 91.1
     - 176.0 / 157.7
     - 205.1 / 168.1
     - 251.9 / 226.0
     - 77.3 / 51.7
     - 103.1 / 65.2
   * - ``st``
     - 52.5 / 24.8
     - 31.1 / 7.9
     - 73.2 / 45.4
     - 110.2 / 84.3
     - 133.5 / 111.1
     - 172.0 / 144.3
     - 48.8 / 21.2
     - 30.3 / 6.1
   * - ``rst_n``
     - 53.6 / 36.3
     - 53.3 / 36.9
     - 56.9 / 39.5
     - 96.2 / 77.4
     - 93.1 / 72.5
     - 127.9 / 108.4
     - 64.1 / 46.8
     - 54.3 / 38.2
   * - ``scan``
     - 128.5 / 97.2
     - 129.5 / 118.7
     - 148.6 / 127.8
     - 156.3 / 130.7
     - 156.3 / 123.5
     - 33.7 / 12.4
     - 78.9 / 63.8
     - 129.5 / 97.4
   * - ``scan_en``
     - 262.4 / 118.6
     - 416.0 / 272.1
     - 385.4 / 242.5
     - 364.5 / 221.3
     - 396.2 / 250.4
     - 425.4 / 278.7
     - 258.2 / 114.9
     - 437.2 / 293.5

Groups below their budget in the flat timing of r22, with the top's margin:

- ``scan_en``, shift setup at SS: u_port1 -25.3 ps at ``scan_en``, u_port7 -85.5 ps at ``scan_en``.

.. budget table end

Every flat slack in the tables is positive, so setup and hold close on every
boundary path of r16. The top nevertheless exceeds several budgets, which are
left as they are here:

- The frame bus of ``u_port5`` takes 46 ps more than its 650 ps at SS, and
  the arbiter outputs of ``u_port4`` and ``u_port5`` take 56 and 64 ps more.
  These flat paths meet timing (22.0 ps at ``ar_beats_next[1]`` of
  ``u_port4``) because the partition's own side of them has 78 to 113 ps more
  than the 234 ps that the budget leaves it. The configuration inputs of
  ``u_port5`` arrive 7.4 ps after their 500 ps.
- The top's port buffer and wire on the die port take up to 34 ps, 3.9 ps
  more than the 30 ps allowed, in every placement.
- On output hold at FF the budget's minimum of 0 ps counts from the
  partition's early clock arrival, while a top register captures on its late
  arrival. The short top paths from ``ar``, ``st`` and the frame bus of
  ``u_port2`` therefore fall up to 26 ps short, and the last scan hop, from
  ``scan_out[0]`` of ``u_port5`` into the top's own chain, 52 ps short.
- ``scan_en`` reaches the clock-gate test enables of six partitions up to
  214 ps after its 500 ps budget. Only the shift mode of the flat timing
  times it, because that session moves the case analysis from ``scan_en`` to
  the SE pins of the scan flops.

With these budgets, a partition that closed exactly on its constraints would
fail the flat timing in those placements.
