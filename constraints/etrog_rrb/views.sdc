# etrog_rrb functional mode for timing views (ps, fF)

# Clocks without uncertainty or on-chip variation, which the chip adds once
# at its own checks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Propagate the tree once it is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan_en at 0, because functional operation never shifts
set_case_analysis 0 [get_ports scan_en]

# Port budgets and crossings of the functional mode
# The model's arcs start at the clk and pclk pins, but the budgets count from
# the mean clock arrival at the top's registers. Each PHY clocks its interface
# registers at that phase, so the chip must clock the PHYs that much after
# these pins. The views session prints the arrival at each corner, and the
# hand-off manifest records it.

# Skip the interface's driving cell, because a timing model would count that
# driver into every arc and the chip times its own drivers once more
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
try {
  source constraints/etrog_rrb/interface.sdc
} finally {
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
}
source constraints/etrog_rrb/crossings.sdc
