# etrog_rrb routing

source flow/etrog_rrb/setup.tcl
set ::clock_tree_built 1
load_stage $::env(TOP_BUILD)/11_cts_repair.odb
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports

# Route globally on M2 to M7, the layers that the floorplan recorded
puts "route: global routing"
free_scan_enable
kit_set_layers M7
set_wire_rc -clock -layer M5
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
budget_inputs
puts [format "route: after global routing, setup WNS %.1f ps, hold WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Repair on the global routes, then legalize and reroute what moved. Slew
# keeps 20% to spare, because run r12 judged 35 pins over 320 ps at FF on
# the extracted database that met the limit on these estimates.
puts "route: repairing on the global routes"
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "route: after repair, setup WNS %.1f ps, hold WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Keep the H-tree on M6 and M7
source flow/etrog_rrb/htree_guides.tcl

# Route in detail
puts "route: detailed routing"
detailed_route -output_drc $reports/route_drc.rpt -verbose 0

# Fill the rows and connect the fillers' supplies
filler_placement $kit_fill_cells
global_connect

# Report the H-tree's wire by layer
set tree_nets [lmap net [$block getNets] {expr {[string match htree_* [$net getName]] ? [$net getName] : [continue]}}]
report_wire_length -net $tree_nets -detailed_route -verbose -file $reports/htree_wires.rpt
puts "route: wrote $reports/htree_wires.rpt"

save_stage 12_route
