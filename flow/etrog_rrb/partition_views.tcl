# Partition views for the top

source flow/common/kit.tcl
set corner $::env(TOP_CORNER)
set views $::env(TOP_VIEWS)

# Load the placed partition at one corner only; with several loaded, every
# view would get the slow corner's clock-to-output
kit_read_liberty $corner
read_db $::env(TOP_PORT_DB)
kit_set_rc

# Time a partition whose clk pin feeds only its root buffer on its built tree
set clock_loads [llength [[[ord::get_db_block] findNet clk] getITerms]]
set ::clock_tree_built [expr {$clock_loads == 1}]
puts "partition_views: clk drives $clock_loads pins, tree [expr {$::clock_tree_built ? {built} : {not built}}]"

# Read the partition's constraints without input drivers, because
# write_timing_model would add the clock port's driver to every arc
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc constraints/rrb_port/func.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# Estimate wires from the placement
estimate_parasitics -placement

# Write the model
set model $views/rrb_port_$corner.lib
write_timing_model -library_name rrb_port_$corner -cell_name rrb_port $model

# Drop the model's clock-tree paths while the partition has no tree. They
# describe the unbuffered clock net, and with ideal clocks the top would
# subtract them from every output arc.
if {!$::clock_tree_built} {
  set channel [open $model]
  set text [read $channel]
  close $channel
  set count [regsub -all {\n      timing\(\) \{\n[^{}]*timing_type : (min|max)_clock_tree_path;(?:[^{}]*\{[^{}]*\})*[^{}]*\}} $text {} text]
  set channel [open $model w]
  puts -nonewline $channel $text
  close $channel
  puts "partition_views: dropped $count clock-tree paths"
}
puts "partition_views: wrote $model"

# Write the abstract once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/rrb_port.lef
  puts "partition_views: wrote $views/rrb_port.lef"
}
