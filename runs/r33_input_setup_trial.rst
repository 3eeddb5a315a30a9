r33: input setup budgets at the top, hold on the model (trial)
==============================================================

r32 with the input holds left on the model: the top's repair stages assign
each partition input's setup at SS at its budget, less the clock's
late-early spread at the instance's ``clk`` pin, and never below the
model's (``runs/patches/r33_input_setup_budgets.patch``, on 5f3ac5f). The top
was built from r27's ``10_cts.odb`` on r27's partition in a trial folder,
clock-tree repair on four threads, routing and ECO on eight (07:15 to
08:17), and the functional-mode flat sessions of the own checks ran on it
(the shift sessions had not ended when this was written). No ``signoff
run`` was made on this top.

- Top's final report: setup +38.6 ps at SS, hold +9.9 ps at FF.
- The ECO added 20 buffers and rerouted 38 nets (78 and 154 in r32).
- Flat timing at SS: one FAIL, the replay input of ``u_port5``
  (``rp_seq[2]``), 88.6 ps over its budget with 24.0 ps of flat slack, as in
  r32. The configuration inputs of ``u_port5`` leave the top +41.6 ps and
  the status pulses +38.1 ps, and the lowest die-port margin is +14.6 ps
  (``u_port5``); the die-port misses of r32 are gone. FF: no FAIL.

The one miss is the ECO's input-slew buffer beside ``u_port5/rp_seq[2]``
again (68 ps against its trigger), whose input net arrives at 114 ps of slew
and makes the buffer take 89 ps. The ECO's setup repair read +0.5 ps on its
estimates after inserting it, so the path was judged on estimated wires that
the routed net does not match. Setup-only input budgets are the candidate
for the flow once that repair is fixed; not adopted yet.
