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
     - 440
     - 0
     - 410 PHY, 30 top port buffer and wire
     - 444
   * - ``dp_ready``
     - out
     - 440
     - 0
     - 410 PHY, 30 top port buffer and wire
     - 444
   * - ``fb_*``
     - out
     - 650
     - 0
     - link path, see below
     - 234
   * - ``ar_frames``, ``ar_beats``, ``ar_beats_next``, ``ar_unacked``
     - out
     - 650
     - 0
     - 325 um to the arbiter, then its grant logic
     - 234
   * - ``st_*``
     - out
     - 650
     - 0
     - 450 um to the port counters, then their increment
     - 234
   * - ``scan_out``
     - out
     - 650
     - 0
     - neighbour's scan input
     - 234
   * - ``ar_grant``, ``rp_*``
     - in
     - 500
     - 0
     - top register, 325 um
     - 384
   * - ``cf_enable``, ``cf_inject``, ``cf_port_id``
     - in
     - 500
     - 0
     - register file, 450 um
     - 384
   * - ``rst_n``
     - in
     - 250
     - 0
     - the partition's own last reset stage, beside the inner edge
     - 634
   * - ``scan_en``
     - in
     - 500
     - 0
     - scan pin at the spine's left end, 450 um
     - 384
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
   * - total, against the 650 ps budget
     - 330

The remaining 320 ps covers the flat skew between the partition's clock tap
and the link register (under 100 ps by the clock targets) and the repeaters
that the top inserts along the spine. ``ar_*`` and ``st_*`` have the same
budget because the arbiter and the counters are as far away and need logic
after the wire.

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
neither mode times it against the clock. Its 500 ps budget holds for a mode
that would.

Die port
~~~~~~~~

The interface specification gives the die-port PHY 410 ps outside the block
(*Etrog-RRB interface*, section Clocks at the boundary). The top adds a port
buffer and less than 20 um of wire, 30 ps together, so the partition sees
440 ps and keeps 444 ps for its input register.

Hold
~~~~

Every minimum delay is 0 ps, since a top register's clock-to-output and wire
at FF are never negative, except on ``scan_in``. A scan hop joins two
partitions with no logic between them, and their clock taps may differ by up
to 20 ps (section Clocking of the plan), so ``scan_in`` takes -20 ps and the
partition holds the hop by itself.
