# rrb_port scan chains

source flow/common/kit.tcl
source flow/common/scan.tcl
set_thread_count $::env(FLOW_THREADS)
set build $::env(PORT_BUILD)

read_db $build/global_place.odb

# Stitch four chains by location, none ending on a synchronizer's first stage
set lengths [scan_stitch {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} \
    {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} {*stage_first*} $build/scan_chains.txt]
puts "rrb_port stitch: chains of $lengths flops, listed in $build/scan_chains.txt"

write_db $build/stitch.odb
puts "rrb_port stitch: wrote $build/stitch.odb"
