# etrog_rrb resets and clock crossings

# Reset pins
# Each reset pin feeds only the first stage of its own synchronizer, which
# samples it at any time. One period bounds the pin's wire, and hold has no
# meaning on an asynchronous pin.
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# APB to core
# Request, address and write data leave pclk registers that hold still
# while the request passes a two-stage synchronizer on clk, so one clk
# period bounds every wire of the crossing. Hold across unrelated clocks has
# no meaning.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Core to APB
# Acknowledge, read data and the core's reset state leave clk registers that
# hold still while the acknowledge passes a two-stage synchronizer on pclk.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
