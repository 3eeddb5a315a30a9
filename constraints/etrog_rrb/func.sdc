# etrog_rrb functional mode (ps, fF)

# Core clock, 1.1 GHz
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock, 100 MHz, asynchronous to clk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Propagate the tree once it is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan_en at 0, because this mode times the functional cycles only
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source constraints/etrog_rrb/interface.sdc
source constraints/etrog_rrb/crossings.sdc
