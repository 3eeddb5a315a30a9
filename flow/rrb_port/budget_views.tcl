# rrb_port budget views for the top's repair stages
#
# The partition's timing model gives the top the partition's own delays,
# which are faster than its port budgets: in run r27 the top repaired setup
# against the model, stopped with 77.7 ps of flat slack on the status pulses
# of u_port5, and took 3.9 ps more than their 665 ps budget. A budget view
# is the model with each output arc made at least as pessimistic as the
# budget allows the partition to be:
#   SS (read as the corner's -max library): an output's clock-to-output arc
#   reaches the latest arrival that the budget allows;
#   FF (read as the corner's -min library): an output's arc falls to the
#   earliest arrival that the budget allows.
# Inputs keep the model (see below).
# Arcs that are already more pessimistic keep the model's values. The top
# reads these views only in its repair stages; its reports and sign-off read
# the models.
#
# This session loads one corner, writes the budget of each port to
# views/rrb_port_budget_CORNER.csv, and scripts/budget_view.py writes
# views/rrb_port_budget_CORNER.lib from the model and that table.

source flow/common/kit.tcl
set_thread_count $::env(FLOW_THREADS)
set build $::env(PORT_BUILD)
set corner $::env(VIEW_CORNER)
set side [dict get {SS max FF min} $corner]

read_db $build/final.odb
kit_read_liberty $corner
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc constraints/rrb_port/views.sdc

# The views' constraints carry no uncertainty; the flat budget check counts
# the partition's, and the top adds its own at the checks that it times.
# Both must be equal for one budget view to serve.
proc uncertainty {file kind} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp "set_clock_uncertainty\\s+-$kind\\s+(\\S+)\\s+\\\[get_clocks clk\\\]" $text -> value]} {
    error "budget views: no $kind uncertainty of clk in $file"
  }
  return $value
}
set kind [dict get {max setup min hold} $side]
set partition_uncertainty [uncertainty constraints/rrb_port/func.sdc $kind]
set top_uncertainty [uncertainty constraints/etrog_rrb/func.sdc $kind]
if {$partition_uncertainty != $top_uncertainty} {
  error "budget views: $kind uncertainty $partition_uncertainty ps in the partition, $top_uncertainty ps at the top"
}
set uncertainty $partition_uncertainty

# The top derates every cell and wire for on-chip variation, the partition's
# model too, while flat timing derates the partition's own cells and wires.
# This session applies the top's derates, so that the reference arrival
# within the partition is the derated one that flat timing reads, and then
# divides each arc by the derate that the top will apply to it.
set channel [open constraints/etrog_rrb/func.sdc]
set top_constraints [read $channel]
close $channel
foreach timing {early late} {
  if {![regexp [format {\nset_timing_derate\s+-%s\s+(\S+)\s*\n} $timing] $top_constraints -> derate($timing)]} {
    error "budget views: no global $timing derate in constraints/etrog_rrb/func.sdc"
  }
  set_timing_derate -$timing $derate($timing)
}
set arc_derate [expr {$side eq "max" ? $derate(late) : $derate(early)}]
puts "rrb_port budget views: derates $derate(early) early and $derate(late) late, as the top's"

# The load that the budgets assume at every output
set channel [open constraints/rrb_port/interface.sdc]
set interface [read $channel]
close $channel
if {![regexp {\nset_load\s+(\S+)\s+\[all_outputs\]} $interface -> load]} {
  error "budget views: no set_load on all outputs in constraints/rrb_port/interface.sdc"
}
set period [sta::time_sta_ui [[sta::find_clock clk] period]]

# One row a port: an output's arc delay from clk, or an input's setup or hold
# value against clk, in ps. scan_en is held by case analysis in both modes,
# and clk is the clock; a port without a timed path keeps the model.
set rows [list "port,direction,kind,value_ps,load_ff,note"]
set counted 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name eq "clk"} {
    continue
  }
  if {$name eq "scan_en"} {
    lappend rows "scan_en,input,none,,,held by case analysis in both modes"
    continue
  }
  set direction [get_property $port direction]
  if {$direction eq "output"} {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  if {![llength $ends]} {
    lappend rows "$name,$direction,none,,,no timed path"
    continue
  }
  set end [lindex $ends 0]
  if {$direction eq "output"} {
    # Latest (SS) or earliest (FF) arrival at the pin that the budget allows
    set required [sta::time_sta_ui [$end data_required_time]]
    if {$side eq "max"} {
      lappend rows [format "%s,output,arc,%.3f,%s," $name [expr {($required - $uncertainty) / $arc_derate}] $load]
    } else {
      lappend rows [format "%s,output,arc,%.3f,%s," $name [expr {($required + $uncertainty) / $arc_derate}] $load]
    }
  } else {
    # Inputs keep the model: the budget's setup or hold is written to the
    # table, but the top times a partition input against the early (setup)
    # or late (hold) clock arrival at the partition's pin, where flat timing
    # counts the budget from the mean late or early arrival at its registers.
    # On r27's partition and top, that made the top's view of u_port5's replay
    # and configuration inputs about 30 ps more pessimistic than the flat
    # budget check, and its die-port inputs 11 ps at SS and 21 ps at FF, so
    # that the top's setup and hold repairs would work against each other.
    set arrival [get_property [lindex [get_property $end points] 0] arrival]
    if {$side eq "max"} {
      lappend rows [format "%s,input,none,%.3f,,setup that the budget implies; the model is kept" \
                      $name [expr {$period - $uncertainty - $arrival}]]
    } else {
      lappend rows [format "%s,input,none,%.3f,,hold that the budget implies; the model is kept" \
                      $name [expr {$arrival - $uncertainty}]]
    }
  }
  incr counted
}
if {!$counted} {
  error "budget views: no port has a timed path"
}
set table $build/views/rrb_port_budget_$corner.csv
set channel [open $table w]
puts $channel [join $rows \n]
close $channel
puts "rrb_port budget views: $counted port budgets at $corner in $table"

# Write the view
set view $build/views/rrb_port_budget_$corner.lib
exec python3 scripts/budget_view.py --model $build/views/rrb_port_$corner.lib --budgets $table \
  --side $side --out $view --checks-out $build/views/rrb_port_checks_$corner.csv >@ stdout 2>@ stderr
puts "rrb_port budget views: wrote $view"
