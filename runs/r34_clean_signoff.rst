r34: clean make signoff at 1f5aaec
==================================

``make signoff`` started at 09:40 from a fresh clone of 1f5aaec whose
``build/`` was an empty folder. The commit assigns the partition inputs'
setup budgets in the top's repair stages (5b4d9be) and gives the ECO wire
estimates on the nets that it changes and current slews (5b4d9be,
1f5aaec); every thread count is pinned per stage as in e670cc7, and the
steps run side by side as bcc237c has them. ``signoff/pending`` was empty.
A first start at 5b4d9be (09:09) was stopped during the partition's
detailed route, when a trial showed the ECO's stale slews
(``runs/r35_eco_estimates_trial.rst``). The release and record runs, a
second set of own checks, the path classes, the hand-off and the budget
table ran from a second clone at the same commit whose ``build/`` points at
this run's folder.

Partition
---------

The partition is r27's and r31's: ``place.odb``, ``cts.odb``,
``cts_repair.odb``, ``global_route.odb``, ``eco.odb``, ``final.odb``, the
final DEF, the LEF and the three timing models are equal to r31's byte for
byte. Its ECO added the same 42 hold buffers, stopped once on the same scan
input without an access point (DRT-1231) and routed that net again, and
ended with the router's own 408 markers, as in r31, which sign-off's
routing and DRC checks do not find. Stage times (``scripts/stage_times.py``),
in minutes: global placement 1.9, place 1.2, clock tree 0.7 and its repair
2.0, global route 9.8, detailed route 56.0 on twelve threads, ECO 65.1 on
twelve, final 1.8; all stages 142.5 (148.0 in r31), while a trial top
(r35) and CI ran beside it.

Its ``signoff run`` in ``make signoff`` (19 minutes) gave::

   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rrb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A ``--release`` run in the second clone gave SIGNOFF PASS (29 passed), and a
``--record`` run SIGNOFF PASS (28 passed); its figures equal r27's, so
``runs/signoff.csv`` did not change.

Top
---

The top's flow took 79.2 minutes: routing 35.0 and ECO 25.6 on eight
threads, final 3.3, the other stages on four. Every database up to the ECO
(``1_synth.v`` to ``13_eco.odb``) and ``final.odb`` and ``final.def`` are
equal byte for byte to those of the trial r35, whose stages up to the
clock tree are r27's and whose routing is r33's: the top's flow of
1f5aaec gives r27's top again up to the clock tree, and the repair stages
of r33 again after it. The ECO read setup +10.4 ps and hold +3.2 ps at FF,
made 11 design-repair and 8 hold buffers, no input-slew buffer, rerouted 37
nets, and its detailed route left no violation. Its final report: setup
+38.6 ps at SS, hold +9.9 ps at FF, the eight partition ``clk`` pins at
188.7 to 194.3 ps.

Its ``signoff run`` in ``make signoff`` (56 minutes, DRC 3,406 s of it)
passed every check but ``record``::

   PASS  drc          3 of 3 items passed, 3406 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.038559, recorded as 0.017111 (within 0.0182)
   SIGNOFF FAIL etrog_rrb (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The setup figure, +38.6 ps, is 21.5 ps above r31's recorded +17.1 ps, and
``record`` allows 2% of the cycle (18.2 ps). The cause is the input
budgets of 5b4d9be: the top's repair stages now meet each partition input's
setup budget, which changed what the clock-tree repair and routing
repaired, and the top's worst path, the arbiter's credit compare into the
grant registers, came out 21.5 ps better (``credit_count[3]`` to
``ar_grant[6]``, where r31's ran from ``credit_count[0]``). No stage read a
database that was not rebuilt from its inputs, every thread count was
pinned, and the trial r35, built with the same scripts, gave these
databases and this figure before this run did. Every other figure is
within its record: hold +9.9 ps at FF, cell area 1,627.3 um2 (1,621.2),
wire length 277,389 um (277,264), 223.9 mW, static drop 0.93%.

A ``--record`` run on this top in the second clone gave SIGNOFF PASS (29
passed; ``record`` not applicable) and wrote the top's figures to
``runs/signoff.csv``: setup +38.6 ps (+17.1 in r31), hold +9.9 ps, cell
area 1,627.3 um2, wire length 277,389 um, 223.9 mW. A ``--release`` run on
the top, against these figures, then gave SIGNOFF PASS (30 passed,
``record`` 18 of 18, DRC 5,489 s).

Own checks
----------

``make own-checks`` passed in ``make signoff`` and again in the second clone
(``build/own_rec``), with no FAIL in the functional and shift sessions at SS
and FF nor in the cell shares. Every boundary group of every placement is
within its budget (``doc/budgets.rst``, section Budgets in the eight
placements, generated from this run): the smallest margins are the die-port
inputs of ``u_port1`` at FF (+7.3 ps) and of ``u_port5`` at SS (+16.3 ps),
and the replay inputs of ``u_port5`` at SS (+19.3 ps); the configuration
inputs of ``u_port5``, over by 13.5 ps in r31, leave +41.6 ps. Flat timing:
setup +19.4 ps at SS and hold +9.7 ps at FF, insertion 558.0 ps, flat skew
74.6 ps at SS and 60.1 ps at FF (73.6 and 57.8 in r31), tap spread 5.6 and
5.1 ps. Cell shares: hold buffers 6.31% of the partition's area and 1.16%
of the top's, SLVT 1.56% and 3.67% (0.67% at the top in r31: the top's
repairs now meet the inputs' budgets partly by SLVT swaps); the top has
12,274 cells, so all levels hold 8 x 21,015 + 12,274 = 180,394. The
slowest partition input at the top reads 70.2 ps at SS against the model's
80 ps (``u_port5/rp_seq[2]``, a session on the final database and
extraction; 79.5 ps in r27).

Worst paths
-----------

``make path-classes`` (second clone, this run's databases) times each level
alone on its final database and extraction, and the flat timing times both
together. The tables give the worst setup path at SS and hold path at FF of
each class in the functional mode, with the three largest stages of each
(``scripts/class_table.py``). The partition's tables equal r31's, since its
databases are the same. What limits them: at the partition, the frame
counters' next-beat logic (register to register, +19.4 ps) and the outputs
that its constraints hold at their budgets (partition boundary, +10.1 ps);
at the top, the arbiter's credit compare into the grant registers (+38.6
ps, +17.1 ps in r31); in the flat run, the partition's own paths. Hold in
every class sits at the repairs' 10 ps margin or above it, except the
partition's scan hop (+7.0 ps) and boundary (+9.1 ps), which the partition
repairs to 6 ps, and the top's register to register hold along the scan
inputs of the register file's counters (+9.9 ps).

.. list-table:: rrb_port alone, functional mode, setup at SS (rrb_port func SS)
   :header-rows: 1

   * - Class
     - Slack (ps)
     - From / to
     - Largest stages (ps)
   * - register to register, partition
     - 19.4
     - ``release_seq[1]$_SDFFE_PN0P_/CLK`` / ``ar_beats_next[2]$_SDFF_PN0_/D``
     - 94.2 release_seq[1]$_SDFFE_PN0P_ (SDFHx1_ASAP7_75t_SL) CLK to QN; 83.1 _20388_ (OR5x1_ASAP7_75t_L) C to Y; 70.5 _20718_ (AO33x2_ASAP7_75t_L) A1 to Y
   * - SRAM read
     - 518.1
     - ``u_ring_lane1.u_macro/clk`` / ``read_data[74]$_DFF_P_/D``
     - 239.8 u_ring_lane1.u_macro (fakeram_256x64) clk to rd_out[10]; 0.2 u_ring_lane1.read_data[10]
   * - SRAM write
     - 115.8
     - ``u_wbuf.read_select[0]$_SDFFE_PN1P_/CLK`` / ``u_ring_lane1.u_macro/wd_in[56]``
     - 79.3 _15205_ (BUFx2_ASAP7_75t_L) A to Y; 70.4 u_wbuf.read_select[0]$_SDFFE_PN1P_ (SDFHx1_ASAP7_75t_L) CLK to QN; 69.9 _14734_ (BUFx2_ASAP7_75t_L) A to Y
   * - die port in
     - 113.8
     - ``dp_valid`` / ``u_port_in.spare_word[33]$_DFFE_PP_/D``
     - 55.3 _20026_ (BUFx2_ASAP7_75t_L) A to Y; 50.9 _20027_ (BUFx2_ASAP7_75t_L) A to Y; 34.9 _20025_ (AND2x2_ASAP7_75t_L) B to Y
   * - die port out
     - 300.5
     - ``dp_ready$_SDFF_PN0_/CLK`` / ``dp_ready``
     - 69.3 dp_ready$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) CLK to QN; 35.8 output913 (BUFx2_ASAP7_75t_L) A to Y; 23.9 _20024_ (INVx1_ASAP7_75t_L) A to Y
   * - partition boundary
     - 10.1
     - ``rst_n`` / ``u_ring.u_capture_gate.u_icg/ENA``
     - 51.9 _20943_ (BUFx2_ASAP7_75t_SL) A to Y; 50.5 wire4223 (BUFx12f_ASAP7_75t_R) A to Y; 40.3 wire4236 (BUFx12f_ASAP7_75t_R) A to Y
   * - scan hop
     - 45.0
     - ``fb_data[121]$_SDFF_PN0_/CLK`` / ``scan_out[0]``
     - 77.9 fb_data[121]$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) CLK to QN; 44.5 hold4294 (BUFx2_ASAP7_75t_R) A to Y; 38.9 hold4295 (BUFx2_ASAP7_75t_R) A to Y

.. list-table:: rrb_port alone, functional mode, hold at FF (rrb_port func FF)
   :header-rows: 1

   * - Class
     - Slack (ps)
     - From / to
     - Largest stages (ps)
   * - register to register, partition
     - 9.7
     - ``read_data[47]$_DFF_P_/CLK`` / ``corrected_data[47]$_DFF_P_/D``
     - 40.0 read_data[47]$_DFF_P_ (SDFHx1_ASAP7_75t_L) CLK to QN; 21.3 hold2525 (BUFx2_ASAP7_75t_R) A to Y; 14.6 _17386_ (XNOR2x2_ASAP7_75t_L) A to Y
   * - SRAM read
     - 173.2
     - ``u_ring_lane3.u_macro/clk`` / ``read_data[242]$_DFF_P_/D``
     - 196.2 u_ring_lane3.u_macro (fakeram_256x64) clk to rd_out[50]; 0.2 u_ring_lane3.read_data[50]
   * - SRAM write
     - 20.3
     - ``u_wbuf.entry[175]$_DFF_P_/CLK`` / ``u_ring_lane2.u_macro/wd_in[47]``
     - 30.6 u_wbuf.entry[175]$_DFF_P_ (SDFHx1_ASAP7_75t_L) CLK to QN; 18.9 hold_sram_3815461 (BUFx2_ASAP7_75t_R) A to Y; 15.8 _18546_ (OA222x2_ASAP7_75t_L) B2 to Y
   * - die port in
     - 28.6
     - ``dp_data[18]`` / ``u_port_in.spare_word[18]$_DFFE_PP_/D``
     - 12.4 hold1816 (BUFx2_ASAP7_75t_R) A to Y; 11.9 hold2148 (BUFx2_ASAP7_75t_R) A to Y; 11.6 hold1817 (BUFx2_ASAP7_75t_R) A to Y
   * - die port out
     - 57.9
     - ``dp_ready$_SDFF_PN0_/CLK`` / ``dp_ready``
     - 30.9 dp_ready$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) CLK to QN; 15.7 output913 (BUFx2_ASAP7_75t_L) A to Y; 9.5 _20024_ (INVx1_ASAP7_75t_L) A to Y
   * - partition boundary
     - 9.1
     - ``ar_frames[1]$_SDFF_PN0_/CLK`` / ``ar_frames[1]``
     - 25.1 ar_frames[1]$_SDFF_PN0_ (SDFHx1_ASAP7_75t_SL) CLK to QN; 14.9 output908 (BUFx2_ASAP7_75t_L) A to Y; 6.7 _13830_ (INVx1_ASAP7_75t_L) A to Y
   * - scan hop
     - 7.0
     - ``fb_data[255]$_SDFF_PN0_/CLK`` / ``scan_out[3]``
     - 27.0 fb_data[255]$_SDFF_PN0_ (SDFHx1_ASAP7_75t_SL) CLK to QN; 19.2 hold5542 (BUFx2_ASAP7_75t_R) A to Y; 16.0 output1177 (BUFx2_ASAP7_75t_L) A to Y

.. list-table:: etrog_rrb with the partitions' models, functional mode, setup at SS (etrog_rrb func SS)
   :header-rows: 1

   * - Class
     - Slack (ps)
     - From / to
     - Largest stages (ps)
   * - register to register, top
     - 38.6
     - ``u_arbiter.credit_count[3]$_SDFF_PN0_/CLK`` / ``ar_grant[6]$_SDFF_PN0_/D``
     - 67.1 u_arbiter.credit_count[3]$_SDFF_PN0_ (SDFHx1_ASAP7_75t_SL) CLK to QN; 62.0 place2766 (BUFx5_ASAP7_75t_L) A to Y; 50.9 _13798_ (AO221x1_ASAP7_75t_L) A2 to Y
   * - die port in
     - 155.8
     - ``dp5_valid`` / ``u_port5/dp_valid``
     - 18.4 input3136 (BUFx2_ASAP7_75t_SL) A to Y; 1.3 dp5_valid; 0.2 net3135
   * - die port out
     - 298.8
     - ``u_port7/clk`` / ``dp7_ready``
     - 457.9 u_port7 (rrb_port) clk to dp_ready; 18.0 output3267 (BUFx6f_ASAP7_75t_SL) A to Y; 0.3 dp7_ready
   * - link output
     - 379.9
     - ``lk_init$_SDFFE_PN1P_/CLK`` / ``lk_init``
     - 79.6 lk_init$_SDFFE_PN1P_ (SDFHx1_ASAP7_75t_L) CLK to QN; 34.4 place2381 (BUFx2_ASAP7_75t_L) A to Y; 33.4 output3525 (BUFx2_ASAP7_75t_L) A to Y
   * - acknowledge input
     - 162.7
     - ``ak_data[30]`` / ``nak_hit[7]$_SDFF_PN0_/D``
     - 56.1 hold3713 (BUFx2_ASAP7_75t_R) A to Y; 55.4 _12813_ (AND3x1_ASAP7_75t_L) A to Y; 36.5 hold3679 (BUFx2_ASAP7_75t_R) A to Y
   * - partition boundary
     - 55.1
     - ``port_rst_n[5]$_DFF_P_/CLK`` / ``u_port5/rst_n``
     - 64.0 port_rst_n[5]$_DFF_P_ (SDFHx1_ASAP7_75t_SL) CLK to QN; 52.0 net2344; 38.4 place2344 (BUFx6f_ASAP7_75t_SL) A to Y
   * - scan hop
     - 255.5
     - ``u_port7/clk`` / ``u_port2/scan_in[0]``
     - 522.5 u_port7 (rrb_port) clk to scan_out[0]; 52.6 place2428 (BUFx2_ASAP7_75t_L) A to Y; 41.7 place2427 (BUFx2_ASAP7_75t_L) A to Y

.. list-table:: etrog_rrb with the partitions' models, functional mode, hold at FF (etrog_rrb func FF)
   :header-rows: 1

   * - Class
     - Slack (ps)
     - From / to
     - Largest stages (ps)
   * - register to register, top
     - 9.9
     - ``u_regs.counter[2][37]$_SDFFCE_PN0P_/CLK`` / ``u_regs.counter[2][38]$_SDFFCE_PN0P_/SI``
     - 36.1 u_regs.counter[2][37]$_SDFFCE_PN0P_ (SDFHx1_ASAP7_75t_L) CLK to QN; 0.5 _00773_
   * - die port in
     - 27.2
     - ``dp7_last`` / ``u_port7/dp_last``
     - 9.1 input3215 (BUFx3_ASAP7_75t_SL) A to Y; 0.6 dp7_last; 0.2 net3214
   * - die port out
     - 79.8
     - ``u_port5/clk`` / ``dp5_ready``
     - 242.7 u_port5 (rrb_port) clk to dp_ready; 9.3 output3265 (BUFx6f_ASAP7_75t_SL) A to Y; 0.3 dp5_ready
   * - link output
     - 37.1
     - ``lk_data[8]$_DFF_P_/CLK`` / ``lk_data[8]``
     - 29.1 lk_data[8]$_DFF_P_ (SDFHx1_ASAP7_75t_L) CLK to QN; 14.4 output3512 (BUFx2_ASAP7_75t_L) A to Y; 6.2 _11174_ (INVx1_ASAP7_75t_L) A to Y
   * - acknowledge input
     - 14.1
     - ``ak_data[6]`` / ``credit_return[6]$_SDFF_PN0_/D``
     - 11.9 hold3831 (BUFx2_ASAP7_75t_R) A to Y; 11.9 hold3683 (BUFx2_ASAP7_75t_R) A to Y; 11.5 hold3682 (BUFx2_ASAP7_75t_R) A to Y
   * - partition boundary
     - 41.7
     - ``u_port2/clk`` / ``u_arbiter.candidate_beats[10]$_SDFF_PN0_/D``
     - 236.8 u_port2 (rrb_port) clk to ar_beats_next[0]; 15.9 _14077_ (OA21x2_ASAP7_75t_L) A1 to Y; 0.9 _01900_
   * - scan hop
     - 52.5
     - ``u_port5/clk`` / ``rp_oldest[5]$_DFF_P_/SI``
     - 268.2 u_port5 (rrb_port) clk to scan_out[0]; 15.1 hold3985 (BUFx2_ASAP7_75t_R) A to Y; 0.5 net249

.. list-table:: flat, functional mode, setup at SS (func SS)
   :header-rows: 1

   * - Class
     - Slack (ps)
     - From / to
     - Largest stages (ps)
   * - register to register, partition
     - 19.4
     - ``u_port0/release_seq[1]$_SDFFE_PN0P_/CLK`` / ``u_port0/ar_beats_next[2]$_SDFF_PN0_/D``
     - 94.2 u_port0/release_seq[1]$_SDFFE_PN0P_ (SDFHx1_ASAP7_75t_SL) CLK to QN; 83.1 u_port0/_20388_ (OR5x1_ASAP7_75t_L) C to Y; 70.5 u_port0/_20718_ (AO33x2_ASAP7_75t_L) A1 to Y
   * - register to register, top
     - 38.6
     - ``u_arbiter.credit_count[3]$_SDFF_PN0_/CLK`` / ``ar_grant[6]$_SDFF_PN0_/D``
     - 67.1 u_arbiter.credit_count[3]$_SDFF_PN0_ (SDFHx1_ASAP7_75t_SL) CLK to QN; 62.0 place2766 (BUFx5_ASAP7_75t_L) A to Y; 50.9 _13798_ (AO221x1_ASAP7_75t_L) A2 to Y
   * - SRAM read
     - 518.1
     - ``u_port7/u_ring_lane1.u_macro/clk`` / ``u_port7/read_data[74]$_DFF_P_/D``
     - 239.8 u_port7/u_ring_lane1.u_macro (fakeram_256x64) clk to rd_out[10]; 0.2 u_port7/u_ring_lane1.read_data[10]
   * - SRAM write
     - 115.8
     - ``u_port0/u_wbuf.read_select[0]$_SDFFE_PN1P_/CLK`` / ``u_port0/u_ring_lane1.u_macro/wd_in[56]``
     - 79.3 u_port0/_15205_ (BUFx2_ASAP7_75t_L) A to Y; 70.4 u_port0/u_wbuf.read_select[0]$_SDFFE_PN1P_ (SDFHx1_ASAP7_75t_L) CLK to QN; 69.9 u_port0/_14734_ (BUFx2_ASAP7_75t_L) A to Y
   * - die port in
     - 110.5
     - ``dp5_valid`` / ``u_port5/u_port_in.spare_word[33]$_DFFE_PP_/D``
     - 55.3 u_port5/_20026_ (BUFx2_ASAP7_75t_L) A to Y; 50.9 u_port5/_20027_ (BUFx2_ASAP7_75t_L) A to Y; 34.9 u_port5/_20025_ (AND2x2_ASAP7_75t_L) B to Y
   * - die port out
     - 324.4
     - ``u_port7/dp_ready$_SDFF_PN0_/CLK`` / ``dp7_ready``
     - 69.3 u_port7/dp_ready$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) CLK to QN; 28.5 u_port7/output913 (BUFx2_ASAP7_75t_L) A to Y; 23.9 u_port7/_20024_ (INVx1_ASAP7_75t_L) A to Y
   * - link output
     - 396.7
     - ``lk_init$_SDFFE_PN1P_/CLK`` / ``lk_init``
     - 79.6 lk_init$_SDFFE_PN1P_ (SDFHx1_ASAP7_75t_L) CLK to QN; 34.4 place2381 (BUFx2_ASAP7_75t_L) A to Y; 33.4 output3525 (BUFx2_ASAP7_75t_L) A to Y
   * - acknowledge input
     - 145.8
     - ``ak_data[30]`` / ``nak_hit[7]$_SDFF_PN0_/D``
     - 56.1 hold3713 (BUFx2_ASAP7_75t_R) A to Y; 55.4 _12813_ (AND3x1_ASAP7_75t_L) A to Y; 36.5 hold3679 (BUFx2_ASAP7_75t_R) A to Y
   * - partition boundary
     - 30.7
     - ``port_rst_n[5]$_DFF_P_/CLK`` / ``u_port5/u_ring.u_capture_gate.u_icg/ENA``
     - 64.0 port_rst_n[5]$_DFF_P_ (SDFHx1_ASAP7_75t_SL) CLK to QN; 52.0 net2344; 51.9 u_port5/_20943_ (BUFx2_ASAP7_75t_SL) A to Y
   * - scan hop
     - 231.4
     - ``u_port7/fb_data[121]$_SDFF_PN0_/CLK`` / ``u_port2/fb_data[0]$_SDFF_PN0_/SI``
     - 77.9 u_port7/fb_data[121]$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) CLK to QN; 52.9 place2428 (BUFx2_ASAP7_75t_L) A to Y; 44.5 u_port7/hold4294 (BUFx2_ASAP7_75t_R) A to Y

.. list-table:: flat, functional mode, hold at FF (func FF)
   :header-rows: 1

   * - Class
     - Slack (ps)
     - From / to
     - Largest stages (ps)
   * - register to register, partition
     - 9.7
     - ``u_port7/read_data[47]$_DFF_P_/CLK`` / ``u_port7/corrected_data[47]$_DFF_P_/D``
     - 40.0 u_port7/read_data[47]$_DFF_P_ (SDFHx1_ASAP7_75t_L) CLK to QN; 21.3 u_port7/hold2525 (BUFx2_ASAP7_75t_R) A to Y; 14.6 u_port7/_17386_ (XNOR2x2_ASAP7_75t_L) A to Y
   * - register to register, top
     - 9.9
     - ``u_regs.counter[2][37]$_SDFFCE_PN0P_/CLK`` / ``u_regs.counter[2][38]$_SDFFCE_PN0P_/SI``
     - 36.1 u_regs.counter[2][37]$_SDFFCE_PN0P_ (SDFHx1_ASAP7_75t_L) CLK to QN; 0.5 _00773_
   * - SRAM read
     - 173.2
     - ``u_port5/u_ring_lane3.u_macro/clk`` / ``u_port5/read_data[242]$_DFF_P_/D``
     - 196.2 u_port5/u_ring_lane3.u_macro (fakeram_256x64) clk to rd_out[50]; 0.2 u_port5/u_ring_lane3.read_data[50]
   * - SRAM write
     - 20.3
     - ``u_port7/u_wbuf.entry[175]$_DFF_P_/CLK`` / ``u_port7/u_ring_lane2.u_macro/wd_in[47]``
     - 30.6 u_port7/u_wbuf.entry[175]$_DFF_P_ (SDFHx1_ASAP7_75t_L) CLK to QN; 18.9 u_port7/hold_sram_3815461 (BUFx2_ASAP7_75t_R) A to Y; 15.8 u_port7/_18546_ (OA222x2_ASAP7_75t_L) B2 to Y
   * - die port in
     - 17.0
     - ``dp7_last`` / ``u_port7/u_pack.word_last$_DFFE_PP_/D``
     - 14.4 u_port7/_19912_ (OA211x2_ASAP7_75t_L) C to Y; 12.7 u_port7/hold2013 (BUFx2_ASAP7_75t_R) A to Y; 12.7 u_port7/hold2012 (BUFx2_ASAP7_75t_R) A to Y
   * - die port out
     - 63.9
     - ``u_port5/dp_ready$_SDFF_PN0_/CLK`` / ``dp5_ready``
     - 30.9 u_port5/dp_ready$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) CLK to QN; 12.9 u_port5/output913 (BUFx2_ASAP7_75t_L) A to Y; 9.5 u_port5/_20024_ (INVx1_ASAP7_75t_L) A to Y
   * - link output
     - 33.5
     - ``lk_data[8]$_DFF_P_/CLK`` / ``lk_data[8]``
     - 29.1 lk_data[8]$_DFF_P_ (SDFHx1_ASAP7_75t_L) CLK to QN; 14.4 output3512 (BUFx2_ASAP7_75t_L) A to Y; 6.2 _11174_ (INVx1_ASAP7_75t_L) A to Y
   * - acknowledge input
     - 17.7
     - ``ak_data[6]`` / ``credit_return[6]$_SDFF_PN0_/D``
     - 11.9 hold3831 (BUFx2_ASAP7_75t_R) A to Y; 11.9 hold3683 (BUFx2_ASAP7_75t_R) A to Y; 11.5 hold3682 (BUFx2_ASAP7_75t_R) A to Y
   * - partition boundary
     - 30.7
     - ``u_port2/ar_beats_next[0]$_SDFF_PN0_/CLK`` / ``u_arbiter.candidate_beats[10]$_SDFF_PN0_/D``
     - 27.4 u_port2/ar_beats_next[0]$_SDFF_PN0_ (SDFHx1_ASAP7_75t_SL) CLK to QN; 16.0 _14077_ (OA21x2_ASAP7_75t_L) A1 to Y; 13.9 u_port2/output902 (BUFx2_ASAP7_75t_L) A to Y
   * - scan hop
     - 40.5
     - ``u_port5/fb_data[121]$_SDFF_PN0_/CLK`` / ``rp_oldest[5]$_DFF_P_/SI``
     - 34.7 u_port5/fb_data[121]$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) CLK to QN; 18.0 u_port5/hold4294 (BUFx2_ASAP7_75t_R) A to Y; 15.3 hold3985 (BUFx2_ASAP7_75t_R) A to Y


Hand-off
--------

``make handoff`` (second clone) wrote and read back both levels' views. The
SDC read-back equals the original sessions within 0.0000 ps and with equal
endpoint counts in both modes of both levels (the partition: setup +9.85 ps
at SS and hold +8.99 ps at FF over 11,000 endpoints in the functional
mode; the top: +38.56 ps and +9.87 ps), the top's abstract and models
passed their checks, and ``make budget-table`` wrote the tables of
``doc/budgets.rst`` from this run.

make signoff
------------

``make signoff`` ended at 14:19, 279 minutes after it started (366 in r31,
which ran its steps one after another), with 9 of 10 steps passed::

   step                 result   minutes
   rrb_port-build       pass     142
   rrb_port-signoff     pass     18
   etrog_rrb-build      pass     79
   etrog_rrb-signoff    fail     56
   own-checks           pass     25
   scan-sim-port        pass     2
   scan-sim-top         pass     9
   xprop                pass     4
   floorplan-port       pass     0
   floorplan-top        pass     0
   make signoff: not signed off, 9 passed, 0 open, 1 failed or not run

The partition's ``signoff run`` ran beside the top's build, and the top's
beside the own checks and simulations, as bcc237c has them; this was their
first run in a build.
