r39: clean make signoff at e5e6336
==================================

``make signoff`` started at 14:32 from a fresh clone of e5e6336 whose
``build/`` was an empty folder, and nothing in the clone changed while it
ran. ``runs/signoff.csv`` held the figures recorded from r38's build, and
``signoff/pending`` was empty. The RTL, flow and constraints are those of
r38 (d381687, with the bench of da86b8a); the commits after da86b8a change
only documents, run records and ``runs/signoff.csv``.

Repeatability
-------------

Every database that was compared equals r38's byte for byte: the
partition's ``synth.v``, ``place.odb``, ``cts.odb``, ``cts_repair.odb``,
``global_route.odb``, ``detail_route.odb``, ``eco_pre_route.odb``,
``final.odb``, its three timing views and its LEF, and the top's
``12_route.odb``, ``13_eco_pre_route.odb``, ``13_eco.odb``, ``final.odb``,
``final.v`` and ``final.def``. The partition's GDS differs from r38's only in
the time stamps of its library and structure headers, and its SPEF only in
its ``*DATE`` line. The four flat timing boundary tables of the own checks
equal r38's.

Partition
---------

The partition's stages took 152.0 minutes (``scripts/stage_times.py``):
global route 7.4, detailed route 50.0 and ECO 85.4, the rest 9.2. Its ECO
added 37 hold buffers and stopped twice on a scan input without an access
point (DRT-1231), each time rerouting that net, as in r38::

   eco: before: setup WNS 14.9 ps at SS (margin 10), hold WNS -1.0 ps at FF (margin 10), 0 slew and 0 capacitance violations
   eco: repaired on estimates: setup WNS 14.9 ps at SS, hold WNS 7.6 ps at FF, 0 slew and 0 capacitance violations
   eco: changed: 0 cells resized, 37 added, 74 nets rerouted (0 had wires)
   eco: attempt 1: beat_data\[227\]$_DFF_P_/SI has no access point, _04925_ routed again
   eco: attempt 2: u_crc.running\[19\]$_DFF_P_/SI has no access point, _04493_ routed again
   eco: detailed route: 814 violations left

The 814 are the router's own markers; sign-off's routing and DRC checks
find none.

Its ``signoff run`` (in ``make signoff``, beside the top's build)::

   PASS  clocks       10 of 10 items passed, 665 s
   PASS  ir           2 of 2 items passed, 706 s
   PASS  drc          3 of 3 items passed, 850 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=3554.8 wire_length_um=1.6033e+05 power_mw=27.168 period_ns=0.909 setup_slack_ns=0.014691 hold_slack_ns=0.007578 ...
   SIGNOFF PASS rrb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The register clock slew at TT is 58.9 ps against 60 ps
(``corrected_data[208]``), the port-register skew 38.1 ps against
45.45 ps at SS, and the static drop 0.42% on VSS (0.26% on VDD).

Top
---

The top's stages took 78.8 minutes: route 36.5 and ECO 27.1 on eight
threads, the rest 15.2. The ECO ran on the partition's budget views, as
the repair stages do, and made the same repair as in r38::

   eco: before: setup WNS 5.6 ps at SS (margin 10), hold WNS -3.8 ps at FF (margin 10), 1 slew and 0 capacitance violations
   eco: repaired on estimates: setup WNS 5.5 ps at SS, hold WNS -3.8 ps at FF, 0 slew and 0 capacitance violations
   eco: changed: 1 cells resized, 17 added, 35 nets rerouted (18 had wires)
   eco: detailed route: 0 violations left
   final: setup WNS 22.9 ps, TNS 0.0 ps at SS
   final: hold WNS 30.3 ps at SS, 10.8 ps at FF
   final: partition clk pins at 190.5 to 193.9 ps, spread 3.4 ps

The hold figure that the ECO leaves is ``dp5_ready`` at FF on the budget
view, 3.8 ps short there, which the partition's timing models and the flat
timing read with 68.8 ps of hold (``runs/r38_clean_signoff.rst``, section
Top, traces it).

The top's ``signoff run`` in ``make signoff`` (52 minutes, DRC 3,118 s),
judged against the figures that ``runs/signoff.csv`` holds::

   PASS  ir           2 of 2 items passed, 612 s
   PASS  drc          3 of 3 items passed, 3118 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=10854 cell_area_um2=1667.4 wire_length_um=2.7901e+05 power_mw=223.21 period_ns=0.909 setup_slack_ns=0.022947 hold_slack_ns=0.010786 ...
   SIGNOFF PASS etrog_rrb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Static drop 0.94% on VDD (at ``htree_rep_2``) and 0.90% on VSS, with the
bumps over the L as sources; power 223.2 mW on the sustained workload.

The slowest partition input, read in a session on the top's ``final.odb``
and ``final.spef`` at SS with the partition's models, is
``u_port3/cf_inject[0]`` at 62.7 ps against the models' 80 ps limit;
``scan_en``, whose limit is 320 ps, reaches 232.6 ps at ``u_port2``.

Flat timing and own checks
--------------------------

The own checks passed with no FAIL in the four flat sessions and the cell
shares. Every boundary group of every placement with a budget is within it
(272 items; the 16 ``scan_en`` groups are untimed, as before). The
smallest margin is the die-port setup of ``u_port4`` at SS, +5.6 ps, then
``u_port2`` (+6.7 ps)::

   PASS setup func SS: worst slack 21.1 ps at u_port1/ar_beats_next[4]$_SDFF_PN0_/D
   PASS hold func FF: worst slack 0.8 ps at link_init$_SDFF_PN0_/D
   PASS insertion delay func SS: 554.3 ps at u_port4/u_ring.u_desc.entry[2]$_DFF_P_/CLK, target under 595 ps
   PASS flat skew func SS: 67.6 ps, from 486.7 ps at u_port5/push_data[86]$_DFF_P_/CLK to 554.3 ps, target under 100 ps
   PASS flat skew func FF: 52.8 ps, from 295.9 ps at u_port5/push_data[86]$_DFF_P_/CLK to 348.7 ps, target under 100 ps
   PASS tap spread func SS: 3.4 ps over 9 taps, 190.6 to 194.0 ps, target within 20 ps
   PASS tap spread func FF: 2.8 ps over 9 taps, 122.8 to 125.6 ps, target within 20 ps
   PASS rrb_port hold buffers: 6.30% of cell area, 3070 buffers (421 ahead of SRAM inputs) of 223.8 um2 in 3554.8 um2, target under 10%
   PASS rrb_port SLVT cells: 1.81% of cells, 372 of 20534, target at most 25%
   PASS etrog_rrb hold buffers: 2.05% of cell area, 470 buffers (0 ahead of SRAM inputs) of 34.3 um2 in 1667.4 um2, target under 10%
   PASS etrog_rrb SLVT cells: 3.88% of cells, 488 of 12577, target at most 25%

The flat hold figure is the acknowledge input ``ak_valid`` into
``link_init`` at FF, +0.8 ps: it passes with a thin margin.

Both scan shift simulations passed (four partition chains of 1,292 flops;
five top chains of 10,729 and 70 flops), as did the four-state reset
simulation (3,200 samples of 15 control outputs and ``lk_data``, none
unknown) and both floorplan checks (12 rules at the partition, 15 at the
top, none failed).

``make signoff`` ended after 283 minutes with every step passed::

   step                 result   minutes
   rrb_port-build       pass     152
   rrb_port-signoff     pass     16
   etrog_rrb-build      pass     78
   etrog_rrb-signoff    pass     52
   own-checks           pass     19
   scan-sim-port        pass     1
   scan-sim-top         pass     6
   xprop                pass     4
   floorplan-port       pass     0
   floorplan-top        pass     0
   make signoff: every step passed

Hand-off and pictures
---------------------

After ``make signoff``, ``make handoff`` ran in the same clone on this run's
databases, rebuilding no layout stage, and passed every check in 12.5
minutes. ``MANIFEST.txt`` names commit e5e6336 and a clean tree, and
``sha256sum -c`` on it passed for its 57 files::

   abstract_check: PASS build/handoff/etrog_rrb/etrog_rrb.lef, 458.568 x 380.430 um, notch blocked on 10 routing layers, 750 signal pins, 71 bumps
   views_check: PASS 3 models against 720 timed ports of 752
   handoff_sdc: PASS rrb_port, modes func shift at corners SS TT FF
   handoff_sdc: PASS etrog_rrb, modes func shift at corners SS TT FF

Each of the twelve SDC files read back to its original within 0.0000 ps,
with equal endpoint counts.

``make rrb_port-image etrog_rrb-image`` on this run's databases drew the
routed pictures in ``doc/images`` equal to the committed ones pixel for
pixel (ImageMagick ``compare -metric AE`` gave 0 for each).

Release runs
------------

``signoff run --release`` ran on this run's databases from the same clone,
brought to 774d92c (whose commits after e5e6336 change only the README and
the run records), each with a ``--out`` of its own and four jobs. The
partition's passed::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rrb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

So did the top's, in 100 minutes, its DRC deck running on 359 of the die's
1,794 windows in 5,998 s::

   PASS  drc          3 of 3 items passed, 5998 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS etrog_rrb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

CI ran by hand at 774d92c beside these runs, from a fresh clone with an
empty ``HOME``: 11 steps passed in 25 minutes.

Not checked
-----------

The GDS files were compared with r38's record by record, not as layouts.
The integration guide and the budget tables of ``doc/budgets.rst`` were not
read again against this run; they give the figures of r34 and r36. The
thin flat hold margin at ``ak_valid`` and the ECO's DRT-1231 reroutes
stand as open items.
