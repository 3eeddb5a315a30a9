# etrog_rrb scan shift mode (ps, fF)

# Core clock at the shift rate, 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock, 100 MHz, asynchronous to clk; it shifts chain 4
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Propagate the tree once it is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source constraints/etrog_rrb/interface.sdc
source constraints/etrog_rrb/crossings.sdc

# Hold scan_en at 1, because this mode times the shift cycles only. This
# comes after the budgets, so that their mean clock arrival counts every
# register as in the functional mode: with scan_en held first, the clock
# gates' test enables are 1, OpenSTA passes no clock edge through them, and
# the gated registers dropped out of the mean. Flat timing of r23 then found
# the die ports 17 to 19 ps later in the shift mode than in the functional
# one, over their budget in every placement; with this order the shift mode
# gave the functional mode's margins (+9.6 ps at u_port5).
set_case_analysis 1 [get_ports scan_en]
