Etrog-RRB integration guide
===========================

Etrog-RRB (``etrog_rrb``) is the read direction of the bridge die. It is one
hardened L-shaped block that contains eight placements of the port partition
``rrb_port`` and the top's own logic in a spine between them. You place it on
the bridge die beside the write path's block, with the host-link SerDes PHY in
its notch and the NAND die-port PHYs along its far edges.

The figures come from run r34 (commit 1f5aaec), which built both levels with
``make signoff`` from a fresh clone, and each is named with its run. Run r36
(commit 07a1d6d, the same flow) built both levels again from a fresh clone
to the same databases byte for byte, and every step of its ``make signoff``
passed, so each r34 figure holds for r36 as well.
Timing, power and IR drop rest on typical-only SRAM views, so they are
estimates (see `Memory models`_).

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Setup, SS
     - Hold, FF
   * - ``rrb_port``
     - r34, r36
     - SIGNOFF PASS, 29 checks
     - +10.1 ps
     - +7.0 ps
   * - ``etrog_rrb``
     - r34, r36
     - SIGNOFF PASS, 30 checks
     - +38.6 ps
     - +9.9 ps
   * - both levels, flat, func
     - r34, r36
     - own checks pass
     - +19.4 ps
     - +9.7 ps

Flat timing of run r34 meets every slack and clock target in both modes.
Every boundary group of every placement is within its budget in both modes at
SS and FF. The smallest margin is that of the die-port inputs of ``u_port1``,
whose hold at FF leaves the top 7.3 ps of its budget.

In r36 both levels gave SIGNOFF PASS within ``make signoff``, with the
``record`` check against the figures recorded from r34, and again in
``--release`` runs against the same figures (29 checks for the partition,
30 for the top). In r34 the top had failed only ``record``, because its
setup figure had moved 21.5 ps from the one recorded before the top's
repair stages met the partition inputs' setup budgets.

Outline
-------

The block is a rectangle with its upper-right corner left out for the
host-link PHY. All coordinates below are in the block's R0 frame, with the
origin at the lower-left corner of the bounding box.

.. list-table::
   :header-rows: 1

   * - Item
     - Value (um)
   * - Bounding box
     - 458.568 x 380.43
   * - Notch, to the upper-right corner
     - 299.268 x 175.23 (30% of the box)
   * - Notch inner corner
     - (159.3, 205.2)
   * - Lower leg
     - x = 0 to 458.568, y = 0 to 205.2
   * - Upper leg
     - x = 0 to 159.3, y = 205.2 to 380.43
   * - ``rrb_port``
     - 68.04 x 170.1, six in R0 along the bottom, two in MX above the left end

The partition places and the derivation of each size are in *Etrog-RRB
top-level floorplan*, sections Outline and Partition places.

Placing the block
~~~~~~~~~~~~~~~~~

The host-link PHY goes in the notch. It meets the block on the notch's two
inner edges, where the link output, the acknowledge input and the clock root
are. The NAND die-port PHYs go along the bottom edge (ports 0 to 5) and along
the top edge of the upper leg (ports 6 and 7). Each ``dpN_*`` pin lies at the
x of the partition pin that it feeds, so a port's pins form one group under or
over its partition.

The right edge carries no pins, and the left edge carries only the APB,
reset, scan and ``pclk`` pins, between y = 178.956 and 201.516 um in the
spine. Either edge can abut the write path's block.

You can mirror the block, but you cannot turn it by 90 degrees, because ASAP7
rows cannot be turned. The signal pins lie on tracks of their layers, so place
the block at an origin that keeps its M4, M5 and M7 tracks on yours.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Placement
   * - ``dp0_*`` to ``dp5_*``
     - bottom, y = 0
     - M5
     - under ``u_port0`` to ``u_port5``, 45 pins each
   * - ``dp6_*``, ``dp7_*``
     - top of the upper leg, y = 380.43
     - M5
     - over ``u_port6`` and ``u_port7``, 45 pins each
   * - ``lk_valid``, ``lk_first``, ``lk_last``, ``lk_poison``, ``lk_init``,
       ``lk_data[0]`` to ``lk_data[255]``
     - notch, horizontal edge, y = 205.2
     - M5
     - 261 pins in that order from x = 160.332 eastwards, four tracks apart
   * - ``ak_valid``, ``ak_data[0]`` to ``ak_data[31]``
     - notch, vertical edge, x = 159.3
     - M4
     - 33 pins in that order from y = 206.22 upwards, four tracks apart
   * - ``clk``
     - notch inner corner
     - M7
     - (159.76, 205.2)
   * - ``scan_en``, ``scan_in``, ``scan_out``, ``core_rst_n``, ``presetn``,
       ``pclk``, APB
     - left, x = 0
     - M4
     - 95 pins in that order from y = 178.956 to 201.516, five tracks apart
   * - none
     - right, x = 458.568
     -
     -

The pins are 0.234 um deep. Those on the notch edges lie just outside the
notch and reach into the L. The centre of each pin is in the pin list
of the hand-off (`Hand-off files`_).

Keep-outs and layers
~~~~~~~~~~~~~~~~~~~~

The block holds nothing in the notch. Its database blocks the notch for
placement and obstructs it on every routing and cut layer from M1 to Pad, and
no row, tap cell or supply strap enters it, so the whole notch is free for the
PHY. Inside the block, rows and straps stop two rows (0.54 um) short of each
edge that carries pins.

Over the L the block leaves no metal layer free. Plan no chip-level signal
routes across it.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use over the L
   * - M1 to M6
     - signals of the partitions and the top, rails on M1 and M2, supply
       straps over the top's rows on M5 (5.4 um pitch) and M6 (10.8 um pitch)
   * - M7
     - signals of the top, vertical branches of the H-tree, supply straps over
       the whole L (10.8 um pitch) that reach the partitions' M6 supply pins
   * - M8, M9
     - supply only, 1.6 um straps at 10.8 um over the whole L, the M9 straps
       being the block's supply pins

Clock
-----

The host-link PHY supplies ``clk`` at the notch's inner corner, which is the
root of the block's tree. From there a scripted H-tree
(``flow/etrog_rrb/htree.tcl``) runs a trunk into the spine to a balance point, and equal branches
of wire and ``BUFx12f`` stages run from it to one tap at each partition's
``clk`` pin. Group A (``u_port0``, ``u_port1``, ``u_port6``, ``u_port7``) is an
H across the spine, and group B (``u_port2`` to ``u_port5``) is a binary tree
along it. Each stage drives matched loads, padded by spare buffers. Horizontal
branches run on M6 in the spine and vertical ones on M7, at the layers' own
width with double spacing.

A ninth tap clocks the top's registers. It hangs from the root through a
replica of the path to ``u_port0``'s tap, with the same buffers, the same wire
between stages and the same loads, so its arrival follows the partition taps
at every corner. Inside each partition the ``clk`` pin drives one root buffer
beside the pin, and the partition's tree is built from it. The top's registers
are balanced to the partitions' internal insertion delay.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Run
   * - mean arrival at the top's registers (top clock latency), SS
     -
     - 463 ps
     - r34
   * - skew at the top's registers, SS
     -
     - 43 ps
     - r34
   * - arrival at the eight partition ``clk`` pins, extracted
     -
     - 188.7 to 194.3 ps
     - r34
   * - spread of the nine taps, SS / FF
     - within 20 ps
     - 5.6 ps / 5.1 ps
     - r34
   * - insertion delay, flat, SS
     - under 595 ps
     - 558.0 ps
     - r34
   * - flat skew, SS / FF
     - under 100 ps
     - 74.6 ps / 60.1 ps
     - r34
   * - worst clock slew at the top's registers
     -
     - 31.8 ps
     - r34
   * - partition clock latency / skew, SS
     -
     - 307 ps / 63 ps
     - r34
   * - partition register clock slew, TT
     - 60 ps
     - 44.0 ps
     - r34

Phase at the PHYs
~~~~~~~~~~~~~~~~~

The port budgets count from the mean arrival of the clock at the block's
registers, not from the ``clk`` pin. Your PHYs must therefore clock their
interface registers at that phase. Measured without a driver on the pin, it
is 446.6 ps after the ``clk`` pin at SS, 341.3 ps at TT and 282.5 ps at FF
(run r34). The 463 ps in the table above includes the ``BUFx4`` driver that
the constraints put on the pin. A PHY that clocks at the root phase loses
the whole phase from its budget. Each self-contained SDC of the hand-off
takes the phase from the register clock pin of the block nearest the mean
clock arrival at the file's corner, so a timer places it correctly when you
time each corner with its own file.

.. list-table::
   :header-rows: 1

   * - Ports
     - Far side
     - Phase
     - Input delay, max
     - Output delay, max
   * - ``dpN_*``
     - NAND die-port PHY
     - mean ``clk`` arrival
     - 410 ps
     - 410 ps
   * - ``ak_*``
     - host-link PHY
     - mean ``clk`` arrival
     - 320 ps
     -
   * - ``lk_*``
     - host-link PHY
     - mean ``clk`` arrival
     -
     - 320 ps
   * - APB
     - APB master
     - mean ``pclk`` arrival
     - 5 ns
     - 5 ns
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - tester
     - mean ``clk`` arrival
     - 200 ps
     - 200 ps
   * - ``scan_in[4]``, ``scan_out[4]``
     - tester
     - mean ``pclk`` arrival
     - 2 ns
     - 2 ns

The minimum delays are 0 ps. The constraints drive each input with a
``BUFx4_ASAP7_75t_R`` and load each output with 4 fF, so a stronger load or a
weaker driver on your side must be timed again. ``clk`` runs at 909 ps (1.1
GHz) and ``pclk`` at 10 ns, asynchronous to it. Setup uncertainty is 25 ps and
hold uncertainty 8 ps on both.

Resets
------

The block has two active-low reset pins, one for each clock domain. Each is
asynchronous at the pin and passes a two-flop synchronizer in its own domain.
Behind the core synchronizer the top keeps one last reset stage for each
partition, placed beside that partition's inner edge, and one for the top's
logic. All other flops reset synchronously, because ASAP7 scan flops have no
asynchronous reset.

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Bound on the pin
     - Effect
   * - ``core_rst_n``
     - ``clk``
     - 909 ps to the first synchronizer stage, no hold check
     - clears the rings, descriptors, sequence numbers, credit, counters and
       registers, and raises ``lk_init``
   * - ``presetn``
     - ``pclk``
     - 10 ns to the first synchronizer stage, no hold check
     - returns the APB bridge to idle, while the core domain keeps its state

Both clocks must run while a reset is held, because the synchronizers sample
the pins and the flops behind them reset synchronously. Bring the block up in
this order:

1. Start ``clk`` and ``pclk``.
2. Hold ``core_rst_n`` and ``presetn`` low for at least four ``pclk`` periods
   (40 ns).
3. Release both. The core domain leaves reset within six ``clk`` cycles after
   ``core_rst_n`` rises. An APB access that starts in the first cycle after
   ``presetn`` rises waits with ``pready`` low and then completes normally.
   One that starts within four ``pclk`` cycles after the core reset ends may
   complete with ``pslverr`` and no effect.
4. The controller sends link-init words until it sees ``lk_init`` low,
   waiting one full round trip between copies. The first one acted on loads
   the link credit, and frames can flow. From then on the controller must
   answer each frame with an ACK or NAK within the bound that *Etrog-RRB
   interface*, section Acknowledge timeout, gives. A controller that answers
   later can see frames replayed by the acknowledge timeout.

During a core reset ``dpN_ready`` and ``lk_valid`` are low and acknowledge
words are lost. Either reset can be applied alone. *Etrog-RRB interface*,
section Resets, gives the full behaviour.

Scan
----

The flops of both levels are scan flops (``SDFH``), stitched into five
chains at the top. Chains 0 to 3 are on ``clk`` and chain 4, which holds the
APB-domain flops, is on ``pclk``. Each partition carries four chains, and top
chain i runs through chain i of each partition in neighbour order and then
through the top's core flops.

.. list-table::
   :header-rows: 1

   * - Chain
     - In, out
     - Clock
     - Order
     - Flops
     - At ``scan_out``
   * - 0 to 3
     - ``scan_in[i]``, ``scan_out[i]``
     - ``clk``
     - ``u_port6``, ``u_port0``, ``u_port1``, ``u_port7``, ``u_port2``,
       ``u_port3``, ``u_port4``, ``u_port5``, then the top's core flops from
       east to west
     - 10,729 each (r34)
     - inverted
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``pclk``
     - the top's APB-domain flops
     - 70 (r34)
     - true

``SDFH`` has a QN output only, so each flop inverts. A chain of an odd number
of flops returns the complement of what you shift in, and chain 4, with an
even number, returns it true.

To shift:

1. Set ``scan_en`` to 1. It selects the scan input of every flop, and it
   enables every clock gate in the partitions through the gate's test input.
   The block has no other test-mode pin.
2. Pulse ``clk`` and ``pclk`` at up to 100 MHz, the shift rate that the
   ``shift`` mode constrains. Drive ``scan_in`` and sample ``scan_out`` within
   the scan budgets of `Phase at the PHYs`_.
3. A bit reaches ``scan_out`` after 10,729 ``clk`` cycles on chains 0 to 3
   and after 70 ``pclk`` cycles on chain 4.
4. Return ``scan_en`` to 0 for functional operation, and tie it low in
   mission mode. The ``func`` mode times the block with ``scan_en`` at 0.

The shift simulation (``scripts/scan_shift_sim.py``) ran on the final
databases of both levels with both clocks pulsed together at 10 ns, both
resets and the other inputs held low, and passed all five chains (r34). No
capture cycle was simulated and no test patterns were generated.

Supply and bumps
----------------

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the M9
straps, which run with the M8 straps over the whole L at 10.8 um pitch. The
IR-drop figures assume that bumps feed those straps in this pattern:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Bumps
     - 71, 36 ``VDD`` and 35 ``VSS`` in a checkerboard
   * - Pitch
     - 43.2 um, four times the M8 and M9 strap pitch
   * - Pad
     - 20 um, each centred on a ``VDD`` and ``VSS`` strap pair
   * - Area
     - over the L only, no pad reaching the notch, rows centred on the box
       height

``scripts/bump_sources.py`` derives the pattern from the final DEF and
prints the feed points under each pad that the top's sign-off used. Run it on
the DEF of the hand-off (``python3 scripts/bump_sources.py
etrog_rrb/etrog_rrb.def``) to print them in the block's frame. If your bumps
are fewer or further apart, the drop must be analysed again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
   * - static drop, top, bumps over the L
     - 2%
     - 0.93%
     - r34
   * - static drop inside a partition, worst rail
     - 1%
     - 0.26%
     - r34
   * - power, all levels, sustained workload
     -
     - 223.9 mW
     - r34
   * - power of one partition, sustained workload
     -
     - 27.2 mW
     - r34

The two drops add, so the 3% per rail is shared as 1% in a partition and 2% at
the top. The drop analysis takes 1.5 mW for each 256x64 macro and 0.8 mW for
each 256x32 macro.

Memory models
-------------

The ring of each partition uses the SRAM views of the ASAP7 kit, five
macros in each partition and 40 in all.

.. list-table::
   :header-rows: 1

   * - Macro
     - Per partition
     - Size (um)
     - Holds
   * - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - payload lanes 0 to 3
   * - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.0
     - eight check bits for each lane

Their Liberty is a typical view only (clock to output 218 ps, setup and hold
50 ps), and the kit has no layout for them. In both GDS files they are empty
cells that keep their names, so you must replace them with the layout of your
memories before the chip is streamed out. Timing derates them by 10%, where
other cells take the 5% OCV:

.. list-table::
   :header-rows: 1

   * - Where
     - Derate on the macros
   * - partition constraints, ``func`` and ``shift``
     - 0.90 early, 1.10 late
   * - partition timing model (``rrb_port`` Liberty)
     - 0.95 early, 1.05 late, which with the top's 5% on the whole model
       gives 10%
   * - flat timing of both levels
     - 0.90 early, 1.10 late

The timing, power and drop figures in this guide rest on these views and are
estimates. With the views of your memories, time both levels again.

Hand-off files
--------------

``make handoff`` writes the hand-off into ``build/handoff``. The hand-off of
release 1.1 was written at commit 6681fb8 from the databases of run r36,
which equal r34's, and every read-back check in it passed.

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``etrog_rrb/etrog_rrb.gds``
     - layout of the whole block, the eight partitions included, with the
       SRAM cells empty
   * - ``etrog_rrb/etrog_rrb.lef``
     - abstract of the block describing the L, for your floorplan and router
   * - ``etrog_rrb/etrog_rrb_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models of the whole block, for chip-level timing without its
       netlist
   * - ``etrog_rrb/etrog_rrb.v``
     - netlist of the top, with the eight ``rrb_port`` instances
   * - ``etrog_rrb/etrog_rrb.spef``
     - parasitics of the top's nets
   * - ``etrog_rrb/etrog_rrb.def``
     - placed and routed top, the input of ``scripts/bump_sources.py``
   * - ``etrog_rrb/etrog_rrb.odb``
     - final OpenROAD database of the top
   * - ``etrog_rrb/sdc/<mode>_<corner>.sdc``
     - self-contained constraints of each mode (``func``, ``shift``) at each
       corner (``SS``, ``TT``, ``FF``), with every budget resolved
   * - ``etrog_rrb/pins.csv``
     - every pin with its direction, layer, centre, edge and order along that
       edge
   * - ``rrb_port/rrb_port.gds``
     - layout of the partition, as placed eight times in the block
   * - ``rrb_port/rrb_port.lef``
     - abstract of the partition, to read the top's DEF and database
   * - ``rrb_port/rrb_port_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models of the partition, as the top was signed off with
   * - ``rrb_port/rrb_port.v``
     - netlist of the partition
   * - ``rrb_port/rrb_port.spef``
     - parasitics of the partition, read once for each placement in flat
       timing
   * - ``rrb_port/rrb_port.odb``
     - final OpenROAD database of the partition
   * - ``rrb_port/sdc/<mode>_<corner>.sdc``
     - self-contained constraints of the partition, one file a mode and
       corner as for the top
   * - ``rrb_port/pins.csv``
     - pin list of the partition
   * - ``constraints/etrog_rrb/*.sdc``, ``constraints/rrb_port/*.sdc``
     - the flow's constraints, at their repository paths
   * - ``reports/``
     - the flat timing report and the clock report
   * - ``MANIFEST.txt``
     - commit, whether the tree was clean, and a SHA-256 checksum of every
       file, which ``sha256sum -c`` checks from the folder
   * - ``doc/pin_orders.rst`` (repository)
     - pin orders for the PHY teams
   * - ``flow/etrog_rrb/htree.tcl`` (repository)
     - the H-tree script
   * - *Partition port budgets* (repository)
     - the partition port budgets, carried by the ``rrb_port`` constraints

Use the self-contained SDC unless you run the project's flow. The files under
``constraints/`` source the sign-off tool's helper (``/opt/signoff/sdc.tcl``,
named in the manifest) to find the mean clock arrival, and they read only on a
machine that has it. Every port delay counts from the register clock pin
nearest that mean arrival, and the nearest pin differs from corner to corner.
The hand-off therefore holds one file for each mode and corner, each resolved
in a session that loaded that corner alone. Time each corner with its own
file, such as ``func_FF.sdc`` for hold at FF. Read at FF, r34's partition
gives +9.19 ps of hold with ``func_SS.sdc`` and +6.96 ps with
``func_FF.sdc``.

Each file was read back in a fresh session at its corner to the original's
figures. The check compares setup at SS, setup and hold at TT and hold at
FF, each by the worst slack and the violating and timed endpoints, so a
delay off the worst paths that changes none of these goes unnoticed. The
table gives the worst slacks of run r34, over 4,158 setup and 4,153 hold
endpoints of the top and 11,000 of each in the partition. Each equals
``signoff``'s figure at that corner within 0.001 ps.

.. list-table::
   :header-rows: 1

   * - Files
     - Setup at SS
     - Setup at TT
     - Hold at TT
     - Hold at FF
   * - ``etrog_rrb`` ``func``
     - +38.6 ps
     - +246.6 ps
     - +17.2 ps
     - +9.9 ps
   * - ``etrog_rrb`` ``shift``
     - +461.1 ps
     - +593.2 ps
     - +17.2 ps
     - +9.9 ps
   * - ``rrb_port`` ``func``
     - +10.1 ps
     - +50.7 ps
     - +18.2 ps
     - +7.0 ps
   * - ``rrb_port`` ``shift``
     - +9,101.1 ps
     - +9,141.7 ps
     - +18.2 ps
     - +7.0 ps

The ``shift`` files hold ``scan_en`` at 1, and the kit's clock gates then pass
no rising edge in OpenSTA, whose Liberty arcs of the ``ICG`` cells carry the
condition ``(ENA) + (!ENA * SE)``. The hand-off's SDC sessions therefore read
copies of the kit's sequential Liberty without that condition
(``scripts/icg_liberty.py``), and they fail when any flop clock pin gets no
clock edge. A session of the hand-off's script with the kit's own files on
r34's partition leaves 4,291 of its 5,168 flop clock pins unclocked in the
``shift`` mode, so the mean clock arrival, and with it the reference pin of
every port delay, comes from the other 877, and hold at FF reads -5.0 ps on
2,096 timed endpoints. The top's figures are the same with either file. Time
the ``shift`` files with unconditional clock-gate arcs, or with case analysis
on the scan flops' ``SE`` pins in place of ``scan_en``, as the flat timing
does.

The ``rrb_port`` Liberty carries no clock uncertainty, which the top adds once
at its checks, and it gives each input a slew limit of 80 ps. Its setup and
hold constraints are single values, taken with an ideal slew at the pin, so a
slower input would be timed optimistically: in run r19 a 222 ps slew at a
reset input hid a 23.7 ps setup miss that only flat timing found. The top's
own Liberty (``etrog_rrb_<corner>.lib``) is written the same way and gives
its inputs the cells' limit of 320 ps; drive its inputs with sharp edges, as
the top's constraints assume (a ``BUFx4`` driver).

Not done
~~~~~~~~

The figures in this guide come from run r34 and hold for run r36, which
rebuilt both levels to the same databases (``runs/``). In both runs the
scan shift simulation passed all five chains. Only the shift of the scan
chains was simulated, and no figure here was measured with real memory
views.
