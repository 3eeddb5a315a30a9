r31: clean make signoff at 67aab9e
==================================

``make signoff`` started at 01:47 from a fresh clone of 67aab9e whose
``build/`` was an empty folder. The commit mirrors cells in a session of
their own (``flow/common/mirror.tcl``), gives the top's repair stages the
partition's budget views, and routes the partition on twelve threads and the
top on eight. ``signoff/pending`` was empty. The release and record runs and
a second set of own checks ran from a second clone at the same commit whose
``build/`` points at this run's folder. The first version of this record
was written while the top's ``signoff run`` was still running.

Thread counts as run
--------------------

The flow of 67aab9e set the twelve and eight threads as target-specific
variables of the routing and ECO targets, and make passes such a variable to
every target that those targets need. So in this run every partition stage
from the floorplan to the ECO took twelve threads, every top stage from the
floorplan to the ECO took eight, and every top stage up to the ECO read the
budget views, not only the repair stages. The final and GDS stages took
their own counts (eight at the partition, four at the top) and the models.
e670cc7 makes each count and the budget setting follow the recipe's own
target.

Partition
---------

The partition is r27's: its ``place.odb``, ``cts.odb``, ``cts_repair.odb``,
``global_route.odb``, ``detail_route.odb`` and ``eco_pre_route.odb`` are
equal to r27's byte for byte, and so are the final DEF and the SS timing
model. Twelve threads gave the same databases as eight. Its ECO added r27's
42 hold buffers, and its detailed route stopped once on the same scan input
without an access point (DRT-1231) and routed that net again. Stage times
(``scripts/stage_times.py``), in minutes: global placement 3.8, place 1.4,
clock tree 0.8 and its repair 2.2, global route 11.8, detailed route 63.9
(76 in r27 on eight threads), ECO 58.1 (79), final 1.9; all stages 148.0
(176.9 in r27), while trial tops ran beside it.

Its ``signoff run`` in ``make signoff`` gave::

   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rrb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A ``--release`` run beside the top's build gave SIGNOFF PASS (29 passed),
and a ``--record`` run SIGNOFF PASS (28 passed), with r27's figures.

Top
---

The top's flow took 84.2 minutes (145.2 in r27 on four threads): routing
39.7, ECO 26.6, final 4.2. Its ECO resized one cell and added 10 buffers,
and the router left no marker. Its final report: setup +17.1 ps at SS, hold
+9.9 ps at FF, the eight partition ``clk`` pins at 188.7 to 191.7 ps.

Its ``signoff run`` in ``make signoff`` (DRC took 4,231 s of it) gave::

   PASS  drc          3 of 3 items passed, 4231 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS etrog_rrb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A ``--record`` run beside it in the second clone gave SIGNOFF PASS (29
passed) and wrote the top's figures to ``runs/signoff.csv``: setup +17.1 ps
(+26.0 in r27), hold +9.9 ps (+10.1), 223.9 mW, cell area 1,621.2 um2
(1,614.4), wire length 277,264 um (277,289). The partition's rows are r27's.
No ``--release`` run was made on the top.

Own checks
----------

``make own-checks`` in the second clone, on this run's databases, failed one
item in each SS session:

- ``budget setup u_port5 cf``: the path from ``u_regs.inject_bits[10]`` to
  ``cf_inject[2]`` of ``u_port5`` takes 13.5 ps more than its 510 ps budget,
  while the flat path keeps 41.2 ps of slack.

Every output group now holds its budget: the status pulses of ``u_port5``
leave the top 55.9 ps (-3.9 in r27). The configuration inputs keep the model
in the budget views, as in r30, where the same group missed by 0.3 ps; r32
tried input budgets as well and is not adopted. Flat timing: setup +17.1 ps
at SS and hold +9.7 ps at FF, insertion 555.1 ps, flat skew 73.6 ps at SS
and 57.8 ps at FF (96.1 and 64.0 in r27), tap spread 3.5 and 3.0 ps. Cell
shares: hold buffers 6.31% of the partition's area and 1.41% of the top's,
SLVT 1.56% and 0.67%; the top has 12,311 cells (12,188 in r27).

Worst paths
-----------

``make path-classes`` (second clone, this run's databases) times each level
alone on its final database and extraction, and the flat timing times both
together. The tables give the worst setup path at SS and hold path at FF of
each class in the functional mode, with the three largest stages of each
(``scripts/class_table.py``). What limits them: at the partition, the frame
counters' next-beat logic (register to register, +19.4 ps) and the outputs
that its constraints hold at their budgets (partition boundary, +10.1 ps);
at the top, the arbiter's credit compare into the grant registers (+17.1
ps); hold in every class sits at the repairs' 10 ps margin or above it,
except the partition's scan hop (+7.0 ps) and boundary (+9.1 ps), which the
partition repairs to 6 ps.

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
     - 17.1
     - ``u_arbiter.credit_count[0]$_SDFF_PN0_/CLK`` / ``ar_grant[6]$_SDFF_PN0_/D``
     - 85.6 _13667_ (OAI21x1_ASAP7_75t_SL) A2 to Y; 78.9 u_arbiter.credit_count[0]$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) CLK to QN; 63.1 net2801
   * - die port in
     - 154.7
     - ``dp5_valid`` / ``u_port5/dp_valid``
     - 22.0 input3149 (BUFx2_ASAP7_75t_L) A to Y; 1.3 dp5_valid; 0.2 net3148
   * - die port out
     - 298.9
     - ``u_port2/clk`` / ``dp2_ready``
     - 458.0 u_port2 (rrb_port) clk to dp_ready; 18.0 output3275 (BUFx6f_ASAP7_75t_SL) A to Y; 0.3 dp2_ready
   * - link output
     - 395.0
     - ``lk_init$_SDFFE_PN1P_/CLK`` / ``lk_init``
     - 71.5 lk_init$_SDFFE_PN1P_ (SDFHx1_ASAP7_75t_L) CLK to QN; 33.7 place2393 (BUFx2_ASAP7_75t_L) A to Y; 33.5 output3538 (BUFx2_ASAP7_75t_L) A to Y
   * - acknowledge input
     - 176.7
     - ``ak_data[30]`` / ``u_ack_in.word_hit[1]$_SDFF_PN0_/D``
     - 56.5 _12811_ (AND4x1_ASAP7_75t_L) D to Y; 48.6 _12802_ (OA21x2_ASAP7_75t_L) B to Y; 42.3 _12801_ (OA21x2_ASAP7_75t_L) A1 to Y
   * - partition boundary
     - 53.5
     - ``u_port5/clk`` / ``lk_data[231]$_DFF_P_/D``
     - 445.0 u_port5 (rrb_port) clk to fb_valid; 135.2 _11214_ (AND3x1_ASAP7_75t_L) A to Y; 89.6 _11397_ (AO222x2_ASAP7_75t_L) A2 to Y
   * - scan hop
     - 276.0
     - ``u_port7/clk`` / ``u_port2/scan_in[0]``
     - 512.6 u_port7 (rrb_port) clk to scan_out[0]; 41.9 place2440 (BUFx2_ASAP7_75t_L) A to Y; 41.7 place2439 (BUFx2_ASAP7_75t_L) A to Y

.. list-table:: etrog_rrb with the partitions' models, functional mode, hold at FF (etrog_rrb func FF)
   :header-rows: 1

   * - Class
     - Slack (ps)
     - From / to
     - Largest stages (ps)
   * - register to register, top
     - 9.9
     - ``u_arbiter.candidate_beats[32]$_SDFF_PN0_/CLK`` / ``u_arbiter.beats_left[2]$_SDFF_PN0_/SI``
     - 35.7 u_arbiter.candidate_beats[32]$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) CLK to QN; 0.2 _01118_
   * - die port in
     - 31.8
     - ``dp2_data[18]`` / ``u_port2/dp_data[18]``
     - 10.6 input2983 (BUFx2_ASAP7_75t_L) A to Y; 0.5 dp2_data[18]; 0.2 net2982
   * - die port out
     - 79.2
     - ``u_port5/clk`` / ``dp5_ready``
     - 242.7 u_port5 (rrb_port) clk to dp_ready; 9.3 output3278 (BUFx6f_ASAP7_75t_SL) A to Y; 0.3 dp5_ready
   * - link output
     - 39.0
     - ``lk_data[0]$_DFF_P_/CLK`` / ``lk_data[0]``
     - 29.8 lk_data[0]$_DFF_P_ (SDFHx1_ASAP7_75t_L) CLK to QN; 14.3 output3281 (BUFx2_ASAP7_75t_L) A to Y; 5.8 _12765_ (INVx1_ASAP7_75t_L) A to Y
   * - acknowledge input
     - 12.7
     - ``ak_data[19]`` / ``sequence_number[4]$_DFF_P_/D``
     - 15.1 hold3681 (BUFx2_ASAP7_75t_R) A to Y; 12.1 hold3807 (BUFx2_ASAP7_75t_R) A to Y; 11.4 hold3680 (BUFx2_ASAP7_75t_R) A to Y
   * - partition boundary
     - 41.5
     - ``u_port7/clk`` / ``u_arbiter.candidate_beats[39]$_SDFF_PN0_/D``
     - 235.9 u_port7 (rrb_port) clk to ar_beats_next[4]; 22.9 _18653_ (OA211x2_ASAP7_75t_L) A2 to Y; 2.5 _07279_
   * - scan hop
     - 54.1
     - ``u_port5/clk`` / ``rp_oldest[5]$_DFF_P_/SI``
     - 266.0 u_port5 (rrb_port) clk to scan_out[0]; 13.5 hold4022 (BUFx2_ASAP7_75t_R) A to Y; 13.0 hold4021 (BUFx2_ASAP7_75t_R) A to Y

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
     - 17.1
     - ``u_arbiter.credit_count[0]$_SDFF_PN0_/CLK`` / ``ar_grant[6]$_SDFF_PN0_/D``
     - 85.6 _13667_ (OAI21x1_ASAP7_75t_SL) A2 to Y; 78.9 u_arbiter.credit_count[0]$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) CLK to QN; 63.1 net2801
   * - SRAM read
     - 518.1
     - ``u_port7/u_ring_lane1.u_macro/clk`` / ``u_port7/read_data[74]$_DFF_P_/D``
     - 239.8 u_port7/u_ring_lane1.u_macro (fakeram_256x64) clk to rd_out[10]; 0.2 u_port7/u_ring_lane1.read_data[10]
   * - SRAM write
     - 115.8
     - ``u_port2/u_wbuf.read_select[0]$_SDFFE_PN1P_/CLK`` / ``u_port2/u_ring_lane1.u_macro/wd_in[56]``
     - 79.3 u_port2/_15205_ (BUFx2_ASAP7_75t_L) A to Y; 70.4 u_port2/u_wbuf.read_select[0]$_SDFFE_PN1P_ (SDFHx1_ASAP7_75t_L) CLK to QN; 69.9 u_port2/_14734_ (BUFx2_ASAP7_75t_L) A to Y
   * - die port in
     - 105.7
     - ``dp5_valid`` / ``u_port5/u_port_in.spare_word[33]$_DFFE_PP_/D``
     - 55.3 u_port5/_20026_ (BUFx2_ASAP7_75t_L) A to Y; 50.9 u_port5/_20027_ (BUFx2_ASAP7_75t_L) A to Y; 34.9 u_port5/_20025_ (AND2x2_ASAP7_75t_L) B to Y
   * - die port out
     - 327.9
     - ``u_port2/dp_ready$_SDFF_PN0_/CLK`` / ``dp2_ready``
     - 69.3 u_port2/dp_ready$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) CLK to QN; 28.6 u_port2/output913 (BUFx2_ASAP7_75t_L) A to Y; 23.9 u_port2/_20024_ (INVx1_ASAP7_75t_L) A to Y
   * - link output
     - 415.1
     - ``lk_init$_SDFFE_PN1P_/CLK`` / ``lk_init``
     - 71.5 lk_init$_SDFFE_PN1P_ (SDFHx1_ASAP7_75t_L) CLK to QN; 33.7 place2393 (BUFx2_ASAP7_75t_L) A to Y; 33.5 output3538 (BUFx2_ASAP7_75t_L) A to Y
   * - acknowledge input
     - 156.6
     - ``ak_data[30]`` / ``u_ack_in.word_hit[1]$_SDFF_PN0_/D``
     - 56.5 _12811_ (AND4x1_ASAP7_75t_L) D to Y; 48.6 _12802_ (OA21x2_ASAP7_75t_L) B to Y; 42.3 _12801_ (OA21x2_ASAP7_75t_L) A1 to Y
   * - partition boundary
     - 30.7
     - ``port_rst_n[5]$_DFF_P_/CLK`` / ``u_port5/u_ring.u_capture_gate.u_icg/ENA``
     - 76.4 port_rst_n[5]$_DFF_P_ (SDFHx2_ASAP7_75t_SL) CLK to QN; 51.9 u_port5/_20943_ (BUFx2_ASAP7_75t_SL) A to Y; 50.5 u_port5/wire4223 (BUFx12f_ASAP7_75t_R) A to Y
   * - scan hop
     - 252.3
     - ``u_port7/fb_data[121]$_SDFF_PN0_/CLK`` / ``u_port2/fb_data[0]$_SDFF_PN0_/SI``
     - 77.9 u_port7/fb_data[121]$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) CLK to QN; 44.5 u_port7/hold4294 (BUFx2_ASAP7_75t_R) A to Y; 42.0 place2440 (BUFx2_ASAP7_75t_L) A to Y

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
     - ``u_arbiter.candidate_beats[32]$_SDFF_PN0_/CLK`` / ``u_arbiter.beats_left[2]$_SDFF_PN0_/SI``
     - 35.7 u_arbiter.candidate_beats[32]$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) CLK to QN; 0.2 _01118_
   * - SRAM read
     - 173.2
     - ``u_port5/u_ring_lane3.u_macro/clk`` / ``u_port5/read_data[242]$_DFF_P_/D``
     - 196.2 u_port5/u_ring_lane3.u_macro (fakeram_256x64) clk to rd_out[50]; 0.2 u_port5/u_ring_lane3.read_data[50]
   * - SRAM write
     - 20.3
     - ``u_port7/u_wbuf.entry[175]$_DFF_P_/CLK`` / ``u_port7/u_ring_lane2.u_macro/wd_in[47]``
     - 30.6 u_port7/u_wbuf.entry[175]$_DFF_P_ (SDFHx1_ASAP7_75t_L) CLK to QN; 18.9 u_port7/hold_sram_3815461 (BUFx2_ASAP7_75t_R) A to Y; 15.8 u_port7/_18546_ (OA222x2_ASAP7_75t_L) B2 to Y
   * - die port in
     - 20.3
     - ``dp2_data[18]`` / ``u_port2/u_port_in.spare_word[18]$_DFFE_PP_/D``
     - 12.4 u_port2/hold1816 (BUFx2_ASAP7_75t_R) A to Y; 11.6 u_port2/hold1817 (BUFx2_ASAP7_75t_R) A to Y; 11.6 u_port2/hold2148 (BUFx2_ASAP7_75t_R) A to Y
   * - die port out
     - 64.3
     - ``u_port5/dp_ready$_SDFF_PN0_/CLK`` / ``dp5_ready``
     - 30.9 u_port5/dp_ready$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) CLK to QN; 12.9 u_port5/output913 (BUFx2_ASAP7_75t_L) A to Y; 9.5 u_port5/_20024_ (INVx1_ASAP7_75t_L) A to Y
   * - link output
     - 36.4
     - ``lk_data[0]$_DFF_P_/CLK`` / ``lk_data[0]``
     - 29.8 lk_data[0]$_DFF_P_ (SDFHx1_ASAP7_75t_L) CLK to QN; 14.3 output3281 (BUFx2_ASAP7_75t_L) A to Y; 5.8 _12765_ (INVx1_ASAP7_75t_L) A to Y
   * - acknowledge input
     - 15.3
     - ``ak_data[19]`` / ``sequence_number[4]$_DFF_P_/D``
     - 15.1 hold3681 (BUFx2_ASAP7_75t_R) A to Y; 12.1 hold3807 (BUFx2_ASAP7_75t_R) A to Y; 11.4 hold3680 (BUFx2_ASAP7_75t_R) A to Y
   * - partition boundary
     - 30.7
     - ``u_port7/ar_beats_next[4]$_SDFF_PN0_/CLK`` / ``u_arbiter.candidate_beats[39]$_SDFF_PN0_/D``
     - 27.5 u_port7/ar_beats_next[4]$_SDFF_PN0_ (SDFHx1_ASAP7_75t_SL) CLK to QN; 23.1 _18653_ (OA211x2_ASAP7_75t_L) A2 to Y; 13.9 u_port7/output906 (BUFx2_ASAP7_75t_L) A to Y
   * - scan hop
     - 42.0
     - ``u_port5/fb_data[121]$_SDFF_PN0_/CLK`` / ``rp_oldest[5]$_DFF_P_/SI``
     - 34.7 u_port5/fb_data[121]$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) CLK to QN; 18.0 u_port5/hold4294 (BUFx2_ASAP7_75t_R) A to Y; 13.5 hold4022 (BUFx2_ASAP7_75t_R) A to Y

make signoff
------------

``make signoff`` ended at 07:53, 366 minutes after it started, with 9 of 10
steps passed. Its own checks failed on the same item as the second clone's
(the configuration inputs of ``u_port5``, -13.5 ps, in the functional and
shift sessions at SS); the scan shift of every chain at both levels, the
four-state reset simulation and both floorplan checks passed::

   step                 result   minutes
   rrb_port-build       pass     147
   etrog_rrb-build      pass     84
   rrb_port-signoff     pass     24
   etrog_rrb-signoff    pass     70
   own-checks           fail     23
   scan-sim-port        pass     2
   scan-sim-top         pass     9
   xprop                pass     3
   floorplan-port       pass     0
   floorplan-top        pass     0
   make signoff: not signed off, 9 passed, 0 open, 1 failed or not run

The steps ran one after another, as 67aab9e has them. bcc237c runs the
partition's signoff run beside the top's build and the top's signoff run
beside the own checks and simulations, which on these times would have
taken about 300 minutes.
