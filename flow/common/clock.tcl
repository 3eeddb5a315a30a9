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

# After the tree is built, connect each macro clock pin to the nearest leaf net
# of the ungated tree below root_net, found through buffers only
proc clock_hang_macros {root_net pins} {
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
        error "clock_hang_macros: no leaf net with registers below [$root_net getName]"
    }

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
                        set best_distance $distance
                    }
                }
            }
        }
        $iterm connect $best
        lappend hung [list [[$iterm getInst] getName] [$best getName] $best_distance]
    }
    return $hung
}
