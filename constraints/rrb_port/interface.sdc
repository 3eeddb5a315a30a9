# rrb_port port budgets

# Load every output with the input of a top gate
set_load 4 [all_outputs]

# Count every budget from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Die port
# The PHY takes 410 ps outside the top, and the top's port buffer and its short
# wire to the outer edge take up to 40 ps more (34 ps in flat timing of r16).
set_input_delay {*}$outside -max 450 [get_ports {dp_valid dp_data[*] dp_first dp_last dp_tag[*] dp_die}]
set_input_delay {*}$outside -min 0 [get_ports {dp_valid dp_data[*] dp_first dp_last dp_tag[*] dp_die}]
set_output_delay {*}$outside -max 450 [get_ports dp_ready]
set_output_delay {*}$outside -min 0 [get_ports dp_ready]

# Frame bus
# The top gets 715 ps from the pin to its link register for up to 325 um of
# repeated wire, the owner AND gate and the OR tree of its leg (it took up to
# 721 ps in flat timing of r18). That leaves 169 ps for the register, the
# inverter after its QN and the pin buffer. The partition holds the bus 30 ps
# past its mean clock, because the link register is clocked later than the
# partition's registers: at 20 ps, the top's shortest path from u_port2 took
# 2.1 ps more than its share in flat timing of r25, while the partition held
# the bus 42.8 ps beyond that budget.
set_output_delay {*}$outside -max 715 [get_ports {fb_valid fb_first fb_last fb_poison fb_data[*]}]
set_output_delay {*}$outside -min -30 [get_ports {fb_valid fb_first fb_last fb_poison fb_data[*]}]

# Arbiter
# Frame counts go to the arbiter's grant logic at the spine like the frame bus,
# and take 740 ps there (up to 733 ps in flat timing of r18 and r19). The grant
# comes from an arbiter register up to 325 um of wire away, which takes 500 ps
# with its clock-to-output. Counts are held 40 ps past the mean clock, since
# the arbiter's shortest path took 4 ps more than 30 ps allowed in r19.
set_output_delay {*}$outside -max 740 [get_ports {ar_frames[*] ar_beats[*] ar_beats_next[*] ar_unacked}]
set_output_delay {*}$outside -min -40 [get_ports {ar_frames[*] ar_beats[*] ar_beats_next[*] ar_unacked}]
set_input_delay {*}$outside -max 500 [get_ports ar_grant]
set_input_delay {*}$outside -min 0 [get_ports ar_grant]

# Replay
set_input_delay {*}$outside -max 500 [get_ports {rp_valid rp_nak rp_oldest rp_seq[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rp_valid rp_nak rp_oldest rp_seq[*]}]

# Configuration
set_input_delay {*}$outside -max 510 [get_ports {cf_port_id[*] cf_enable cf_inject[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cf_port_id[*] cf_enable cf_inject[*]}]

# Status pulses
# The port counters took up to 659 ps in flat timing of r18, and 669 ps at
# u_port5 in a trial top build after r22. Run r23 gave them 690 ps, which
# changed the partition's build, and its port-register skew failed; 665 ps
# keeps the partition that r22 signed off.
set_output_delay {*}$outside -max 665 [get_ports {st_frame st_rewind st_ecc_corrected st_ecc_uncorrected st_dp_error st_ack_error}]
set_output_delay {*}$outside -min -30 [get_ports {st_frame st_rewind st_ecc_corrected st_ecc_uncorrected st_dp_error st_ack_error}]

# Reset
# The last stage of the top's reset pipeline is a register of its own for each
# partition, placed beside the inner edge.
set_input_delay {*}$outside -max 250 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
# A chain hop joins neighbouring partitions with no logic between them, so a
# scan input may arrive up to 20 ps early, the spread of the clock taps. The
# last hop of each chain enters the top's own flops, which are clocked up to
# 60 ps after the partition's mean, so scan outputs are held that long.
# scan_en changes only between the shift and the capture cycles, which run at
# the 100 MHz shift rate, so it has half the shift cycle, 5 ns, as the APB has
# at the top. Neither level times it in the functional mode, which holds it at
# 0; flat timing of the shift mode reached the partitions' clock gates up to
# 835 ps after the clock (r22), with over 8 ns of slack.
set_input_delay {*}$outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 5000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -min -20 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 650 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -60 [get_ports {scan_out[*]}]
