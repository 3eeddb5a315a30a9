r25: clean make signoff at cee3a77
==================================

``make signoff`` ran at cee3a77 from a fresh clone whose ``build/`` was an
empty folder, with the partition's stages on eight threads and the top's on
four. It judges the partition with the status pulses at 665 ps again and
``scan_en`` at half the 10 ns shift cycle, and the top's shift mode with the
case analysis of ``scan_en`` set after the budgets. ``signoff/pending`` was
empty.

Run r24 had started at 6504f06, whose partition flow is this commit's, and
was stopped during its partition's ECO stage by a machine stop. Its
stages are not used here. Its repaired clock tree (``cts_repair.odb``,
written as DEF) was equal byte for byte to this run's and to that of the
flow of r22's commit built from an empty folder.

Partition
---------

The partition's release run (``signoff run signoff/rrb_port.toml -j 4
--release``, from a second clone at the same commit whose ``build/`` points
at this run's folder) passed every check::

   PASS  clocks       10 of 10 items passed, 756 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rrb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The port-register skew is 39.7 ps at SS against 45.45 ps, at
``u_ring.u_desc.entry[407]`` (38.2 ps in r22, 55.6 ps in r23); 33.5 and
33.7 ps at TT and FF. A separate ``--record`` run then wrote the partition's
figures to ``runs/signoff.csv`` (SIGNOFF PASS, 28 passed).

The partition's build equals r22's up to the repaired tree, and differs from
global routing on: 21,522 placed cells against 21,015, setup +13.5 ps
against +10.1 ps. The cause was not traced; the ``scan_en`` budget changed
between the two commits, and the repair after global routing reads it.

An estimate of the port-register skew on this build's database after
detailed routing, with its own extraction (a script that lists the port
registers as sign-off counts them and reads their clock arrival at SS),
gave 43.2 ps (r23's database: 58.4 ps, signed off at 55.6 ps), and 35.4 ps
on the repaired tree before routing (r23: 43.0 ps). The margin of this
check is 5.8 ps in this build; the flow still neither checks nor repairs it.

Top
---

The top's flow ran on this run's partition, 151 minutes on four threads. Its ECO repaired hold only, with 10 buffers and 20 rerouted nets,
and the router left no marker. Its final report: setup +20.7 ps at SS, hold
+9.7 ps at FF, the eight partition ``clk`` pins at 188.9 to 194.5 ps.

Flat timing
~~~~~~~~~~~

``make own-checks`` ran on this run's final databases from the second clone,
with its own output folder (``build/own_rec``), while ``make signoff`` went
on. Functional mode: setup +17.0 ps at SS, hold +8.0 ps at FF, insertion
556.1 ps, flat skew 77.6 ps at SS and 62.7 ps at FF, tap spread 5.6 ps at SS
and 4.6 ps at FF. Every path class passed in both modes. Cell shares: hold
buffers 7.18% of the partition's cell area and 0.91% of the top's, SLVT
cells 2.15% and 0.70%.

One boundary group of the 656 items ran over its budget, in both modes::

   FAIL budget hold u_port2 fb: worst slack 40.7 ps, u_port2/fb_data[49]$_SDFF_PN0_/CLK to lk_data[49]$_DFF_P_/D, 260 endpoints; top's margin to the budget -2.1 ps at fb_data[43]; the top takes more than the budget leaves it

The frame bus of ``u_port2`` reaches the link register at FF 2.1 ps sooner
than its hold budget allows the top, while the flat path keeps 40.7 ps of
hold slack. The shift mode's die ports, which r23 put 5 to 10 ps over, now
keep +5.1 ps or more (the top's shift SDC sets ``scan_en`` after the
budgets), the status pulses of ``u_port5`` keep +9.9 ps of their 665 ps and
those of ``u_port7`` +5.6 ps of their hold budget.

Worst paths
~~~~~~~~~~~

``make path-classes`` times each level alone on its final database and
extraction, and the flat timing times both together. The tables give the
worst setup path at SS and hold path at FF of each class in the functional
mode, with the two largest stages of each.

.. list-table:: rrb_port alone, functional mode: worst setup at SS and hold at FF of each class
   :header-rows: 1

   * - Class
     - Check
     - Slack (ps)
     - From, to
     - Largest stages (ps)
   * - register to register, partition
     - setup
     - 17.0
     - ``release_seq[1]$_SDFFE_PN0P_/CLK`` to ``ar_beats[2]$_SDFF_PN0_/D``
     - 94.1 (SDFHx1_ASAP7_75t_SL), 82.8 (OR5x1_ASAP7_75t_L)
   * - SRAM read
     - setup
     - 514.0
     - ``u_ring_lane1.u_macro/clk`` to ``read_data[74]$_DFF_P_/D``
     - 239.8 (fakeram_256x64), 0.2 (wire)
   * - SRAM write
     - setup
     - 98.8
     - ``u_wbuf.read_select[0]$_SDFFE_PN1P_/CLK`` to ``u_ring_lane0.u_macro/wd_in[43]``
     - 78.6 (BUFx2_ASAP7_75t_L), 71.2 (SDFHx1_ASAP7_75t_L)
   * - die port in
     - setup
     - 118.9
     - ``dp_valid`` to ``u_port_in.spare_word[33]$_DFFE_PP_/D``
     - 55.7 (BUFx2_ASAP7_75t_L), 50.6 (BUFx2_ASAP7_75t_L)
   * - die port out
     - setup
     - 292.3
     - ``dp_ready$_SDFF_PN0_/CLK`` to ``dp_ready``
     - 69.6 (SDFHx1_ASAP7_75t_L), 36.5 (BUFx2_ASAP7_75t_L)
   * - partition boundary
     - setup
     - 13.5
     - ``rst_n`` to ``u_ring.u_capture_gate.u_icg/ENA``
     - 48.7 (BUFx12f_ASAP7_75t_R), 45.5 (BUFx3_ASAP7_75t_L)
   * - scan hop
     - setup
     - 31.1
     - ``scan_in[0]`` to ``fb_data[0]$_SDFF_PN0_/SI``
     - 34.3 (BUFx2_ASAP7_75t_R), 33.6 (BUFx2_ASAP7_75t_R)
   * - register to register, partition
     - hold
     - 8.0
     - ``read_check[3]$_DFF_P_/CLK`` to ``push_data[4]$_DFF_P_/SI``
     - 48.8 (SDFHx2_ASAP7_75t_R), 1.6 (wire)
   * - SRAM read
     - hold
     - 178.2
     - ``u_ring_check.u_macro/clk`` to ``read_check[8]$_DFF_P_/D``
     - 196.2 (fakeram7_256x32), 0.1 (wire)
   * - SRAM write
     - hold
     - 19.7
     - ``u_wbuf.entry[1742]$_DFF_P_/CLK`` to ``u_ring_check.u_macro/wd_in[1]``
     - 30.9 (SDFHx1_ASAP7_75t_L), 17.2 (BUFx2_ASAP7_75t_R)
   * - die port in
     - hold
     - 25.0
     - ``dp_data[22]`` to ``u_port_in.spare_word[22]$_DFFE_PP_/D``
     - 12.6 (BUFx2_ASAP7_75t_R), 11.9 (BUFx2_ASAP7_75t_R)
   * - die port out
     - hold
     - 63.1
     - ``dp_ready$_SDFF_PN0_/CLK`` to ``dp_ready``
     - 31.0 (SDFHx1_ASAP7_75t_L), 15.9 (BUFx2_ASAP7_75t_L)
   * - partition boundary
     - hold
     - 12.9
     - ``ar_frames[1]$_SDFF_PN0_/CLK`` to ``ar_frames[1]``
     - 25.3 (SDFHx1_ASAP7_75t_SL), 13.2 (BUFx2_ASAP7_75t_SL)
   * - scan hop
     - hold
     - 10.7
     - ``fb_data[190]$_SDFF_PN0_/CLK`` to ``scan_out[2]``
     - 26.3 (SDFHx1_ASAP7_75t_SL), 14.8 (BUFx2_ASAP7_75t_R)

.. list-table:: etrog_rrb alone, functional mode: worst setup at SS and hold at FF of each class
   :header-rows: 1

   * - Class
     - Check
     - Slack (ps)
     - From, to
     - Largest stages (ps)
   * - register to register, top
     - setup
     - 20.7
     - ``u_arbiter.credit_count[0]$_SDFF_PN0_/CLK`` to ``ar_grant[2]$_SDFF_PN0_/D``
     - 90.5 (OAI21x1_ASAP7_75t_SL), 80.9 (SDFHx1_ASAP7_75t_L)
   * - die port in
     - setup
     - 155.5
     - ``dp5_valid`` to ``u_port5/dp_valid``
     - 22.0 (BUFx2_ASAP7_75t_L), 1.3 (wire)
   * - die port out
     - setup
     - 281.5
     - ``u_port6/clk`` to ``dp6_ready``
     - 459.3 (rrb_port), 30.7 (BUFx2_ASAP7_75t_L)
   * - link output
     - setup
     - 398.7
     - ``lk_init$_SDFFE_PN1P_/CLK`` to ``lk_init``
     - 74.9 (SDFHx1_ASAP7_75t_L), 33.1 (BUFx2_ASAP7_75t_L)
   * - acknowledge input
     - setup
     - 167.2
     - ``ak_data[30]`` to ``u_ack_in.word_hit[1]$_SDFF_PN0_/D``
     - 58.2 (AND4x1_ASAP7_75t_L), 48.2 (OA21x2_ASAP7_75t_L)
   * - partition boundary
     - setup
     - 68.0
     - ``u_port4/clk`` to ``ar_grant[4]$_SDFF_PN0_/D``
     - 486.3 (rrb_port), 80.1 (wire)
   * - scan hop
     - setup
     - 323.1
     - ``u_port3/clk`` to ``u_port4/scan_in[0]``
     - 476.2 (rrb_port), 31.5 (BUFx24_ASAP7_75t_L)
   * - register to register, top
     - hold
     - 9.7
     - ``u_arbiter.owner_delay[19]$_SDFF_PN0_/CLK`` to ``beat_owner[3]$_SDFF_PN0_/D``
     - 32.0 (SDFHx1_ASAP7_75t_L), 16.7 (NOR2x1_ASAP7_75t_L)
   * - die port in
     - hold
     - 30.1
     - ``dp6_data[22]`` to ``u_port6/dp_data[22]``
     - 10.7 (BUFx2_ASAP7_75t_L), 0.5 (wire)
   * - die port out
     - hold
     - 84.7
     - ``u_port5/clk`` to ``dp5_ready``
     - 243.0 (rrb_port), 14.1 (BUFx2_ASAP7_75t_L)
   * - link output
     - hold
     - 39.4
     - ``lk_data[127]$_DFF_P_/CLK`` to ``lk_data[127]``
     - 30.0 (SDFHx1_ASAP7_75t_L), 14.3 (BUFx2_ASAP7_75t_L)
   * - acknowledge input
     - hold
     - 13.4
     - ``ak_data[26]`` to ``sequence_number[11]$_DFF_P_/D``
     - 12.2 (BUFx2_ASAP7_75t_R), 12.1 (BUFx2_ASAP7_75t_R)
   * - partition boundary
     - hold
     - 36.9
     - ``u_port2/clk`` to ``u_arbiter.candidate_beats[12]$_SDFF_PN0_/D``
     - 236.2 (rrb_port), 17.3 (OA21x2_ASAP7_75t_L)
   * - scan hop
     - hold
     - 26.2
     - ``u_port5/clk`` to ``rp_oldest[5]$_DFF_P_/SI``
     - 252.2 (rrb_port), 14.5 (BUFx2_ASAP7_75t_R)

.. list-table:: flat, functional mode: worst setup at SS and hold at FF of each class
   :header-rows: 1

   * - Class
     - Check
     - Slack (ps)
     - From, to
     - Largest stages (ps)
   * - register to register, partition
     - setup
     - 17.0
     - ``u_port1/release_seq[1]$_SDFFE_PN0P_/CLK`` to ``u_port1/ar_beats[2]$_SDFF_PN0_/D``
     - 94.1 (SDFHx1_ASAP7_75t_SL), 82.8 (OR5x1_ASAP7_75t_L)
   * - register to register, top
     - setup
     - 20.7
     - ``u_arbiter.credit_count[0]$_SDFF_PN0_/CLK`` to ``ar_grant[2]$_SDFF_PN0_/D``
     - 90.5 (OAI21x1_ASAP7_75t_SL), 80.9 (SDFHx1_ASAP7_75t_L)
   * - SRAM read
     - setup
     - 514.0
     - ``u_port7/u_ring_lane1.u_macro/clk`` to ``u_port7/read_data[74]$_DFF_P_/D``
     - 239.8 (fakeram_256x64), 0.2 (wire)
   * - SRAM write
     - setup
     - 98.8
     - ``u_port5/u_wbuf.read_select[0]$_SDFFE_PN1P_/CLK`` to ``u_port5/u_ring_lane0.u_macro/wd_in[43]``
     - 78.6 (BUFx2_ASAP7_75t_L), 71.2 (SDFHx1_ASAP7_75t_L)
   * - die port in
     - setup
     - 109.2
     - ``dp5_valid`` to ``u_port5/u_port_in.spare_word[33]$_DFFE_PP_/D``
     - 55.7 (BUFx2_ASAP7_75t_L), 50.6 (BUFx2_ASAP7_75t_L)
   * - die port out
     - setup
     - 307.2
     - ``u_port6/dp_ready$_SDFF_PN0_/CLK`` to ``dp6_ready``
     - 69.6 (SDFHx1_ASAP7_75t_L), 30.9 (BUFx2_ASAP7_75t_L)
   * - link output
     - setup
     - 415.8
     - ``lk_init$_SDFFE_PN1P_/CLK`` to ``lk_init``
     - 74.9 (SDFHx1_ASAP7_75t_L), 33.1 (BUFx2_ASAP7_75t_L)
   * - acknowledge input
     - setup
     - 150.0
     - ``ak_data[30]`` to ``u_ack_in.word_hit[1]$_SDFF_PN0_/D``
     - 58.2 (AND4x1_ASAP7_75t_L), 48.2 (OA21x2_ASAP7_75t_L)
   * - partition boundary
     - setup
     - 33.3
     - ``u_regs.inject_bits[12]$_SDFFE_PN0P_/CLK`` to ``u_port5/push_data[128]$_DFF_P_/D``
     - 124.1 (SDFHx1_ASAP7_75t_L), 78.0 (wire)
   * - scan hop
     - setup
     - 287.2
     - ``u_port3/fb_data[118]$_SDFF_PN0_/CLK`` to ``u_port4/fb_data[0]$_SDFF_PN0_/SI``
     - 61.2 (SDFHx1_ASAP7_75t_SL), 43.1 (BUFx2_ASAP7_75t_R)
   * - register to register, partition
     - hold
     - 8.0
     - ``u_port3/read_check[3]$_DFF_P_/CLK`` to ``u_port3/push_data[4]$_DFF_P_/SI``
     - 48.8 (SDFHx2_ASAP7_75t_R), 1.6 (wire)
   * - register to register, top
     - hold
     - 9.7
     - ``u_arbiter.owner_delay[19]$_SDFF_PN0_/CLK`` to ``beat_owner[3]$_SDFF_PN0_/D``
     - 32.0 (SDFHx1_ASAP7_75t_L), 16.7 (NOR2x1_ASAP7_75t_L)
   * - SRAM read
     - hold
     - 178.2
     - ``u_port5/u_ring_check.u_macro/clk`` to ``u_port5/read_check[8]$_DFF_P_/D``
     - 196.2 (fakeram7_256x32), 0.1 (wire)
   * - SRAM write
     - hold
     - 19.7
     - ``u_port7/u_wbuf.entry[1742]$_DFF_P_/CLK`` to ``u_port7/u_ring_check.u_macro/wd_in[1]``
     - 30.9 (SDFHx1_ASAP7_75t_L), 17.2 (BUFx2_ASAP7_75t_R)
   * - die port in
     - hold
     - 17.2
     - ``dp7_data[22]`` to ``u_port7/u_port_in.spare_word[22]$_DFFE_PP_/D``
     - 12.6 (BUFx2_ASAP7_75t_R), 11.6 (BUFx2_ASAP7_75t_R)
   * - die port out
     - hold
     - 71.2
     - ``u_port5/dp_ready$_SDFF_PN0_/CLK`` to ``dp5_ready``
     - 31.0 (SDFHx1_ASAP7_75t_L), 14.2 (BUFx2_ASAP7_75t_L)
   * - link output
     - hold
     - 38.0
     - ``lk_data[127]$_DFF_P_/CLK`` to ``lk_data[127]``
     - 30.0 (SDFHx1_ASAP7_75t_L), 14.3 (BUFx2_ASAP7_75t_L)
   * - acknowledge input
     - hold
     - 14.8
     - ``ak_data[26]`` to ``sequence_number[11]$_DFF_P_/D``
     - 12.2 (BUFx2_ASAP7_75t_R), 12.1 (BUFx2_ASAP7_75t_R)
   * - partition boundary
     - hold
     - 26.9
     - ``u_port2/ar_beats_next[2]$_SDFF_PN0_/CLK`` to ``u_arbiter.candidate_beats[12]$_SDFF_PN0_/D``
     - 27.6 (SDFHx1_ASAP7_75t_SL), 17.5 (OA21x2_ASAP7_75t_L)
   * - scan hop
     - hold
     - 15.3
     - ``u_port5/fb_data[118]$_SDFF_PN0_/CLK`` to ``rp_oldest[5]$_DFF_P_/SI``
     - 29.4 (SDFHx1_ASAP7_75t_SL), 17.8 (BUFx2_ASAP7_75t_R)

The partition's setup is limited by the registers that sum the release
sequence into the arbiter's beat count (two OR5 stages after a slow
clock-to-output), and by the reset into a clock-gate enable, which crosses
the partition on a repeated wire. Its hold is limited by scan hops and
register pairs with no logic between them. The top's setup is limited by its
arbiter's credit logic, and its hold by its own register pairs and the
acknowledge inputs. In flat timing every class keeps at least 8.0 ps, the
register-to-register hold inside a partition.

Hand-off
~~~~~~~~

``make handoff`` ran on this run's databases from the second clone and
passed its read-back checks::

   abstract_check: PASS build/handoff/etrog_rrb/etrog_rrb.lef, 458.568 x 380.430 um, notch blocked on 10 routing layers, 750 signal pins, 71 bumps
   views_check: PASS 3 models against 720 timed ports of 752
   handoff_sdc: PASS rrb_port, 2 modes
   handoff_sdc: PASS etrog_rrb, 2 modes

The manifest names cee3a77 and lists three paths that differed from it in
that clone (the two routed pictures and ``runs/signoff.csv``, written there
by this run), none of them an input of a view. The mean clock arrival at the
top's registers after the ``clk`` pin, at which each PHY clocks its
interface, is 443.3 ps at SS, 340.5 ps at TT and 282.7 ps at FF.

Stage wall times
~~~~~~~~~~~~~~~~

``scripts/stage_times.py``, partition on eight threads and top on four. The
top's first two hours shared the machine with the partition's release and
record runs:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``rrb_port`` (min)
     - ``etrog_rrb`` (min)
   * - synthesis to detailed placement
     - 3.0
     - 11.0
   * - H-tree, clock tree and repair
     - 1.9
     - 3.9
   * - global and detailed route
     - 71.6
     - 79.3
   * - extraction and ECO
     - 71.6
     - 51.4
   * - final, GDS and views
     - 4.3
     - 5.5
   * - all stages
     - 152.5
     - 151.4

Top's sign-off
~~~~~~~~~~~~~~

The top's ``signoff run`` in ``make signoff`` passed every check::

   PASS  drc          3 of 3 items passed, 3035 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS etrog_rrb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +20.7 ps at SS, hold +9.7 ps at FF, the slowest partition input at
72.2 ps against its 80 ps limit (``u_port5/rp_seq[7]``), static drop 1.04%
against 2%, 224.2 mW for all levels, outline 174,453 um2.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r22
     - r23
     - r25
   * - ``rrb_port`` verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (``clocks``)
     - SIGNOFF PASS
   * - ``rrb_port`` setup at SS / hold at FF
     - +10.1 / +7.0 ps
     - +7.2 / +7.7 ps
     - +13.5 / +8.0 ps
   * - ``rrb_port`` register clock slew at TT
     - 44.0 ps
     - 44.4 ps
     - 41.7 ps (limit 60)
   * - ``rrb_port`` port-register skew at SS
     - 38.2 ps
     - 55.6 ps
     - 39.7 ps (limit 45.45)
   * - ``rrb_port`` static drop, power
     - 0.26%, 27.2 mW
     - 0.24%, 27.2 mW
     - 0.26%, 27.3 mW
   * - ``etrog_rrb`` verdict
     - SIGNOFF FAIL (``electrical``)
     - SIGNOFF FAIL (``levels``)
     - SIGNOFF PASS
   * - ``etrog_rrb`` setup at SS / hold at FF
     - +9.6 / +10.0 ps
     - +18.1 / +9.2 ps
     - +20.7 / +9.7 ps
   * - ``etrog_rrb`` static drop, power of all levels
     - 0.93%, 224 mW
     - 0.91%, 223.8 mW
     - 1.04%, 224.2 mW
   * - flat setup at SS / hold at FF, func
     - +9.6 / +9.7 ps
     - +18.1 / +7.2 ps
     - +17.0 / +8.0 ps
   * - flat insertion at SS, flat skew SS / FF
     - 553.7 ps, 75.1 / 57.9 ps
     - 559.9 ps, 92.1 / 78.7 ps
     - 556.1 ps, 77.6 / 62.7 ps
   * - tap spread SS / FF
     - 3.7 / 3.1 ps
     - 4.0 / 4.0 ps
     - 5.6 / 4.6 ps
   * - boundary groups over budget
     - 2 (``scan_en``, shift)
     - 18 (``dp`` in shift, ``st`` hold)
     - 1 (``fb`` hold of ``u_port2``)
   * - hold-buffer area, partition / top
     - 6.31% / 0.85%
     - 7.30% / 0.86%
     - 7.18% / 0.91%
   * - SLVT cells, partition / top
     - 1.56% / 0.70%
     - 1.82% / 0.79%
     - 2.15% / 0.70%
   * - placed cells, partition / top / all
     - 21,015 / 12,206 / 180,326
     - 21,419 / 12,203 / 183,555
     - 21,522 / 12,189 / 184,365

``make signoff``
~~~~~~~~~~~~~~~~

The run's own table of steps::

   step                 result   minutes
   rrb_port-build       pass     152
   etrog_rrb-build      pass     151
   rrb_port-signoff     pass     25
   etrog_rrb-signoff    pass     50
   own-checks           fail     25
   scan-sim-port        pass     2
   scan-sim-top         pass     9
   xprop                pass     3
   floorplan-port       pass     0
   floorplan-top        pass     0
   make signoff: not signed off, 9 passed, 0 open, 1 failed or not run (logs in build/signoff/make_signoff)

``own-checks`` failed only on the frame-bus hold budget of ``u_port2`` in
both modes at FF, as in the second clone's run above. The scan shift passed
all five chains of the top (``scan_shift_sim: etrog_rrb: 5 chains, 0
failed``).

The hand-off's read-back of the partition's shift mode gives -7.5 ps of hold
at FF on 16 of 2,096 endpoints in OpenROAD, equal for the original and the
resolved SDC, while ``signoff`` gives +8.0 ps for that mode. The cause was not
traced in this run and stays listed.

The top's release run (``signoff run signoff/etrog_rrb.toml -j 3
--release``, from the second clone) then passed too, and a separate
``--record`` run wrote the top's figures to ``runs/signoff.csv``::

   SIGNOFF PASS etrog_rrb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
