# etrog_rrb detailed placement and timing repair

source flow/etrog_rrb/setup.tcl
load_stage $::env(TOP_BUILD)/7_stitch.odb

# Buffer every port at its pin, so that each is driven or loaded by one cell
buffer_ports -inputs -outputs
puts "detail_place: buffered the ports"

# Repair slew, capacitance, fanout and long wires
estimate_parasitics -placement
puts "detail_place: repairing the design"
repair_design

# Legalize, then repair setup on the legal placement
detailed_placement
estimate_parasitics -placement
puts "detail_place: repairing setup, 20 ps to spare as at the tree"
repair_timing -setup -setup_margin 20 -repair_tns 100
detailed_placement
check_placement -verbose

# Report slack after repair
estimate_parasitics -placement
puts [format "detail_place: WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

save_stage 8_detail_place
