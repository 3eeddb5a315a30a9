# Scan insertion by odb

# Return the net of a port, creating one for a port that has none
proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Swap every DFFHQN for the SDFH of the same size and flavour, with SE on the
# port named enable and SI open. Returns the number of flops swapped.
proc scan_swap {enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [scan_port_net $block $enable]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size flavour]} {
            # Refuse flops that have no scan twin with the same clock edge
            if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
                error "scan: [$inst getName] is a $name, which has no rising-edge scan twin"
            }
            continue
        }
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
        if {$master eq "NULL"} {
            error "scan: no SDFHx${size}_ASAP7_75t_$flavour for [$inst getName]"
        }

        # Record the flop, then rebuild it on the scan master
        set inst_name [$inst getName]
        set status [$inst getPlacementStatus]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $master $inst_name]
        foreach {pin net} $connections {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $enable_net
        if {$status ne "NONE"} {
            $flop setOrient $orient
            $flop setLocation {*}$location
            $flop setPlacementStatus $status
        }
        incr swapped
    }
    return $swapped
}

# Order flops along rows of a band, alternating direction from band to band
proc scan_serpentine {flops downward} {
    set band_height 2.7
    set bands {}
    foreach flop $flops {
        lassign $flop inst x y
        dict lappend bands [expr {int(floor($y / $band_height))}] $flop
    }
    set order [lsort -integer [dict keys $bands]]
    if {$downward} {
        set order [lreverse $order]
    }
    set result {}
    set leftward 0
    foreach band $order {
        set row [lsort -real -index 1 [dict get $bands $band]]
        if {$leftward} {
            set row [lreverse $row]
        }
        lappend result {*}$row
        set leftward [expr {!$leftward}]
    }
    return $result
}

# Follow a net forward through buffers that drive it alone, as port buffers do
proc scan_past_buffers {net} {
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            return $net
        }
        set output [[[lindex $loads 0] getInst] findITerm Y]
        if {[$output getNet] eq "NULL"} {
            return $net
        }
        set net [$output getNet]
    }
}

# Take every SI pin off its chain, and remove buffers left driving nothing
proc scan_unstitch {} {
    set block [ord::get_db_block]
    set freed {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                lappend freed [$si getNet]
                $si disconnect
            }
        }
    }
    while {[llength $freed]} {
        set net [lindex $freed 0]
        set freed [lrange $freed 1 end]
        if {[llength [$net getBTerms]]} {
            continue
        }
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {!$loads && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            if {$input ne "NULL"} {
                lappend freed $input
            }
        }
    }
}

# Stitch the placed SDFH flops into one chain for each port of inputs, each
# ending at the port of outputs at the same index. Chains are balanced to one
# flop, and none ends on a flop whose name matches a pattern of avoid_end.
# Flops that share a clock net follow one another, so that a chain crosses
# between clock branches as seldom as it can. Existing chains are taken apart
# first, and port buffers are kept. Writes the chains in shift order to
# list_file and returns their lengths.
proc scan_stitch {inputs outputs {avoid_end {}} {list_file ""}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count [llength $inputs]
    if {$count != [llength $outputs]} {
        error "scan: [llength $inputs] inputs for [llength $outputs] outputs"
    }
    scan_unstitch

    # Collect the placed scan flops
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {![$inst isPlaced]} {
            error "scan: [$inst getName] is not placed"
        }
        set box [$inst getBBox]
        lappend flops [list $inst [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
            [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    }
    if {[llength $flops] < 2 * $count} {
        error "scan: [llength $flops] scan flops for $count chains"
    }

    # Cut the flops into upright strips of equal count, one chain each, and give
    # the strips to the chains in the order of their input pins
    set pins {}
    for {set index 0} {$index < $count} {incr index} {
        set box [[lindex [[$block findBTerm [lindex $inputs $index]] getBPins] 0] getBBox]
        lappend pins [list $index [$box xMin]]
    }
    set flops [lsort -real -index 1 $flops]
    set strips {}
    set start 0
    foreach pin [lsort -integer -index 1 $pins] {
        set index [lindex $pin 0]
        set size [expr {[llength $flops] / $count + ([llength $strips] / 2 < [llength $flops] % $count)}]
        dict set strips $index [lrange $flops $start [expr {$start + $size - 1}]]
        incr start $size
    }

    set lengths {}
    set listing {}
    for {set index 0} {$index < $count} {incr index} {
        # Run down the left half of the strip and back up the right half, so that
        # the chain starts and ends at the inner edge
        set strip [dict get $strips $index]
        set half [expr {[llength $strip] / 2}]
        set route [concat [scan_serpentine [lrange $strip 0 [expr {$half - 1}]] 1] \
            [scan_serpentine [lrange $strip $half end] 0]]

        # Take each clock net's flops together, where the route first meets one
        set groups {}
        foreach flop $route {
            dict lappend groups [[[lindex $flop 0] findITerm CLK] getNet] $flop
        }
        set chain {}
        foreach flop $route {
            set clock [[[lindex $flop 0] findITerm CLK] getNet]
            if {[dict exists $groups $clock]} {
                lappend chain {*}[dict get $groups $clock]
                dict unset groups $clock
            }
        }

        # Move the last flop that may end a chain to the end
        set last [expr {[llength $chain] - 1}]
        for {set position $last} {$position >= 0} {incr position -1} {
            set name [[lindex $chain $position 0] getName]
            set avoided 0
            foreach pattern $avoid_end {
                if {[string match $pattern $name]} {
                    set avoided 1
                }
            }
            if {!$avoided} {
                break
            }
        }
        if {$position < 0} {
            error "scan: chain $index has no flop that may end it"
        }
        if {$position != $last} {
            set end [lindex $chain $position]
            set chain [concat [lreplace $chain $position $position] [list $end]]
        }

        # Connect SI of each flop to the chain input, past its port buffer, or
        # to the previous QN
        set net [scan_past_buffers [scan_port_net $block [lindex $inputs $index]]]
        foreach flop $chain {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $net
            set qn [$inst findITerm QN]
            set net [$qn getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [$inst getName]_QN]
                $qn connect $net
            }
        }

        # Drive the output port, or the port buffer in front of it, from the
        # last QN, and free it from a tie cell that drove it before
        set output [$block findBTerm [lindex $outputs $index]]
        if {$output eq "NULL"} {
            error "scan: no port [lindex $outputs $index]"
        }
        set hook $output
        set old [$output getNet]
        if {$old ne "NULL"} {
            foreach iterm [$old getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]
                        && [llength [$old getITerms]] == 1} {
                    set hook [$inst findITerm A]
                    set old [$hook getNet]
                }
            }
        }
        if {$old ne "NULL"} {
            $hook disconnect
            if {![llength [$old getBTerms]]} {
                set loads 0
                set ties {}
                foreach iterm [$old getITerms] {
                    if {[$iterm isOutputSignal]} {
                        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                            lappend ties [$iterm getInst]
                        }
                    } else {
                        incr loads
                    }
                }
                if {!$loads && [llength $ties]} {
                    foreach tie $ties {
                        odb::dbInst_destroy $tie
                    }
                    odb::dbNet_destroy $old
                }
            }
        }
        $hook connect $net

        lappend lengths [llength $chain]
        lappend listing "chain $index [lindex $inputs $index] [lindex $outputs $index] [llength $chain]"
        foreach flop $chain {
            lappend listing "  [[lindex $flop 0] getName]"
        }
    }

    if {$list_file ne ""} {
        set file [open $list_file w]
        puts $file [join $listing \n]
        close $file
    }
    return $lengths
}
