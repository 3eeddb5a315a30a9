# Flat timing of etrog_rrb and its partitions

# One mode at one corner per session
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "SS"}]
set output_dir [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/own"}]
set session flat_timing_${mode}_$corner
file mkdir $output_dir
set result_file $output_dir/$session.txt
set paths_file $output_dir/${session}_paths.rpt
set classes_file $output_dir/${session}_classes.txt
set budgets_file $output_dir/${session}_boundary.csv
file delete -force $result_file $paths_file $classes_file $budgets_file
source signoff/path_classes.tcl

# Record a target or a read as PASS or FAIL
set results {}
proc result {passed label figure} {
  global results
  set line "[expr {$passed ? "PASS" : "FAIL"}] $label: $figure"
  lappend results $line
  puts $line
  flush stdout
}

proc note {text} {
  global results
  lappend results "note: $text"
  puts "note: $text"
}

# Write the results and leave, non-zero on any FAIL
proc finish {} {
  global results result_file
  set channel [open $result_file w]
  puts $channel [join $results \n]
  close $channel
  set failed [llength [lsearch -all $results FAIL*]]
  puts "flat_timing: wrote $result_file, $failed FAIL"
  exit [expr {$failed > 0}]
}

# Stop on what the session can't do without
proc stop {label figure} {
  result 0 $label $figure
  finish
}

# Report progress with the time since the start
set start [clock seconds]
proc progress {text} {
  global start
  puts [format "flat_timing: %4d s, %s" [expr {[clock seconds] - $start}] $text]
  flush stdout
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

if {$mode ni {func shift} || $corner ni {SS FF}} {
  stop read "mode $mode at corner $corner; modes are func and shift, corners SS and FF"
}
progress "mode $mode, corner $corner"

# Kit Liberty of the corner
if {![info exists ::env(KIT_LIB_DIR)]} {
  set ::env(KIT_LIB_DIR) build/rrb_port/lib
}
source flow/common/kit.tcl
suppress_msg 1212

# Silence the black boxes made for fill, decap and tap cells, which have no
# Liberty. Any other cell without a model fails below. Silence the missing
# common period of clk and pclk too, whose crossings are bounded by
# set_max_delay.
suppress_msg 198 1010
if {[catch {kit_liberty $corner} libraries]} {
  stop read $libraries
}
progress "reading [llength $libraries] Liberty files of $corner"
foreach library $libraries {
  read_liberty $library
}
note "Liberty $corner; the kit has one extraction rule set, so max RC at SS and min RC at FF are the same SPEF"

# Netlists of both levels
set partition_netlist [expr {[info exists ::env(FLAT_PORT_NETLIST)] ? $::env(FLAT_PORT_NETLIST) : "build/rrb_port/final.v"}]
set top_netlist [expr {[info exists ::env(FLAT_TOP_NETLIST)] ? $::env(FLAT_TOP_NETLIST) : "build/etrog_rrb/final.v"}]
foreach netlist [list $partition_netlist $top_netlist] {
  if {![file readable $netlist]} {
    stop read "no netlist $netlist"
  }
}
progress "reading $partition_netlist and $top_netlist"
read_verilog $partition_netlist
read_verilog $top_netlist
if {![link_design etrog_rrb]} {
  stop read "etrog_rrb does not link"
}

# Check that every partition is linked as its netlist, not as a black box
set partitions [lsort -dictionary [lmap cell [get_cells -quiet * -filter "ref_name == rrb_port"] {get_full_name $cell}]]
if {[llength $partitions] != 8} {
  stop read "[llength $partitions] rrb_port instances at the top, not 8"
}
foreach instance $partitions {
  if {![get_property [get_cells $instance] is_hierarchical]} {
    stop read "$instance is a black box, not the rrb_port netlist"
  }
}

# Check that every leaf cell but fill, decap and taps has a timing model
set unmodelled {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  if {[$instance liberty_cell] eq "NULL"} {
    set name [[$instance cell] name]
    if {![regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
      dict incr unmodelled $name
    }
  }
}
$iterator finish
if {[dict size $unmodelled]} {
  stop read "cells without Liberty: $unmodelled"
}
result 1 netlists "etrog_rrb linked with [llength $partitions] rrb_port instances as netlists"

# The design named in a SPEF header
proc spef_design {path} {
  set channel [open $path]
  set design ""
  for {set count 0} {$count < 20 && [gets $channel line] >= 0} {incr count} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} {
      break
    }
  }
  close $channel
  return $design
}

# Read one SPEF and fail on its warnings, which name nets and pins that the
# netlist does not have. Gives unread, warned or clean.
proc read_parasitics {label path design args} {
  if {![file readable $path]} {
    result 0 "parasitics $label" "no SPEF $path"
    return unread
  }
  set found [spef_design $path]
  if {$found ne $design} {
    result 0 "parasitics $label" "$path is of design \"$found\", not $design"
    return unread
  }
  progress "reading $path for $label"
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $path} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    result 0 "parasitics $label" "read_spef $path: $message"
    return unread
  }
  set warnings [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
  if {[llength $warnings]} {
    result 0 "parasitics $label" "[llength $warnings] warnings reading $path, first: [lindex $warnings 0]"
    return warned
  }
  return clean
}

# Read the top's SPEF first, because reading it replaces the parasitics of
# every top net, partition pins included. Each partition's SPEF then adds its
# side of the nets that cross its pins.
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : "build/etrog_rrb/final.spef"}]
if {[read_parasitics etrog_rrb $top_spef etrog_rrb] eq "unread"} {
  note "the top's wires are unannotated, so no figure below counts the top's wire delay"
}
set partition_spef [expr {[info exists ::env(FLAT_PORT_SPEF)] ? $::env(FLAT_PORT_SPEF) : "build/rrb_port/final.spef"}]
set spefs [dict create]
foreach instance $partitions {
  dict set spefs $instance $partition_spef
}

# Replace the SPEF of named instances, as in FLAT_SPEF_OVERRIDES="u_port3=other.spef"
if {[info exists ::env(FLAT_SPEF_OVERRIDES)]} {
  foreach override $::env(FLAT_SPEF_OVERRIDES) {
    lassign [split $override =] instance path
    if {![dict exists $spefs $instance]} {
      stop read "FLAT_SPEF_OVERRIDES names $instance, which is no rrb_port instance"
    }
    dict set spefs $instance $path
  }
}
dict for {instance path} $spefs {
  read_parasitics $instance $path rrb_port -path $instance
}

# Constraints of the mode with the tree built
set sdc constraints/etrog_rrb/$mode.sdc
if {![file readable $sdc]} {
  stop read "no constraints $sdc"
}
progress "reading $sdc"
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  stop read "$sdc: $message"
}
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  progress "reading extra constraints $::env(FLAT_EXTRA_SDC)"
  if {[catch {read_sdc $::env(FLAT_EXTRA_SDC)} message]} {
    stop read "$::env(FLAT_EXTRA_SDC): $message"
  }
  note "extra constraints $::env(FLAT_EXTRA_SDC) read after $sdc"
}

# Hold the scan flops' SE pins at 1 in place of the scan_en port. OpenSTA
# passes no rising edge through a clock gate whose SE is held at 1, which
# left 34,328 of 42,996 clk sinks untimed in shift mode.
if {$mode eq "shift"} {
  progress "moving the shift case from scan_en to the scan flops' SE pins"
  unset_case_analysis [get_ports scan_en]
  set scan_pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*" *] {
    lappend scan_pins [get_pins [get_full_name $cell]/SE]
  }
  if {![llength $scan_pins]} {
    stop read "no scan flop SE pin for the shift case"
  }
  set_case_analysis 1 $scan_pins
  note "shift case on [llength $scan_pins] scan flop SE pins, scan_en itself left free"
}

# Apply 5% on-chip variation to cells and wires, and 10% to the ring SRAMs,
# whose Liberty is a typical view only
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $srams
set_timing_derate -cell_delay -late 1.10 $srams
set_propagated_clock [all_clocks]
note "derates 0.95 early and 1.05 late on cells and wires, 0.90 and 1.10 on [join [lmap cell $srams {get_name $cell}] {, }]; clocks propagated"

# Count loaded nets without parasitics: drivers that drive no load, such as
# the tree's dummy loads, need none
progress "checking the annotation"
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set unannotated {top 0 partitions 0}
set examples {}
set sections 0
foreach line $annotation {
  if {[regexp {^Found \d+ } $line]} {
    incr sections
    continue
  }

  # Drivers stand one space in, the unannotated loads of a partly annotated
  # net two spaces
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    stop read "report_parasitic_annotation names $name, which is no pin"
  }
  set net [$pin net]
  if {$net eq "NULL" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    continue
  }
  dict incr unannotated [expr {[string match u_port*/* $name] ? "partitions" : "top"}]
  if {[llength $examples] < 3} {
    lappend examples $name
  }
}
if {$sections != 2} {
  stop read "report_parasitic_annotation gave $sections of its 2 counts"
}
set total [expr {[dict get $unannotated top] + [dict get $unannotated partitions]}]
result [expr {$total == 0}] "parasitics annotation" \
  "$total loaded nets unannotated ([dict get $unannotated top] driven at the top, [dict get $unannotated partitions] in partitions)[expr {$total ? ", such as [join $examples {, }]" : ""}]"

# Worst setup and hold over every path
progress "timing every path"
foreach {delay check} {max setup min hold} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    stop $check "no constrained path"
  }
  set worst [lindex $ends 0]
  set slack [get_property $worst slack]
  result [expr {$slack >= 0}] "$check $mode $corner" \
    [format "worst slack %.1f ps at %s" $slack [get_full_name [get_property $worst endpoint]]]
  report_checks -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $paths_file
}

# Level of a path's start or end: a partition, the top's own cells or the
# top's pins
proc level_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_port\d+)/} $name -> instance]} {
    return $instance
  }
  if {[$pin is_top_level_port]} {
    return "top I/O"
  }
  return top
}

# Boundary paths: the worst path to each endpoint through the partition's
# output pins, then through its input pins, grouped by the levels at their
# two ends
set boundary {}
foreach instance $partitions {
  progress "boundary paths of $instance"
  set pins(outputs) [get_pins $instance/* -filter "direction == output"]
  set pins(inputs) [get_pins $instance/* -filter "direction == input && name != clk"]
  foreach side {outputs inputs} {
    foreach {delay check} {max setup min hold} {
      foreach end [find_timing_paths -through $pins($side) -path_delay $delay -group_path_count 1000000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set group "[level_of [get_property $end startpoint]] -> [level_of [get_property $end endpoint]]"
        set slack [get_property $end slack]
        set endpoint [get_full_name [get_property $end endpoint]]
        dict incr count $check,$group
        if {![dict exists $boundary $check $group] || $slack < [lindex [dict get $boundary $check $group] 0]} {
          dict set boundary $check $group [list $slack $endpoint]
        }
      }
    }
  }
}
foreach check {setup hold} {
  if {![dict exists $boundary $check]} {
    stop "boundary $check" "no path crosses a partition pin"
  }
  foreach group [lsort -dictionary [dict keys [dict get $boundary $check]]] {
    lassign [dict get $boundary $check $group] slack endpoint
    result [expr {$slack >= 0}] "boundary $check $group" \
      [format "worst slack %.1f ps at %s, %d endpoints" $slack $endpoint [dict get $count $check,$group]]
    if {$slack < 0} {
      report_checks -to [get_pins $endpoint] -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths_file
    }
  }
}

# Latest (or, with min, earliest) arrival of the rising clk edge at a pin,
# from the clock source, or nothing where no rising edge arrives
proc clock_arrival {pin {side max}} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} {
    return ""
  }
  if {![regexp {\s(\S+) ([v^]) \(clock prop\)} [$path tag] -> clock edge] || $clock ne "clk"} {
    error "the latest arrival at [get_full_name $pin] is no propagated clk edge: [$path tag]"
  }
  set arrival [$path arrival]
  if {$edge eq "v"} {
    set arrival [expr {$arrival - [[sta::find_clock clk] time fall]}]
  }
  return $arrival
}

# Clock sinks: register clock pins and SRAM clock pins. Clock gates drive
# sinks and are none themselves.
progress "clock arrivals"
set sinks {}
foreach pin [all_registers -clock_pins -clock clk] {
  if {![string match ICG* [[[$pin instance] cell] name]]} {
    lappend sinks $pin
  }
}
set sram_count 0
foreach sram [get_cells -hierarchical * -filter "ref_name =~ fakeram*"] {
  lappend sinks [get_pins [get_full_name $sram]/clk]
  incr sram_count
}
note "[llength $sinks] clk sinks: [expr {[llength $sinks] - $sram_count}] register clock pins and $sram_count SRAM clock pins"

# Check that every sink gets the rising edge. A sink without it has no
# setup or hold check in this session.
set arrivals {}
set edgeless {}
foreach pin $sinks {
  if {[catch {clock_arrival $pin} arrival]} {
    stop "clock arrivals" $arrival
  }
  if {$arrival eq ""} {
    lappend edgeless [get_full_name $pin]
  } else {
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
}
if {[llength $edgeless]} {
  result 0 "clock edges $mode $corner" "[llength $edgeless] of [llength $sinks] clk sinks get no rising clk edge,\
    so their checks go untimed and the figures below leave them out, such as [lindex $edgeless 0]"
} else {
  result 1 "clock edges $mode $corner" "every one of [llength $sinks] clk sinks gets the rising clk edge"
}
if {![llength $arrivals]} {
  stop "clock arrivals" "no clk sink gets the rising clk edge"
}

# Count the unconstrained endpoints, for the integration report
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_text [sta::redirect_string_end]
set unconstrained [lsearch -all -inline -not -regexp [split $unconstrained_text \n] {^\s*$|^Warning:}]
note "[llength $unconstrained] unconstrained endpoints in $mode at $corner[expr {[llength $unconstrained] ? ", such as [string trim [lindex $unconstrained 0]]" : ""}]"
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
result [expr {[sta::time_sta_ui $latest] < 595}] "insertion delay $mode $corner" \
  "[ps $latest] ps at $latest_pin, target under 595 ps"
result [expr {[sta::time_sta_ui [expr {$latest - $earliest}]] < 100}] "flat skew $mode $corner" \
  "[ps [expr {$latest - $earliest}]] ps, from [ps $earliest] ps at $earliest_pin to [ps $latest] ps, target under 100 ps"

# H-tree taps: every partition clk pin, on its htree_tap net, and the top's
# own tap net clk_top. A partition pin has no timing node, so its arrival is
# taken at the input behind it, the partition's clock root buffer beside the
# pin.
set taps {}
foreach instance $partitions {
  set outside [get_full_name [get_nets -of_objects [get_pins $instance/clk]]]
  if {![string match htree_tap_* $outside]} {
    stop "tap $instance" "$instance/clk is on $outside, not on an H-tree tap net"
  }
  dict set taps $instance [get_pins -of_objects [get_nets $instance/clk] -filter "direction == input"]
}
set top_tap [get_nets -quiet clk_top]
if {$top_tap eq ""} {
  stop "tap top" "no net clk_top, the top's own tap"
}
dict set taps top [get_pins -of_objects $top_tap -filter "direction == input"]
set tap_arrivals {}
dict for {tap loads} $taps {
  if {[llength $loads] != 1} {
    stop "tap $tap" "[llength $loads] inputs behind the tap, not one"
  }
  set arrival [clock_arrival $loads]
  if {$arrival eq ""} {
    stop "tap $tap" "no rising clk edge at [get_full_name $loads]"
  }
  dict set tap_arrivals $tap $arrival
  note "tap $tap at [get_full_name $loads]: [ps $arrival] ps"
}
set low [tcl::mathfunc::min {*}[dict values $tap_arrivals]]
set high [tcl::mathfunc::max {*}[dict values $tap_arrivals]]
set partition_arrivals [dict values [dict remove $tap_arrivals top]]
set partition_spread [expr {[tcl::mathfunc::max {*}$partition_arrivals] - [tcl::mathfunc::min {*}$partition_arrivals]}]
note "the eight partition taps alone spread [ps $partition_spread] ps"
result [expr {[sta::time_sta_ui [expr {$high - $low}]] <= 20}] "tap spread $mode $corner" \
  "[ps [expr {$high - $low}]] ps over [dict size $tap_arrivals] taps, [ps $low] to [ps $high] ps, target within 20 ps"

# Mean clk arrival at each partition's registers, late at SS and early at
# FF. The partition's constraints count every budget from the register
# nearest its mean, at that register's late arrival for setup and its early
# one for hold, as OpenSTA applies a reference pin.
set side [expr {$corner eq "SS" ? "max" : "min"}]
progress "mean [expr {$side eq "max" ? "late" : "early"}] clock arrival of each partition"
set partition_arrivals {}
foreach pin [lrange $sinks 0 end-$sram_count] {
  set instance [path_classes::level_of [get_full_name $pin]]
  set arrival [clock_arrival $pin $side]
  if {$instance ne "top" && $arrival ne ""} {
    dict lappend partition_arrivals $instance $arrival
  }
}
set means {}
foreach instance $partitions {
  if {![dict exists $partition_arrivals $instance]} {
    stop "budgets $instance" "no register of $instance gets the rising clk edge"
  }
  set values [dict get $partition_arrivals $instance]
  dict set means $instance [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
note "mean [expr {$side eq "max" ? "late" : "early"}] clk arrival at the registers:\
  [join [lmap instance $partitions {format "%s %.1f ps" $instance [dict get $means $instance]}] {, }]"

# Partition budgets and the partition's clock uncertainty of the mode
set budget_toml [expr {[info exists ::env(FLAT_BUDGETS)] ? $::env(FLAT_BUDGETS) : "signoff/rrb_port.toml"}]
if {[catch {path_classes::read_budgets $budget_toml} budgets]} {
  stop budgets $budgets
}
set partition_sdc constraints/rrb_port/$mode.sdc
if {[catch {open $partition_sdc} channel]} {
  stop budgets "no partition constraints $partition_sdc"
}
set partition_constraints [read $channel]
close $channel
foreach kind {setup hold} {
  if {![regexp "set_clock_uncertainty\\s+-$kind\\s+(\\S+)" $partition_constraints -> uncertainty($kind)]} {
    stop budgets "no $kind uncertainty in $partition_sdc"
  }
}
set period [sta::time_sta_ui [[sta::find_clock clk] period]]
note "budgets from $budget_toml, uncertainty $uncertainty(setup) ps setup and $uncertainty(hold) ps hold from $partition_sdc"

# Margin in ps that the top leaves within a pin's budget on one path,
# negative where the top takes more than the budget gives it. The net that
# crosses the pin counts to the top.
proc top_margin {direction delay mean budget pin_arrival end_arrival end_required} {
  global period uncertainty
  lassign $budget low high
  if {$direction eq "input"} {
    return [expr {$delay eq "max" ? $mean + $high - $pin_arrival : $pin_arrival - ($mean + $low)}]
  }
  set outside [expr {$end_arrival - $pin_arrival}]
  if {$delay eq "max"} {
    return [expr {$end_required - $outside - ($mean + $period - $uncertainty(setup) - $high)}]
  }
  return [expr {$mean + $uncertainty(hold) - $low + $outside - $end_required}]
}

# Budgets of each pin group in each placement, setup at SS and hold at FF
set delay [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]
proc csv_line {fields} {
  return [join [lmap field $fields {
    expr {[regexp {[,"]} $field] ? "\"[string map {\" \"\"} $field]\"" : $field}}] ,]
}
set rows [list [csv_line {mode corner check placement group pins endpoints slack_ps startpoint endpoint \
                          budget_margin_ps margin_pin partition_ps status note}]]
foreach instance $partitions {
  progress "budgets of $instance"
  set mean [dict get $means $instance]
  foreach group [dict keys $path_classes::groups] {
    set group_pins {}
    foreach pin [get_pins $instance/*] {
      if {[path_classes::group_of [$pin port_name]] eq $group} {
        lappend group_pins $pin
      }
    }
    set label "budget $check $instance $group"
    if {![llength $group_pins]} {
      stop $label "$instance has no pin of the group"
    }
    set worst ""
    set margin ""
    set count 0
    set problem ""
    foreach end [find_timing_paths -through $group_pins -path_delay $delay -group_path_count 1000000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
      incr count
      set slack [get_property $end slack]
      set description [path_classes::describe $end flat $delay]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [dict get $description start]] [get_full_name [dict get $description finish]]]
      }
      set crossing ""
      foreach candidate [dict get $description crossings] {
        if {[lindex $candidate 0] eq $instance && [path_classes::group_of [lindex $candidate 1]] eq $group} {
          set crossing $candidate
          break
        }
      }
      if {$crossing eq ""} {
        set problem "a path to [get_full_name [dict get $description finish]] crosses no pin of the group"
        continue
      }
      lassign $crossing - port direction index
      set budget [path_classes::budget_of $budgets $port $direction]
      if {$budget eq ""} {
        set problem "no $direction budget for $port in $budget_toml"
        continue
      }
      set share [top_margin $direction $delay $mean $budget [lindex [dict get $description points] $index 1] \
                   [sta::time_sta_ui [$end data_arrival_time]] [sta::time_sta_ui [$end data_required_time]]]
      if {$margin eq "" || $share < [lindex $margin 0]} {
        set margin [list $share $port [expr {$slack - $share}]]
      }
    }
    set reason [path_classes::untimed_reason $mode $group]
    if {!$count} {
      if {$reason ne ""} {
        note "$label: no timed path, as expected: $reason"
        set status untimed
        set text $reason
      } else {
        result 0 $label "no timed path crosses the group"
        set status FAIL
        set text "no timed path"
      }
      lappend rows [csv_line [list $mode $corner $check $instance $group [llength $group_pins] 0 "" "" "" "" "" "" $status $text]]
      continue
    }
    lassign $worst slack startpoint endpoint
    if {$margin eq ""} {
      set margin {"" "" ""}
    }
    lassign $margin share margin_pin partition_side
    set passed [expr {$problem eq "" && $slack >= 0 && $share >= 0}]
    set text [format "worst slack %.1f ps, %s to %s, %d endpoints" $slack $startpoint $endpoint $count]
    if {$share ne ""} {
      append text [format "; top's margin to the budget %.1f ps at %s" $share $margin_pin]
      set share [format %.1f $share]
      set partition_side [format %.1f $partition_side]
    }
    if {$problem ne ""} {
      append text "; $problem"
    } elseif {$share < 0} {
      append text "; the top takes more than the budget leaves it"
    }
    result $passed $label $text
    lappend rows [csv_line [list $mode $corner $check $instance $group [llength $group_pins] $count \
                              [format %.1f $slack] $startpoint $endpoint $share $margin_pin \
                              $partition_side [expr {$passed ? "PASS" : "FAIL"}] $problem]]
  }
}
set channel [open $budgets_file w]
puts $channel [join $rows \n]
close $channel
progress "wrote $budgets_file"

# Worst path of each class
set class_lines [path_classes::report flat $delay "$mode $corner" progress]
path_classes::write $class_lines $classes_file
foreach line $class_lines {
  lassign $line status label text
  if {$status eq "note"} {
    note "$label: $text"
  } else {
    result [expr {$status eq "PASS"}] $label $text
  }
}
progress "wrote $classes_file"

finish
