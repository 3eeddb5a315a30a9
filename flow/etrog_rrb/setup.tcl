# Views and settings for the etrog_rrb stages

source flow/common/kit.tcl

# Read the kit and the partition abstract
kit_read_lef
read_lef $::env(TOP_PORT_LEF)

# Read the timing views of the stage's corners: SS alone up to placement,
# FF as well from the clock tree on, for hold. The repair stages read the
# partitions' budget views (flow/rrb_port/budget_views.tcl) where
# TOP_BUDGET_VIEWS names their folder: the SS one for late delays and setup,
# the FF one for early delays and hold, and the models for the other side.
kit_read_liberty $::env(TOP_CORNERS)
foreach corner $::env(TOP_CORNERS) {
  set model $::env(TOP_PORT_VIEWS)/rrb_port_$corner.lib
  if {[info exists ::env(TOP_BUDGET_VIEWS)] && $corner in {SS FF}} {
    set budget $::env(TOP_BUDGET_VIEWS)/rrb_port_budget_$corner.lib
    set budget_side [dict get {SS max FF min} $corner]
    set model_side [dict get {SS min FF max} $corner]
    read_liberty -corner $corner -$model_side $model
    read_liberty -corner $corner -$budget_side $budget
    puts "setup: partition budget view at $corner for $budget_side delays, model for $model_side"
  } else {
    read_liberty -corner $corner $model
  }
}

# Load a stage's database, or the netlist for the first one
proc load_stage {name} {
  if {[string match *.v $name]} {
    read_verilog $name
    link_design etrog_rrb
  } else {
    read_db $name
  }
  read_sdc $::env(TOP_SDC)
  kit_set_rc
  kit_set_dont_use

  # Limit fanout for repair: a link-mux net of 106 loads on one BUFx10 ended
  # 10 to 20% over the slew limit after extraction in runs r12 and r14,
  # though it met the estimates
  set_max_fanout 32 [current_design]
}

# Free scan_en from the tree on, so that repair also sees the shift paths,
# whose hold crosses partitions on the H-tree. Its own paths to SE are left
# out: both modes hold it still, and here it would join the clk and pclk
# chains through one pin.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# Save a stage
proc save_stage {name} {
  set path $::env(TOP_BUILD)/$name.odb
  write_db $path
  regsub {^\d+_} $name {} label
  puts "$label: wrote $path"
}

# In the repair stages, assign each partition input's setup at SS at its
# budget (flow/etrog_rrb/input_budgets.tcl), once the stage's parasitics are
# set; hold stays on the model
proc budget_inputs {} {
  if {[info exists ::env(TOP_BUDGET_VIEWS)]} {
    source flow/etrog_rrb/input_budgets.tcl
    annotate_input_budgets $::env(TOP_BUDGET_VIEWS)
  }
}
