# rrb_port detailed route

source flow/common/kit.tcl
set_thread_count $::env(FLOW_THREADS)
set build $::env(PORT_BUILD)
file mkdir $build/reports

read_db $build/global_route.odb
kit_read_liberty SS

# Route on M2 to M6, leaving M1 to the cells
puts "rrb_port detail_route: routing"
kit_set_layers M6
detailed_route -save_guide_updates -output_drc $build/reports/detail_route_drc.rpt -verbose 1

set drc [[ord::get_db_block] findMarkerCategory DRC]
puts "rrb_port detail_route: [expr {$drc eq "NULL" ? 0 : [$drc getMarkerCount]}] violations left"

write_db $build/detail_route.odb
puts "rrb_port detail_route: wrote $build/detail_route.odb"
