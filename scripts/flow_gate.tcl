# Placement gate

# Usage: GATE_DB=... GATE_SDC="..." GATE_LOG=... openroad -no_init -exit scripts/flow_gate.tcl
# The constraint warnings of read_sdc go to the log, which scripts/flow_gate.sh reads.
source flow/common/kit.tcl
set_thread_count 4

read_db $::env(GATE_DB)
kit_read_liberty SS
foreach sdc $::env(GATE_SDC) {
    puts "gate: reading $sdc"
    read_sdc $sdc
}

# Report endpoints without a clock or a required time
puts "gate: check_setup begin"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "gate: check_setup end"

# Check that every macro is fixed, inside the core, on the grid and clear of the others
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "gate: FAIL macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "gate: FAIL macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        puts "gate: FAIL macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts "gate: FAIL macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
puts "gate: [llength $macros] macros checked"

# Check legality and the grid's reach once cells are legalized
if {[info exists ::env(GATE_LEGAL)] && $::env(GATE_LEGAL)} {
    if {[catch {check_placement -verbose} message]} {
        puts "gate: FAIL placement: $message"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            puts "gate: FAIL supply $net: $message"
        } else {
            puts "gate: supply $net reaches every cell"
        }
    }
}

# List supply pins left off a supply net
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            puts "gate: FAIL unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr floating
        }
    }
}
puts "gate: $floating unconnected supply pins"
puts "gate: done"
