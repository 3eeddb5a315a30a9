# rrb_port post-route timing ECO: loads the routed partition and runs the
# round that both levels share (flow/common/eco.tcl)

source flow/common/kit.tcl
source flow/common/eco.tcl
set_thread_count $::env(FLOW_THREADS)
set build $::env(PORT_BUILD)
file mkdir $build/reports

read_db $build/detail_route.odb
kit_read_liberty {SS FF}
foreach corner {SS FF} {
    read_spef -corner $corner $build/detail_route.spef
}
kit_set_rc
kit_set_dont_use
kit_set_layers M6
set ::clock_tree_built 1
read_sdc constraints/rrb_port/func.sdc

eco_round -in $build/detail_route.odb -out $build/eco.odb -report $build/reports/eco.txt \
    -drc_report $build/reports/eco_drc.rpt -pre_route $build/eco_pre_route.odb -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
