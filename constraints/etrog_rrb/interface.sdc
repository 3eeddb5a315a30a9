# etrog_rrb port budgets (ps, fF)

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count every budget from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Die ports, PHYs along the far edges
set die_inputs [get_ports -filter "direction == input" dp*]
set die_outputs [get_ports -filter "direction == output" dp*]
set_input_delay {*}$core_edge -max 410 $die_inputs
set_input_delay {*}$core_edge -min 0 $die_inputs
set_output_delay {*}$core_edge -max 410 $die_outputs
set_output_delay {*}$core_edge -min 0 $die_outputs

# Acknowledge channel, PHY in the notch
set_input_delay {*}$core_edge -max 320 [get_ports ak*]
set_input_delay {*}$core_edge -min 0 [get_ports ak*]

# Link output, PHY in the notch
set_output_delay {*}$core_edge -max 320 [get_ports lk*]
set_output_delay {*}$core_edge -min 0 [get_ports lk*]

# APB
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_edge -max 5000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 5000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Scan, chains 0 to 3 on clk and chain 4 on pclk
# The tester drives and samples the chains at the shift rate. The same
# budgets hold in the functional mode, where the chains carry no data.
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_edge -max 200 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 200 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$apb_edge -max 2000 [get_ports {scan_in[4]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$apb_edge -max 2000 [get_ports {scan_out[4]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[4]}]
