# etrog_rrb own clock trees

source flow/etrog_rrb/setup.tcl
load_stage $::env(TOP_BUILD)/9_htree.odb
set block [ord::get_db_block]

# Build the trees of the top's own registers: below the H-tree's top tap,
# and from the pclk pin. The H-tree above is left as it is.
set_wire_rc -clock -layer M5
puts "cts: building the trees of clk_top and pclk"
clock_tree_synthesis -clk_nets {clk_top pclk} \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
detailed_placement

# Time the built trees, budgets against their mean arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
sta::worst_slack_cmd max

proc arrival {name} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $name] vertices] 0] rise max]
  return [sta::time_sta_ui [$path arrival]]
}

# Partition registers arrive at the tap plus the partition's own insertion,
# the middle of the clock-tree paths in its SS view
set channel [open $::env(TOP_PORT_VIEWS)/rrb_port_SS.lib]
set view [read $channel]
close $channel
set pattern {timing_type : %s_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("([0-9.]+)"}
foreach kind {min max} {
  if {![regexp [format $pattern $kind] $view -> value]} {
    error "cts: the partition view has no ${kind}_clock_tree_path; write it from a database with a tree"
  }
  set inside($kind) $value
}
set partition_arrivals {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rrb_port"} {
    lappend partition_arrivals [expr {[arrival [$inst getName]/clk] + ($inside(min) + $inside(max)) / 2}]
  }
}
set target [expr {[tcl::mathop::+ {*}$partition_arrivals] / [llength $partition_arrivals]}]
puts [format "cts: partition registers arrive at %.1f ps on average, %.1f to %.1f ps inside the partition" \
  $target $inside(min) $inside(max)]

# Delay the top's tree until its registers meet the partitions' mean
set stage_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set top_net [$block findNet clk_top]
set tap_box [[$block findInst htree_top] getBBox]
set added 0
while {1} {
  set mean [mean_clock_arrival clk SS]
  puts [format "cts: top registers arrive at %.1f ps on average" $mean]
  if {$mean > $target - 10 || $added >= 20} {
    break
  }
  set stage [odb::dbInst_create $block $stage_master htree_delay_$added]
  set net [odb::dbNet_create $block clk_top_$added]
  $net setSigType CLOCK
  foreach iterm [$top_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$stage findITerm A] connect $top_net
  [$stage findITerm Y] connect $net
  $stage setLocation [$tap_box xMin] [expr {[$tap_box yMin] - ($added + 1) * [$stage_master getHeight]}]
  $stage setPlacementStatus PLACED
  estimate_parasitics -placement
  incr added
}
puts "cts: $added delay buffers ahead of the top's tree"
global_connect
foreach inst [get_cells htree_delay_*] {
  set_dont_touch $inst
}
detailed_placement
check_placement

# Report the tree
estimate_parasitics -placement
report_clock_latency -clock clk > $::env(TOP_BUILD)/reports/cts_latency.txt
puts [format "cts: WNS %.1f ps, TNS %.1f ps before repair" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

save_stage 10_cts
