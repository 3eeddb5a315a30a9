r32: input budgets at the top's repair stages (trial, not adopted)
==================================================================

r30 and r31 showed that the budget views of af58f83, which leave every
partition input on the model, let the top take more than the input budgets
give it. This trial added ``flow/etrog_rrb/input_budgets.tcl``: in each
repair stage, once its parasitics are set, every input pin of each
partition instance gets its setup at SS and its hold at FF assigned
(``set_assigned_check``) at the value that its budget implies, less the
late-early spread of the clock at that instance's ``clk`` pin in the
session, and never below the model's own value. On r27's databases this
read within -10 to +2 ps of the flat check for the replay, configuration and
reset inputs, where the model read 60 to 250 ps optimistic. The change is
``runs/patches/r32_input_budgets.patch``. It is not part of the flow.

The top was built from r27's ``10_cts.odb`` on r27's partition in a trial
folder, with the clock-tree repair on four threads and routing and the ECO
on eight (04:36 to 05:56), and the own checks ran on it. No ``signoff run``
was made on this top.

.. list-table::
   :header-rows: 1

   * - Figure
     - r30 (outputs only)
     - r32 (outputs and inputs)
   * - top's final report: setup at SS / hold at FF
     - +36.1 / +10.3 ps
     - +38.6 / +9.9 ps
   * - flat setup at SS / hold at FF, flat skew at SS
     - +12.1 / +9.7 ps, 75.0 ps
     - +19.4 / +9.7 ps, 74.6 ps
   * - ECO: setup / hold before, buffers added, nets rerouted
     - +8.8 / +4.2 ps, 10, 20
     - +10.4 / +3.2 ps and one input over the slew margin, 78, 154
   * - ``u_port5``: status pulses, configuration, replay (setup margin at SS)
     - +33.8, **-0.3**, +17.0 ps
     - +38.6, +43.7, **-88.8 ps**
   * - die-port inputs, lowest setup margin at SS
     - +11.8 ps (``u_port5``)
     - **-6.8** (``u_port1``) and **-7.0 ps** (``u_port7``)

What went wrong, as read from the reports:

- The ECO's input-slew repair put a ``BUFx4_ASAP7_75t_R`` beside
  ``u_port5/rp_seq[2]`` (68 ps against its trigger), where the net arrived at
  114 ps of slew through a chain of placement buffers. The buffer takes 89 ps
  at SS, and the path to the pin arrives at 1,099 ps, 89 ps after the budget
  allows, while the flat path keeps 23.6 ps of slack. The ECO's own setup
  repair reported +0.5 ps after it, so the assigned checks did not hold the
  new path in that session; why was not found. This is the first build in
  which that repair had anything to do.
- The assigned holds at FF made the ECO's hold repair work on the die-port
  inputs, whose budgets the flat check reads 4 ps stricter there: 78 buffers
  went in, and the die-port inputs of ``u_port1`` and ``u_port7`` then missed
  their setup budgets by 7 ps.

Not adopted. What it points to for the next attempt: assign the setup of
the inputs only, and keep hold on the model, which the flat hold budgets
met in r27, r30 and r31; and find why the ECO's input-slew buffer escaped
the setup check, before it runs in a build again.
