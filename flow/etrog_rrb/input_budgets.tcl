# Input budgets of the partitions for the top's repair stages
#
# The budget views (flow/rrb_port/budget_views.tcl) keep each partition
# input's setup and hold from the model, which asks far less than the budget:
# in run r30 the top's repairs of other paths took the configuration input
# cf_inject[4] of u_port5 from +20.9 ps of budget margin (r27) to -0.3 ps,
# while the model still read 77 ps of slack there. A partition input is timed
# at the top against the clock's early arrival at the partition's clk pin for
# setup and its late arrival for hold, while the flat budget check counts
# the budget from the mean late (setup) or early (hold) arrival at the
# partition's registers. So each input's check is assigned here, instance by
# instance, at the value that the budget implies (the budget table of the
# partition's views) less the spread between the late and early clock
# arrival at that instance's clk pin in this session, and never below the
# model's own value (the checks table of the same views).
#
# Call it once the stage's parasitics are set, since the spread follows
# them. It sets setup at SS only: with hold at FF assigned as well (trial
# r32), the ECO's hold repair chased the die-port inputs' hold budgets and
# broke their setup budgets, while the model's holds met the flat hold
# budgets in r27, r30 and r31.

proc input_budgets_read {path columns} {
  if {[catch {open $path} channel]} {
    error "input budgets: no table $path"
  }
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {[lindex $lines 0] ne [join $columns ,]} {
    error "input budgets: $path does not start with [join $columns ,]"
  }
  return [lrange $lines 1 end]
}

# Latest or earliest arrival of the rising clk edge at a pin in one scene, ps
proc input_budgets_clock {pin scene side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> tag_scene clock]
        && $tag_scene eq $scene && $clock eq "clk"} {
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || ($side eq "max" && $arrival > $found) || ($side eq "min" && $arrival < $found)} {
        set found $arrival
      }
    }
  }
  $paths finish
  if {$found eq ""} {
    error "input budgets: no propagated clk edge at [get_full_name $pin] in $scene"
  }
  return $found
}

# Budget-implied values of the inputs at one corner, and the model's own
# rise and fall values of the check, as two dicts by port
proc input_budgets_tables {views corner check} {
  set implied {}
  foreach line [input_budgets_read $views/rrb_port_budget_$corner.csv \
                  {port direction kind value_ps load_ff note}] {
    lassign [split $line ,] port direction kind value
    if {$direction eq "input" && $kind eq "none" && $value ne ""} {
      if {![string is double -strict $value]} {
        error "input budgets: unparsed value in $views/rrb_port_budget_$corner.csv: $line"
      }
      dict set implied $port $value
    }
  }
  if {![dict size $implied]} {
    error "input budgets: no input budget in $views/rrb_port_budget_$corner.csv"
  }
  set model {}
  foreach line [input_budgets_read $views/rrb_port_checks_$corner.csv {pin check rise_ps fall_ps}] {
    lassign [split $line ,] port kind rise fall
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      error "input budgets: unparsed line in $views/rrb_port_checks_$corner.csv: $line"
    }
    if {$kind eq $check} {
      dict set model $port [list $rise $fall]
    }
  }
  return [list $implied $model]
}

proc annotate_input_budgets {views} {
  sta::worst_slack_cmd max
  set instances [get_cells -filter "ref_name == rrb_port" *]
  if {![llength $instances]} {
    error "input budgets: no rrb_port instance"
  }
  set total 0
  set raised 0
  foreach {corner check} {SS setup} {
    lassign [input_budgets_tables $views $corner $check] implied model
    foreach instance $instances {
      set name [get_full_name $instance]
      set clk [get_pins $name/clk]
      set spread [expr {[input_budgets_clock $clk $corner max] - [input_budgets_clock $clk $corner min]}]
      set side [expr {$check eq "setup" ? "max" : "min"}]
      dict for {port value} $implied {
        if {![dict exists $model $port]} {
          error "input budgets: $port has a budget at $corner but no $check in the model"
        }
        set target [expr {$value - $spread}]
        foreach transition {rise fall} model_value [dict get $model $port] {
          set assigned [expr {max($target, $model_value)}]
          if {$assigned > $model_value} {
            incr raised
          }
          set_assigned_check -$check -$transition -scene $corner -$side -clock rise \
            -from $clk -to [get_pins $name/$port] $assigned
          incr total
        }
      }
      puts [format "input budgets: %s at %s, clk spread %.1f ps at its pin" $name $corner $spread]
    }
  }
  puts "input budgets: $total checks assigned, $raised of them above the model's"
}
