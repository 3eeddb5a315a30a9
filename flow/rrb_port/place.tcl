# rrb_port detailed placement and repair

source flow/common/kit.tcl
source flow/common/mirror.tcl
set_thread_count $::env(FLOW_THREADS)
set build $::env(PORT_BUILD)
file mkdir $build/reports

read_db $build/stitch.odb
kit_read_liberty SS
read_sdc constraints/rrb_port/func.sdc
kit_set_rc
kit_set_dont_use
kit_set_layers M6
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout. A fanout limit of
# 16 makes repair build trees for scan_en and rst_n, which reach every flop.
# scan_en is freed from its functional 0 meanwhile, because a constant input
# gets neither a port buffer nor a tree.
puts "rrb_port place: repairing the design"
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
set_max_fanout 16 [current_design]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Repair setup at SS
puts "rrb_port place: repairing setup at SS"
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
# Mirror in a session of its own, where it repeats (flow/common/mirror.tcl)
mirror_in_own_session $build place
check_placement -verbose

# Report timing at SS
puts "rrb_port place: reporting"
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.txt
puts [format "rrb_port place: WNS %.1f ps, TNS %.1f ps at SS" [worst_slack -max] [total_negative_slack -max]]

# Check the supplies now that every cell is placed
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Count cells by kind and flavour
set counts {cells 0 flops 0 gates 0 buffers 0 taps 0 macros 0 SL 0 L 0 R 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macros
        continue
    }
    if {$name eq $kit_tap_cell} {
        dict incr counts taps
        continue
    }
    dict incr counts cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
        dict incr counts $flavour
    }
    if {[string match SDF* $name]} {
        dict incr counts flops
    } elseif {[string match ICG* $name]} {
        dict incr counts gates
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
        dict incr counts buffers
    }
}
puts [format "rrb_port place: utilization %.1f%% with macros and taps" [expr {100 * [rsz::utilization]}]]
puts "rrb_port place: [dict get $counts cells] cells ([dict get $counts flops] scan flops,\
    [dict get $counts gates] clock gates, [dict get $counts buffers] buffers and inverters),\
    [dict get $counts taps] taps, [dict get $counts macros] macros"
puts [format "rrb_port place: flavours LVT %d, SLVT %d (%.1f%%), RVT %d" [dict get $counts L] [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}] [dict get $counts R]]

# Tie the supply pins of the repair buffers to the rails
global_connect

write_db $build/place.odb
puts "rrb_port place: wrote $build/place.odb"
