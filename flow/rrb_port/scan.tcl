# rrb_port scan flops

source flow/common/kit.tcl
source flow/common/scan.tcl
set_thread_count $::env(FLOW_THREADS)
set build $::env(PORT_BUILD)

read_db $build/pdn.odb

# Swap the flops for scan flops on scan_en
set swapped [scan_swap scan_en]
global_connect
puts "rrb_port scan: swapped $swapped flops for SDFH"
puts [format "rrb_port scan: utilization %.1f%% with macros and taps" [expr {100 * [rsz::utilization]}]]

write_db $build/scan.odb
puts "rrb_port scan: wrote $build/scan.odb"
