# Etrog-RRB port partition: the specification's limits

kind = "block"
kit = "asap7"

# Twice the planned 21,000 cells
cells = 42000

# Static drop: 1% here, 2% at the top
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for the drop analysis
[power]
macro_mw = { fakeram_256x64 = 1.5, fakeram7_256x32 = 0.8 }

# Core clock, 1.1 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

# Scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline at RTL freeze, sized for 52% utilization: 68.04 x 170.1 um
[[goal]]
figure = "die_area_um2"
max = 11580
