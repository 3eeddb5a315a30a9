# rrb_port scan shift mode

# Core clock at the shift rate, 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en at 1, because this mode times the shift cycles only
set_case_analysis 1 [get_ports scan_en]

# Propagate the tree once it is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the ring macros by 10%, because their Liberty is a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Drive every input as a BUFx4 of the top would
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source constraints/rrb_port/interface.sdc
