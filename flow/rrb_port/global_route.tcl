# rrb_port global route

source flow/common/kit.tcl
set_thread_count 8
set build build/rrb_port
file mkdir $build/reports

read_db $build/cts_repair.odb
kit_read_liberty {SS FF}
kit_set_rc
kit_set_dont_use
kit_set_layers M6
set ::clock_tree_built 1
read_sdc constraints/rrb_port/func.sdc

# Route globally on M2 to M6
puts "rrb_port global_route: routing"
global_route -congestion_iterations 50 -congestion_report_file $build/reports/global_route_congestion.rpt

# Repair twice on the routed estimates, keeping the routes of unchanged nets.
# Slew and capacitance keep 25% to spare and hold 12 ps, because extraction
# after detailed routing read slews up to 11% above this estimate and FF hold
# 8 ps worse. The second round takes up what legalizing the first one moved.
puts "rrb_port global_route: repairing on routed parasitics"
estimate_parasitics -global_routing
puts [format "rrb_port global_route: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF before repair" \
    [worst_slack -max -corner SS] [worst_slack -min -corner FF]]
for {set round 1} {$round <= 2} {incr round} {
    global_route -start_incremental
    repair_design -slew_margin 25 -cap_margin 25
    repair_timing -setup -skip_last_gasp
    repair_timing -hold -hold_margin 12
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/global_route_congestion_$round.rpt
    estimate_parasitics -global_routing
}

# Report both corners
report_checks -path_delay max -scenes SS -group_path_count 20 -digits 1 > $build/reports/global_route_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 20 -digits 1 > $build/reports/global_route_hold.txt
puts [format "rrb_port global_route: setup WNS %.1f ps, TNS %.1f ps at SS" [worst_slack -max -corner SS] \
    [total_negative_slack -max -corner SS]]
puts [format "rrb_port global_route: hold WNS %.1f ps at SS, %.1f ps at FF" [worst_slack -min -corner SS] \
    [worst_slack -min -corner FF]]

write_db $build/global_route.odb
puts "rrb_port global_route: wrote $build/global_route.odb"
