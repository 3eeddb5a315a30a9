r35: the top's ECO with wire estimates and input setup budgets (trial)
=====================================================================

The top of 1f5aaec on r27's partition, in a trial folder outside the build,
while the clean run r34 started at the same commit. The partition's
databases and models are r27's, which the partition flow of this commit
gives again byte for byte up to the clock-tree repair in r34 (the later
stages had not ended when this was written). The top's stages up to the
clock tree are r27's. Its clock-tree repair, run again at 5b4d9be, gave
r33's ``11_cts_repair.odb`` byte for byte, and its routing script is r33's,
so r33's routed database and extraction were copied in and not routed
again. Only the ECO, the final report and the GDS ran at 1f5aaec (ECO on
eight threads, 09:41 to 10:12, beside the clean run's partition), then ``make own-checks`` (10:16 to 10:45)
and ``signoff run --only timing`` in its own folder.

What changed in the ECO
-----------------------

In r33 the ECO's design repair ran on nets without wire estimates: with only
the extraction loaded, each net that it made or changed was timed on a
wire-load model with no wire (EST-0027). It drove the 65 um replay net into
``u_port5/rp_seq[2]`` from a BUFx2 that it took for a 1.5 fF load, and the
input-slew step then added a BUFx4 beside the pin. After routing, the replay
input of ``u_port5`` missed its budget by 88.6 ps in flat timing, where the
ECO had read +0.5 ps.

- 5b4d9be: ``eco_round -extraction`` estimates every wire from the placement
  once the fill is out, and reads the extraction over the estimates, so
  that only the nets that a repair changes are estimated. A repair that
  reports EST-0027 stops the round, the slacks must not move when the
  extraction is read again, and setup repair follows a design repair that
  takes setup below the margin.
- A first ECO at 5b4d9be in this folder showed a second fault: the
  input-slew step read the pin slews from before the design repair. The
  repair had chosen a BUFx6f for the replay net and brought the pin to
  51.3 ps, but the step read 68.0 ps and added its buffer, and setup on
  estimates fell to -31.9 ps until setup repair swapped two cells. Two probe
  sessions of the round, stopped before detailed placement, gave the buffer
  with the old script and none with the timing updated first (1f5aaec). The
  first ECO was stopped during its detailed route, and the clean run that
  had started at 5b4d9be was stopped and started again at 1f5aaec as r34.

Results
-------

The ECO at 1f5aaec read setup +10.4 ps and hold +3.2 ps at FF before, made
11 design-repair buffers and 8 hold buffers (no input-slew buffer, no
resized cell), rerouted 37 nets, and its detailed route left no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - r31 (clean, 67aab9e)
     - r33 (trial)
     - r35 (trial)
   * - top's final report: setup at SS / hold at FF
     - +17.1 / +9.9 ps
     - +38.6 / +9.9 ps
     - +38.6 / +9.9 ps
   * - ``signoff run --only timing``: setup / hold figure
     - +17.1 / +9.9 ps
     - not run
     - +38.6 / +9.9 ps (8 passed)
   * - own checks, FAIL items
     - 2 (``cf`` setup, ``u_port5``, func and shift SS)
     - 1 (``rp`` setup, ``u_port5``, func SS; shift not ended)
     - 0 in all four sessions and in the cell shares
   * - worst budget margin at SS: ``rp`` / ``cf`` / ``st`` / ``fb`` / ``ar`` / ``dp``
     - within / -13.5 / +55.9 / within / within / within
     - -88.6 / +41.6 / +38.1 / within / within / +14.6
     - +19.3 / +41.6 / +38.0 / +26.1 / +52.5 / +16.3 (all ``u_port5``)
   * - worst budget margin at FF: ``dp`` / ``st`` / ``ar`` / ``scan``
     - within
     - within
     - +7.3 (``u_port1``) / +18.2 / +19.0 / +19.1
   * - flat setup / hold, flat skew at SS / FF
     - +17.1 / +9.7 ps, 73.6 / 57.8 ps
     - not all run
     - +19.4 / +9.7 ps, 74.6 / 60.1 ps
   * - SLVT cells at the top
     - 0.67%
     - not read
     - 3.67% (450 of 12,274 cells)

Every boundary group of every placement is within its budget in both modes
and both corners. The top's setup figure is 21.5 ps above r31's recorded
+17.1 ps, more than the 2% of the cycle (18.2 ps) that the ``record`` check
allows, so a ``signoff run`` of a top built so fails ``record`` against
r31's figures until a clean run's figures are recorded. Its worst top path
is the arbiter's credit compare into the grant registers in both runs
(``u_arbiter.credit_count[3]`` to ``ar_grant[6]``, +38.6 ps here, from
``credit_count[0]`` at +17.1 ps in r31); the input budgets changed what the
route stage repaired, and with it this path.
