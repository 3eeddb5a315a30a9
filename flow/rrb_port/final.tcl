# rrb_port fill and final database

source flow/common/kit.tcl
set_thread_count $::env(FLOW_THREADS)
set build $::env(PORT_BUILD)
file mkdir $build/reports

read_db $build/eco.odb
kit_read_liberty {SS FF}
kit_set_rc

# Fill the empty sites, decap cells first, and connect their supplies
puts "rrb_port final: fill"
filler_placement $kit_fill_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Write the database, DEF and netlist before extraction, which drops the
# router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
puts "rrb_port final: wrote $build/final.odb, final.def and final.v"

# Extract with the kit's rules and time both corners from the SPEF
puts "rrb_port final: extracting"
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
read_sdc constraints/rrb_port/func.sdc
report_checks -path_delay max -scenes SS -group_path_count 20 -digits 1 > $build/reports/final_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 20 -digits 1 > $build/reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.txt
foreach corner {SS FF} {
    report_clock_latency -clocks clk -scenes $corner > $build/reports/final_latency_$corner.txt
}
puts [format "rrb_port final: setup WNS %.1f ps, TNS %.1f ps at SS" [worst_slack -max -corner SS] \
    [total_negative_slack -max -corner SS]]
puts [format "rrb_port final: hold WNS %.1f ps at SS, %.1f ps at FF" [worst_slack -min -corner SS] \
    [worst_slack -min -corner FF]]
puts "rrb_port final: wrote $build/final.spef"
