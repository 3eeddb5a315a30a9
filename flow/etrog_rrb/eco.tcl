# etrog_rrb post-route timing ECO: loads the routed top and runs the round
# that both levels share (flow/common/eco.tcl)

source flow/etrog_rrb/setup.tcl
source flow/common/eco.tcl
set ::clock_tree_built 1
load_stage $::env(TOP_BUILD)/12_route.odb

# Partition inputs are held to the 80 ps of the partition's model, scan_en to
# the cells' 320 ps (flow/rrb_port/views.tcl)

# Repair the shift paths too, as the routing stage does
free_scan_enable
set extraction {}
foreach corner $::env(TOP_CORNERS) {
  read_spef -corner $corner $::env(TOP_BUILD)/12_route.spef
  lappend extraction $corner $::env(TOP_BUILD)/12_route.spef
}
kit_set_layers M7
set_wire_rc -clock -layer M5
budget_inputs

eco_round -in $::env(TOP_BUILD)/12_route.odb -out $::env(TOP_BUILD)/13_eco.odb \
  -report $::env(TOP_BUILD)/reports/eco.txt -drc_report $::env(TOP_BUILD)/reports/eco_drc.rpt \
  -pre_route $::env(TOP_BUILD)/13_eco_pre_route.odb \
  -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
  -block_input_slew 80 -block_input_exempt {scan_en} -extraction $extraction
