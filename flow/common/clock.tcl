# Clock tree preparation by odb

# Place a root buffer of the named master in the row nearest the port's pin,
# centred on the pin and fixed there, and move every load of the port's net
# onto its output. Returns the new net, named after the port with _root.
proc clock_root_buffer {port master_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set master [[ord::get_db] findMaster $master_name]
    set root [odb::dbInst_create $block $master ${port}_root_buf]
    set root_net [odb::dbNet_create $block ${port}_root]
    $root_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $root_net
    }
    [$root findITerm A] connect $port_net
    [$root findITerm Y] connect $root_net

    # Take the row whose middle is nearest the pin, and the site under its centre
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    set box [$best getBBox]
    set site [[$best getSite] getWidth]
    set x [expr {[$box xMin] + ($pin_x - [$master getWidth] / 2 - [$box xMin]) / $site * $site}]
    $root setOrient [$best getOrient]
    $root setLocation $x [$box yMin]
    $root setPlacementStatus FIRM
    return $root_net
}

# Disconnect the clock pins of macros (block masters) from a net, so that the
# tree builder leaves them out. Returns the pins.
proc clock_detach_macros {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            $iterm disconnect
            lappend pins $iterm
        }
    }
    return $pins
}

# The leaf nets of the ungated tree below root_net, found through buffers only:
# nets that drive register clock pins
proc clock_leaves {root_net} {
    set leaves {}
    set nets [list $root_net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set registers 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set name [[[$iterm getInst] getMaster] getName]
                if {[regexp {^BUF} $name]} {
                    # Skip the tree's dummy loads, whose outputs are open
                    set output [[[$iterm getInst] findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                } elseif {[string match SDF* $name] || [string match DFF* $name]} {
                    incr registers
                }
            }
            if {$registers} {
                lappend leaves $net
            }
        }
        set nets $next
    }
    if {![llength $leaves]} {
        error "clock_leaves: no leaf net with registers below [$root_net getName]"
    }
    return $leaves
}

# After the tree is built, give each macro clock pin a buffer of its own,
# driven from the same net as the nearest leaf buffer of the ungated tree
# below root_net, so that the macro's clock has as many stages as the
# registers' and its pin load (25 fF for an SRAM) stays off the registers'
# leaf. The buffer goes beside the pin. Returns macro, leaf net, distance.
proc clock_hang_macros {root_net pins master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set leaves [clock_leaves $root_net]
    set hung {}
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set best ""
        foreach net $leaves {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} {
                    lassign [$driver getAvgXY] found x y
                    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best $net
                        set best_driver [$driver getInst]
                        set best_distance $distance
                    }
                }
            }
        }
        set macro [[$iterm getInst] getName]
        regsub -all {[^A-Za-z0-9_]} $macro _ stem
        set buffer [odb::dbInst_create $block $master clkbuf_macro_$stem]
        set net [odb::dbNet_create $block clknet_macro_$stem]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$best_driver findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setLocation [expr {int($pin_x) - [$master getWidth] - 540}] [expr {int($pin_y) - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        lappend hung [list $macro [$best getName] $best_distance]
    }
    return $hung
}

# Drive every leaf of the ungated tree below root_net that was given the
# master from with the master to, of the same footprint family, so that
# leaves with many registers stay under the clock slew limit
proc clock_upsize_leaves {root_net from to} {
    set new [[ord::get_db] findMaster $to]
    set count 0
    foreach net [clock_leaves $root_net] {
        set driver [[$net getFirstOutput] getInst]
        if {[[$driver getMaster] getName] eq $from} {
            $driver swapMaster $new
            incr count
        }
    }
    return $count
}

# Split every leaf of the ungated tree below root_net that drives more than
# most registers, or whose registers span more than longest (in database
# units) along either side: the part farther from the leaf's driver, cut at
# the widest gap along the leaf's longer side, moves to a copy of the driver
# fed from the same net and placed halfway toward that part. Returns the count
# of splits.
proc clock_split_leaves {root_net most longest} {
    set block [ord::get_db_block]
    set splits 0
    foreach net [clock_leaves $root_net] {
        set driver [[$net getFirstOutput] getInst]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend sinks [list $iterm $x $y]
            }
        }
        set xs [lmap sink $sinks {lindex $sink 1}]
        set ys [lmap sink $sinks {lindex $sink 2}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $sinks] <= $most && max($width, $height) <= $longest || [llength $sinks] < 2} {
            continue
        }
        # Cut the sinks at the widest gap along the longer side. The original
        # driver stays where the tree builder balanced it, and the copy goes
        # halfway from it to the nearest sink of the part that moves. In run
        # r19 each driver moved to the middle of its half, and one copy 50 um
        # from its parent clocked its registers 47 ps after the mean (limit
        # 45). On the placement of r20, with the clock wires estimated on M3,
        # a copy beside that nearest sink left the latest register 67 ps
        # after the mean, since the parent net grew, and a copy beside the
        # driver left 55 ps of clock slew at TT on the far part; halfway gave
        # 45 ps and 42 ps.
        set axis [expr {$width >= $height ? 1 : 2}]
        set sorted [lsort -integer -index $axis $sinks]
        set cut 1
        set widest -1
        for {set i 1} {$i < [llength $sorted]} {incr i} {
            set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
            if {$gap > $widest} {
                set widest $gap
                set cut $i
            }
        }
        set parts [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]

        # The part whose nearest sink lies farther from the driver moves
        lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
        set nearest {}
        foreach part $parts {
            set best {}
            foreach sink $part {
                set distance [expr {abs([lindex $sink 1] - $driver_x) + abs([lindex $sink 2] - $driver_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance [lindex $sink 1] [lindex $sink 2]]
                }
            }
            lappend nearest $best
        }
        set far [expr {[lindex $nearest 1 0] > [lindex $nearest 0 0]}]

        set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
        set copy_net [odb::dbNet_create $block [$net getName]_split]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        [$copy findITerm Y] connect $copy_net
        foreach sink [lindex $parts $far] {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $copy_net
        }
        lassign [lrange [lindex $nearest $far] 1 2] sink_x sink_y
        set copy_x [expr {($sink_x + $driver_x) / 2}]
        set copy_y [expr {($sink_y + $driver_y) / 2}]
        $copy setLocation [expr {int($copy_x) - [[$copy getMaster] getWidth] / 2}] \
            [expr {int($copy_y) - [[$copy getMaster] getHeight] / 2}]
        $copy setPlacementStatus PLACED
        incr splits
    }
    return $splits
}

# Clock arrival at the registers on port paths against the mean arrival of
# all flops, at the corner loaded, as sign-off's port-register skew counts
# them: flops reached from an input (but the clock and the inputs named in
# skip) and flops that start a path to an output. Needs timing set up with
# the tree built. Returns a dict: flops, mean, ports, late, early (ps, from
# the mean), latest and earliest (instance names).
proc clock_port_register_spread {clock_port skip} {
    set inputs {}
    foreach port [get_ports -filter "direction == input"] {
        set name [get_full_name $port]
        if {$name ne $clock_port && [lsearch -exact $skip $name] < 0} {
            lappend inputs $name
        }
    }
    set port_flops {}
    foreach path [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set inst [[$path pin] instance]
        if {$inst ne "NULL"} {
            dict set port_flops [get_full_name $inst] 1
        }
    }
    foreach path [find_timing_paths -to [get_ports -filter "direction == output"] -path_delay max \
                      -group_path_count 1000000 -endpoint_path_count 1000] {
        set inst [[get_property $path startpoint] instance]
        if {$inst ne "NULL"} {
            dict set port_flops [get_full_name $inst] 1
        }
    }
    set all {}
    set ports {}
    foreach pin [get_pins -hierarchical */CLK] {
        set inst [$pin instance]
        if {![string match *DFF* [get_property $inst ref_name]] && ![string match SDF* [get_property $inst ref_name]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        lappend all $arrival
        if {[dict exists $port_flops [get_full_name $inst]]} {
            lappend ports [list $arrival [get_full_name $inst]]
        }
    }
    if {[llength $all] == 0 || [llength $ports] == 0} {
        error "clock_port_register_spread: no flops ([llength $all]) or no port flops ([llength $ports])"
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set ports [lsort -real -index 0 $ports]
    return [dict create flops [llength $all] mean $mean ports [llength $ports] \
        late [expr {[lindex $ports end 0] - $mean}] latest [lindex $ports end 1] \
        early [expr {$mean - [lindex $ports 0 0]}] earliest [lindex $ports 0 1]]
}
