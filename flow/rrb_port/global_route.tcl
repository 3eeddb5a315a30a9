# rrb_port global route

source flow/common/kit.tcl
set_thread_count $::env(FLOW_THREADS)
set build $::env(PORT_BUILD)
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

# Give the SRAM inputs more hold than the rest: a buffer ahead of each SRAM
# input whose hold slack is under the target, while its setup slack allows,
# in each of the two rounds below
set ::pad_count 0
proc pad_macro_inputs {target setup_floor} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
                continue
            }
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set hold [get_property $pin slack_min]
            set setup [get_property $pin slack_max]
            if {$hold eq "" || $setup eq "" || $hold >= $target || $setup < $setup_floor} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            incr ::pad_count
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
                -buffer_name hold_sram_$::pad_count -net_name hold_sram_net_$::pad_count \
                -location [list [ord::dbu_to_microns [expr {int($x) - 2000}]] [ord::dbu_to_microns [expr {int($y)}]]]
            incr count
        }
    }
    return $count
}

# Repair twice on the routed estimates, keeping the routes of unchanged nets.
# Slew and capacitance keep 30% to spare, nets over 70 um are buffered
# whatever their estimate, and hold keeps 12 ps, 25 ps at the SRAM inputs.
# Run r6 judged the flow's final database with 25% and 12 ps everywhere:
# three 90 to 100 um nets on M5 from weak gates ended 0.2 to 6% over the slew
# limit, and one SRAM data input missed hold by 2.9 ps at FF. A hold margin
# of 20 ps everywhere ran out of buffers on the 5,168 scan paths. The second
# round takes up what legalizing the first one moved.
puts "rrb_port global_route: repairing on routed parasitics"
estimate_parasitics -global_routing
puts [format "rrb_port global_route: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF before repair" \
    [worst_slack -max -corner SS] [worst_slack -min -corner FF]]
for {set round 1} {$round <= 2} {incr round} {
    global_route -start_incremental
    repair_design -slew_margin 30 -cap_margin 30 -max_wire_length 70
    repair_timing -setup -skip_last_gasp
    repair_timing -hold -hold_margin 12
    puts "rrb_port global_route: round $round, [pad_macro_inputs 25 60] SRAM inputs given a hold buffer"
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
