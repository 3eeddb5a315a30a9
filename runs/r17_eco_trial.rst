r17: the ECO stage inserting hold buffers on a routed partition
================================================================

The ECO stage that both levels share (``flow/common/eco.tcl``, loaded by
``flow/rrb_port/eco.tcl`` and ``flow/etrog_rrb/eco.tcl``) was tried on the
routed partition of r9 (``detail_route.odb`` at 900cd77) in the trial folder
``build/eco_trial_port``, outside the signed-off build. The hold margin was
raised from the stage's 5 ps to 15 ps, so that 277 endpoints at FF (SRAM
inputs, scan inputs and ``beat_data`` flops) missed it:

::

   eco: before: setup WNS 11.3 ps at SS (margin 10), hold WNS 8.9 ps at FF (margin 15), 0 slew and 0 capacitance violations
   [INFO RSZ-0032] Inserted 283 hold buffers.
   eco: repaired on estimates: setup WNS 11.3 ps at SS, hold WNS 15.0 ps at FF, 0 slew and 0 capacitance violations
   eco: changed: 0 cells resized, 283 added, 555 nets rerouted (0 had wires)
   eco: attempt 1: u_hold.held_data\[167\]$_SDFF_PP0_/SI has no access point, _00532_ routed again

The 283 cells are ``BUFx2_ASAP7_75t_R``. The detailed placer moved only them
(every other cell was locked, largest move 2.4 um). The first detailed route
stopped on DRT-1231 at a scan input whose net the round had not touched. The
stage destroyed that net's wires and routed again, and the second pass
finished. The commands were::

   ECO_DB=.../detail_route.odb ECO_SPEF=.../detail_route.spef openroad -exit flow/common/extract.tcl
   PORT_BUILD=build/eco_trial_port ECO_HOLD_MARGIN=15 ECO_SETUP_MARGIN=10 openroad -threads 6 -exit flow/rrb_port/eco.tcl
   PORT_BUILD=build/eco_trial_port openroad -exit flow/rrb_port/final.tcl; ... flow/rrb_port/gds.tcl

Result
------

``signoff run --only routing,drc,timing -D port_dir=build/eco_trial_port``
passed routing (6 of 6, no open or short) and drc (3 of 3) at 26bdcf8. The
partition budgets changed at fc2b65b, after the trial's database was built,
so its timing was judged at a138684, whose constraints the database was
built for: every timing check passed (8 of 8 groups).

.. list-table::
   :header-rows: 1

   * - Figure
     - r9, routed
     - r17, after the ECO
   * - setup at SS (signoff)
     - +11.3 ps
     - +11.7 ps
   * - hold at FF (signoff)
     - +8.9 ps
     - +14.6 ps
   * - cells added / resized
     - -
     - 283 / 0
   * - nets rerouted by the round
     - -
     - 556
   * - other nets whose routed length changed
     - -
     - 193 of 20,772

``scripts/eco_wires.tcl`` compares each net's routed length before and after
the round. The router kept 20,579 of the 20,772 nets that the round did not
touch at the same length, and moved 193 neighbours to make room. Every wire
is written back by the router, so the comparison is by length, not by shape.

What the router reports
-----------------------

The router's own report of the second pass lists 446 markers: 392 spacing
markers between the rails and root clock nets, which carry the tree's
double-spacing rule, 31 shorts, 22 LEF markers and one cut short. Sign-off's
routing check holds nets with a non-default rule to the LEF's spacing, and
finds no short or open, and the kit's deck finds nothing. The router's own
check (``drt::check_drc``) on the signed-off database of r9, which its
router had left with no marker, already lists 304, so its report on a
database that it did not route alone is not used as a judge.

A first trial placed the fill before the detailed route and left 372
markers of the same kinds. Fill now follows the route, as in both levels'
own flows, but the second trial shows that the fill did not cause them.

Earlier ECO failures
--------------------

The 468 ``checkConnectivity break`` errors of run r11 and the 2,478 of an
earlier partition repair (``route_repair``) came from sessions that
extracted parasitics and then routed again in the same session. Extraction
drops the router's patches from the database in memory, so nets that the
round never touched no longer connected their pins (for example ``_00009_``
at ``_21952_/A``). The stage now extracts in a session of its own and times
the round on that SPEF.

Not checked
-----------

The trial was not carried to the top, and its GDS was not merged into a top.
The second detailed-route pass ran in the session where the first had
stopped, and the run does not show whether a fresh session would leave fewer
router markers. Each pass took about 30 minutes on six threads while other
runs shared the machine.
