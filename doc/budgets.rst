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
     - 750
     - 0
     - scan pin at the spine's left end, 450 um
     - 134
   * - ``scan_in``
     - in
     - 500
     - -20
     - neighbour's scan output, 120 um
     - 384

The inside figure is what the partition has from its clock to the pin, or
from the pin to its register, after the setup uncertainty: 909 - 25 minus the
budget.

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
overflowed global routing with hold buffers. The inside figures above follow
from these budgets.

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

``scan_en`` is held at 0 in the functional mode and at 1 in the shift mode, so
neither mode times it against the clock. Flat timing of the shift mode with
the pin free reached the partitions' clock gates 710 ps after the clock, so
its budget is 750 ps, and the partition keeps 134 ps for the gates' enable
path. The configuration inputs arrived 7 ps later than their first 500 ps at
``u_port5`` and now have 510 ps.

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
placement in ps, with failures in bold. They come from the flat timing of r16
(partition r9), judged against the first budgets, and they are the reason for
the corrections in the sections above. ``make budget-table`` writes them from the
``flat_timing_<mode>_<corner>_boundary.csv`` files of ``make flat-timing``.

.. budget table begin
   Generated from the flat timing of r16 by: python3 scripts/budget_table.py --dir build/flat_h --run r16 --update doc/budgets.rst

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
     - 112.7 / **-1.2**
     - 113.0 / **-1.4**
     - 115.2 / **-3.9**
     - 112.9 / **-1.8**
     - 113.6 / **-2.0**
     - 112.6 / **-1.0**
     - 113.0 / **-1.5**
     - 113.4 / **-1.7**
   * - ``fb``
     - 143.3 / 35.6
     - 130.2 / 21.9
     - 83.0 / **-24.3**
     - 123.9 / 9.6
     - 143.6 / 48.3
     - 66.7 / **-46.2**
     - 102.3 / **-6.2**
     - 131.0 / 24.2
   * - ``ar``
     - 115.9 / 13.5
     - 110.8 / 23.6
     - 110.7 / 33.8
     - 81.5 / **-5.3**
     - 22.0 / **-56.0**
     - 29.6 / **-64.2**
     - 72.0 / **-14.9**
     - 154.2 / 68.2
   * - ``rp``
     - 312.8 / 204.9
     - 408.4 / 293.4
     - 420.9 / 311.5
     - 279.8 / 181.3
     - 238.4 / 145.9
     - 160.6 / 43.5
     - 315.3 / 207.7
     - 405.2 / 291.2
   * - ``cf``
     - 391.8 / 371.9
     - 324.9 / 302.7
     - 258.3 / 239.3
     - 95.0 / 76.4
     - 114.2 / 94.7
     - 68.4 / **-7.4**
     - 369.9 / 353.2
     - 255.6 / 252.5
   * - ``st``
     - 156.0 / 91.9
     - 251.7 / 151.3
     - 202.9 / 123.4
     - 205.6 / 93.6
     - 97.2 / 11.7
     - 110.2 / 21.7
     - 248.5 / 173.5
     - 339.8 / 243.7
   * - ``rst_n``
     - 176.5 / 170.6
     - 178.8 / 171.4
     - 192.0 / 185.0
     - 132.3 / 128.7
     - 27.2 / 42.9
     - 110.3 / 115.2
     - 177.5 / 171.7
     - 177.4 / 170.8
   * - ``scan``
     - 353.0 / 294.9
     - 353.0 / 310.9
     - 346.5 / 278.0
     - 344.3 / 291.8
     - 344.3 / 295.0
     - 346.6 / 296.6
     - 288.3 / 245.9
     - 346.5 / 282.9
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
     - 16.2 / 10.7
     - 15.6 / 10.5
     - 13.1 / 7.9
     - 15.4 / 9.9
     - 15.7 / 10.0
     - 16.6 / 10.6
     - 15.7 / 10.6
     - 15.2 / 10.2
   * - ``fb``
     - 92.8 / 32.0
     - 80.1 / 23.7
     - 47.8 / **-11.1**
     - 94.6 / 42.1
     - 117.5 / 54.9
     - 149.6 / 90.6
     - 100.7 / 38.2
     - 69.5 / 6.7
   * - ``ar``
     - 79.6 / 17.3
     - 38.2 / **-23.7**
     - 39.0 / **-18.7**
     - 75.5 / 15.6
     - 113.1 / 53.6
     - 140.7 / 78.1
     - 69.7 / 5.6
     - 42.2 / **-14.5**
   * - ``rp``
     - 43.0 / 32.9
     - 58.9 / 46.1
     - 50.3 / 38.5
     - 91.4 / 77.8
     - 62.1 / 50.7
     - 61.9 / 51.4
     - 44.0 / 33.1
     - 54.8 / 39.2
   * - ``cf``
     - 77.1 / 51.6
     - 95.7 / 58.0
     - 125.7 / 83.5
     - 165.5 / 123.8
     - 205.4 / 161.8
     - 267.6 / 218.5
     - 79.3 / 45.9
     - 101.4 / 63.0
   * - ``st``
     - 52.2 / **-4.6**
     - 32.1 / **-21.9**
     - 69.7 / 8.2
     - 102.8 / 42.8
     - 142.1 / 89.1
     - 179.8 / 120.0
     - 47.4 / **-9.8**
     - 35.7 / **-25.5**
   * - ``rst_n``
     - 41.3 / 38.5
     - 39.7 / 37.4
     - 33.0 / 31.4
     - 75.8 / 71.6
     - 111.8 / 100.4
     - 93.1 / 81.6
     - 41.1 / 38.1
     - 39.9 / 37.6
   * - ``scan``
     - 112.4 / 62.4
     - 111.4 / 51.9
     - 119.4 / 80.2
     - 134.8 / 68.0
     - 130.5 / 68.1
     - 16.1 / **-52.2**
     - 61.4 / 42.0
     - 111.4 / 61.5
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
     - 9198.6 / **-1.4**
     - 9198.9 / **-1.1**
     - 9201.1 / 1.2
     - 9198.8 / **-1.0**
     - 9199.5 / **-0.7**
     - 9198.5 / **-1.7**
     - 9198.9 / **-1.1**
     - 9199.3 / **-0.7**
   * - ``fb``
     - 9234.3 / 35.6
     - 9221.2 / 21.9
     - 9174.0 / **-24.3**
     - 9214.9 / 9.6
     - 9234.6 / 48.3
     - 9157.7 / **-46.2**
     - 9193.3 / **-6.2**
     - 9222.0 / 24.2
   * - ``ar``
     - 9206.9 / 13.5
     - 9201.8 / 23.6
     - 9201.7 / 33.8
     - 9172.5 / **-5.3**
     - 9113.0 / **-56.0**
     - 9120.6 / **-64.2**
     - 9163.0 / **-14.9**
     - 9245.2 / 68.2
   * - ``rp``
     - 9403.8 / 204.9
     - 9499.4 / 293.4
     - 9511.9 / 311.5
     - 9370.8 / 181.3
     - 9329.4 / 145.9
     - 9251.6 / 43.5
     - 9406.3 / 207.7
     - 9496.2 / 291.2
   * - ``cf``
     - 9482.8 / 371.9
     - 9415.9 / 302.7
     - 9349.3 / 239.3
     - 9186.0 / 76.4
     - 9205.2 / 94.7
     - 9159.4 / **-7.4**
     - 9460.9 / 353.2
     - 9346.6 / 252.5
   * - ``st``
     - 9247.0 / 91.9
     - 9342.7 / 151.3
     - 9293.9 / 123.4
     - 9296.6 / 93.6
     - 9188.2 / 11.7
     - 9201.2 / 21.7
     - 9339.5 / 173.5
     - 9430.8 / 243.7
   * - ``rst_n``
     - 9267.5 / 170.6
     - 9269.8 / 171.4
     - 9283.0 / 185.0
     - 9223.3 / 128.7
     - 9118.2 / 42.9
     - 9201.3 / 115.2
     - 9268.5 / 171.7
     - 9268.4 / 170.8
   * - ``scan``
     - 9444.0 / 294.9
     - 9444.0 / 310.9
     - 9437.5 / 278.0
     - 9435.3 / 291.8
     - 9435.3 / 295.0
     - 9437.6 / 296.6
     - 9374.2 / 240.8
     - 9437.5 / 282.9
   * - ``scan_en``
     - 8754.5 / 93.9
     - 8428.0 / **-214.5**
     - 8519.1 / **-145.0**
     - 8639.5 / **-10.9**
     - 8547.2 / **-110.3**
     - 8522.9 / **-129.4**
     - 8711.4 / 49.9
     - 8452.3 / **-190.3**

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
     - 26.1 / 4.9
     - 25.5 / 5.0
     - 23.0 / 7.6
     - 25.3 / 5.6
     - 25.6 / 5.7
     - 26.5 / 5.1
     - 25.6 / 5.0
     - 25.1 / 5.2
   * - ``fb``
     - 92.8 / 32.0
     - 80.1 / 23.7
     - 47.8 / **-11.1**
     - 94.6 / 42.1
     - 117.5 / 54.9
     - 149.6 / 90.6
     - 100.7 / 38.2
     - 69.5 / 6.7
   * - ``ar``
     - 79.6 / 17.3
     - 38.2 / **-23.7**
     - 39.0 / **-18.7**
     - 75.5 / 15.6
     - 113.1 / 53.6
     - 140.7 / 78.1
     - 69.7 / 5.6
     - 42.2 / **-14.5**
   * - ``rp``
     - 43.0 / 32.9
     - 58.9 / 46.1
     - 50.3 / 38.5
     - 91.4 / 77.8
     - 62.1 / 50.7
     - 61.9 / 51.4
     - 44.0 / 33.1
     - 54.8 / 39.2
   * - ``cf``
     - 77.1 / 51.6
     - 95.7 / 58.0
     - 125.7 / 83.5
     - 165.5 / 123.8
     - 205.4 / 161.8
     - 267.6 / 218.5
     - 79.3 / 45.9
     - 101.4 / 63.0
   * - ``st``
     - 52.2 / **-4.6**
     - 32.1 / **-21.9**
     - 69.7 / 8.2
     - 102.8 / 42.8
     - 142.1 / 89.1
     - 179.8 / 120.0
     - 47.4 / **-9.8**
     - 35.7 / **-25.5**
   * - ``rst_n``
     - 41.4 / 38.5
     - 39.8 / 37.4
     - 33.1 / 31.4
     - 75.8 / 71.6
     - 111.8 / 100.4
     - 93.2 / 81.6
     - 41.1 / 38.1
     - 40.0 / 37.6
   * - ``scan``
     - 112.4 / 62.4
     - 111.4 / 51.9
     - 119.4 / 80.2
     - 134.8 / 68.0
     - 130.5 / 68.1
     - 16.1 / **-52.2**
     - 71.3 / 51.6
     - 111.4 / 61.5
   * - ``scan_en``
     - 234.3 / 99.1
     - 375.0 / 235.5
     - 362.8 / 230.8
     - 334.6 / 194.9
     - 389.2 / 252.7
     - 408.1 / 268.9
     - 254.7 / 120.1
     - 371.6 / 232.1

Groups below their budget in the flat timing of r16, with the top's margin:

- ``dp``, func setup at SS: u_port0 -1.2 ps at ``dp_ready``, u_port1 -1.4 ps at ``dp_ready``, u_port2 -3.9 ps at ``dp_ready``, u_port3 -1.8 ps at ``dp_ready``, u_port4 -2.0 ps at ``dp_ready``, u_port5 -1.0 ps at ``dp_ready``, u_port6 -1.5 ps at ``dp_ready``, u_port7 -1.7 ps at ``dp_ready``.
- ``fb``, func setup at SS: u_port2 -24.3 ps at ``fb_valid``, u_port5 -46.2 ps at ``fb_valid``, u_port6 -6.2 ps at ``fb_valid``.
- ``ar``, func setup at SS: u_port3 -5.3 ps at ``ar_beats[0]``, u_port4 -56.0 ps at ``ar_beats_next[1]``, u_port5 -64.2 ps at ``ar_unacked``, u_port6 -14.9 ps at ``ar_beats_next[2]``.
- ``cf``, func setup at SS: u_port5 -7.4 ps at ``cf_inject[1]``.
- ``fb``, func hold at FF: u_port2 -11.1 ps at ``fb_data[70]``.
- ``ar``, func hold at FF: u_port1 -23.7 ps at ``ar_beats_next[3]``, u_port2 -18.7 ps at ``ar_unacked``, u_port7 -14.5 ps at ``ar_unacked``.
- ``st``, func hold at FF: u_port0 -4.6 ps at ``st_ecc_corrected``, u_port1 -21.9 ps at ``st_rewind``, u_port6 -9.8 ps at ``st_ecc_corrected``, u_port7 -25.5 ps at ``st_dp_error``.
- ``scan``, func hold at FF: u_port5 -52.2 ps at ``scan_out[0]``.
- ``dp``, shift setup at SS: u_port0 -1.4 ps at ``dp_valid``, u_port1 -1.1 ps at ``dp_valid``, u_port3 -1.0 ps at ``dp_valid``, u_port4 -0.7 ps at ``dp_valid``, u_port5 -1.7 ps at ``dp_valid``, u_port6 -1.1 ps at ``dp_valid``, u_port7 -0.7 ps at ``dp_valid``.
- ``fb``, shift setup at SS: u_port2 -24.3 ps at ``fb_valid``, u_port5 -46.2 ps at ``fb_valid``, u_port6 -6.2 ps at ``fb_valid``.
- ``ar``, shift setup at SS: u_port3 -5.3 ps at ``ar_beats[0]``, u_port4 -56.0 ps at ``ar_beats_next[1]``, u_port5 -64.2 ps at ``ar_unacked``, u_port6 -14.9 ps at ``ar_beats_next[2]``.
- ``cf``, shift setup at SS: u_port5 -7.4 ps at ``cf_inject[1]``.
- ``scan_en``, shift setup at SS: u_port1 -214.5 ps at ``scan_en``, u_port2 -145.0 ps at ``scan_en``, u_port3 -10.9 ps at ``scan_en``, u_port4 -110.3 ps at ``scan_en``, u_port5 -129.4 ps at ``scan_en``, u_port7 -190.3 ps at ``scan_en``.
- ``fb``, shift hold at FF: u_port2 -11.1 ps at ``fb_data[70]``.
- ``ar``, shift hold at FF: u_port1 -23.7 ps at ``ar_beats_next[3]``, u_port2 -18.7 ps at ``ar_unacked``, u_port7 -14.5 ps at ``ar_unacked``.
- ``st``, shift hold at FF: u_port0 -4.6 ps at ``st_ecc_corrected``, u_port1 -21.9 ps at ``st_rewind``, u_port6 -9.8 ps at ``st_ecc_corrected``, u_port7 -25.5 ps at ``st_dp_error``.
- ``scan``, shift hold at FF: u_port5 -52.2 ps at ``scan_out[0]``.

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
