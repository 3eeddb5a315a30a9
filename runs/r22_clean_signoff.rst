r22: clean make signoff, partition signed off
=============================================

``make signoff`` ran at 087921e from a fresh clone whose ``build/`` was an
empty folder, with the partition's stages on eight threads and the top's on
four. It judged the fixes of r19's misses: the clock split with the copy
halfway toward the part that moves, partition inputs limited to 80 ps in the
partition's timing model, output budgets moved toward the top (frame bus
715 ps, counts 740 ps and -40 ps, status 665 ps), a top that repairs setup
with 20 ps to spare, and an empty ``signoff/pending``. r21 started at
8b64bae and was stopped in the partition's first stages, since
``signoff/pending`` still held rows under which nothing might fail.

::

   step                 result   minutes
   rrb_port-build       pass     83
   etrog_rrb-build      pass     73
   rrb_port-signoff     pass     10
   etrog_rrb-signoff    fail     36
   own-checks           fail     12
   scan-sim-port        pass     1
   scan-sim-top         pass     4
   xprop                pass     2
   floorplan-port       pass     0
   floorplan-top        pass     0

   SIGNOFF PASS rrb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL etrog_rrb (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults
     fail slew/func/SS: 1 pins over; worst u_port5/cf_inject[1] 0.08142 ns (at most 0.08)
     fail slew/shift/SS: 1 pins over; worst u_port5/cf_inject[1] 0.08142 ns (at most 0.08)

The partition's ``record`` check passed (17 of 17) against r9's figures.
After the run, on the same build folder and commit, ``signoff run
signoff/rrb_port.toml --release`` passed (SIGNOFF PASS, 29 checks), and a run
with ``--record`` wrote the partition's figures of r22 to
``runs/signoff.csv``. The top was not recorded. Stage wall times
(``scripts/stage_times.py``): the partition's detailed route 33.2 minutes and
its ECO 41.6 (one DRT-1231 retry), the top's route 37.2 and its ECO 26.2.

Misses
------

The top misses the slew limit at one partition input, ``u_port5/cf_inject[1]``,
by 1.4 ps at SS (81.4 ps against the 80 ps of the partition's model). A
``BUFx24`` drives 70 um of wire to the pin, and the slew comes from the wire's
own resistance: the route stage's and the ECO's ``repair_design`` left it
(the ECO counted one slew violation before and after its repair). Since this
record the ECO puts a ``BUFx4`` beside every partition input that stays
within 20% of the limit after ``repair_design`` (``flow/common/eco.tcl``).

Flat timing met every slack, clock and tap target and every boundary group in
the functional mode; the reset path of r19 now has +40.5 ps. Two groups ran
over their budget in the shift mode: ``scan_en`` of ``u_port1`` (top's margin
-25.3 ps) and ``u_port7`` (-85.5 ps), against +70.7 and +22.3 ps in r19. The
top is not timed on ``scan_en`` (case analysis holds it in both modes), so it
buffered the pin for the new 80 ps limit without regard to delay. The model
now gives ``scan_en`` the cells' 320 ps again (``flow/rrb_port/views.tcl``).

Both fixes are committed after 087921e and have not been judged by a clean
run. The ECO's part was tried once on this run's routed top in a trial build
folder (section ECO trial below).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r19
     - r22
   * - ``rrb_port`` setup at SS / hold at FF
     - +13.0 / +9.3 ps
     - +10.1 / +7.0 ps
   * - ``rrb_port`` register clock slew at TT
     - 30.8 ps
     - 44.0 ps (limit 60)
   * - ``rrb_port`` port-register skew at SS
     - 46.5 ps (limit 45.45)
     - 38.2 ps
   * - ``rrb_port`` static drop, power
     - 0.45%, 27.2 mW
     - 0.26%, 27.2 mW
   * - ``etrog_rrb`` setup at SS / hold at FF
     - +16.5 / +10.1 ps
     - +9.6 / +10.0 ps
   * - ``etrog_rrb`` worst slew at a partition input, SS
     - 222 ps (limit 320)
     - 81.4 ps (limit 80)
   * - ``etrog_rrb`` static drop, power of all levels
     - 0.97%, 224 mW
     - 0.93%, 224 mW
   * - flat setup at SS / hold at FF, func
     - -23.7 / +9.3 ps
     - +9.6 / +9.7 ps
   * - flat insertion at SS, flat skew SS / FF
     - 563.1 ps, 74.9 / 64.0 ps
     - 553.7 ps, 75.1 / 57.9 ps
   * - tap spread SS / FF
     - 4.9 / 4.1 ps
     - 3.7 / 3.1 ps
   * - boundary groups over budget
     - 3 (func)
     - 2 (``scan_en``, shift)
   * - hold-buffer area, partition / top
     - 6.55% / 0.92%
     - 6.31% / 0.85%
   * - SLVT cells, partition / top
     - 1.10% / 0.36%
     - 1.56% / 0.70%
   * - placed cells, partition / top / all
     - 20,982 / 12,064 / 179,920
     - 21,015 / 12,206 / 180,326

The partition's clock figures fell where the estimates of r20 put them
(latest register 38.2 ps after the mean against about 37 ps; slew 44.0 ps
at ``u_ring.grant_seq[0]`` against 42 to 56 ps).

Worst paths
-----------

The worst setup path at SS and hold path at FF of each class in the flat
timing of r22, with the three largest stages, written by
``python3 scripts/class_table.py`` from ``build/own/flat_timing_func_SS_classes.txt``
and ``flat_timing_func_FF_classes.txt``. The top's register-to-register
setup is limited by the arbiter's grant logic (a register behind OR5 and
AO stages), the partition's by the frame counts' OR5 and AO33 stages; the
SRAM read path has over 500 ps to spare, and the smallest hold margins lie on
short partition paths and scan hops that hold buffers pad. The level-alone
reports of ``make path-classes`` were not run on r22.

.. list-table:: Flat timing of r22, worst setup of each class (func SS)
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
     - 9.6
     - ``u_arbiter.granted_before[5]$_SDFF_PN0_/CLK`` / ``ar_grant[4]$_SDFF_PN0_/D``
     - 105.6 u_arbiter.granted_before[5]$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) CLK to QN; 95.9 place2080 (BUFx2_ASAP7_75t_L) A to Y; 74.0 place2755 (BUFx2_ASAP7_75t_L) A to Y
   * - SRAM read
     - 518.1
     - ``u_port7/u_ring_lane1.u_macro/clk`` / ``u_port7/read_data[74]$_DFF_P_/D``
     - 239.8 u_port7/u_ring_lane1.u_macro (fakeram_256x64) clk to rd_out[10]; 0.2 u_port7/u_ring_lane1.read_data[10]
   * - SRAM write
     - 115.8
     - ``u_port0/u_wbuf.read_select[0]$_SDFFE_PN1P_/CLK`` / ``u_port0/u_ring_lane1.u_macro/wd_in[56]``
     - 79.3 u_port0/_15205_ (BUFx2_ASAP7_75t_L) A to Y; 70.4 u_port0/u_wbuf.read_select[0]$_SDFFE_PN1P_ (SDFHx1_ASAP7_75t_L) CLK to QN; 69.9 u_port0/_14734_ (BUFx2_ASAP7_75t_L) A to Y
   * - die port in
     - 107.9
     - ``dp5_valid`` / ``u_port5/u_port_in.spare_word[33]$_DFFE_PP_/D``
     - 55.3 u_port5/_20026_ (BUFx2_ASAP7_75t_L) A to Y; 50.9 u_port5/_20027_ (BUFx2_ASAP7_75t_L) A to Y; 34.9 u_port5/_20025_ (AND2x2_ASAP7_75t_L) B to Y
   * - die port out
     - 315.2
     - ``u_port2/dp_ready$_SDFF_PN0_/CLK`` / ``dp2_ready``
     - 69.3 u_port2/dp_ready$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) CLK to QN; 30.0 output3262 (BUFx2_ASAP7_75t_L) A to Y; 26.6 u_port2/output913 (BUFx2_ASAP7_75t_L) A to Y
   * - link output
     - 400.7
     - ``lk_init$_SDFFE_PN1P_/CLK`` / ``lk_init``
     - 79.2 lk_init$_SDFFE_PN1P_ (SDFHx1_ASAP7_75t_L) CLK to QN; 33.5 place2381 (BUFx2_ASAP7_75t_L) A to Y; 33.1 output3525 (BUFx2_ASAP7_75t_L) A to Y
   * - acknowledge input
     - 143.8
     - ``ak_data[30]`` / ``nak_hit[7]$_SDFF_PN0_/D``
     - 56.9 hold3724 (BUFx2_ASAP7_75t_R) A to Y; 56.1 _12813_ (AND3x1_ASAP7_75t_L) A to Y; 36.4 _18730_ (AND4x1_ASAP7_75t_L) D to Y
   * - partition boundary
     - 40.5
     - ``port_rst_n[5]$_DFF_P_/CLK`` / ``u_port5/u_ring.u_capture_gate.u_icg/ENA``
     - 79.7 port_rst_n[5]$_DFF_P_ (SDFHx1_ASAP7_75t_L) CLK to QN; 51.9 u_port5/_20943_ (BUFx2_ASAP7_75t_SL) A to Y; 50.5 u_port5/wire4223 (BUFx12f_ASAP7_75t_R) A to Y
   * - scan hop
     - 232.7
     - ``u_port7/fb_data[121]$_SDFF_PN0_/CLK`` / ``u_port2/fb_data[0]$_SDFF_PN0_/SI``
     - 77.9 u_port7/fb_data[121]$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) CLK to QN; 55.4 place2428 (BUFx2_ASAP7_75t_L) A to Y; 44.5 u_port7/hold4294 (BUFx2_ASAP7_75t_R) A to Y

.. list-table:: Flat timing of r22, worst hold of each class (func FF)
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
     - 10.0
     - ``lk_data[226]$_DFF_P_/CLK`` / ``lk_data[225]$_DFF_P_/SI``
     - 30.5 lk_data[226]$_DFF_P_ (SDFHx1_ASAP7_75t_L) CLK to QN; 0.2 _01363_
   * - SRAM read
     - 173.2
     - ``u_port5/u_ring_lane3.u_macro/clk`` / ``u_port5/read_data[242]$_DFF_P_/D``
     - 196.2 u_port5/u_ring_lane3.u_macro (fakeram_256x64) clk to rd_out[50]; 0.2 u_port5/u_ring_lane3.read_data[50]
   * - SRAM write
     - 20.3
     - ``u_port7/u_wbuf.entry[175]$_DFF_P_/CLK`` / ``u_port7/u_ring_lane2.u_macro/wd_in[47]``
     - 30.6 u_port7/u_wbuf.entry[175]$_DFF_P_ (SDFHx1_ASAP7_75t_L) CLK to QN; 18.9 u_port7/hold_sram_3815461 (BUFx2_ASAP7_75t_R) A to Y; 15.8 u_port7/_18546_ (OA222x2_ASAP7_75t_L) B2 to Y
   * - die port in
     - 19.5
     - ``dp2_data[18]`` / ``u_port2/u_port_in.spare_word[18]$_DFFE_PP_/D``
     - 12.4 u_port2/hold1816 (BUFx2_ASAP7_75t_R) A to Y; 11.6 u_port2/hold1817 (BUFx2_ASAP7_75t_R) A to Y; 11.6 u_port2/hold2148 (BUFx2_ASAP7_75t_R) A to Y
   * - die port out
     - 68.6
     - ``u_port5/dp_ready$_SDFF_PN0_/CLK`` / ``dp5_ready``
     - 30.9 u_port5/dp_ready$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) CLK to QN; 13.9 output3265 (BUFx2_ASAP7_75t_L) A to Y; 12.0 u_port5/output913 (BUFx2_ASAP7_75t_L) A to Y
   * - link output
     - 32.8
     - ``lk_data[8]$_DFF_P_/CLK`` / ``lk_data[8]``
     - 29.1 lk_data[8]$_DFF_P_ (SDFHx1_ASAP7_75t_L) CLK to QN; 14.4 output3512 (BUFx2_ASAP7_75t_L) A to Y; 6.2 _11174_ (INVx1_ASAP7_75t_L) A to Y
   * - acknowledge input
     - 18.5
     - ``ak_data[15]`` / ``sequence_number[0]$_DFF_P_/D``
     - 13.6 hold3683 (BUFx2_ASAP7_75t_R) A to Y; 11.8 hold3821 (BUFx2_ASAP7_75t_R) A to Y; 11.3 hold3822 (BUFx2_ASAP7_75t_R) A to Y
   * - partition boundary
     - 30.3
     - ``u_port7/st_rewind$_SDFF_PN0_/CLK`` / ``u_regs.counter[7][79]$_SDFFCE_PN0P_/D``
     - 31.6 u_port7/st_rewind$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) CLK to QN; 12.5 u_port7/output1183 (BUFx2_ASAP7_75t_L) A to Y; 10.4 _18430_ (AND2x2_ASAP7_75t_L) B to Y
   * - scan hop
     - 33.7
     - ``u_port5/fb_data[121]$_SDFF_PN0_/CLK`` / ``rp_oldest[5]$_DFF_P_/SI``
     - 34.7 u_port5/fb_data[121]$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) CLK to QN; 18.0 u_port5/hold4294 (BUFx2_ASAP7_75t_R) A to Y; 14.5 u_port5/hold4295 (BUFx2_ASAP7_75t_R) A to Y


ECO trial
---------

The ECO with the input buffers (``flow/common/eco.tcl`` as of ebc6bd2) was
run once on this run's routed top (``12_route.odb`` and its
extraction) in a trial build folder outside ``build/``, with r22's partition
views. It put ``BUFx4`` cells beside three partition inputs
(``u_port5/cf_inject[1]`` at 81.4 ps, and ``scan_in[2]`` of ``u_port1`` and
``u_port4`` at 64.0 and 65.5 ps, within the 20% margin), added 10 hold
buffers, rerouted 45 nets with no router marker left, and took 20 minutes.
On its own extraction, timed at SS with the flow's constraints (not by
``signoff run``): no slew violation, 16.3 ps at ``u_port5/cf_inject[1]``, and
setup +9.7 ps. The top's flow with both fixes (the model giving ``scan_en`` 320 ps, and
the ECO's input buffers) was then run from synthesis in a second trial
folder on r22's partition, with its own ``signoff run`` (not a clean run, and
without the partition's sign-off folder, so ``levels`` and the power figure of
``record`` could not be judged there). ``electrical`` failed only on the
``signoff/pending`` row under which nothing failed any more, so no partition
input broke its slew limit. Flat timing still found ``scan_en`` of ``u_port7``
58 ps over its 750 ps budget in the shift mode (85 ps in r22). It also found
the status pulses of ``u_port5`` 3.9 ps over theirs. The ``scan_en`` budget, or
the top's buffering of that pin, needs a further fix.

Not run
-------

``make handoff`` and the top's ``signoff run --release`` were not run on
r22, since the top did not pass.
