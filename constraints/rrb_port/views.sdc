# rrb_port functional mode for timing views

# Core clock, 1.1 GHz, without uncertainty, which the top adds once at its own
# checks
create_clock -name clk -period 909 [get_ports clk]

# Hold scan_en at 0, because functional operation never shifts
set_case_analysis 0 [get_ports scan_en]

# Propagate the tree once it is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derate the ring macros by 5%, which with the 5% that the top applies to the
# whole model gives their 10% for a typical view only
set_timing_derate -cell_delay -early 0.95 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.05 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Leave the inputs undriven, because a timing model would count the driver into
# every arc and the top times its own drivers once more
source constraints/rrb_port/interface.sdc
