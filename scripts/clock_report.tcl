# etrog_rrb clock report

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {text} {
  puts "clock_report: FAIL $text"
  flush stdout
  exit 1
}

proc progress {text} {
  puts "clock_report: $text"
  flush stdout
}

set corner [setting CLOCK_CORNER SS]
set report_dir [setting CLOCK_REPORT_DIR build/clock_report]
file mkdir $report_dir

# Figures that every corner session writes, with their labels in the summary
set summary_rows {
  tap_earliest        "Nine tap arrivals, earliest (ps)"
  tap_latest          "Nine tap arrivals, latest (ps)"
  tap_spread          "Tap spread, latest minus earliest (ps)"
  partition_spread    "Eight partition taps alone, spread (ps)"
  stages              "Buffer stages from clk to every tap"
  inside_min          "Partition's own tree, view min (ps)"
  inside_max          "Partition's own tree, view max (ps)"
  partition_earliest  "Partition registers, earliest (ps)"
  partition_latest    "Partition registers, latest (ps)"
  top_earliest        "Top's own clk registers, earliest (ps)"
  top_latest          "Top's own clk registers, latest (ps)"
  flat_insertion      "Flat insertion, from the views (ps)"
  flat_skew           "Flat skew, from the views (ps)"
}

# Merge the corner reports under one summary
if {$corner eq "summary"} {
  set corners [setting CLOCK_CORNERS "SS FF"]
  foreach name $corners {
    set path $report_dir/clock_figures_$name.txt
    if {![file readable $path]} {
      fail "no figures of corner $name ($path); run that corner first"
    }
    set channel [open $path]
    foreach line [split [string trim [read $channel]] \n] {
      if {![regexp {^(\w+) (\S+)$} $line -> key value]} {
        fail "$path: cannot read \"$line\""
      }
      dict set figures $name $key $value
    }
    close $channel
    foreach {key label} [concat $summary_rows {database x spef x views x}] {
      if {![dict exists $figures $name $key]} {
        fail "$path has no $key"
      }
    }
  }
  set first [lindex $corners 0]
  set lines [list "etrog_rrb clock report" ""]
  lappend lines "Database [dict get $figures $first database], parasitics [dict get $figures $first spef],"
  lappend lines "partition views [dict get $figures $first views]."
  lappend lines "Arrivals are of the rising clk edge at each pin, latest path with the late derate of the"
  lappend lines "constraints, from the clk port. Each corner's section below gives the basis of every figure."
  lappend lines ""
  lappend lines [format "%-44s%s" "Summary" [join [lmap name $corners {format %10s $name}] ""]]
  foreach {key label} $summary_rows {
    lappend lines [format "%-44s%s" $label [join [lmap name $corners {format %10s [dict get $figures $name $key]}] ""]]
  }
  lappend lines ""
  lappend lines "Targets: tap arrivals within 20 ps of one another, insertion delay under 595 ps, flat skew"
  lappend lines "under 100 ps."
  foreach name $corners {
    set channel [open $report_dir/clock_report_$name.txt]
    lappend lines "" "" [string trimright [read $channel]]
    close $channel
  }
  set channel [open $report_dir/clock_report.txt w]
  puts $channel [join $lines \n]
  close $channel
  progress "wrote $report_dir/clock_report.txt ([join $corners {, }])"
  exit 0
}

if {$corner ni {SS FF}} {
  fail "corner $corner; the corners are SS and FF, or summary to merge them"
}
set database [setting CLOCK_TOP_DB build/etrog_rrb/final.odb]
set parasitics [setting CLOCK_TOP_SPEF build/etrog_rrb/final.spef]
set views [setting CLOCK_PORT_VIEWS build/rrb_port/views]
set constraints [setting CLOCK_SDC constraints/etrog_rrb/func.sdc]
set view_lib $views/rrb_port_$corner.lib
foreach {label path} [list database $database SPEF $parasitics "partition view" $view_lib constraints $constraints] {
  if {![file readable $path]} {
    fail "no $label $path"
  }
}
progress "corner $corner, $database with $parasitics"

# Clear this corner's earlier output, which the summary would otherwise merge
file delete -force $report_dir/clock_report_$corner.txt $report_dir/clock_figures_$corner.txt \
  $report_dir/clock_report.txt

# Read the partition's own insertion from its view
set channel [open $view_lib]
set text [read $channel]
close $channel
if {![regexp {\n\s*time_unit\s*:\s*"1ps"\s*;} $text]} {
  fail "$view_lib: time unit is not 1ps"
}
set inside {}
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("([^"]*)"} $kind]
  if {![regexp $pattern $text -> value] || ![string is double -strict $value]} {
    fail "$view_lib: no rise value of ${kind}_clock_tree_path"
  }
  dict set inside $kind $value
}

# Take the constraints' late derate, which the view's clock-tree path leaves out
set channel [open $constraints]
set text [read $channel]
close $channel
set derates [regexp -all -inline -line {^\s*set_timing_derate\s+-late\s+(\S+)\s*$} $text]
if {[llength $derates] != 2 || ![string is double -strict [lindex $derates 1]]} {
  fail "$constraints: no single set_timing_derate -late for the whole design"
}
set late_derate [lindex $derates 1]

# Check the SPEF's design before reading it
set channel [open $parasitics]
set spef_design ""
for {set count 0} {$count < 20 && [gets $channel line] >= 0} {incr count} {
  if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> spef_design]} {
    break
  }
}
close $channel
if {$spef_design ne "etrog_rrb"} {
  fail "$parasitics is of design \"$spef_design\", not etrog_rrb"
}

# Load the corner
if {![info exists ::env(KIT_LIB_DIR)]} {
  set ::env(KIT_LIB_DIR) build/rrb_port/lib
}
source flow/common/kit.tcl
if {[catch {kit_read_liberty $corner} message]} {
  fail $message
}
read_liberty -corner $corner $view_lib
if {[catch {read_db $database} message]} {
  fail "read_db $database: $message"
}
set block [ord::get_db_block]
if {[$block getName] ne "etrog_rrb"} {
  fail "$database holds [$block getName], not etrog_rrb"
}
if {[catch {read_spef $parasitics} message]} {
  fail "read_spef $parasitics: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $constraints} message]} {
  fail "read_sdc $constraints: $message"
}
if {abs([sta::time_sta_ui 1e-12] - 1) > 1e-6} {
  fail "the Liberty time unit is not 1 ps"
}
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]
sta::worst_slack_cmd max
sta::worst_slack_cmd min

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return "([um [expr {([$box xMin] + [$box xMax]) / 2}]], [um [expr {([$box yMin] + [$box yMax]) / 2}]])"
}

proc is_buffer {inst} {
  set cell [[sta::find_instance [$inst getName]] liberty_cell]
  if {$cell eq "NULL"} {
    fail "[$inst getName] ([[$inst getMaster] getName]) has no Liberty model"
  }
  return [$cell is_buffer]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc load_iterms {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Latest or earliest arrival of the rising clock edge at a pin
proc arrival {name clock min_max} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "no timing pin $name"
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
  if {$path eq "NULL"} {
    fail "no $clock edge arrives at $name"
  }
  if {![regexp {\s(\S+) \^ \(clock prop\)} [$path tag] -> found] || $found ne $clock} {
    fail "the arrival at $name is no propagated rising $clock edge: [$path tag]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc slew {name} {
  set value [get_property [get_pins $name] slew_max]
  if {![string is double -strict $value]} {
    fail "slew at $name reads \"$value\""
  }
  return $value
}

# Routed length of a net on each layer, from its wire's path points
proc wire_lengths {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "[$net getName] has no routed wire in the database"
  }
  set lengths {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                     $odb::dbWireDecoder_VWIRE]} {
      set previous ""
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$previous ne ""} {
        set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        dict incr lengths [[$decoder getLayer] getName] $step
      }
      set previous $point
    }
  }
  return $lengths
}

proc capacitance {net kind} {
  return [expr {[[sta::find_net [$net getName]] $kind $::scene max] * 1e15}]
}

# Walk the H-tree from the clk port through its buffers to the taps: each
# partition's clk pin, and the top's own tap clk_top into htree_top
progress "walking the H-tree"
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "no clk port with a net in $database"
}
set root [$port getNet]
set branches {}
set depth [dict create [$root getName] 0]
set parent {}
set taps {}
set spares {}
set queue [list $root]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend branches $net
  foreach iterm [load_iterms $net] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "rrb_port"} {
      dict set taps $name [list [pin_name $iterm] $net]
    } elseif {$name eq "htree_top"} {
      dict set taps top [list [pin_name $iterm] $net]
    } elseif {[string match htree_* $name] && [is_buffer $inst]} {
      set next [output_net $inst]
      if {$next eq "NULL"} {
        dict lappend spares [$net getName] $name
      } else {
        dict set depth [$next getName] [expr {[dict get $depth [$net getName]] + 1}]
        dict set parent [$next getName] [$net getName]
        lappend queue $next
      }
    } else {
      fail "H-tree net [$net getName] drives [pin_name $iterm] ([[$inst getMaster] getName]),\
        which is neither an H-tree buffer nor a tap"
    }
  }
}
if {[llength $branches] < 2} {
  set loads [lmap iterm [load_iterms $root] {pin_name $iterm}]
  fail "no H-tree buffer on [$root getName]; its loads are [expr {[llength $loads] ? [join [lrange $loads 0 4] {, }] : "none"}]"
}
set partitions [lsort -dictionary [lmap inst [$block getInsts] \
  {expr {[[$inst getMaster] getName] eq "rrb_port" ? [$inst getName] : [continue]}}]]
foreach name [concat $partitions top] {
  if {![dict exists $taps $name]} {
    fail "no H-tree tap for $name"
  }
}
if {[llength $partitions] != 8} {
  fail "[llength $partitions] rrb_port instances, not 8"
}

# Root: the port, its pin and the first buffers
set lines {}
lappend lines "H-tree root"
set pin_boxes {}
foreach bpin [$port getBPins] {
  foreach box [$bpin getBoxes] {
    lappend pin_boxes "[[$box getTechLayer] getName] ([um [expr {([$box xMin] + [$box xMax]) / 2}]],\
      [um [expr {([$box yMin] + [$box yMax]) / 2}]])"
  }
}
lappend lines "  Port clk: [join $pin_boxes {, }], on net [$root getName]"
foreach iterm [load_iterms $root] {
  set inst [$iterm getInst]
  lappend lines [format "  First buffer %s (%s) at %s, input arrival %.1f ps" [$inst getName] \
    [[$inst getMaster] getName] [centre $inst] [arrival [pin_name $iterm] clk max]]
}

# Branch nets with their rule, wire and load
set tech [[ord::get_db] getTech]
set rules {}
foreach net $branches {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && ![dict exists $rules [$rule getName]]} {
    set widths {}
    foreach layer {M6 M7} {
      set layer_rule [$rule getLayerRule [$tech findLayer $layer]]
      if {$layer_rule ne "NULL"} {
        lappend widths "$layer width [um [$layer_rule getWidth]] um, spacing [um [$layer_rule getSpacing]] um\
          (default spacing [um [[$tech findLayer $layer] getSpacing]] um)"
      }
    }
    dict set rules [$rule getName] [join $widths {; }]
  }
}
dict for {name text} $rules {
  lappend lines "  Rule $name: $text"
}
set unruled [lmap net $branches {expr {[$net getNonDefaultRule] eq "NULL" ? [$net getName] : [continue]}}]
lappend lines "  Nets on default rules: [expr {[llength $unruled] ? [join $unruled {, }] : "none"}]"

# Order the branches by stage, then by name
set entries [lmap net $branches {list [dict get $depth [$net getName]] [$net getName] $net}]
set entries [lsort -integer -index 0 [lsort -dictionary -index 1 $entries]]
set branches [lmap entry $entries {lindex $entry 2}]

set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set layer_totals {}
set net_wire {}
set branch_lines {}
lappend branch_lines [format "  %-20s %5s  %-16s %-22s %s %7s %7s %7s %7s  %s" net stage driver cell \
  [join [lmap layer $layers {format %6s $layer}] ""] total wire pins total loads]
foreach net $branches {
  set name [$net getName]
  set driver [expr {$net eq $root ? "clk (port)" : [[[$net getFirstOutput] getInst] getName]}]
  set cell [expr {$net eq $root ? "-" : [[[[$net getFirstOutput] getInst] getMaster] getName]}]
  set lengths [wire_lengths $net]
  set total 0
  set columns ""
  foreach layer $layers {
    set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
    dict incr layer_totals $layer $length
    dict incr net_wire $name $length
    incr total $length
    append columns [format %6.1f [expr {double($length) / $dbu}]]
  }
  foreach layer [dict keys $lengths] {
    if {$layer ni $layers} {
      fail "$name has wire on $layer"
    }
  }
  set wire_cap [capacitance $net wire_capacitance]
  if {$wire_cap <= 0} {
    fail "$name has no extracted wire capacitance in $parasitics"
  }
  set loads [lmap iterm [load_iterms $net] {pin_name $iterm}]
  set spare_count [expr {[dict exists $spares $name] ? [llength [dict get $spares $name]] : 0}]
  lappend branch_lines [format "  %-20s %5d  %-16s %-22s %s %7.1f %7.2f %7.2f %7.2f  %d: %s" $name \
    [dict get $depth $name] $driver $cell $columns [expr {double($total) / $dbu}] $wire_cap \
    [capacitance $net pin_capacitance] [capacitance $net capacitance] [llength $loads] [join $loads {, }]]
  if {$spare_count} {
    lappend branch_lines [format "  %-20s %5s  %s" "" "" "load-matching buffers without an output among them:\
      [join [dict get $spares $name] {, }]"]
  }
}
lappend lines "" "Branches (wire in um from the database, capacitance in fF from the SPEF at $corner, max)"
lappend lines {*}$branch_lines
set total [tcl::mathop::+ {*}[dict values $layer_totals]]
lappend lines [format "  %-20s %5s  %-16s %-22s %s %7.1f" "all branches" "" "" "" \
  [join [lmap layer $layers {format %6.1f [expr {double([dict get $layer_totals $layer]) / $dbu}]}] ""] \
  [expr {double($total) / $dbu}]]
set upper [expr {[dict get $layer_totals M6] + [dict get $layer_totals M7]}]
lappend lines [format "  M6 and M7 carry %.1f%% of the H-tree's %.1f um of wire." \
  [expr {100.0 * $upper / $total}] [expr {double($total) / $dbu}]]

# Tap arrivals
progress "timing the taps"
set tap_arrivals {}
set tap_lines {}
lappend tap_lines [format "  %-8s %-14s %-18s %6s %10s %10s %10s %9s" tap pin net stages "wire (um)" "late (ps)" \
  "early (ps)" "slew (ps)"]
foreach name [concat $partitions top] {
  lassign [dict get $taps $name] pin net
  set late [arrival $pin clk max]
  dict set tap_arrivals $name $late
  set path_wire 0
  for {set step [$net getName]} {$step ne ""} {set step [expr {[dict exists $parent $step] ? [dict get $parent $step] : ""}]} {
    incr path_wire [dict get $net_wire $step]
  }
  dict set tap_wire $name [expr {double($path_wire) / $dbu}]
  lappend tap_lines [format "  %-8s %-14s %-18s %6d %10.1f %10.1f %10.1f %9.1f" $name $pin [$net getName] \
    [dict get $depth [$net getName]] [dict get $tap_wire $name] $late [arrival $pin clk min] [slew $pin]]
}
set stage_counts [lsort -unique [lmap name [concat $partitions top] {dict get $depth [[lindex [dict get $taps $name] 1] getName]}]]
set earliest [tcl::mathfunc::min {*}[dict values $tap_arrivals]]
set latest [tcl::mathfunc::max {*}[dict values $tap_arrivals]]
set partition_taps [dict values [dict remove $tap_arrivals top]]
set partition_spread [expr {[tcl::mathfunc::max {*}$partition_taps] - [tcl::mathfunc::min {*}$partition_taps]}]
proc at {arrivals value} {
  dict for {name arrival} $arrivals {
    if {$arrival == $value} {
      return $name
    }
  }
}
lappend lines "" "Taps (late: latest arrival with the late derate; early: earliest with the early derate)"
lappend lines {*}$tap_lines
lappend lines [format "  Earliest %.1f ps (%s), latest %.1f ps (%s), spread %.1f ps; the eight partition taps alone spread %.1f ps." \
  $earliest [at $tap_arrivals $earliest] $latest [at $tap_arrivals $latest] [expr {$latest - $earliest}] $partition_spread]
lappend lines [format "  Buffer stages from clk to the taps: %s. Wire from clk to a tap: %.1f to %.1f um." \
  [join $stage_counts {, }] [tcl::mathfunc::min {*}[dict values $tap_wire]] [tcl::mathfunc::max {*}[dict values $tap_wire]]]

# Partition registers from the taps and the view's own insertion
set partition_lines {}
set partition_low {}
set partition_high {}
foreach name $partitions {
  set tap [dict get $tap_arrivals $name]
  set low [expr {$tap + [dict get $inside min] * $late_derate}]
  set high [expr {$tap + [dict get $inside max] * $late_derate}]
  lappend partition_low $low
  lappend partition_high $high
  lappend partition_lines [format "  %-8s %10.1f %12.1f %12.1f" $name $tap $low $high]
}

# Top's own trees: walk from a root net through buffers to the register clock pins
proc walk_tree {root clock split} {
  set registers {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "rrb_port"} {
      dict set registers [sta::sta_to_db_pin $pin] [get_full_name $pin]
    }
  }
  set leaves {}
  set buffers 0
  set dummies 0
  set queue [list [list $root ""]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net part
    set queue [lrange $queue 1 end]
    set loads [load_iterms $net]
    set fork [expr {$split && $part eq "" && [llength $loads] > 1}]
    foreach iterm $loads {
      set name [pin_name $iterm]
      set inst [$iterm getInst]
      if {[dict exists $registers $iterm]} {
        dict lappend leaves [$net getName] [list $name $part]
        dict unset registers $iterm
      } elseif {[output_net $inst] eq "NULL"} {
        incr dummies
      } elseif {[is_buffer $inst]} {
        incr buffers
        lappend queue [list [output_net $inst] [expr {$fork ? [$inst getName] : $part}]]
      } else {
        fail "[$net getName] in the $clock tree drives $name ([[$inst getMaster] getName]), neither a buffer nor a register"
      }
    }
  }
  if {[dict size $registers]} {
    fail "[dict size $registers] $clock registers lie outside the tree from [$root getName],\
      such as [lindex [dict values $registers] 0]"
  }
  return [list $leaves $buffers $dummies]
}

proc tree_lines {clock leaves buffers dummies} {
  set lines {}
  set all {}
  set parts {}
  set leaf_lines {}
  foreach net [lsort -dictionary [dict keys $leaves]] {
    set sinks [dict get $leaves $net]
    set arrivals [lmap sink $sinks {arrival [lindex $sink 0] $clock max}]
    lappend all {*}$arrivals
    set part [lindex $sinks 0 1]
    dict lappend parts [expr {$part eq "" ? "-" : $part}] {*}$arrivals
    set driver [[[$::block findNet $net] getFirstOutput] getInst]
    lappend leaf_lines [format "  %-34s %-28s %-20s %6d %9.1f %9.1f" $net [$driver getName] \
      [[$driver getMaster] getName] [llength $sinks] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  lappend lines [format "  %s: %d registers on %d leaf nets, %d buffers and %d dummy loads" \
    $clock [llength $all] [dict size $leaves] $buffers $dummies]
  lappend lines [format "  Latest arrivals %.1f to %.1f ps (%.1f ps apart), mean %.1f ps" $low $high [expr {$high - $low}] $mean]
  if {[dict size $parts] > 1} {
    dict for {part arrivals} $parts {
      lappend lines [format "    below %-24s %5d registers, %.1f to %.1f ps" $part [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
  }
  lappend lines [format "  %-34s %-28s %-20s %6s %9s %9s" "leaf net" driver cell sinks "min (ps)" "max (ps)"]
  lappend lines {*}$leaf_lines
  return [list $lines $low $high]
}

progress "walking the top's own trees"
set top_tap [$block findInst htree_top]
set top_root [output_net $top_tap]
if {$top_root eq "NULL"} {
  fail "htree_top drives no net"
}
lassign [walk_tree $top_root clk 1] clk_leaves clk_buffers clk_dummies
lassign [tree_lines clk $clk_leaves $clk_buffers $clk_dummies] clk_lines top_low top_high
set pclk_port [$block findBTerm pclk]
if {$pclk_port eq "NULL" || [$pclk_port getNet] eq "NULL"} {
  fail "no pclk port with a net"
}
lassign [walk_tree [$pclk_port getNet] pclk 0] pclk_leaves pclk_buffers pclk_dummies
lassign [tree_lines pclk $pclk_leaves $pclk_buffers $pclk_dummies] pclk_lines pclk_low pclk_high

# Insertion and skew, flat from the views
set flat_low [tcl::mathfunc::min $top_low {*}$partition_low]
set flat_high [tcl::mathfunc::max $top_high {*}$partition_high]
lappend lines "" "Insertion and skew"
lappend lines [format "  Tap insertion: %.1f ps at the latest tap (%s), spread of the nine taps %.1f ps." \
  $latest [at $tap_arrivals $latest] [expr {$latest - $earliest}]]
lappend lines [format "  Partition's own tree, from %s: min_clock_tree_path %.1f ps, max %.1f ps (rise)." \
  [file tail $view_lib] [dict get $inside min] [dict get $inside max]]
lappend lines [format "  The view gives them without derate, so they are taken times %s, the late derate of %s," \
  $late_derate [file tail $constraints]]
lappend lines "  to match the taps, and added to each partition's tap:"
lappend lines [format "  %-8s %10s %12s %12s" partition "tap (ps)" "first (ps)" "last (ps)"]
lappend lines {*}$partition_lines
lappend lines [format "  Top's own clk registers: %.1f to %.1f ps, from the database (below)." $top_low $top_high]
lappend lines [format "  Flat: earliest register %.1f ps, latest %.1f ps, so insertion %.1f ps and skew %.1f ps." \
  $flat_low $flat_high $flat_high [expr {$flat_high - $flat_low}]]
lappend lines "  These flat figures are estimates from the views. The view's min_clock_tree_path is the"
lappend lines "  earliest register's arrival on the min path, which comes before the late arrival that the"
lappend lines "  other figures use, so the flat skew here errs high. Flat timing of both levels' netlists"
lappend lines "  measures every register."

lappend lines "" "Top's own trees (latest arrival at each register clock pin)"
lappend lines {*}$clk_lines
lappend lines ""
lappend lines {*}$pclk_lines

# Figures for the summary
set figures [dict create \
  tap_earliest [format %.1f $earliest] \
  tap_latest [format %.1f $latest] \
  tap_spread [format %.1f [expr {$latest - $earliest}]] \
  partition_spread [format %.1f $partition_spread] \
  stages [join $stage_counts /] \
  inside_min [format %.1f [dict get $inside min]] \
  inside_max [format %.1f [dict get $inside max]] \
  partition_earliest [format %.1f [tcl::mathfunc::min {*}$partition_low]] \
  partition_latest [format %.1f [tcl::mathfunc::max {*}$partition_high]] \
  top_earliest [format %.1f $top_low] \
  top_latest [format %.1f $top_high] \
  flat_insertion [format %.1f $flat_high] \
  flat_skew [format %.1f [expr {$flat_high - $flat_low}]] \
  database $database \
  spef $parasitics \
  views $views]

# Write the corner's report, its summary first
set head [list "Corner $corner" ""]
lappend head "Inputs: $database, $parasitics, $view_lib, $constraints (late derate $late_derate)."
lappend head "Liberty of the kit at $corner. Arrivals in ps from the clk port, rising edge."
lappend head ""
lappend head "Summary"
lappend head [format "  Nine taps at %.1f to %.1f ps, spread %.1f ps (target within 20 ps)." $earliest $latest [expr {$latest - $earliest}]]
lappend head [format "  Flat insertion %.1f ps (target under 595 ps), flat skew %.1f ps (target under 100 ps)." \
  $flat_high [expr {$flat_high - $flat_low}]]
lappend head [format "  Top's own clk registers at %.1f to %.1f ps, partition registers at %.1f to %.1f ps." $top_low $top_high \
  [tcl::mathfunc::min {*}$partition_low] [tcl::mathfunc::max {*}$partition_high]]
lappend head [format "  H-tree: %d nets, %.1f um of wire, %.1f%% on M6 and M7." [llength $branches] \
  [expr {double($total) / $dbu}] [expr {100.0 * $upper / $total}]]
lappend head ""
set channel [open $report_dir/clock_report_$corner.txt w]
puts $channel [join [concat $head $lines] \n]
close $channel
set channel [open $report_dir/clock_figures_$corner.txt w]
dict for {key value} $figures {
  puts $channel "$key $value"
}
close $channel
progress [format "%s: taps %.1f to %.1f ps, spread %.1f ps; flat insertion %.1f ps, skew %.1f ps" $corner \
  $earliest $latest [expr {$latest - $earliest}] $flat_high [expr {$flat_high - $flat_low}]]
progress "wrote $report_dir/clock_report_$corner.txt"
