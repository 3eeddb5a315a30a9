# rrb_port clock tree

source flow/common/kit.tcl
source flow/common/clock.tcl
source flow/common/scan.tcl
set_thread_count $::env(FLOW_THREADS)
set build $::env(PORT_BUILD)
file mkdir $build/reports

read_db $build/place.odb
kit_read_liberty SS
read_sdc constraints/rrb_port/func.sdc
kit_set_rc
kit_set_dont_use
kit_set_layers M6
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Put one root buffer in the top row under the clk pin and move every clock
# load onto it, so that the pin sees one input in every placement
puts "rrb_port cts: root buffer at the clk pin"
set root_net [clock_root_buffer clk BUFx16f_ASAP7_75t_L]

# Keep the SRAM clock pins away from the tree builder, which would give them a
# tree of their own that arrives far from the registers' clock
set macro_clocks [clock_detach_macros $root_net]

# Estimate clock wires on M5, the upright layer that carries the long branches
# of this tall partition, at 19 ohm/um rather than the platform's mean of 51
set_wire_rc -clock -layer M5

# Build the tree below the root buffer, gated branches included. Sink
# clustering is left off, because it spread the arrivals over 100 ps here
# against 68 ps without it.
puts "rrb_port cts: building the tree"
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Give each SRAM clock pin a buffer of its own beside it, fed from the net
# that feeds the nearest leaf of the ungated register tree. In run r6 an SRAM
# hung directly on a leaf left its registers at 129 ps of slew at TT.
foreach hung [clock_hang_macros $root_net $macro_clocks BUFx12_ASAP7_75t_L] {
    lassign $hung macro net distance
    puts [format "rrb_port cts: %s clock buffered beside %s, %.1f um from its driver" $macro $net [expr {double($distance) / $dbu}]]
}

# Drive the register leaves with BUFx12 rather than BUFx8: in run r6, leaves
# of 15 to 25 registers reached 55 to 61 ps of slew at TT, against 60
puts "rrb_port cts: [clock_upsize_leaves $root_net BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L] register leaves upsized to BUFx12"

# Split the leaves of more than 14 registers or longer than 30 um: in run r7,
# one of 24 registers still reached 68 ps at TT on its far flops, and in run
# r18 one of 12 registers over 43 um, driven from its end, reached 67 ps
puts "rrb_port cts: [clock_split_leaves $root_net 14 [expr {30 * $dbu}]] register leaves split"

# Stitch the chains again, now that each flop's clock leaf is known, so that a
# chain runs through the flops of one leaf before it moves to the next
set lengths [scan_stitch {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} \
    {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} {*stage_first*} $build/scan_chains.txt]
puts "rrb_port cts: chains of $lengths flops, grouped by clock leaf"

# Legalize the tree's buffers
detailed_placement
check_placement -verbose

# Read the constraints again, now against the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc constraints/rrb_port/func.sdc
estimate_parasitics -placement
report_clock_latency -clocks clk > $build/reports/cts_latency.txt
set arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    lappend arrivals [expr {[lindex [dict values $corners] 0] * 1e12}]
}
set arrivals [lsort -real $arrivals]
puts [format "rrb_port cts: register clock arrival %.1f to %.1f ps, mean %.1f ps, at SS" [lindex $arrivals 0] \
    [lindex $arrivals end] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
puts [format "rrb_port cts: WNS %.1f ps, TNS %.1f ps at SS before repair" [worst_slack -max] [total_negative_slack -max]]

# Stop here when the port registers already spread too far from the mean on
# estimated wires: sign-off allows 5% of the cycle (45.45 ps), and routing
# moved the estimate up by 4 ps in run r25 (35.4 ps on the repaired tree,
# 39.7 ps signed off) and by 13 ps in run r23 (43.0 and 55.6 ps), which then
# failed after five hours. CTS_PORT_SKEW_MOST (ps) lowers the limit for the
# bad-input test.
set most [expr {[info exists ::env(CTS_PORT_SKEW_MOST)] ? $::env(CTS_PORT_SKEW_MOST) : 40.0}]
set spread [clock_port_register_spread clk {scan_en}]
set line [format "rrb_port cts: port registers %d of %d flops, latest %.1f ps after the mean (%s), earliest %.1f ps before it (%s), limit %.1f ps" \
    [dict get $spread ports] [dict get $spread flops] [dict get $spread late] [dict get $spread latest] \
    [dict get $spread early] [dict get $spread earliest] $most]
set channel [open $build/reports/cts_port_skew.txt w]
puts $channel $line
close $channel
puts $line
if {[dict get $spread late] > $most || [dict get $spread early] > $most} {
    error "rrb_port cts: port-register skew estimate over $most ps; cts.odb not written"
}

write_db $build/cts.odb
puts "rrb_port cts: wrote $build/cts.odb"
