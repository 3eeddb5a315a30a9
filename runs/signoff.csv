name,figure,value
etrog_rrb,bench_link_idle_cycles,0
etrog_rrb,bench_replay_cycles,12
etrog_rrb,bench_stall_cycles,0
etrog_rrb,cell_area_um2,1627.29
etrog_rrb,core_area_um2,173548
etrog_rrb,die_area_um2,174453
etrog_rrb,excepted_endpoints,264
etrog_rrb,exceptions,10
etrog_rrb,hold_slack_ns,0.009869
etrog_rrb,max_delays_ns,10.909
etrog_rrb,period_ns,0.909
etrog_rrb,power_mw,223.935
etrog_rrb,setup_slack_ns,0.038559
etrog_rrb,synth_cells,10806
etrog_rrb,timed_endpoints,8316
etrog_rrb,wire_length_um,277389
rrb_port,bench_link_idle_cycles,0
rrb_port,bench_replay_cycles,12
rrb_port,bench_stall_cycles,0
rrb_port,cell_area_um2,3598.21
rrb_port,core_area_um2,11536.9
rrb_port,die_area_um2,11573.6
rrb_port,excepted_endpoints,0
rrb_port,exceptions,2
rrb_port,hold_slack_ns,0.006965
rrb_port,period_ns,0.909
rrb_port,power_mw,27.2437
rrb_port,setup_slack_ns,0.010083
rrb_port,synth_cells,15135
rrb_port,timed_endpoints,22000
rrb_port,wire_length_um,162373
