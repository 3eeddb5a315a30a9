# Etrog-RRB top level: the specification's limits

kind = "block"
kit = "asap7"

# Twice the planned 16,000 cells of the top's own logic
cells = 32000

# Static drop: 3% per rail shared out as 2% here and 1% in each partition
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# APB at 100 MHz, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Die ports, PHYs along the far edges
[[timing.port]]
name = "dp*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# Acknowledge input, PHY in the notch
[[timing.port]]
name = "ak*"
modes = ["func"]
input_ns = [0.0, 0.320]

# Link output, PHY in the notch
[[timing.port]]
name = "lk*"
modes = ["func"]
output_ns = [0.0, 0.320]

# APB, 5 ns each way
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# No die port sees back-pressure in the sustained workload
[[goal]]
figure = "bench_stall_cycles"
max = 0

# Back-to-back beats on the link under saturation
[[goal]]
figure = "bench_link_idle_cycles"
max = 0

# First replayed beat within 12 cycles of a NAK on an idle link
[[goal]]
figure = "bench_replay_cycles"
max = 12

# Outline at RTL freeze: the L's bounding box of 458.6 x 380.4 um around
# partitions sized for 52% utilization
[[goal]]
figure = "die_area_um2"
max = 174500
