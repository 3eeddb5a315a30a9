# etrog_rrb scan flops

source flow/etrog_rrb/setup.tcl
source flow/common/scan.tcl
load_stage $::env(TOP_BUILD)/4_pdn.odb

# Swap the top's own flops for scan flops on scan_en; the chains are
# stitched by location after global placement
set swapped [scan_swap scan_en]
global_connect
puts "scan: swapped $swapped flops for SDFH"

save_stage 5_scan
