# etrog_rrb timing repair on the built trees

source flow/etrog_rrb/setup.tcl
set ::clock_tree_built 1
load_stage $::env(TOP_BUILD)/10_cts.odb
set block [ord::get_db_block]

free_scan_enable

# Estimate clock wires on M5 and M6, where the trees run
set_wire_rc -clock -layer M5
estimate_parasitics -placement
budget_inputs

# Measure the cell area before repair
proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP}} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {$area / 1e6}]
}
set before [cell_area]

# Buffer scan_en and the other nets that the case analysis hid
puts "cts_repair: repairing the design"
repair_design
estimate_parasitics -placement

# Repair setup with 20 ps to spare, then hold at SS and FF with a margin for
# flat timing. The partitions' models are faster than their budgets, so a
# repair to zero slack let the top take up to 13 ps more than the frame
# counts' budget (r18, r19); the margin keeps the top's side within it.
puts "cts_repair: repairing setup"
repair_timing -setup -setup_margin 20 -repair_tns 100
set after_setup [cell_area]
puts "cts_repair: repairing hold"
repair_timing -hold -hold_margin 10
set after_hold [cell_area]
detailed_placement
check_placement -verbose

# Report slack and the hold buffers' share of the area
estimate_parasitics -placement
puts [format "cts_repair: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts [format "cts_repair: cell area %.1f um2 before, %.1f after setup, %.1f after hold; hold buffers %.1f%% of the area" \
  $before $after_setup $after_hold [expr {100 * ($after_hold - $after_setup) / $after_hold}]]

save_stage 11_cts_repair
