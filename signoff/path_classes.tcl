# Path classes of etrog_rrb and rrb_port

namespace eval path_classes {
  # Port groups of rrb_port, by port name. The clock pin is in no group.
  variable groups {
    dp {dp_*}
    fb {fb_*}
    ar {ar_*}
    rp {rp_*}
    cf {cf_*}
    st {st_*}
    rst_n {rst_n}
    scan {scan_in* scan_out*}
    scan_en {scan_en}
  }

  # Groups that a mode holds still
  variable untimed {
    func {scan_en "scan_en is held at 0 by case analysis in the func mode"}
  }

  # Classes in report order
  variable labels {
    reg_partition "register to register, partition"
    reg_top "register to register, top"
    sram_read "SRAM read"
    sram_write "SRAM write"
    die_in "die port in"
    die_out "die port out"
    link_out "link output"
    ack_in "acknowledge input"
    boundary "partition boundary"
    scan_hop "scan hop"
  }

  # Classes that a level alone cannot have
  variable absent {
    rrb_port {
      reg_top "the top's registers are not part of rrb_port"
      link_out "the link output is a port of the top"
      ack_in "the acknowledge input is a port of the top"
    }
    etrog_rrb {
      reg_partition "the partitions are timing views, which hide their registers"
      sram_read "the SRAMs are inside the partitions' timing views"
      sram_write "the SRAMs are inside the partitions' timing views"
    }
    flat {}
  }

  # Groups that the partition boundary class covers: the die ports have
  # classes of their own, and scan_en is a static test control
  variable boundary_groups {fb ar rp cf st rst_n}

  # Paths per query before the class filter
  variable query_count 200
}

# Group of an rrb_port port name, or nothing
proc path_classes::group_of {port} {
  variable groups
  foreach {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $group
      }
    }
  }
  return ""
}

proc path_classes::label {class} {
  variable labels
  return [dict get $labels $class]
}

proc path_classes::classes {} {
  variable labels
  return [dict keys $labels]
}

# Reason why a level cannot have a class, or nothing
proc path_classes::absent_reason {level class} {
  variable absent
  if {[dict exists $absent $level $class]} {
    return [dict get $absent $level $class]
  }
  return ""
}

# Reason why a mode holds a group still, or nothing
proc path_classes::untimed_reason {mode group} {
  variable untimed
  if {[dict exists $untimed $mode $group]} {
    return [dict get $untimed $mode $group]
  }
  return ""
}

# Port budgets of rrb_port in ps from its sign-off configuration, as
# {pattern direction min max} in file order. A later entry wins.
proc path_classes::read_budgets {toml} {
  if {![file readable $toml]} {
    error "no budget file $toml"
  }
  set script {
import sys, tomllib
with open(sys.argv[1], "rb") as handle:
    config = tomllib.load(handle)
for entry in config.get("timing", {}).get("port", []):
    names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
    for key, direction in (("input_ns", "input"), ("output_ns", "output")):
        if key in entry:
            low, high = entry[key]
            for name in names:
                print(name, direction, round(low * 1000, 3), round(high * 1000, 3))
}
  set budgets {}
  foreach line [split [string trim [exec python3 -c $script $toml]] \n] {
    if {[llength $line] != 4} {
      error "unparsed budget line \"$line\" from $toml"
    }
    lappend budgets $line
  }
  if {![llength $budgets]} {
    error "no \[\[timing.port\]\] budget in $toml"
  }
  return $budgets
}

# Budget {min max} in ps of one port and direction, or nothing
proc path_classes::budget_of {budgets port direction} {
  set found ""
  foreach entry $budgets {
    lassign $entry pattern entry_direction low high
    if {$entry_direction eq $direction && [string match $pattern $port]} {
      set found [list $low $high]
    }
  }
  return $found
}

# Partition instance that holds a pin, or top
proc path_classes::level_of {name} {
  if {[regexp {^(u_port\d+)/} $name -> instance]} {
    return $instance
  }
  return top
}

# Kind of a path's start or end pin: port, sram, view (a partition's timing
# model) or register
proc path_classes::kind_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [[[$pin instance] cell] name]
  if {[string match fakeram* $cell]} {
    return sram
  }
  if {$cell eq "rrb_port"} {
    return view
  }
  return register
}

# Port of partition instance that a leaf pin reaches through its net, or
# nothing
proc path_classes::partition_port {pin instance} {
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    return ""
  }
  set terms [$net term_iterator]
  set port ""
  while {[$terms has_next]} {
    set hierarchical [[$terms next] pin]
    if {[get_full_name [$hierarchical instance]] eq $instance} {
      set port [$hierarchical port_name]
      break
    }
  }
  $terms finish
  return $port
}

# Describe a path end as a dict: start and end pins with their kinds and
# levels, the points {pin arrival} in ps, and each partition pin that the path
# crosses as {instance port direction point}. The level is flat (partitions
# as netlists), etrog_rrb (partitions as timing views) or rrb_port.
proc path_classes::describe {end level {delay max}} {
  set points {}
  foreach point [get_property $end points] {
    lappend points [list [get_property $point pin] [get_property $point arrival]]
  }

  # Start a register's path at its clock pin, where OpenSTA starts it at the
  # output, so that the clock-to-output delay is a stage of its own
  set first [lindex $points 0 0]
  if {![$first is_top_level_port]} {
    set instance [$first instance]
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin port_name] in {CLK clk} && $pin ne $first} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $delay]
        if {$path ne "NULL" && $path ne ""} {
          set points [linsert $points 0 [list $pin [sta::time_sta_ui [$path arrival]]]]
        }
        break
      }
    }
    $pins finish
  }
  set start [lindex $points 0 0]
  set finish [lindex $points end 0]
  set crossings {}
  set previous_level ""
  set index 0
  foreach point $points {
    set pin [lindex $point 0]
    set name [get_full_name $pin]
    if {$level eq "rrb_port"} {
      if {[$pin is_top_level_port]} {
        lappend crossings [list rrb_port $name [expr {$index == 0 ? "input" : "output"}] $index]
      }
    } elseif {$level eq "etrog_rrb"} {
      if {![$pin is_top_level_port] && [[[$pin instance] cell] name] eq "rrb_port" && [$pin port_name] ne "clk"} {
        lappend crossings [list [get_full_name [$pin instance]] [$pin port_name] \
                             [expr {[$pin is_driver] ? "output" : "input"}] $index]
      }
    } else {
      set current_level [level_of $name]
      if {$index > 0 && $current_level ne $previous_level} {
        set before [lindex $points [expr {$index - 1}] 0]
        if {$previous_level ne "top"} {
          set port [partition_port $before $previous_level]
          if {$port eq ""} {
            error "[get_full_name $before] leaves $previous_level through no port of it"
          }
          lappend crossings [list $previous_level $port output [expr {$index - 1}]]
        }
        if {$current_level ne "top"} {
          set port [partition_port $pin $current_level]
          if {$port eq ""} {
            error "$name enters $current_level through no port of it"
          }
          lappend crossings [list $current_level $port input $index]
        }
      }
      set previous_level $current_level
    }
    incr index
  }
  return [dict create start $start finish $finish \
            start_kind [kind_of $start] finish_kind [kind_of $finish] \
            start_level [level_of [get_full_name $start]] finish_level [level_of [get_full_name $finish]] \
            points $points crossings $crossings]
}

# Groups that a described path crosses
proc path_classes::crossed_groups {description} {
  set found {}
  foreach crossing [dict get $description crossings] {
    set group [group_of [lindex $crossing 1]]
    if {$group ne "" && $group ni $found} {
      lappend found $group
    }
  }
  return $found
}

# Whether a described path is of a class
proc path_classes::member {class description level} {
  variable boundary_groups
  set start [get_full_name [dict get $description start]]
  set finish [get_full_name [dict get $description finish]]
  set start_kind [dict get $description start_kind]
  set finish_kind [dict get $description finish_kind]
  set crossed [crossed_groups $description]
  set die_pattern [expr {$level eq "rrb_port" ? "dp_*" : "dp\[0-7\]_*"}]
  switch $class {
    die_in {
      return [expr {$start_kind eq "port" && [string match $die_pattern $start]}]
    }
    die_out {
      return [expr {$finish_kind eq "port" && [string match $die_pattern $finish]}]
    }
    ack_in {
      return [expr {$level ne "rrb_port" && $start_kind eq "port" && [string match ak_* $start]}]
    }
    link_out {
      return [expr {$level ne "rrb_port" && $finish_kind eq "port" && [string match lk_* $finish]}]
    }
    scan_hop {
      # Leave the chain ends at the scan ports to the port paths, so that
      # the class holds the hops between registers
      if {$level ne "rrb_port" && "port" in [list $start_kind $finish_kind]} {
        return 0
      }
      return [expr {"scan" in $crossed}]
    }
    boundary {
      if {$level ne "rrb_port" && "port" in [list $start_kind $finish_kind]} {
        return 0
      }
      foreach group $crossed {
        if {$group in $boundary_groups} {
          return 1
        }
      }
      return 0
    }
    sram_write {
      return [expr {$finish_kind eq "sram"}]
    }
    sram_read {
      return [expr {$start_kind eq "sram"}]
    }
    reg_partition - reg_top {
      if {$start_kind ne "register" || $finish_kind ne "register" || [llength [dict get $description crossings]]} {
        return 0
      }
      set start_level [dict get $description start_level]
      if {$start_level ne [dict get $description finish_level]} {
        return 0
      }
      if {$level eq "rrb_port"} {
        return [expr {$class eq "reg_partition"}]
      }
      return [expr {($start_level eq "top") == ($class eq "reg_top")}]
    }
  }
  error "unknown path class $class"
}

# Register clock and data pins of the design, split by level, without SRAMs,
# clock gates or timing views
proc path_classes::registers {} {
  set found {partition_clock {} partition_data {} top_clock {} top_data {}}
  foreach {key option} {clock -clock_pins data -data_pins} {
    foreach pin [all_registers $option] {
      set cell [[[$pin instance] cell] name]
      if {[string match fakeram* $cell] || [string match ICG* $cell] || $cell eq "rrb_port"} {
        continue
      }
      dict lappend found [expr {[level_of [get_full_name $pin]] eq "top" ? "top" : "partition"}]_$key $pin
    }
  }
  return $found
}

# SRAM clock pins and input pins
proc path_classes::sram_pins {} {
  set clocks {}
  set inputs {}
  foreach sram [get_cells -hierarchical -quiet * -filter "ref_name =~ fakeram*"] {
    foreach pin [get_pins -quiet [get_full_name $sram]/* -filter "direction == input"] {
      if {[$pin port_name] eq "clk"} {
        lappend clocks $pin
      } else {
        lappend inputs $pin
      }
    }
  }
  return [list $clocks $inputs]
}

# Partition pins of some groups, split into inputs and outputs; on rrb_port
# alone its ports
proc path_classes::group_pins {level selected} {
  set pins {input {} output {}}
  if {$level eq "rrb_port"} {
    set candidates [get_ports *]
  } else {
    set candidates {}
    foreach instance [get_cells -quiet * -filter "ref_name == rrb_port"] {
      lappend candidates {*}[get_pins [get_full_name $instance]/*]
    }
  }
  foreach pin $candidates {
    set port [expr {$level eq "rrb_port" ? [get_full_name $pin] : [$pin port_name]}]
    if {[group_of $port] in $selected} {
      dict lappend pins [get_property $pin direction] $pin
    }
  }
  return $pins
}

# Queries that hold every path of a class, each a list of find_timing_paths
# options, or nothing where the level cannot have the class
proc path_classes::queries {class level} {
  variable boundary_groups
  if {[absent_reason $level $class] ne ""} {
    return {}
  }
  set die [expr {$level eq "rrb_port" ? "dp_*" : "dp*"}]
  switch $class {
    die_in {
      return [list [list -from [get_ports $die -filter "direction == input"]]]
    }
    die_out {
      return [list [list -to [get_ports $die -filter "direction == output"]]]
    }
    ack_in {
      return [list [list -from [get_ports ak_*]]]
    }
    link_out {
      return [list [list -to [get_ports lk_*]]]
    }
    scan_hop - boundary {
      set pins [group_pins $level [expr {$class eq "scan_hop" ? "scan" : $boundary_groups}]]
      set found {}
      switch $level {
        flat {
          set all [concat [dict get $pins input] [dict get $pins output]]
          if {[llength $all]} {
            lappend found [list -through $all]
          }
        }
        etrog_rrb {
          if {[llength [dict get $pins input]]} {
            lappend found [list -to [dict get $pins input]]
          }
          if {[llength [dict get $pins output]]} {
            lappend found [list -through [dict get $pins output]]
          }
        }
        rrb_port {
          if {[llength [dict get $pins input]]} {
            lappend found [list -from [dict get $pins input]]
          }
          if {[llength [dict get $pins output]]} {
            lappend found [list -to [dict get $pins output]]
          }
        }
      }
      return $found
    }
    sram_read - sram_write {
      lassign [sram_pins] clocks inputs
      if {$class eq "sram_read"} {
        return [expr {[llength $clocks] ? [list [list -from $clocks]] : {}}]
      }
      return [expr {[llength $inputs] ? [list [list -to $inputs]] : {}}]
    }
    reg_partition - reg_top {
      set registers [registers]
      set side [expr {$class eq "reg_top" ? "top" : "partition"}]
      if {$level eq "rrb_port"} {
        set side top
      }
      set clocks [dict get $registers ${side}_clock]
      set data [dict get $registers ${side}_data]
      if {![llength $clocks] || ![llength $data]} {
        return {}
      }
      return [list [list -from $clocks -to $data]]
    }
  }
  error "unknown path class $class"
}

# Worst path of a class for max (setup) or min (hold) delay, as {slack
# description}, or {"" reason} when there is none. Each query's path ends are
# read before the next query, which frees them.
proc path_classes::worst {class level delay} {
  variable query_count
  set queries [queries $class $level]
  if {![llength $queries]} {
    return [list "" "no pin of the design starts, ends or crosses a path of the class"]
  }
  set best ""
  set full 0
  foreach query $queries {
    set ends [find_timing_paths {*}$query -path_delay $delay -group_path_count $query_count \
                -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] >= $query_count} {
      set full 1
    }
    set ranked [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]]
    foreach entry $ranked {
      lassign $entry slack end
      set description [describe $end $level $delay]
      if {[member $class $description $level]} {
        if {$best eq "" || $slack < [lindex $best 0]} {
          set best [list $slack $description]
        }
        break
      }
    }
  }
  if {$best ne ""} {
    return $best
  }
  if {$full} {
    return [list "" "none of the $query_count worst paths of its query is of the class"]
  }
  return [list "" "no timed path"]
}

# The largest stage delays of a described path, as text lines
proc path_classes::stages {description {count 3}} {
  set stages {}
  set points [dict get $description points]
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] before before_arrival
    lassign [lindex $points $index] pin arrival
    set delay [expr {$arrival - $before_arrival}]
    if {![$before is_top_level_port] && ![$pin is_top_level_port] && [$before instance] eq [$pin instance]} {
      set instance [$pin instance]
      set text "cell [get_full_name $instance] ([[$instance cell] name]) [$before port_name] to [$pin port_name]"
    } else {
      set net [$before net]
      set text "net [expr {$net eq "NULL" || $net eq "" ? [get_full_name $before] : [get_full_name $net]}]"
    }
    lappend stages [list $delay $text]
  }
  set lines {}
  foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 [expr {$count - 1}]] {
    lassign $stage delay text
    lappend lines [format "%.1f ps %s" $delay $text]
  }
  return $lines
}

# Worst path of every class for one check, as a list of
# {status label text stage_lines}, where status is PASS, FAIL or note. A
# progress command, if given, is called with the class before its search.
proc path_classes::report {level delay title {progress ""}} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set lines {}
  foreach class [classes] {
    if {$progress ne ""} {
      {*}$progress "class [label $class]"
    }
    set label "class [label $class] $check $title"
    set reason [absent_reason $level $class]
    if {$reason ne ""} {
      lappend lines [list note $label "none at this level, $reason" {}]
      continue
    }
    lassign [worst $class $level $delay] slack description
    if {$slack eq ""} {
      lappend lines [list FAIL $label $description {}]
      continue
    }
    set text [format "slack %.1f ps, %s to %s" $slack [get_full_name [dict get $description start]] \
                [get_full_name [dict get $description finish]]]
    lappend lines [list [expr {$slack >= 0 ? "PASS" : "FAIL"}] $label $text [stages $description]]
  }
  return $lines
}

# Write class lines to a file as report lines with their stages below
proc path_classes::write {lines path} {
  set channel [open $path w]
  foreach line $lines {
    lassign $line status label text stages
    puts $channel [expr {$status eq "note" ? "note: $label: $text" : "$status $label: $text"}]
    foreach stage $stages {
      puts $channel "  stage $stage"
    }
  }
  close $channel
}
