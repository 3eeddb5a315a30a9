r30: the top on budget views (trial)
====================================

The top's repair stages of af58f83 read the partition's budget views
(``doc/budgets.rst``, section Budget views for the top's repair). This
trial built the top from r27's ``10_cts.odb`` on r27's partition, whose
databases and models the flow of af58f83 gives again byte for byte, with
the clock-tree repair, routing, ECO and final stages of af58f83 on four
threads, in a trial folder outside the build (01:45 to 03:55, 130 minutes:
routing 81, ECO 43). The own checks (``make own-checks``) then ran on it.
No ``signoff run`` was made on this top.

.. list-table::
   :header-rows: 1

   * - Figure
     - r27 (models)
     - r30 (budget views)
   * - top's final report: setup at SS / hold at FF
     - +26.0 / +10.1 ps
     - +36.1 / +10.3 ps
   * - flat setup at SS / hold at FF
     - +19.4 / +9.7 ps
     - +12.1 / +9.7 ps
   * - flat skew at SS / FF
     - 96.1 / 64.0 ps
     - 75.0 / 60.4 ps
   * - status pulses of ``u_port5``, top's margin to the budget at SS
     - **-3.9 ps**
     - +33.8 ps
   * - configuration inputs of ``u_port5``, top's margin at SS
     - +20.9 ps
     - **-0.3 ps** (``cf_inject[4]``)
   * - lowest other margins, SS / FF
     - +6.4 (``fb``, ``u_port5``) / +8.3 ps
     - +11.8 (``dp``, ``u_port5``) / +8.0 ps (``dp``, ``u_port5``)
   * - top's cells, hold-buffer area, SLVT
     - 12,188, 0.85%, 0.61%
     - 12,264, 1.17%, 0.66%

The output groups now hold their budgets with margin in every placement.
The flat timing failed one item in each functional and shift session at SS:
the path from the top's ``u_regs.inject_bits[5]`` to ``cf_inject[4]`` of
``u_port5`` took 0.3 ps more than its 510 ps budget, while the flat path kept
25.6 ps of slack. Inputs keep the model in the budget views, and the model
asks for ``cf_inject[4]`` by 77 ps later than the budget does, so the top's
repair never looked at the path; the new placement of the top's repairs
lengthened it by 21 ps. So inputs need their budgets at the top too: r32
assigns each partition input's setup and hold at its budget in the top's
repair stages (``flow/etrog_rrb/input_budgets.tcl``).
