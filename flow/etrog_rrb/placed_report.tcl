# etrog_rrb placed timing and area report

source flow/etrog_rrb/setup.tcl
load_stage $::env(TOP_BUILD)/8_detail_place.odb
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
estimate_parasitics -placement

# Count the top's own cells and their area inside the spine
set lower_top [[[$block findInst u_port0] getBBox] yMax]
set upper_bottom [[[$block findInst u_port6] getBBox] yMin]
set cells 0
set area 0
set spine_area 0
set physical 0
set flavours {L 0 SL 0 R 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    incr physical
  } else {
    incr cells
    set area [expr {$area + $cell_area}]
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  set box [$inst getBBox]
  if {[$box yMin] >= $lower_top && [$box yMax] <= $upper_bottom} {
    set spine_area [expr {$spine_area + $cell_area}]
  }
}
set spine_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $lower_top && [$box yMax] <= $upper_bottom} {
    set spine_rows [expr {$spine_rows + double([$box dx]) * [$box dy]}]
  }
}
set summary [format "placed_report: %d own cells of %.1f um2, %d taps and end caps, spine utilization %.1f%% (%.1f of %.1f um2)" \
  $cells [expr {$area / 1e6}] $physical [expr {100 * $spine_area / $spine_rows}] \
  [expr {$spine_area / 1e6}] [expr {$spine_rows / 1e6}]]
puts $summary
set vt_summary [format "placed_report: flavours LVT %d, SLVT %d (%.1f%%), RVT %d" [dict get $flavours L] \
  [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $cells}] [dict get $flavours R]]
puts $vt_summary

# Summarize slack
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "placed_report: SS setup WNS %.1f ps, TNS %.1f ps" $wns $tns]

# Write the worst paths, the frame bus of the far partitions and the grant
set file $reports/placed_timing.rpt
set channel [open $file w]
puts $channel $summary
puts $channel $vt_summary
puts $channel [format "SS setup WNS %.1f ps, TNS %.1f ps" $wns $tns]
close $channel
foreach group {clk pclk} {
  report_checks -path_delay max -path_group $group -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $file
}
foreach partition {u_port5 u_port7} {
  report_checks -path_delay max -through [get_pins $partition/fb_*] -to [get_cells lk_*] \
    -fields {fanout capacitance slew} -digits 1 >> $file
}
report_checks -path_delay max -to [get_cells ar_grant*] -fields {fanout capacitance slew} -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
puts "placed_report: wrote $file"
