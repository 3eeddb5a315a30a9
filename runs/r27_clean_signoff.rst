r27: clean make signoff at 4c74a4a
==================================

``make signoff`` ran at 4c74a4a from a fresh clone whose ``build/`` was an
empty folder, with the partition's stages on eight threads and the top's on
four. The commit holds the frame bus 30 ps past the partition's mean clock
(20 ps in r25), stops the partition's clock stage on a port-register skew
estimate over 40 ps, and reads the hand-off's SDC sessions with
unconditional clock-gate arcs. ``signoff/pending`` was empty. The release
and record runs ran from a second clone at the same commit whose ``build/``
points at this run's folder, so that the first clone's
``runs/signoff.csv`` stayed as committed for the record check of ``make
signoff``.

Partition
---------

The partition's build differs from r25's and r26's from detailed placement
on. ``optimize_mirroring`` mirrored 6,035 cells where r25, r26 and the six
other builds of this placement on this machine whose logs were kept
mirrored 6,034, from a ``stitch.odb`` equal byte for byte to r26's. The
place stage was then run twice more on this run's ``stitch.odb`` at eight
threads, and both wrote a ``place.odb`` equal byte for byte to r26's. An
upstream OpenROAD change describes the cause: the mirroring step sorts nets
of equal half-perimeter in the order of their addresses in memory, so a tie
can fall either way from one process to the next. The installed OpenROAD
(26Q2) shows this behaviour. One cell's orientation then gave a different
clock tree (a port-register estimate of 33.8 ps against 33.9 ps) and a
different build from there on. The flow was not changed, since removing the
step changes every later stage and would need a new clean run.

The post-route ECO added 42 hold buffers and rerouted 84 nets, its detailed
route stopped once on a scan input without an access point
(``u_wbuf.entry[480]$_DFF_P_/SI``, DRT-1231) and routed that net again,
and the router's own report kept 408 markers, which sign-off's routing and
DRC checks do not find (341 in r25).

The release run (``signoff run signoff/rrb_port.toml -j 4 --release``, own
``--out``) passed every check::

   PASS  clocks       10 of 10 items passed, 1195 s
   PASS  drc          3 of 3 items passed, 1874 s
   PASS  mutants      2 of 2 items passed, 2126 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rrb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The port-register skew is 38.2 ps at SS against 45.45 ps, at
``u_ring.u_desc.entry[407]`` (39.7 ps in r25), and 33.1 and 33.7 ps at TT
and FF. A ``--record`` run beside it wrote the partition's figures to
``runs/signoff.csv`` (SIGNOFF PASS, 28 passed).

Top
---

The top's flow ran on this run's partition, 145 minutes on four threads.
Its ECO repaired hold only, with 9 buffers and 18 rerouted nets, and the
router left no marker. Its final report: setup +26.0 ps at SS, hold +10.1
ps at FF, the eight partition ``clk`` pins at 189.9 to 192.2 ps.

Flat timing
~~~~~~~~~~~

``make own-checks`` ran on this run's final databases from the second clone,
with its own output folder (``build/own_rec``), while ``make signoff`` went
on. Functional mode: setup +19.4 ps at SS, hold +9.7 ps at FF, insertion
555.8 ps, flat skew 96.1 ps at SS and 64.0 ps at FF, tap spread 2.4 ps at SS
and 1.5 ps at FF. Every path class passed in both modes. Cell shares: hold
buffers 6.31% of the partition's cell area and 0.85% of the top's, SLVT
cells 1.56% and 0.61%.

The frame-bus hold of ``u_port2``, the one miss of r25, now leaves the top
18.0 ps of its 30 ps budget. One other boundary group of the 272 budget
items of each session ran over, at SS in both modes::

   FAIL budget setup u_port5 st: worst slack 77.7 ps, u_port5/st_ack_error$_SDFF_PN0_/CLK to ar_grant[4]$_SDFF_PN0_/D, 121 endpoints; top's margin to the budget -3.9 ps at st_ack_error; the top takes more than the budget leaves it

The top takes 668.9 ps of the status pulses' 665 ps from ``u_port5``, while
the flat path keeps 77.7 ps of setup slack and the partition's side keeps
81.6 ps beyond its share. This run's partition repeats r22's figures
(21,015 cells, hold buffers 6.31%, setup +10.1 ps, port-register skew 38.2
ps), and a trial top build after r22 took the same 3.9 ps too much at
``u_port5`` (section Budgets of the budgets guide), while r25's top, built
on the other partition, kept 9.9 ps. So the top's side of this path follows
the partition's timing model. The cause is the one found in r18 and r19:
the top repairs setup against the partitions' timing models, which are
faster than their budgets, so its repair stops on a boundary path that
still keeps 77 ps of slack there. Repairing with more margin everywhere
would not reach it. The fix of that class is a top-level build that times
each partition's boundary by its budget rather than by its model, so that
the top meets its own share in every placement; it has not been made.

Worst paths
~~~~~~~~~~~

``make path-classes`` times each level alone on its final database and
extraction, and the flat timing times both together. The tables give the
worst setup path at SS and hold path at FF of each class in the functional
mode, with the three largest stages of each (``scripts/class_table.py``).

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

.. list-table:: etrog_rrb alone, functional mode, setup at SS (etrog_rrb func SS)
   :header-rows: 1

   * - Class
     - Slack (ps)
     - From / to
     - Largest stages (ps)
   * - register to register, top
     - 48.5
     - ``u_arbiter.credit_count[1]$_SDFF_PN0_/CLK`` / ``ar_grant[4]$_SDFF_PN0_/D``
     - 65.0 u_arbiter.credit_count[1]$_SDFF_PN0_ (SDFHx1_ASAP7_75t_SL) CLK to QN; 64.7 place2780 (BUFx2_ASAP7_75t_L) A to Y; 60.5 _13919_ (OR5x1_ASAP7_75t_L) D to Y
   * - die port in
     - 160.3
     - ``dp5_valid`` / ``u_port5/dp_valid``
     - 22.0 input3136 (BUFx2_ASAP7_75t_L) A to Y; 1.3 dp5_valid; 0.2 net3135
   * - die port out
     - 284.1
     - ``u_port7/clk`` / ``dp7_ready``
     - 455.8 u_port7 (rrb_port) clk to dp_ready; 30.0 output3267 (BUFx2_ASAP7_75t_L) A to Y; 0.3 dp7_ready
   * - link output
     - 380.4
     - ``lk_init$_SDFFE_PN1P_/CLK`` / ``lk_init``
     - 80.0 lk_init$_SDFFE_PN1P_ (SDFHx1_ASAP7_75t_L) CLK to QN; 34.0 place2381 (BUFx2_ASAP7_75t_L) A to Y; 33.5 output3525 (BUFx2_ASAP7_75t_L) A to Y
   * - acknowledge input
     - 164.3
     - ``ak_data[30]`` / ``nak_hit[7]$_SDFF_PN0_/D``
     - 56.1 hold3714 (BUFx2_ASAP7_75t_R) A to Y; 55.7 _12813_ (AND3x1_ASAP7_75t_L) A to Y; 36.2 _18730_ (AND4x1_ASAP7_75t_L) D to Y
   * - partition boundary
     - 26.0
     - ``u_port5/clk`` / ``ar_grant[3]$_SDFF_PN0_/D``
     - 455.6 u_port5 (rrb_port) clk to ar_beats_next[0]; 64.9 _13724_ (OA211x2_ASAP7_75t_SL) C to Y; 45.8 _13732_ (AO21x2_ASAP7_75t_R) B to Y
   * - scan hop
     - 257.0
     - ``u_port7/clk`` / ``u_port2/scan_in[0]``
     - 521.4 u_port7 (rrb_port) clk to scan_out[0]; 51.6 place2428 (BUFx2_ASAP7_75t_L) A to Y; 42.6 place2427 (BUFx2_ASAP7_75t_L) A to Y

.. list-table:: etrog_rrb alone, functional mode, hold at FF (etrog_rrb func FF)
   :header-rows: 1

   * - Class
     - Slack (ps)
     - From / to
     - Largest stages (ps)
   * - register to register, top
     - 10.1
     - ``lk_data[46]$_DFF_P_/CLK`` / ``lk_data[50]$_DFF_P_/SI``
     - 32.1 lk_data[46]$_DFF_P_ (SDFHx1_ASAP7_75t_L) CLK to QN; 0.2 _01543_
   * - die port in
     - 28.8
     - ``dp7_data[18]`` / ``u_port7/dp_data[18]``
     - 10.6 input3190 (BUFx2_ASAP7_75t_L) A to Y; 0.5 dp7_data[18]; 0.2 net3189
   * - die port out
     - 87.1
     - ``u_port5/clk`` / ``dp5_ready``
     - 241.7 u_port5 (rrb_port) clk to dp_ready; 14.0 output3265 (BUFx2_ASAP7_75t_L) A to Y; 0.3 dp5_ready
   * - link output
     - 38.8
     - ``lk_data[8]$_DFF_P_/CLK`` / ``lk_data[8]``
     - 30.1 lk_data[8]$_DFF_P_ (SDFHx1_ASAP7_75t_L) CLK to QN; 14.5 output3512 (BUFx2_ASAP7_75t_L) A to Y; 6.5 _11174_ (INVx1_ASAP7_75t_L) A to Y
   * - acknowledge input
     - 13.6
     - ``ak_data[6]`` / ``credit_return[6]$_SDFF_PN0_/D``
     - 11.9 hold3816 (BUFx2_ASAP7_75t_R) A to Y; 11.9 hold3684 (BUFx2_ASAP7_75t_R) A to Y; 11.5 hold3683 (BUFx2_ASAP7_75t_R) A to Y
   * - partition boundary
     - 45.1
     - ``u_port7/clk`` / ``u_regs.counter[7][79]$_SDFFCE_PN0P_/D``
     - 241.6 u_port7 (rrb_port) clk to st_rewind; 10.4 _18430_ (AND2x2_ASAP7_75t_L) B to Y; 6.6 _18428_ (INVx1_ASAP7_75t_L) A to Y
   * - scan hop
     - 71.2
     - ``u_port5/clk`` / ``rp_oldest[5]$_DFF_P_/SI``
     - 269.9 u_port5 (rrb_port) clk to scan_out[0]; 1.3 net249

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
     - 48.5
     - ``u_arbiter.credit_count[1]$_SDFF_PN0_/CLK`` / ``ar_grant[4]$_SDFF_PN0_/D``
     - 65.0 u_arbiter.credit_count[1]$_SDFF_PN0_ (SDFHx1_ASAP7_75t_SL) CLK to QN; 64.7 place2780 (BUFx2_ASAP7_75t_L) A to Y; 60.5 _13919_ (OR5x1_ASAP7_75t_L) D to Y
   * - SRAM read
     - 518.1
     - ``u_port7/u_ring_lane1.u_macro/clk`` / ``u_port7/read_data[74]$_DFF_P_/D``
     - 239.8 u_port7/u_ring_lane1.u_macro (fakeram_256x64) clk to rd_out[10]; 0.2 u_port7/u_ring_lane1.read_data[10]
   * - SRAM write
     - 115.8
     - ``u_port1/u_wbuf.read_select[0]$_SDFFE_PN1P_/CLK`` / ``u_port1/u_ring_lane1.u_macro/wd_in[56]``
     - 79.3 u_port1/_15205_ (BUFx2_ASAP7_75t_L) A to Y; 70.4 u_port1/u_wbuf.read_select[0]$_SDFFE_PN1P_ (SDFHx1_ASAP7_75t_L) CLK to QN; 69.9 u_port1/_14734_ (BUFx2_ASAP7_75t_L) A to Y
   * - die port in
     - 108.2
     - ``dp5_valid`` / ``u_port5/u_port_in.spare_word[33]$_DFFE_PP_/D``
     - 55.3 u_port5/_20026_ (BUFx2_ASAP7_75t_L) A to Y; 50.9 u_port5/_20027_ (BUFx2_ASAP7_75t_L) A to Y; 34.9 u_port5/_20025_ (AND2x2_ASAP7_75t_L) B to Y
   * - die port out
     - 316.1
     - ``u_port7/dp_ready$_SDFF_PN0_/CLK`` / ``dp7_ready``
     - 69.3 u_port7/dp_ready$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) CLK to QN; 30.0 output3267 (BUFx2_ASAP7_75t_L) A to Y; 26.5 u_port7/output913 (BUFx2_ASAP7_75t_L) A to Y
   * - link output
     - 403.5
     - ``lk_init$_SDFFE_PN1P_/CLK`` / ``lk_init``
     - 80.0 lk_init$_SDFFE_PN1P_ (SDFHx1_ASAP7_75t_L) CLK to QN; 34.0 place2381 (BUFx2_ASAP7_75t_L) A to Y; 33.5 output3525 (BUFx2_ASAP7_75t_L) A to Y
   * - acknowledge input
     - 141.2
     - ``ak_data[30]`` / ``nak_hit[7]$_SDFF_PN0_/D``
     - 56.1 hold3714 (BUFx2_ASAP7_75t_R) A to Y; 55.7 _12813_ (AND3x1_ASAP7_75t_L) A to Y; 36.2 _18730_ (AND4x1_ASAP7_75t_L) D to Y
   * - partition boundary
     - 30.3
     - ``u_port5/ar_beats_next[0]$_SDFF_PN0_/CLK`` / ``ar_grant[3]$_SDFF_PN0_/D``
     - 66.8 _13724_ (OA211x2_ASAP7_75t_SL) C to Y; 55.3 u_port5/ar_beats_next[0]$_SDFF_PN0_ (SDFHx1_ASAP7_75t_SL) CLK to QN; 47.8 u_port5/output902 (BUFx2_ASAP7_75t_L) A to Y
   * - scan hop
     - 232.7
     - ``u_port7/fb_data[121]$_SDFF_PN0_/CLK`` / ``u_port2/fb_data[0]$_SDFF_PN0_/SI``
     - 77.9 u_port7/fb_data[121]$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) CLK to QN; 51.9 place2428 (BUFx2_ASAP7_75t_L) A to Y; 44.5 u_port7/hold4294 (BUFx2_ASAP7_75t_R) A to Y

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
     - 10.1
     - ``lk_data[46]$_DFF_P_/CLK`` / ``lk_data[50]$_DFF_P_/SI``
     - 32.1 lk_data[46]$_DFF_P_ (SDFHx1_ASAP7_75t_L) CLK to QN; 0.2 _01543_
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
     - ``dp7_data[18]`` / ``u_port7/u_port_in.spare_word[18]$_DFFE_PP_/D``
     - 12.4 u_port7/hold1816 (BUFx2_ASAP7_75t_R) A to Y; 11.6 u_port7/hold1817 (BUFx2_ASAP7_75t_R) A to Y; 11.5 u_port7/hold2148 (BUFx2_ASAP7_75t_R) A to Y
   * - die port out
     - 68.9
     - ``u_port5/dp_ready$_SDFF_PN0_/CLK`` / ``dp5_ready``
     - 30.9 u_port5/dp_ready$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) CLK to QN; 13.9 output3265 (BUFx2_ASAP7_75t_L) A to Y; 12.0 u_port5/output913 (BUFx2_ASAP7_75t_L) A to Y
   * - link output
     - 33.0
     - ``lk_data[8]$_DFF_P_/CLK`` / ``lk_data[8]``
     - 30.1 lk_data[8]$_DFF_P_ (SDFHx1_ASAP7_75t_L) CLK to QN; 14.5 output3512 (BUFx2_ASAP7_75t_L) A to Y; 6.5 _11174_ (INVx1_ASAP7_75t_L) A to Y
   * - acknowledge input
     - 19.5
     - ``ak_data[6]`` / ``credit_return[6]$_SDFF_PN0_/D``
     - 11.9 hold3816 (BUFx2_ASAP7_75t_R) A to Y; 11.9 hold3684 (BUFx2_ASAP7_75t_R) A to Y; 11.5 hold3683 (BUFx2_ASAP7_75t_R) A to Y
   * - partition boundary
     - 32.8
     - ``u_port7/st_rewind$_SDFF_PN0_/CLK`` / ``u_regs.counter[7][79]$_SDFFCE_PN0P_/D``
     - 31.6 u_port7/st_rewind$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) CLK to QN; 12.8 u_port7/output1183 (BUFx2_ASAP7_75t_L) A to Y; 10.4 _18430_ (AND2x2_ASAP7_75t_L) B to Y
   * - scan hop
     - 59.4
     - ``u_port5/fb_data[121]$_SDFF_PN0_/CLK`` / ``rp_oldest[5]$_DFF_P_/SI``
     - 34.7 u_port5/fb_data[121]$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) CLK to QN; 18.0 u_port5/hold4294 (BUFx2_ASAP7_75t_R) A to Y; 16.1 u_port5/hold4295 (BUFx2_ASAP7_75t_R) A to Y

The partition's setup is limited by the registers that sum the release
sequence into the arbiter's beat count (two OR5 stages after a slow
clock-to-output), and by the reset into a clock-gate enable, which crosses
the partition on a repeated wire. Its hold is limited by register pairs
with no logic between them and by the scan outputs. The top's setup alone is
limited by the beat counts of ``u_port5`` into the arbiter's grant, and its
hold by the link register's own scan hops and the acknowledge inputs. In
flat timing every class keeps at least 9.7 ps, the register-to-register hold
inside a partition.

Top's sign-off
~~~~~~~~~~~~~~

The top's ``signoff run`` in ``make signoff`` passed every check, its
``record`` comparing the run with r25's figures::

   PASS  electrical   13 of 13 items passed, 115 s
   PASS  ir           2 of 2 items passed, 886 s
   PASS  drc          3 of 3 items passed, 3732 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS etrog_rrb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +26.0 ps at SS, hold +10.1 ps at FF, the slowest partition input at
79.5 ps against its 80 ps limit (``u_port5/rp_seq[1]``, 72.2 ps in r25),
static drop 0.93% against 2%, 223.9 mW for all levels, outline 174,453 um2.
The top's ECO saw no slew violation, so its input-slew repair had nothing to
do, and the margin of 0.5 ps is this build's.

A separate ``signoff run signoff/etrog_rrb.toml -j 5 --record`` from the
second clone, started when the top's build ended, gave SIGNOFF PASS (29
passed, ``record`` not applicable) and wrote the top's figures to
``runs/signoff.csv``. The top had no ``--release`` run in r27.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r23
     - r25
     - r27
   * - ``rrb_port`` verdict
     - SIGNOFF FAIL (``clocks``)
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``rrb_port`` setup at SS / hold at FF
     - +7.2 / +7.7 ps
     - +13.5 / +8.0 ps
     - +10.1 / +7.0 ps
   * - ``rrb_port`` register clock slew at TT
     - 44.4 ps
     - 41.7 ps
     - 44.0 ps (limit 60)
   * - ``rrb_port`` port-register skew at SS
     - 55.6 ps
     - 39.7 ps
     - 38.2 ps (limit 45.45)
   * - ``rrb_port`` static drop, power
     - 0.24%, 27.2 mW
     - 0.26%, 27.3 mW
     - 0.26%, 27.2 mW
   * - ``etrog_rrb`` verdict
     - SIGNOFF FAIL (``levels``)
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``etrog_rrb`` setup at SS / hold at FF
     - +18.1 / +9.2 ps
     - +20.7 / +9.7 ps
     - +26.0 / +10.1 ps
   * - ``etrog_rrb`` static drop, power of all levels
     - 0.91%, 223.8 mW
     - 1.04%, 224.2 mW
     - 0.93%, 223.9 mW
   * - flat setup at SS / hold at FF, func
     - +18.1 / +7.2 ps
     - +17.0 / +8.0 ps
     - +19.4 / +9.7 ps
   * - flat insertion at SS, flat skew SS / FF
     - 559.9 ps, 92.1 / 78.7 ps
     - 556.1 ps, 77.6 / 62.7 ps
     - 555.8 ps, 96.1 / 64.0 ps
   * - tap spread SS / FF
     - 4.0 / 4.0 ps
     - 5.6 / 4.6 ps
     - 2.4 / 1.5 ps
   * - boundary groups over budget
     - 18 (``dp`` in shift, ``st`` hold)
     - 1 (``fb`` hold of ``u_port2``)
     - 1 (``st`` setup of ``u_port5``)
   * - hold-buffer area, partition / top
     - 7.30% / 0.86%
     - 7.18% / 0.91%
     - 6.31% / 0.85%
   * - SLVT cells, partition / top
     - 1.82% / 0.79%
     - 2.15% / 0.70%
     - 1.56% / 0.61%
   * - placed cells, partition / top / all
     - 21,419 / 12,203 / 183,555
     - 21,522 / 12,189 / 184,365
     - 21,015 / 12,188 / 180,308

The flat skew at SS rose from 77.6 to 96.1 ps, 3.9 ps under its target. It
runs from the top's ``rp_valid[5]`` register at 459.7 ps to a descriptor
register of ``u_port7`` at 555.8 ps, and the top's own register is the
early end.

Hand-off
~~~~~~~~

``make handoff`` ran on this run's databases from the second clone and
passed its read-back checks::

   abstract_check: PASS build/handoff/etrog_rrb/etrog_rrb.lef, 458.568 x 380.430 um, notch blocked on 10 routing layers, 750 signal pins, 71 bumps
   views_check: PASS 3 models against 720 timed ports of 752
   handoff_sdc: PASS rrb_port, 2 modes
   handoff_sdc: PASS etrog_rrb, 2 modes

The partition's SDC read back with setup +9.85 ps at SS and hold +8.99 ps at
FF in the functional mode, 0 of 11,000 endpoints violating, and no flop
clock pin unclocked. The manifest names 4c74a4a and lists one path that
differed from it in that clone (``runs/signoff.csv``, written there by the
record run), which is no input of a view.

Placed cells
~~~~~~~~~~~~

21,015 in each partition and 12,188 of the top's own, 180,308 in all
(plan: 21,000, 12,000 and 180,000).

Stage wall times
~~~~~~~~~~~~~~~~

``scripts/stage_times.py``, partition on eight threads and top on four. The
partition's build shared the machine with the four-thread trials of r28,
and the top's first 35 minutes with the partition's release and record
runs:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``rrb_port`` (min)
     - ``etrog_rrb`` (min)
   * - synthesis to detailed placement
     - 4.8
     - 12.0
   * - H-tree, clock tree and repair
     - 3.3
     - 4.0
   * - global and detailed route
     - 86.5
     - 73.9
   * - extraction and ECO
     - 79.1
     - 50.8
   * - final, GDS and views
     - 3.1
     - 4.7
   * - all stages
     - 176.9
     - 145.2

The partition's ECO took 79 minutes because its detailed route stopped once
on the pin without an access point and routed that net again.

``make signoff``
~~~~~~~~~~~~~~~~

The run's own table of steps::

   step                 result   minutes
   rrb_port-build       pass     177
   etrog_rrb-build      pass     145
   rrb_port-signoff     pass     19
   etrog_rrb-signoff    pass     62
   own-checks           fail     25
   scan-sim-port        pass     1
   scan-sim-top         pass     11
   xprop                pass     3
   floorplan-port       pass     0
   floorplan-top        pass     0
   make signoff: not signed off, 9 passed, 0 open, 1 failed or not run (logs in build/signoff/make_signoff)

``own-checks`` failed only on the status-pulse budget of ``u_port5`` at SS
in both modes, as in the second clone's run above. The whole run took 7.5
hours, from 17:25 to 00:56.
