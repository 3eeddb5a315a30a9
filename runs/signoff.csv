name,figure,value
etrog_rrb,bench_link_idle_cycles,0
etrog_rrb,bench_replay_cycles,12
etrog_rrb,bench_stall_cycles,0
etrog_rrb,cell_area_um2,1667.41
etrog_rrb,core_area_um2,173548
etrog_rrb,die_area_um2,174453
etrog_rrb,excepted_endpoints,264
etrog_rrb,exceptions,10
etrog_rrb,hold_slack_ns,0.010786
etrog_rrb,max_delays_ns,10.909
etrog_rrb,period_ns,0.909
etrog_rrb,power_mw,223.207
etrog_rrb,setup_slack_ns,0.022947
etrog_rrb,synth_cells,10854
etrog_rrb,timed_endpoints,8316
etrog_rrb,wire_length_um,279011
rrb_port,bench_link_idle_cycles,0
rrb_port,bench_replay_cycles,12
rrb_port,bench_stall_cycles,0
rrb_port,cell_area_um2,3554.84
rrb_port,core_area_um2,11536.9
rrb_port,die_area_um2,11573.6
rrb_port,excepted_endpoints,0
rrb_port,exceptions,2
rrb_port,hold_slack_ns,0.007578
rrb_port,period_ns,0.909
rrb_port,power_mw,27.1677
rrb_port,setup_slack_ns,0.014691
rrb_port,synth_cells,15137
rrb_port,timed_endpoints,22000
rrb_port,wire_length_um,160333
