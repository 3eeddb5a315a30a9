r4: rrb_port routed, first whole sign-off run
=============================================

The partition at ``WBUF_DEPTH`` 8 was taken through the clock tree, timing
repair at SS and FF, global and detailed routing, fill and GDS by the flow at
35f1bb5, and then judged by a whole ``signoff run signoff/rrb_port.toml``.
The clock tree starts at one root buffer beside the ``clk`` pin, and the
SRAM clock pins hang on the register tree.

::

   rrb_port cts: register clock arrival 289.8 to 357.1 ps, mean 316.9 ps, at SS
   rrb_port detail_route: 0 violations left
   SIGNOFF FAIL rrb_port (not signed off): 25 passed; failed: clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS
     - +9.7 ps
   * - hold slack, FF
     - +0.8 ps
   * - clock latency, SS / skew
     - 304 ps / 66 ps
   * - static IR drop
     - 0.89% (limit 1%)
   * - power, sustained workload
     - 26.7 mW, of which the SRAMs 22.3 mW (estimate)
   * - placed cells / utilization
     - 19,201 / 57.6%
   * - router violations / DRC markers judged
     - 0 / 0
   * - coverage lines / branches
     - 100% / 100%
   * - mutants all / control
     - 90% / 95%

Two checks failed. ``electrical`` found 5,219 pins over the slew limit,
worst the SE pins of the scan flops at 170 ns. A slew of that size means that
``scan_en`` reaches the scan flops without a buffer tree. A likely cause,
not yet confirmed, is that the functional constraints hold ``scan_en`` at 0,
so the flow's design repair never sees its slew. ``clocks`` found 33 clock pins over the 60 ps slew
limit at TT (worst 117 ps), on leaves behind a clock gate. ``record`` fails
until the first whole run that is kept is recorded in ``runs/signoff.csv``.
A rerun of the flow that addresses both was not finished when this record
was written.
