# etrog_rrb timing model read-back

# Read a setting from the environment, with the build's own file as default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build [setting TOP_BUILD build/etrog_rrb]
set port_views [setting TOP_PORT_VIEWS build/rrb_port/views]
set views [setting TOP_VIEWS build/handoff/etrog_rrb]
set corners [setting CHECK_CORNERS {SS TT FF}]
set log_dir [setting CHECK_LOGS build/handoff_logs/etrog_rrb/views]
set ::env(KIT_LIB_DIR) [setting KIT_LIB_DIR build/rrb_port/lib]

# List every port of the design with the checks that time it, at SS with
# the constraints that the models were written from
set step [setting CHECK_STEP ""]
if {$step eq "design"} {
  source flow/common/kit.tcl
  set_thread_count 4
  kit_read_liberty SS
  read_liberty -corner SS $port_views/rrb_port_SS.lib
  read_db $build/final.odb
  read_spef $build/final.spef
  set ::clock_tree_built 1
  read_sdc constraints/etrog_rrb/views.sdc
  set channel [open $::env(CHECK_OUT) w]
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    set side [expr {$direction eq "output" ? "-to" : "-from"}]
    set setup [llength [find_timing_paths $side $port -path_delay max]]
    set hold [llength [find_timing_paths $side $port -path_delay min]]
    puts $channel [list [get_full_name $port] $direction $setup $hold]
  }
  close $channel
  exit 0
}

# List every pin of a model in a fresh session, with the role and the
# related pin of each arc that ends on it
if {$step eq "model"} {
  read_liberty $::env(CHECK_MODEL)
  set cells [get_lib_cells -quiet */etrog_rrb]
  if {[llength $cells] != 1} {
    puts "views_check: $::env(CHECK_MODEL) has [llength $cells] cells named etrog_rrb"
    exit 1
  }
  set cell [lindex $cells 0]
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    set related [expr {$from eq "NULL" ? "" : [get_name $from]}]
    dict lappend arcs [get_name [$arc_set to]] [list [$arc_set role] $related]
  }
  set channel [open $::env(CHECK_OUT) w]
  foreach pin [get_lib_pins [[$cell liberty_library] name]/etrog_rrb/*] {
    if {[$pin is_bus]} {
      continue
    }
    set name [get_name $pin]
    set pin_arcs [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
    puts $channel [list $name [get_property $pin direction] [get_property $pin is_clock] $pin_arcs]
  }
  close $channel
  exit 0
}

# Check the inputs
set models {}
foreach corner $corners {
  lappend models $corner $views/etrog_rrb_$corner.lib
}
set missing {}
foreach file [list $build/final.odb $build/final.spef $port_views/rrb_port_SS.lib {*}[dict values $models]] {
  if {![file isfile $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "views_check: FAIL missing [join $missing {, }]"
  exit 1
}
file mkdir $log_dir

# Run one step in a new session of this script
set script [info script]
proc run_step {step log out args} {
  global script
  puts "views_check: $step session[expr {[llength $args] ? " on [lindex $args end]" : ""}], log $log"
  set ::env(CHECK_STEP) $step
  set ::env(CHECK_OUT) $out
  foreach {name value} $args {
    set ::env($name) $value
  }
  file delete $out
  set failed [catch {exec openroad -no_init -threads 4 -exit $script >& $log}]
  if {$failed || ![file isfile $out]} {
    puts "views_check: FAIL the $step session ended without its list:"
    set channel [open $log]
    puts [join [lrange [split [string trimright [read $channel]] \n] end-9 end] \n]
    close $channel
    return 0
  }
  return 1
}

# Read a list written by a step, one Tcl list a line
proc read_list {path} {
  set channel [open $path]
  set items [lmap line [split [string trimright [read $channel]] \n] {set line}]
  close $channel
  return $items
}

# List the design's ports once
if {![run_step design $log_dir/design.log $log_dir/design_ports.txt]} {
  exit 1
}
set ports {}
foreach item [read_list $log_dir/design_ports.txt] {
  lassign $item name direction setup hold
  dict set ports $name [list $direction $setup $hold]
}
set timed 0
dict for {name port} $ports {
  if {[lindex $port 1] || [lindex $port 2]} {
    incr timed
  }
}
puts "views_check: the design has [dict size $ports] ports, $timed of them timed"

# Report a fault, printing the first few of each kind
proc fault {kind message} {
  global faults
  dict incr faults $kind
  if {[dict get $faults $kind] <= 5} {
    puts "views_check: $message"
  }
}

# Compare each model with the design
set failures {}
foreach {corner model} $models {
  set faults {}
  if {![run_step model $log_dir/model_$corner.log $log_dir/model_$corner.txt CHECK_MODEL $model]} {
    lappend failures "$corner not read"
    continue
  }
  set pins {}
  set clocks {}
  set roles {}
  foreach item [read_list $log_dir/model_$corner.txt] {
    lassign $item name direction is_clock arcs
    dict set pins $name [list $direction $arcs]
    if {$is_clock} {
      lappend clocks $name
    }
    foreach arc $arcs {
      dict incr roles [lindex $arc 0]
    }
  }

  # Each port must be a pin of the same direction, and each timed port must
  # carry the arcs of its checks, related to a clock pin. The model writer
  # gives the supply ports as plain inputs without arcs, so only their
  # presence is checked.
  dict for {name port} $ports {
    lassign $port direction setup hold
    if {![dict exists $pins $name]} {
      fault pins "$corner: port $name has no pin in $model"
      continue
    }
    lassign [dict get $pins $name] pin_direction arcs
    if {$direction in {power ground}} {
      continue
    }
    if {$pin_direction ne $direction} {
      fault pins "$corner: $name is $pin_direction in the model and $direction in the design"
    }
    set clocked {}
    foreach arc $arcs {
      lassign $arc role related
      if {$related in $clocks} {
        dict set clocked $role 1
      }
    }
    if {$direction eq "output"} {
      set needed [expr {$setup || $hold ? {{Reg Clk to Q}} : {}}]
    } else {
      set needed {}
      if {$setup} {
        lappend needed setup
      }
      if {$hold} {
        lappend needed hold
      }
    }
    foreach role $needed {
      if {![dict exists $clocked $role]} {
        fault arcs "$corner: $name is timed in the design but has no $role arc from a clock pin"
      }
    }
  }
  dict for {name pin} $pins {
    if {![dict exists $ports $name]} {
      fault pins "$corner: pin $name of the model is no port of the design"
    }
  }

  # Each clock must carry its insertion delay
  foreach clock {clk pclk} {
    set tree {}
    if {[dict exists $pins $clock]} {
      foreach arc [lindex [dict get $pins $clock] 1] {
        lappend tree [lindex $arc 0]
      }
    }
    foreach role {{min clock tree path} {max clock tree path}} {
      if {$role ni $tree} {
        fault clocks "$corner: $clock has no $role arc"
      }
    }
  }

  set figures [join [lmap {role count} $roles {string cat "$count $role"}] {, }]
  if {[dict size $faults]} {
    puts "views_check: FAIL $corner, $model: [join [lmap {kind count} $faults {string cat "$count " $kind}] {, }] faults"
    lappend failures "$corner differs from the design"
    continue
  }
  puts "views_check: $corner, [dict size $pins] pins, clocks [join $clocks {, }], arcs: $figures"
}

if {[llength $failures]} {
  puts "views_check: FAIL [join $failures {, }]"
  exit 1
}
puts "views_check: PASS [llength $corners] models against $timed timed ports of [dict size $ports]"
