r37: the ECO's input-slew step with a limit of 70 ps (trial)
===========================================================

The top's ECO of 1f5aaec, run again on r34's routed top in a trial folder
with the input-slew limit lowered from 80 to 70 ps
(``runs/patches/r37_eco_input_slew_70.patch``), so that the step, which had
added no buffer since 1f5aaec, had pins to buffer. The step buffers an
input whose slew after the design repair exceeds the limit less the 20%
slew margin, here 56 ps. The folder held the databases of the trial r35,
which equal r34's up to ``final.odb``, on r27's partition. The ECO ran on
four threads beside the clean run r36 (16:54 to 17:35), then the final
stage, ``make own-checks`` and ``signoff run --only routing,timing`` in its
own folder. The trial is not part of any signed-off build.

Results
-------

The ECO read setup +10.4 ps and hold +3.2 ps at FF before, as in r34. It
added 17 input buffers (BUFx4), 11 design-repair and 8 hold buffers,
resized 3 flops, rerouted 84 nets, and its detailed route left no
violation::

   buffer eco_input_1 beside u_port0/cf_inject[1], 56.6 ps against 70 ps
   ...
   buffer eco_input_17 beside u_port7/cf_inject[1], 63.6 ps against 70 ps
   after design repair: setup WNS -16.7 ps at SS
   setup repaired as well, since the design repair took it below its margin
   repaired on estimates: setup WNS 10.4 ps at SS, hold WNS 7.4 ps at FF, 0 slew and 0 capacitance violations
   changed: 3 cells resized, 36 added, 84 nets rerouted (48 had wires)
   detailed route: 0 violations left

A session on each final database and extraction read the slew at SS of
every partition input but ``clk`` and ``scan_en`` (608 pins):

.. list-table::
   :header-rows: 1

   * - Figure
     - r34 (limit 80 ps)
     - r37 (limit 70 ps)
   * - inputs over 56 ps
     - 17
     - 2
   * - slowest input
     - 70.2 ps, ``u_port5/rp_seq[2]``
     - 70.0 ps, ``u_port5/rp_seq[2]``
   * - the 17 buffered inputs
     - 40.8 to 63.6 ps
     - 15.7 to 16.9 ps
   * - top's final report, setup at SS / hold at FF
     - +38.6 / +9.9 ps
     - +38.5 / +9.9 ps
   * - flat setup at SS / hold at FF
     - +19.4 / +9.7 ps
     - +19.4 / +9.7 ps
   * - smallest budget margins: ``dp`` setup, ``rp`` setup, ``dp`` hold
     - +16.3, +19.3 (``u_port5``), +7.3 ps (``u_port1``)
     - +16.2, +19.9 (``u_port5``), +7.1 ps (``u_port1``)
   * - top cells, SLVT share
     - 12,274, 3.67%
     - 12,291, 3.69%

``make own-checks`` gave 0 FAIL in the four flat sessions and the cell
shares, and ``signoff run --only routing,timing`` passed its nine checks
(``routing`` 6 of 6, ``slack`` 30 of 30).

What it shows
-------------

The step works on a routed top. Each buffer went beside its pin, the new
nets routed clean, and the pins it buffered read 16 ps after routing. For
16 of the 17 inputs that it buffered, the slew that the step read agrees
with r34's final extraction within 1.0 ps.

Two inputs read differently in the step and after routing.
``u_port5/scan_in[1]`` read 60.5 ps in the step and got a buffer, but reads
40.8 ps in r34's final database without one. ``u_port5/rp_seq[2]`` read at
most 56 ps in the step (51.3 ps in a probe session of r35) and got none,
but reads 70.0 ps after routing. The step times the nets that the design
repair changes on placement estimates, and the replay net into
``u_port5/rp_seq[2]`` is one of them (r35). Whether the net into
``u_port5/scan_in[1]`` is one too was not traced. So on such a net the
step's figure can be about 20 ps off in either direction. With the flow's
limit of 80 ps, the step acts above 64 ps, and the slowest input of the last two
builds, 70.2 ps, stays under the model's 80 ps. Nothing in the flow holds
that margin, which stays listed in the README.
