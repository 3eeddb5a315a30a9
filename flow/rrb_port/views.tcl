# rrb_port views for the top

source flow/common/kit.tcl
set_thread_count $::env(FLOW_THREADS)
set build $::env(PORT_BUILD)
file mkdir $build/views

# Load one corner only, so that the model gets that corner's delays
set corner $::env(VIEW_CORNER)
read_db $build/final.odb
kit_read_liberty $corner
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc constraints/rrb_port/views.sdc

puts "rrb_port views: timing model at $corner"
write_timing_model -library_name rrb_port_$corner -cell_name rrb_port $build/views/rrb_port_$corner.lib

# Give every input but scan_en a slew limit of 80 ps, which the model leaves out. The
# model's setup and hold constraints are single values, taken with an ideal
# slew at the pin, so a slow slew into a partition goes unseen at the top: in
# r19 the top drove u_port5/rst_n over a long wire at 222 ps, and the reset
# path into a clock gate missed setup by 23.7 ps in flat timing while the top
# alone saw +31.2 ps. Without any limit, the top's repair never saw a NOR2x1
# driving 300 um of wire into a partition input at 512 ps.
set channel [open $build/views/rrb_port_$corner.lib]
set model [read $channel]
close $channel
set limited [regsub -all {(\n(\s*)direction : input;)} $model "\\1\n\\2max_transition : 80;" model]
# scan_en is held by case analysis in both modes and timed by no check of the
# top, so it keeps the cells' 320 ps: in run r22 the top buffered it to the
# partitions for 80 ps, and it then reached the clock gates of u_port7 85 ps
# after the 750 ps budget that it had then, in flat timing of the shift mode
if {![regsub {(\n\s*pin\("scan_en"\) \{\n\s*direction : input;\n\s*max_transition : )80;} $model {\1320;} model]} {
    error "rrb_port views: no scan_en pin in the model"
}
if {$limited == 0} {
    error "rrb_port views: no input pin in the model"
}
set channel [open $build/views/rrb_port_$corner.lib w]
puts -nonewline $channel $model
close $channel
puts "rrb_port views: slew limit of 80 ps on $limited input pins and buses"

# Write the abstract, netlist and parasitics once, with the slow corner
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/rrb_port.lef
    write_verilog $build/views/rrb_port.v
    file copy -force $build/final.spef $build/views/rrb_port.spef
    puts "rrb_port views: wrote rrb_port.lef, rrb_port.v and rrb_port.spef"
}
puts "rrb_port views: wrote $build/views/rrb_port_$corner.lib"
