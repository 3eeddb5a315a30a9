# etrog_rrb timing models

source flow/common/kit.tcl
set_thread_count $::env(FLOW_THREADS)
set build $::env(TOP_BUILD)
set views $::env(TOP_VIEWS)
set port_views $::env(TOP_PORT_VIEWS)
file mkdir $views

# Load one corner only, so that the model gets that corner's delays, with
# the partitions as their models of the same corner
set corner $::env(VIEW_CORNER)
kit_read_liberty $corner
read_liberty -corner $corner $port_views/rrb_port_$corner.lib
read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc constraints/etrog_rrb/views.sdc

# Measure the phase that the port budgets count from
set phases {}
foreach clock {clk pclk} {
  lappend phases $clock [format %.1f [mean_clock_arrival $clock]]
}
puts "views: mean arrival at the top's registers at $corner, [join [lmap {clock phase} $phases {string cat "$clock $phase ps"}] {, }]"

puts "views: timing model at $corner"
set model $views/etrog_rrb_$corner.lib
write_timing_model -library_name etrog_rrb_$corner -cell_name etrog_rrb $model

# Give every input the cells' slew limit of 320 ps, which the model leaves
# out, as the partition's views do
set channel [open $model]
set text [read $channel]
close $channel
set limited [regsub -all {(\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : 320;" text]
if {$limited == 0} {
  error "views: no input pin in the model"
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel
puts "views: slew limit of 320 ps on $limited input pins and buses"
puts "views: wrote $model"
