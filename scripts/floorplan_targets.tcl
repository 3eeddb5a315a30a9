# Floorplan and scan targets

# Lengths are in um and hold in the level's own frame (rrb_port in R0).

dict set targets rrb_port {
    outline {68.04 170.1}
    outline_tolerance 0.001

    utilization {48.0 58.0}

    halo {2.16 1.08}

    columns {
        left  {orient MY masters {fakeram_256x64 2 fakeram7_256x32 1} reach 130.0}
        right {orient R0 masters {fakeram_256x64 2} reach 86.0}
    }
    reach_tolerance 5.0

    edges {outer bottom inner top}
    pin_groups {
        outer {dp_valid dp_ready dp_data dp_first dp_last dp_tag dp_die}
        inner {clk rst_n fb_valid fb_first fb_last fb_poison fb_data ar_frames ar_beats ar_beats_next
               ar_unacked ar_grant rp_valid rp_nak rp_oldest rp_seq cf_port_id cf_enable cf_inject
               st_frame st_rewind st_ecc_corrected st_ecc_uncorrected st_dp_error st_ack_error
               scan_en scan_in scan_out}
    }
    clk_centre_tolerance 0.5

    chains {
        0 {in scan_in[0] out scan_out[0] clock clk}
        1 {in scan_in[1] out scan_out[1] clock clk}
        2 {in scan_in[2] out scan_out[2] clock clk}
        3 {in scan_in[3] out scan_out[3] clock clk}
    }
    balanced_chains {0 1 2 3}
    balance_pct 10.0
    scan_enable scan_en
    synchroniser_first {pattern *stage_first* count 0}

    max_routing_layer M6
}

# The flow snaps the plan's origins to the site and pin-track grid, so the top
# is held to the plan's figures within half a micron.
dict set targets etrog_rrb {
    outline {458.2 380.2}
    outline_tolerance 0.5

    notch {corner {159.1 205.1} size {299.0 175.0}}
    notch_tolerance 0.5
    max_channel 12.0

    partition_master rrb_port
    partitions {
        u_port0 {5.0 5.0 R0}
        u_port1 {81.04 5.0 R0}
        u_port2 {157.08 5.0 R0}
        u_port3 {233.12 5.0 R0}
        u_port4 {309.16 5.0 R0}
        u_port5 {385.2 5.0 R0}
        u_port6 {5.0 205.1 MX}
        u_port7 {81.04 205.1 MX}
    }
    partition_tolerance 0.5

    die_ports {
        u_port0 {prefix dp0_ edge bottom}
        u_port1 {prefix dp1_ edge bottom}
        u_port2 {prefix dp2_ edge bottom}
        u_port3 {prefix dp3_ edge bottom}
        u_port4 {prefix dp4_ edge bottom}
        u_port5 {prefix dp5_ edge bottom}
        u_port6 {prefix dp6_ edge top}
        u_port7 {prefix dp7_ edge top}
    }
    die_port_count 45
    notch_pins {
        horizontal {lk_valid lk_first lk_last lk_poison lk_init lk_data}
        vertical {ak_valid ak_data}
    }
    clock_root clk
    clock_root_tolerance 2.0
    spine_pins {scan_en scan_in scan_out core_rst_n presetn pclk paddr psel penable pwrite pwdata prdata
                pready pslverr}

    chains {
        0 {in scan_in[0] out scan_out[0] clock clk}
        1 {in scan_in[1] out scan_out[1] clock clk}
        2 {in scan_in[2] out scan_out[2] clock clk}
        3 {in scan_in[3] out scan_out[3] clock clk}
        4 {in scan_in[4] out scan_out[4] clock pclk}
    }
    partition_order {u_port6 u_port0 u_port1 u_port7 u_port2 u_port3 u_port4 u_port5}
    partition_chains {0 1 2 3}
    balanced_chains {0 1 2 3}
    balance_pct 10.0
    scan_enable scan_en
    synchroniser_first {pattern *stage_first* count 5}

    max_routing_layer M7
}
