# Floorplan and scan check

set_thread_count 4
set level $::env(CHECK_LEVEL)
set db_file $::env(CHECK_DB)
set targets_file [expr {[info exists ::env(CHECK_TARGETS)] ? $::env(CHECK_TARGETS) : "scripts/floorplan_targets.tcl"}]

set failures 0
set results {}

# Print one rule's verdict; a rule that throws counts as failed
proc rule {name body} {
    global failures results
    puts "check_floorplan: $name"
    if {[catch {uplevel 1 $body} outcome]} {
        set outcome [list 0 "cannot be evaluated: [lindex [split $outcome \n] 0]"]
    }
    lassign $outcome passed text
    if {$passed} {
        lappend results "PASS $name: $text"
    } else {
        lappend results "FAIL $name: $text"
        incr failures
    }
    puts [lindex $results end]
}

# Problems after a measured value, the first five of them
proc detail {problems} {
    if {![llength $problems]} {
        return ""
    }
    set shown [lrange $problems 0 4]
    if {[llength $problems] > 5} {
        lappend shown "[expr {[llength $problems] - 5}] more"
    }
    return "; [join $shown {; }]"
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc near {a b tolerance} {
    return [expr {abs($a - $b) <= $tolerance + 1e-9}]
}

# Name of a port without its bit index
proc base_name {name} {
    return [regsub {\[\d+\]$} $name {}]
}

# Die edge that a pin touches, or "none"
proc pin_edge {bterm} {
    global die
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        return "pins:[llength $bpins]"
    }
    set box [[lindex $bpins 0] getBBox]
    if {[$box yMax] == [$die yMax]} {
        return top
    } elseif {[$box yMin] == [$die yMin]} {
        return bottom
    } elseif {[$box xMin] == [$die xMin]} {
        return left
    } elseif {[$box xMax] == [$die xMax]} {
        return right
    }
    return none
}

proc pin_box {bterm} {
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        error "[$bterm getName] has no pin shape"
    }
    return [[lindex $bpins 0] getBBox]
}

# Kit cell classes by master name
proc cell_class {master} {
    set name [$master getName]
    if {[$master isBlock]} {
        return block
    } elseif {[regexp {^(BUF|HB)} $name]} {
        return buffer
    } elseif {[regexp {^INV} $name]} {
        return inverter
    } elseif {[regexp {^ICG} $name]} {
        return gate
    } elseif {[regexp {^SDFH} $name]} {
        return scan_flop
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} {
        return flop
    }
    return logic
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Scan loads of a net, through buffers and inverters: SI pins, partition
# scan inputs and scan output ports
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            switch [cell_class [$inst getMaster]] {
                buffer -
                inverter {
                    lappend pending [output_net $inst]
                }
                scan_flop {
                    if {$pin eq "SI"} {
                        lappend found [list flop $inst]
                    }
                }
                block {
                    if {[string match scan_in* $pin]} {
                        lappend found [list block $inst $pin]
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
    }
    return $found
}

# Port that drives a pin, back through buffers, inverters and clock gates
proc source_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        switch [cell_class [$inst getMaster]] {
            buffer -
            inverter {
                set input [lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
            }
            gate {
                set input [$inst findITerm CLK]
            }
            default {
                return "[$inst getName]/[[$driver getMTerm] getName]"
            }
        }
        set net [$input getNet]
    }
    return ""
}

# Load the database and the targets
puts "check_floorplan: $level from $db_file"
if {![file exists $db_file]} {
    puts "FAIL database: $db_file is missing"
    exit 1
}
read_db $db_file
source $targets_file
if {![dict exists $targets $level]} {
    puts "FAIL targets: $targets_file has no targets for $level"
    exit 1
}
set target [dict get $targets $level]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
if {[$block getName] ne $level} {
    puts "FAIL database: the block is [$block getName], not $level"
    exit 1
}

# Collect signal ports
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports $bterm
    }
}

rule outline {
    lassign [dict get $target outline] width height
    set tolerance [dict get $target outline_tolerance]
    set measured [format "%.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
    list [expr {[near [um [$die dx]] $width $tolerance] && [near [um [$die dy]] $height $tolerance]}] \
        "die $measured, target $width x $height um within $tolerance um"
}

rule routing_layers {
    set level_number [$block getMaxRoutingLayer]
    set limit [dict get $target max_routing_layer]
    set allowed [[$tech findLayer $limit] getRoutingLevel]
    if {$level_number <= 0} {
        list 0 "the database records no maximum routing layer, allowed up to $limit"
    } else {
        set name [[$tech findRoutingLayer $level_number] getName]
        set low [$block getMinRoutingLayer]
        set low_name [expr {$low > 0 ? [[$tech findRoutingLayer $low] getName] : "unset"}]
        list [expr {$level_number <= $allowed}] "signals on $low_name to $name as recorded, allowed up to $limit"
    }
}

# Partition rules
if {$level eq "rrb_port"} {

    # Split the instances
    set macros {}
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        } else {
            lappend cells $inst
        }
    }

    rule utilization {
        set area 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
        set core [$block getCoreArea]
        set percent [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
        lassign [dict get $target utilization] low high
        list [expr {$percent >= $low && $percent <= $high}] \
            [format "%.1f%% (cells, taps and macros over the core), range %.1f%% to %.1f%%" $percent $low $high]
    }

    rule macro_keepout {
        lassign [dict get $target halo] halo_x halo_y
        set problems {}
        set inside 0
        foreach macro $macros {
            set halo [$macro getHalo]
            if {$halo eq "NULL"} {
                lappend problems "[$macro getName] has no halo"
                continue
            }
            set sides [list [um [$halo xMin]] [um [$halo yMin]] [um [$halo xMax]] [um [$halo yMax]]]
            if {[lindex $sides 0] < $halo_x - 1e-6 || [lindex $sides 2] < $halo_x - 1e-6 ||
                [lindex $sides 1] < $halo_y - 1e-6 || [lindex $sides 3] < $halo_y - 1e-6} {
                lappend problems "[$macro getName] halo $sides"
            }

            # Count standard cells that overlap the macro or its halo
            set box [$macro getBBox]
            set x1 [expr {[$box xMin] - [$halo xMin]}]
            set y1 [expr {[$box yMin] - [$halo yMin]}]
            set x2 [expr {[$box xMax] + [$halo xMax]}]
            set y2 [expr {[$box yMax] + [$halo yMax]}]
            foreach cell $cells {
                set cell_box [$cell getBBox]
                if {[$cell_box xMin] < $x2 && [$cell_box xMax] > $x1 && [$cell_box yMin] < $y2 && [$cell_box yMax] > $y1} {
                    incr inside
                    if {$inside <= 3} {
                        lappend problems "[$cell getName] inside the keep-out of [$macro getName]"
                    }
                }
            }
        }
        if {![llength $macros]} {
            lappend problems "no macros"
        }
        list [expr {![llength $problems]}] \
            "[llength $macros] macros, halo at least $halo_x um at the sides and $halo_y um at the ends, $inside cells inside[detail $problems]"
    }

    # Group the macros into columns by the half of the die they stand in
    set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set column_macros {left {} right {}}
    foreach macro $macros {
        set box [$macro getBBox]
        dict lappend column_macros [expr {([$box xMin] + [$box xMax]) / 2.0 < $centre_x ? "left" : "right"}] $macro
    }

    rule macro_columns {
        set problems {}
        set measured {}
        set inner [dict get $target edges inner]
        dict for {column expected} [dict get $target columns] {
            set found {}
            set orients {}
            set bottom [$die yMax]
            set top [$die yMin]
            foreach macro [dict get $column_macros $column] {
                dict incr found [[$macro getMaster] getName]
                dict set orients [$macro getOrient] 1
                set box [$macro getBBox]
                set bottom [expr {min($bottom, [$box yMin])}]
                set top [expr {max($top, [$box yMax])}]

                # Stand against the long edge of the column's side
                set gap [expr {$column eq "left" ? [$box xMin] - [$die xMin] : [$die xMax] - [$box xMax]}]
                if {[um $gap] > 0.054 + 1e-6} {
                    lappend problems [format "%s stands %.3f um off the %s edge" [$macro getName] [um $gap] $column]
                }
            }
            foreach master [lsort -unique [concat [dict keys $found] [dict keys [dict get $expected masters]]]] {
                set want [expr {[dict exists $expected masters $master] ? [dict get $expected masters $master] : 0}]
                set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
                if {$want != $have} {
                    lappend problems "$column column has $have $master, expected $want"
                }
            }
            foreach orient [dict keys $orients] {
                if {$orient ne [dict get $expected orient]} {
                    lappend problems "$column column has a macro in $orient, expected [dict get $expected orient]"
                }
            }

            # Measure the column's reach from the inner edge
            set reach [um [expr {$inner eq "top" ? [$die yMax] - $bottom : $top - [$die yMin]}]]
            if {![near $reach [dict get $expected reach] [dict get $target reach_tolerance]]} {
                lappend problems [format "%s column reaches %.1f um, expected about %.1f" $column $reach [dict get $expected reach]]
            }
            lappend measured [format "%s %s %s reach %.1f um" $column \
                [join [lmap {name count} $found {string cat $count x $name}] +] [join [dict keys $orients] /] $reach]
        }
        list [expr {![llength $problems]}] "[join $measured {, }][detail $problems]"
    }

    rule macro_pins_facing_centre {
        set problems {}
        foreach macro $macros {
            set box [$macro getBBox]
            set sum 0.0
            set count 0
            foreach iterm [$macro getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set pin_box [$iterm getBBox]
                set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
                incr count
            }
            if {!$count} {
                lappend problems "[$macro getName] has no signal pins"
                continue
            }
            set pins_x [expr {$sum / $count}]
            set macro_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            if {($pins_x - $macro_x) * ($centre_x - $macro_x) <= 0} {
                lappend problems "[$macro getName] ([$macro getOrient]) has its pins away from the centre"
            }
        }
        list [expr {![llength $problems]}] \
            "[expr {[llength $macros] - [llength $problems]}] of [llength $macros] macros have their pins toward x = [format %.2f [um $centre_x]] um[detail $problems]"
    }

    rule pin_sides {
        set group_of {}
        dict for {group names} [dict get $target pin_groups] {
            foreach name $names {
                dict set group_of $name $group
            }
        }
        set counts {}
        set problems {}
        foreach bterm $ports {
            set name [$bterm getName]
            if {![dict exists $group_of [base_name $name]]} {
                lappend problems "$name is in no pin group"
                continue
            }
            set group [dict get $group_of [base_name $name]]
            set want [dict get $target edges $group]
            set have [pin_edge $bterm]
            dict incr counts "$group $have"
            if {$have ne $want} {
                lappend problems "$name on $have, expected $want"
            }
        }
        list [expr {![llength $problems]}] \
            "[join [lmap {key count} $counts {string cat $key " " $count}] {, }][detail $problems]"
    }

    rule clk_pin {
        set box [pin_box [$block findBTerm clk]]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
        set centre [um $centre_x]
        set edge [pin_edge [$block findBTerm clk]]
        set tolerance [dict get $target clk_centre_tolerance]
        list [expr {$edge eq [dict get $target edges inner] && [near $x $centre $tolerance]}] \
            [format "clk on the %s edge at x = %.3f um, centre %.3f um within %.1f um" $edge $x $centre $tolerance]
    }
}

# Top rules
if {$level eq "etrog_rrb"} {
    set tolerance [dict get $target partition_tolerance]

    # Find the notch from its placement blockage
    lassign [dict get $target notch corner] notch_x notch_y
    set notch ""
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[near [um [$box xMin]] $notch_x [dict get $target notch_tolerance]] &&
            [near [um [$box yMin]] $notch_y [dict get $target notch_tolerance]]} {
            set notch $box
        }
    }

    rule notch {
        if {$notch eq ""} {
            error "no placement blockage has its corner near ($notch_x, $notch_y)"
        }
        set problems {}
        if {[$notch xMax] != [$die xMax] || [$notch yMax] != [$die yMax]} {
            lappend problems "the blockage does not reach the die corner"
        }
        lassign [dict get $target notch size] width height
        set measured [format "corner (%.3f, %.3f), %.3f x %.3f um" [um [$notch xMin]] [um [$notch yMin]] \
            [um [expr {[$notch xMax] - [$notch xMin]}]] [um [expr {[$notch yMax] - [$notch yMin]}]]]
        if {![near [um [expr {[$notch xMax] - [$notch xMin]}]] $width [dict get $target notch_tolerance]] ||
            ![near [um [expr {[$notch yMax] - [$notch yMin]}]] $height [dict get $target notch_tolerance]]} {
            lappend problems "expected $width x $height um"
        }

        # Look for an obstruction over the notch on every routing and cut layer
        set covered {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box xMin] <= [$notch xMin] && [$box yMin] <= [$notch yMin] &&
                [$box xMax] >= [$notch xMax] && [$box yMax] >= [$notch yMax]} {
                dict set covered [[$box getTechLayer] getName] 1
            }
        }
        set layers 0
        foreach layer [$tech getLayers] {
            if {[$layer getType] in {ROUTING CUT}} {
                incr layers
                if {![dict exists $covered [$layer getName]]} {
                    lappend problems "[$layer getName] is open"
                }
            }
        }

        # Count rows and instances that reach into the notch
        set intruders 0
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMax] > [$notch xMin] && [$box yMax] > [$notch yMin]} {
                incr intruders
            }
        }
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box xMax] > [$notch xMin] && [$box yMax] > [$notch yMin]} {
                incr intruders
            }
        }
        if {$intruders} {
            lappend problems "$intruders rows or instances inside"
        }
        list [expr {![llength $problems]}] \
            "$measured, blocked on [dict size $covered] of $layers routing and cut layers, $intruders rows or instances inside[detail $problems]"
    }

    # Find the partitions by master
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq [dict get $target partition_master]} {
            dict set partitions [$inst getName] $inst
        }
    }

    rule partition_places {
        set problems {}
        set worst 0.0
        dict for {name place} [dict get $target partitions] {
            if {![dict exists $partitions $name]} {
                lappend problems "$name is missing"
                continue
            }
            lassign $place x y orient
            set inst [dict get $partitions $name]
            set box [$inst getBBox]
            set offset [expr {max(abs([um [$box xMin]] - $x), abs([um [$box yMin]] - $y))}]
            set worst [expr {max($worst, $offset)}]
            if {![$inst isPlaced] || $offset > $tolerance + 1e-9 || [$inst getOrient] ne $orient} {
                lappend problems [format "%s %s at (%.3f, %.3f) %s, expected (%.2f, %.2f) %s" $name [$inst getPlacementStatus] \
                    [um [$box xMin]] [um [$box yMin]] [$inst getOrient] $x $y $orient]
            }
        }
        foreach name [dict keys $partitions] {
            if {![dict exists [dict get $target partitions] $name]} {
                lappend problems "$name has no planned place"
            }
        }
        list [expr {![llength $problems]}] \
            [format "%d partitions, origins within %.3f um of the plan%s" [dict size $partitions] $worst \
                [detail $problems]]
    }

    rule channels {
        # Gaps between neighbours in each row, and from the upper row to the notch
        set rows {}
        dict for {name inst} $partitions {
            set box [$inst getBBox]
            dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $name]
        }
        set widest 0.0
        set problems {}
        dict for {y row} $rows {
            set row [lsort -integer -index 0 $row]
            for {set index 1} {$index < [llength $row]} {incr index} {
                set gap [um [expr {[lindex $row $index 0] - [lindex $row [expr {$index - 1}] 1]}]]
                set widest [expr {max($widest, $gap)}]
                if {$gap > [dict get $target max_channel] || $gap < 0} {
                    lappend problems [format "%.3f um between %s and %s" $gap [lindex $row [expr {$index - 1}] 2] [lindex $row $index 2]]
                }
            }
            if {$notch ne "" && [$notch yMin] <= $y} {
                set gap [um [expr {[$notch xMin] - [lindex $row end 1]}]]
                set widest [expr {max($widest, $gap)}]
                if {$gap > [dict get $target max_channel] || $gap < 0} {
                    lappend problems [format "%.3f um between %s and the notch" $gap [lindex $row end 2]]
                }
            }
        }
        if {$notch eq ""} {
            lappend problems "no notch to measure against"
        }
        list [expr {![llength $problems]}] [format "widest channel %.3f um, limit %.1f um%s" $widest \
            [dict get $target max_channel] [detail $problems]]
    }

    rule die_port_pins {
        set problems {}
        set total 0
        dict for {name expected} [dict get $target die_ports] {
            if {![dict exists $partitions $name]} {
                lappend problems "$name is missing"
                continue
            }
            set box [[dict get $partitions $name] getBBox]
            set count 0
            foreach bterm $ports {
                if {![string match [dict get $expected prefix]* [$bterm getName]]} {
                    continue
                }
                incr count
                set pin [pin_box $bterm]
                set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
                set edge [pin_edge $bterm]
                if {$edge ne [dict get $expected edge] || $x < [$box xMin] || $x > [$box xMax]} {
                    lappend problems [format "%s on %s at x = %.3f, beside %s needs %s within %.3f to %.3f" [$bterm getName] \
                        $edge [um $x] $name [dict get $expected edge] [um [$box xMin]] [um [$box xMax]]]
                }
            }
            if {$count != [dict get $target die_port_count]} {
                lappend problems "$name has $count die-port pins, expected [dict get $target die_port_count]"
            }
            incr total $count
        }
        list [expr {![llength $problems]}] \
            "$total die-port pins, [expr {$total - [llength $problems]}] beside their partition's outer edge[detail $problems]"
    }

    rule notch_pins {
        if {$notch eq ""} {
            error "no notch"
        }
        set problems {}
        set counts {}
        dict for {edge names} [dict get $target notch_pins] {
            foreach bterm $ports {
                if {[base_name [$bterm getName]] ni $names} {
                    continue
                }
                set box [pin_box $bterm]
                if {$edge eq "horizontal"} {
                    set on [expr {[$box yMax] == [$notch yMin] && [$box xMin] >= [$notch xMin] && [$box xMax] <= [$notch xMax]}]
                } else {
                    set on [expr {[$box xMax] == [$notch xMin] && [$box yMin] >= [$notch yMin] && [$box yMax] <= [$notch yMax]}]
                }
                dict incr counts $edge
                if {!$on} {
                    lappend problems [format "%s at (%.3f, %.3f) is off the notch's %s edge" [$bterm getName] \
                        [um [$box xMin]] [um [$box yMin]] $edge]
                }
            }
            if {![dict exists $counts $edge]} {
                lappend problems "no $edge notch pins found"
            }
        }
        list [expr {![llength $problems]}] \
            "[join [lmap {edge count} $counts {string cat $count " on the " $edge " edge"}] {, }][detail $problems]"
    }

    rule clock_root {
        if {$notch eq ""} {
            error "no notch"
        }
        set bterm [$block findBTerm [dict get $target clock_root]]
        if {$bterm eq "NULL"} {
            error "no port [dict get $target clock_root]"
        }
        set box [pin_box $bterm]
        set distance [um [expr {max(abs(([$box xMin] + [$box xMax]) / 2 - [$notch xMin]), abs(([$box yMin] + [$box yMax]) / 2 - [$notch yMin]))}]]
        list [expr {$distance <= [dict get $target clock_root_tolerance]}] \
            [format "%s %.3f um from the notch's inner corner, limit %.1f um" [$bterm getName] $distance [dict get $target clock_root_tolerance]]
    }

    rule spine_pins {
        set lower_top [$die yMax]
        set upper_bottom [$die yMin]
        dict for {name place} [dict get $target partitions] {
            if {[dict exists $partitions $name]} {
                set box [[dict get $partitions $name] getBBox]
                if {[lindex $place 2] eq "R0"} {
                    set lower_top [expr {min($lower_top, [$box yMax])}]
                } else {
                    set upper_bottom [expr {max($upper_bottom, [$box yMin])}]
                }
            }
        }
        set count 0
        set problems {}
        foreach bterm $ports {
            if {[base_name [$bterm getName]] ni [dict get $target spine_pins]} {
                continue
            }
            incr count
            set box [pin_box $bterm]
            if {[pin_edge $bterm] ne "left" || [$box yMin] < $lower_top || [$box yMax] > $upper_bottom} {
                lappend problems [format "%s at (%.3f, %.3f)" [$bterm getName] [um [$box xMin]] [um [$box yMin]]]
            }
        }
        if {!$count} {
            lappend problems "none found"
        }
        list [expr {![llength $problems]}] [format "%d APB, reset and scan pins on x = 0 between y = %.3f and %.3f%s" \
            $count [um $lower_top] [um $upper_bottom] [detail $problems]]
    }

    rule pin_groups {
        set known [concat [dict get $target spine_pins] [dict get $target clock_root] {*}[dict values [dict get $target notch_pins]]]
        set prefixes [lmap expected [dict values [dict get $target die_ports]] {dict get $expected prefix}]
        set stray {}
        foreach bterm $ports {
            set name [$bterm getName]
            if {[base_name $name] in $known} {
                continue
            }
            set matched 0
            foreach prefix $prefixes {
                if {[string match $prefix* $name]} {
                    set matched 1
                }
            }
            if {!$matched} {
                lappend stray $name
            }
        }
        list [expr {![llength $stray]}] "[llength $ports] ports, [llength $stray] in no group[expr {[llength $stray] ? ": [lrange $stray 0 9]" : ""}]"
    }
}

# Scan rules, both levels
set chains {}
set chain_flops {}
set hops {}
rule scan_chains {
    set problems {}
    set seen {}
    dict for {index chain} [dict get $target chains] {
        set start [$block findBTerm [dict get $chain in]]
        if {$start eq "NULL" || [$block findBTerm [dict get $chain out]] eq "NULL"} {
            lappend problems "chain $index: no port [dict get $chain in] or [dict get $chain out]"
            continue
        }
        set net [$start getNet]
        set flops {}
        set path {}
        set end ""
        while {1} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                set end "[llength $loads] scan loads after [llength $flops] flops at net [expr {$net eq "NULL" ? "none" : [$net getName]}]"
                break
            }
            lassign [lindex $loads 0] kind object pin
            if {$kind eq "port"} {
                set end $object
                break
            } elseif {$kind eq "block"} {
                lappend path [list [$object getName] $pin]
                set net [[$object findITerm [regsub {scan_in} $pin scan_out]] getNet]
            } else {
                if {[dict exists $seen [$object getName]]} {
                    set end "a loop at [$object getName]"
                    break
                }
                dict set seen [$object getName] $index
                lappend flops $object
                set net [[$object findITerm QN] getNet]
            }
        }
        dict set chain_flops $index $flops
        dict set hops $index $path
        lappend chains "$index:[llength $flops]"
        if {$end ne [dict get $chain out]} {
            lappend problems "chain $index from [dict get $chain in] ends at $end"
        }
    }

    # Every flop on a chain, and only scan flops
    set scan_flops 0
    set off_chain {}
    set plain {}
    foreach inst [$block getInsts] {
        switch [cell_class [$inst getMaster]] {
            scan_flop {
                incr scan_flops
                if {![dict exists $seen [$inst getName]]} {
                    lappend off_chain [$inst getName]
                }
            }
            flop {
                lappend plain [$inst getName]
            }
        }
    }
    if {[llength $off_chain]} {
        lappend problems "[llength $off_chain] scan flops on no chain (first [lindex $off_chain 0])"
    }
    if {[llength $plain]} {
        lappend problems "[llength $plain] flops without scan (first [lindex $plain 0])"
    }
    list [expr {![llength $problems]}] \
        "[dict size [dict get $target chains]] chains, flops per chain [join $chains { }], $scan_flops scan flops, [dict size $seen] on a chain[detail $problems]"
}

if {[dict exists $target partition_order]} {
    rule scan_partition_order {
        set problems {}
        foreach index [dict get $target partition_chains] {
            set pin scan_in\[$index\]
            set want [lmap name [dict get $target partition_order] {list $name $pin}]
            if {![dict exists $hops $index]} {
                lappend problems "chain $index was not traced"
            } elseif {[dict get $hops $index] ne $want} {
                lappend problems "chain $index runs [join [lmap hop [dict get $hops $index] {join $hop /}] { }]"
            }
        }
        foreach index [dict keys [dict get $target chains]] {
            if {$index ni [dict get $target partition_chains] && [dict exists $hops $index] && [llength [dict get $hops $index]]} {
                lappend problems "chain $index passes [llength [dict get $hops $index]] partitions, expected none"
            }
        }
        list [expr {![llength $problems]}] \
            "chains [join [dict get $target partition_chains] {, }] run [join [dict get $target partition_order] { }] at their own index[detail $problems]"
    }
}

rule scan_balance {
    set lengths [lmap index [dict get $target balanced_chains] {llength [dict get $chain_flops $index]}]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {!$shortest} {
        error "chain of no flops"
    }
    set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
    list [expr {$spread <= [dict get $target balance_pct]}] \
        [format "chains %s hold %s flops, spread %.1f%%, limit %.1f%%" [join [dict get $target balanced_chains] {, }] \
            [join $lengths { }] $spread [dict get $target balance_pct]]
}

rule scan_chain_ends {
    set pattern [dict get $target synchroniser_first pattern]
    set count 0
    foreach inst [$block getInsts] {
        if {[cell_class [$inst getMaster]] in {scan_flop flop} && [string match $pattern [$inst getName]]} {
            incr count
        }
    }
    set problems {}
    if {$count != [dict get $target synchroniser_first count]} {
        lappend problems "found $count synchroniser first stages ($pattern), expected [dict get $target synchroniser_first count]"
    }
    set ends {}
    dict for {index flops} $chain_flops {
        if {![llength $flops]} {
            lappend problems "chain $index has no flop"
            continue
        }
        set last [[lindex $flops end] getName]
        lappend ends $last
        if {[string match $pattern $last]} {
            lappend problems "chain $index ends on $last"
        }
    }
    list [expr {![llength $problems]}] \
        "$count synchroniser first stages, no chain ends on one[detail $problems]"
}

rule scan_clocks_and_enable {
    set problems {}
    set enable [dict get $target scan_enable]
    set counts {}
    dict for {index flops} $chain_flops {
        set clock [dict get $target chains $index clock]
        foreach flop $flops {
            set source [source_port [$flop findITerm CLK]]
            dict incr counts "chain $index on $source"
            if {$source ne $clock} {
                lappend problems "[$flop getName] on chain $index is clocked from '$source', expected $clock"
            }
            set source [source_port [$flop findITerm SE]]
            if {$source ne $enable} {
                lappend problems "SE of [$flop getName] comes from '$source'"
            }
        }
    }
    list [expr {![llength $problems]}] \
        "[join [lmap {key count} $counts {string cat $key ": " $count}] {, }], SE from $enable[detail $problems]"
}

puts "check_floorplan: $level, [llength $results] rules, $failures failed"
exit [expr {$failures ? 1 : 0}]
