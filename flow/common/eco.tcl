# Post-route timing ECO of either level

proc eco_log {channel text} {
  puts "eco: $text"
  puts $channel $text
}

# Worst slacks and limit violations on the present parasitics
proc eco_measure {} {
  return [dict create \
    setup [worst_slack -max -corner SS] \
    hold [worst_slack -min -corner FF] \
    slew [sta::max_slew_violation_count] \
    cap [sta::max_capacitance_violation_count]]
}

# Put a buffer beside each input pin of a hardened block whose slew still
# exceeds limit (ps), less the margin in percent, after repair_design; pins
# named in exempt keep the cells' own limit. The partition's model limits its
# inputs to 80 ps (flow/rrb_port/views.tcl), and a long wire from a strong
# driver can exceed that by its own resistance, which resizing cannot mend:
# in run r22 a BUFx24 drove u_port5/cf_inject[1] over 70 um at 81.4 ps, and
# repair_design left it. The buffer takes the long wire at its own input,
# whose limit is the cells' 320 ps, and drives the pin over a few microns.
proc eco_buffer_block_inputs {block report limit exempt margin} {
  # Bring the timing up to date first: the slews read below were otherwise
  # those from before the design repair. In run r33, and in a trial of 5b4d9be, the
  # pin u_port5/rp_seq[2] read its old 68.0 ps and got a buffer, though the
  # repair had already brought it to 51 ps (a session that timed first read
  # 51.3 ps and added none).
  sta::worst_slack_cmd max
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set port [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL" || $port in $exempt} {
        continue
      }
      set name "[$inst getName]/$port"
      set pin [get_pins $name]
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $limit * (100 - $margin) / 100.0} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      incr count
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name eco_input_$count -net_name eco_input_net_$count
      eco_log $report [format "buffer eco_input_%d beside %s, %.1f ps against %s ps" $count $name $slew $limit]
    }
  }
  return $count
}

# Each cell's master, place and orientation
proc eco_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Each signal net's pins
proc eco_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Run a repair command and stop if it repaired on wire-load models (EST-0027):
# with the extraction alone loaded, the nets that a repair makes or changes
# get no wire at all. In run r33 the top's design repair so drove the 65 um
# net into u_port5/rp_seq[2] from a BUFx2 that it took for a 1.5 fF load,
# and after routing the replay input missed its budget by 88.6 ps.
proc eco_repair {args} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $args} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
  if {[string match *EST-0027* $log]} {
    error "eco_round: [lindex $args 0] repaired without wire estimates (EST-0027): give eco_round -extraction"
  }
}

# Stop unless two measures give the same worst slacks within 0.05 ps
proc eco_same_slacks {before again} {
  foreach key {setup hold} {
    if {abs([dict get $again $key] - [dict get $before $key]) > 0.05} {
      error [format "eco_round: the extraction read over the estimates gives %s WNS %.2f ps, not %.2f ps" \
        $key [dict get $again $key] [dict get $before $key]]
    }
  }
}

# One round on the routed database that the level has loaded with its
# extraction. Nothing to fix copies the database unchanged, so that the stage
# always runs. With -extraction {corner SPEF ...}, the round estimates every
# wire from the placement once the fill is out and then reads the extraction
# again over the estimates, so that the nets that it changes are estimated
# and every other net keeps its extracted wires.
proc eco_round {args} {
  array set option {-setup_margin 0 -hold_margin 5 -slew_margin 20 -block_input_slew 0 -block_input_exempt {} -extraction {}}
  array set option $args
  foreach name {-out -report -drc_report -in} {
    if {![info exists option($name)]} {
      error "eco_round: $name is required"
    }
  }
  set block [ord::get_db_block]
  set report [open $option(-report) w]
  puts $report "# ECO round on $option(-in): written by flow/common/eco.tcl"

  set before [eco_measure]
  eco_log $report [format "before: setup WNS %.1f ps at SS (margin %s), hold WNS %.1f ps at FF (margin %s), %d slew and %d capacitance violations" \
    [dict get $before setup] $option(-setup_margin) [dict get $before hold] $option(-hold_margin) \
    [dict get $before slew] [dict get $before cap]]

  set fix_setup [expr {[dict get $before setup] < $option(-setup_margin)}]
  set fix_hold [expr {[dict get $before hold] < $option(-hold_margin)}]
  set fix_design [expr {[dict get $before slew] + [dict get $before cap] > 0}]
  if {!$fix_setup && !$fix_hold && !$fix_design} {
    eco_log $report "nothing to fix: the routed database is copied unchanged"
    close $report
    file copy -force $option(-in) $option(-out)
    puts "eco: wrote $option(-out)"
    return
  }

  # Take the fill out, then note every cell and net
  remove_fillers
  set cells_before [eco_cells $block]
  set nets_before [eco_nets $block]
  set status_before {}
  foreach inst [$block getInsts] {
    dict set status_before [$inst getName] [$inst getPlacementStatus]
  }

  # Repair on the extraction, with estimates on the nets that change. The
  # global router drops the wires of every net on a changed cell in this
  # session, so each such net is routed again below.
  global_route -start_incremental
  if {[llength $option(-extraction)]} {
    estimate_parasitics -placement
    foreach {corner spef} $option(-extraction) {
      read_spef -corner $corner $spef
    }
    if {[catch {eco_same_slacks $before [eco_measure]} message]} {
      close $report
      error $message
    }
  }
  if {$fix_design} {
    eco_repair repair_design -slew_margin $option(-slew_margin) -cap_margin $option(-slew_margin)
    if {$option(-block_input_slew) > 0} {
      eco_buffer_block_inputs $block $report $option(-block_input_slew) $option(-block_input_exempt) $option(-slew_margin)
    }
    # A design repair lengthens the paths through the nets that it buffers,
    # so setup is judged again after it
    set designed [worst_slack -max -corner SS]
    eco_log $report [format "after design repair: setup WNS %.1f ps at SS" $designed]
    if {!$fix_setup && $designed < $option(-setup_margin)} {
      eco_log $report "setup repaired as well, since the design repair took it below its margin"
      set fix_setup 1
    }
  }
  if {$fix_setup} {
    eco_repair repair_timing -setup -setup_margin $option(-setup_margin) -skip_buffer_removal -skip_pin_swap
  }
  if {$fix_hold || [worst_slack -min -corner FF] < $option(-hold_margin)} {
    eco_repair repair_timing -hold -hold_margin $option(-hold_margin) -skip_buffer_removal -skip_pin_swap
  }

  # Legalize the new and changed cells only: every cell that kept its master
  # and place is locked meanwhile, and gets its status back after
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      dict set changed $name added
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      dict set changed $name resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status_before $name]} {
      $inst setPlacementStatus [dict get $status_before $name]
    }
  }
  foreach name [dict keys $cells_before] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_round: $name was removed, which this round does not allow"
    }
    lassign [dict get $cells_before $name] master location orient
    if {![dict exists $changed $name] && ([$inst getLocation] ne $location || [$inst getOrient] ne $orient)} {
      error "eco_round: $name moved though it was locked"
    }
  }

  # Destroy the wires of every net whose pins changed or that touches a new
  # or changed cell, so that they are routed again
  set nets_after [eco_nets $block]
  set touched {}
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  foreach name [dict keys $changed] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  set destroyed 0
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  global_route -end_incremental

  set after [eco_measure]
  eco_log $report [format "repaired on estimates: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %d slew and %d capacitance violations" \
    [dict get $after setup] [dict get $after hold] [dict get $after slew] [dict get $after cap]]
  set added [llength [lmap {name kind} $changed {expr {$kind eq "added" ? $name : [continue]}}]]
  eco_log $report "changed: [expr {[dict size $changed] - $added}] cells resized, $added added, [dict size $touched] nets rerouted ($destroyed had wires)"
  dict for {name kind} $changed {
    puts $report "cell $kind $name [[[$block findInst $name] getMaster] getName]"
  }
  foreach name [lsort [dict keys $touched]] {
    puts $report "net $name"
  }

  # Save the database before routing
  if {[info exists option(-pre_route)]} {
    write_db $option(-pre_route)
    eco_log $report "wrote $option(-pre_route) before detailed routing"
  }

  # Route in detail. The router can stop on a pin that has no access point
  # (DRT-1231); the wires of that pin's net are then destroyed too, and the
  # route is run again, up to five times in all (run r19 needed three).
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $option(-drc_report) -verbose 0} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {set pin}]
    if {$attempt == 5 || ![llength $pins]} {
      close $report
      error "eco_round: detailed routing failed on attempt $attempt: $message"
    }
    foreach pin [lsort -unique $pins] {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$split + 1}] end]]}]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        close $report
        error "eco_round: no net on $pin, which the router could not reach"
      }
      set net [$iterm getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set touched [$net getName] 1
      eco_log $report "attempt $attempt: $pin has no access point, [$net getName] routed again"
    }
  }
  set markers [$block findMarkerCategory DRC]
  set count [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
  eco_log $report "detailed route: $count violations left"

  # Fill after routing, as the levels' own flows do. Fill placed before it
  # gave the router decap shapes beside wires that it keeps, which left 318
  # spacing markers against VDD and VSS and a pin without access in the first
  # trial.
  filler_placement $::kit_fill_cells
  global_connect

  # Every touched net with two or more pins has wires again
  set open {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [dict get $nets_after $name]] > 1 && [$net getWire] eq "NULL"} {
      lappend open $name
    }
  }
  if {[llength $open]} {
    close $report
    error "eco_round: [llength $open] rerouted nets have no wires: [lrange $open 0 9]"
  }
  close $report
  write_db $option(-out)
  puts "eco: wrote $option(-out)"
}
