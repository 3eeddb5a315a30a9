# Self-contained SDC for the hand-off

# Read a setting from the environment, with the build's own file as default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting HANDOFF_LEVEL ""]
if {$level ni {rrb_port etrog_rrb}} {
  puts "handoff_sdc: FAIL set HANDOFF_LEVEL to rrb_port or etrog_rrb"
  exit 1
}
set ::env(KIT_LIB_DIR) [setting KIT_LIB_DIR build/rrb_port/lib]
source flow/common/kit.tcl
set_thread_count 4

set database [setting HANDOFF_DB build/$level/final.odb]
set spef [setting HANDOFF_SPEF build/$level/final.spef]
set port_views [setting HANDOFF_PORT_VIEWS build/rrb_port/views]
set corners [setting HANDOFF_CORNERS {SS TT FF}]

# Checks of each corner
set corner_checks {SS setup TT {setup hold} FF hold}

# The kit's sequential Liberty with unconditional clock-gate arcs
# (scripts/icg_liberty.py). With the kit's own, OpenSTA passes no rising edge
# through a clock gate whose SE is held at 1, so in the shift mode 4,291 of
# the partition's 5,168 flop clock pins went unclocked, and the mean
# clock arrival, and with it the reference pin of every port delay, was taken
# from the other 877 (run r25).
set icg_lib_dir [setting HANDOFF_ICG_LIB_DIR ""]
proc level_liberty {corner} {
  global icg_lib_dir
  set files {}
  foreach file [kit_liberty $corner] {
    if {[string match asap7sc7p5t_SEQ_* [file tail $file]]} {
      set file $icg_lib_dir/[file tail $file]
    }
    lappend files $file
  }
  return $files
}

# Load the routed level at one corner with the extracted parasitics. Load
# no other corner, because the port delays count from the register clock
# pin nearest the mean clock arrival at every corner loaded, and a timer of
# one corner picks another pin. With SS and FF loaded together, r34's
# partition read 2.03 ps more hold at FF than signoff.
proc load_level {corner} {
  global level database spef port_views
  if {$level eq "etrog_rrb"} {
    kit_read_lef
    read_lef $port_views/rrb_port.lef
  }
  suppress_message STA 1212
  define_corners $corner
  foreach file [level_liberty $corner] {
    read_liberty -corner $corner $file
  }
  if {$level eq "etrog_rrb"} {
    read_liberty -corner $corner $port_views/rrb_port_$corner.lib
  }
  read_db $database
  read_spef -corner $corner $spef
}

# Worst slack of a corner and side, and the number of violating and of timed
# endpoints, taking each endpoint's worst path over all path groups
proc endpoint_figures {corner side} {
  set worst {}
  foreach path [find_timing_paths -corner $corner -path_delay $side -group_path_count 100000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
      dict set worst $endpoint $slack
    }
  }
  if {![dict size $worst]} {
    return [list none 0 0]
  }
  set violating 0
  foreach slack [dict values $worst] {
    if {$slack < 0} {
      incr violating
    }
  }
  return [list [format %.4f [tcl::mathfunc::min {*}[dict values $worst]]] $violating [dict size $worst]]
}

# Print the setup or hold figures of the corner, or both. Besides the worst
# slack of all paths, the worst setup slacks from inputs and to outputs are
# printed, because a missing input or output delay often leaves the first
# alone, and the endpoint counts catch a budget lost off the worst paths.
proc report_figures {label corner} {
  global corner_checks
  if {"setup" in [dict get $corner_checks $corner]} {
    lassign [endpoint_figures $corner max] all violating timed
    set inputs none
    set start ""
    set path [lindex [find_timing_paths -corner $corner -from [all_inputs -no_clocks] -path_delay max -sort_by_slack] 0]
    if {$path ne ""} {
      set inputs [format %.4f [get_property $path slack]]
      set start " ([get_full_name [get_property $path startpoint]])"
    }
    set outputs none
    set end ""
    set path [lindex [find_timing_paths -corner $corner -to [all_outputs] -path_delay max -sort_by_slack] 0]
    if {$path ne ""} {
      set outputs [format %.4f [get_property $path slack]]
      set end " ([get_full_name [get_property $path endpoint]])"
    }
    puts "handoff_sdc: $label, setup at $corner: all $all ps, from inputs $inputs ps$start,\
      to outputs $outputs ps$end, $violating of $timed endpoints violating"
  }
  if {"hold" in [dict get $corner_checks $corner]} {
    lassign [endpoint_figures $corner min] all violating timed
    puts "handoff_sdc: $label, hold at $corner: all $all ps, $violating of $timed endpoints violating"
  }

  # Count the flop clock pins without a clock edge, once the timing graph is
  # built by the searches above
  set flops 0
  set unclocked 0
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match *DFF* $cell] || [string match SDF* $cell]} {
      incr flops
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        incr unclocked
      }
    }
  }
  puts "handoff_sdc: $label, clock: $unclocked of $flops flop clock pins unclocked"
}

# Resolve one mode at one corner: source the flow's SDC on the routed
# database and write what OpenSTA holds
set step [setting HANDOFF_SDC_STEP ""]
if {$step eq "resolve"} {
  set corner $::env(HANDOFF_SDC_CORNER)
  load_level $corner
  set mode $::env(HANDOFF_SDC_MODE)
  set ::clock_tree_built 1
  read_sdc constraints/$level/$mode.sdc
  report_figures "$mode $corner original" $corner
  write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC_OUT)
  exit 0
}

# Read a resolved SDC back in a fresh session. ::clock_tree_built stays unset,
# so the file must propagate its clocks by itself.
if {$step eq "readback"} {
  set corner $::env(HANDOFF_SDC_CORNER)
  load_level $corner
  read_sdc $::env(HANDOFF_SDC_READ)
  report_figures "$::env(HANDOFF_SDC_MODE) $corner readback" $corner
  exit 0
}

set modes [setting HANDOFF_MODES {func shift}]
set sdc_dir [setting HANDOFF_SDC_DIR build/handoff/$level/sdc]
set log_dir [setting HANDOFF_SDC_LOGS build/handoff_logs/$level]
set tolerance 0.5
file mkdir $log_dir

# Check the inputs
foreach corner $corners {
  if {![dict exists $corner_checks $corner]} {
    puts "handoff_sdc: FAIL $level, corner $corner is none of [dict keys $corner_checks]"
    exit 1
  }
}
set inputs [list $database $spef]
foreach mode $modes {
  lappend inputs constraints/$level/$mode.sdc
}
if {[setting HANDOFF_SDC_CHECK ""] ne ""} {
  if {[llength $modes] != 1 || [llength $corners] != 1} {
    puts "handoff_sdc: FAIL HANDOFF_SDC_CHECK names one file, so set one mode and one corner"
    exit 1
  }
  lappend inputs $::env(HANDOFF_SDC_CHECK)
}
if {$icg_lib_dir eq ""} {
  puts "handoff_sdc: FAIL set HANDOFF_ICG_LIB_DIR to the folder of scripts/icg_liberty.py's copies"
  exit 1
}
foreach corner $corners {
  if {[catch {lappend inputs {*}[level_liberty $corner]} message]} {
    puts "handoff_sdc: FAIL $message"
    exit 1
  }
  if {$level eq "etrog_rrb"} {
    lappend inputs $port_views/rrb_port_$corner.lib
  }
}
if {$level eq "etrog_rrb"} {
  lappend inputs {*}[kit_lefs] $port_views/rrb_port.lef
}
set missing {}
foreach file $inputs {
  if {![file isfile $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "handoff_sdc: FAIL $level, missing [join $missing {, }]"
  exit 1
}
puts "handoff_sdc: $level from $database and $spef, modes $modes, corners $corners"

# Read a whole file
proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Run one step in a new session of this script and return the figures of
# the corner's checks
set script [info script]
proc run_step {step mode corner log} {
  global level script corner_checks
  puts "handoff_sdc: $level $mode $corner $step, log $log"
  set ::env(HANDOFF_SDC_STEP) $step
  set ::env(HANDOFF_SDC_MODE) $mode
  set ::env(HANDOFF_SDC_CORNER) $corner
  set failed [catch {exec openroad -no_init -threads 4 -exit $script >& $log}]
  set text [read_text $log]
  set lines [split $text \n]
  set setup [lsearch -inline -regexp $lines {^handoff_sdc: .*, setup at }]
  set hold [lsearch -inline -regexp $lines {^handoff_sdc: .*, hold at }]
  set clock [lsearch -inline -regexp $lines {^handoff_sdc: .*, clock: }]
  set setup_pattern {setup at \S+: all (\S+) ps, from inputs (\S+) ps.*, to outputs (\S+) ps.*, (\d+) of (\d+) endpoints violating$}
  set hold_pattern {hold at \S+: all (\S+) ps, (\d+) of (\d+) endpoints violating$}
  set checks [dict get $corner_checks $corner]
  set complete [expr {!$failed && [regexp {clock: (\d+) of (\d+) flop clock pins unclocked$} $clock -> unclocked flops]}]
  set figures {}
  if {"setup" in $checks} {
    if {[regexp $setup_pattern $setup -> all inputs outputs violating timed]} {
      lappend figures \
        "setup worst" $all "setup from inputs" $inputs "setup to outputs" $outputs \
        "setup violating endpoints" [list count $violating] "setup timed endpoints" [list count $timed]
    } else {
      set complete 0
    }
  }
  if {"hold" in $checks} {
    if {[regexp $hold_pattern $hold -> all violating timed]} {
      lappend figures \
        "hold worst" $all "hold violating endpoints" [list count $violating] "hold timed endpoints" [list count $timed]
    } else {
      set complete 0
    }
  }
  if {!$complete} {
    puts "handoff_sdc: FAIL $level $mode $corner $step, its session ended without figures:"
    puts [join [lrange [split [string trimright $text] \n] end-9 end] \n]
    return ""
  }
  puts $clock
  foreach line [list $setup $hold] {
    if {$line ne ""} {
      puts $line
    }
  }
  if {$unclocked > 0 || $flops == 0} {
    puts "handoff_sdc: FAIL $level $mode $corner $step, $unclocked of $flops flop clock pins get no clock edge"
    return ""
  }
  return $figures
}

# Resolve each mode at each corner in a session of its own, check that the
# file stands alone and reads back to the same figures at that corner, then
# put it into the hand-off
set files {}
foreach mode $modes {
  foreach corner $corners {
    lappend files $mode $corner
  }
}
set failures {}
foreach {mode corner} $files {
  set name ${mode}_$corner
  set resolved $log_dir/$name.written.sdc
  file delete $resolved
  set ::env(HANDOFF_SDC_OUT) $resolved
  set original [run_step resolve $mode $corner $log_dir/${name}_resolve.log]
  if {$original eq "" || ![file isfile $resolved]} {
    lappend failures "$name not resolved"
    continue
  }

  # Add a title that names the source, the units and the corner
  set staged $log_dir/$name.sdc
  set body [read_text $resolved]
  set channel [open $staged w]
  puts $channel "# $level $mode mode at $corner, resolved from constraints/$level/$mode.sdc by flow/common/handoff_sdc.tcl"
  puts $channel "# Times in ps, capacitances in fF, as in the ASAP7 Liberty"
  puts $channel "# Time this file at $corner only, because its port delays count from the register"
  puts $channel "# clock pin nearest the mean clock arrival at $corner"
  puts -nonewline $channel $body
  close $channel

  # Check a given file instead of the one just written, to test the check
  set checked [setting HANDOFF_SDC_CHECK $staged]
  set text [read_text $checked]
  if {[string first /opt/signoff $text] >= 0 || [regexp -line {^\s*source\s} $text]} {
    puts "handoff_sdc: FAIL $level $name, $checked still sources a file or names /opt/signoff"
    lappend failures "$name not self-contained"
    continue
  }

  set ::env(HANDOFF_SDC_READ) $checked
  set readback [run_step readback $mode $corner $log_dir/${name}_readback.log]
  if {$readback eq ""} {
    lappend failures "$name not read back"
    continue
  }

  # Compare the figures, slacks within the tolerance and endpoint counts
  # exactly, where none means no constrained path
  set worst 0.0
  set differ {}
  foreach {figure value} $original {
    set other [dict get $readback $figure]
    if {[lindex $value 0] eq "count"} {
      if {$value ne $other} {
        lappend differ "$figure [lindex $value 1], read back as [lindex $other 1]"
      }
      continue
    }
    if {$value eq "none" || $other eq "none"} {
      if {$value ne $other} {
        lappend differ "$figure $value, read back as $other"
      }
      continue
    }
    set difference [expr {abs($value - $other)}]
    set worst [expr {max($worst, $difference)}]
    if {$difference > $tolerance} {
      lappend differ [format "%s %.2f ps, read back as %.2f ps" $figure $value $other]
    }
  }
  if {[llength $differ]} {
    puts "handoff_sdc: FAIL $level $name, $checked times differently from the original: [join $differ {, }]"
    lappend failures "$name slack differs"
    continue
  }
  puts [format "handoff_sdc: %s %s, original and readback agree within %.4f ps (limit %.1f ps), endpoint counts equal" \
    $level $name $worst $tolerance]

  if {$checked eq $staged} {
    file mkdir $sdc_dir
    file copy -force $staged $sdc_dir/$name.sdc
    puts "handoff_sdc: wrote $sdc_dir/$name.sdc"
  }
}

if {[llength $failures]} {
  puts "handoff_sdc: FAIL $level, [join $failures {, }]"
  exit 1
}
puts "handoff_sdc: PASS $level, modes $modes at corners $corners"
