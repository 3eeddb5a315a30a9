// Etrog-RRB top level

module etrog_rrb (
  input  logic         clk,
  input  logic         pclk,
  input  logic         core_rst_n,
  input  logic         presetn,
  input  logic         dp0_valid,
  output logic         dp0_ready,
  input  logic [31:0]  dp0_data,
  input  logic         dp0_first,
  input  logic         dp0_last,
  input  logic [7:0]   dp0_tag,
  input  logic         dp0_die,
  input  logic         dp1_valid,
  output logic         dp1_ready,
  input  logic [31:0]  dp1_data,
  input  logic         dp1_first,
  input  logic         dp1_last,
  input  logic [7:0]   dp1_tag,
  input  logic         dp1_die,
  input  logic         dp2_valid,
  output logic         dp2_ready,
  input  logic [31:0]  dp2_data,
  input  logic         dp2_first,
  input  logic         dp2_last,
  input  logic [7:0]   dp2_tag,
  input  logic         dp2_die,
  input  logic         dp3_valid,
  output logic         dp3_ready,
  input  logic [31:0]  dp3_data,
  input  logic         dp3_first,
  input  logic         dp3_last,
  input  logic [7:0]   dp3_tag,
  input  logic         dp3_die,
  input  logic         dp4_valid,
  output logic         dp4_ready,
  input  logic [31:0]  dp4_data,
  input  logic         dp4_first,
  input  logic         dp4_last,
  input  logic [7:0]   dp4_tag,
  input  logic         dp4_die,
  input  logic         dp5_valid,
  output logic         dp5_ready,
  input  logic [31:0]  dp5_data,
  input  logic         dp5_first,
  input  logic         dp5_last,
  input  logic [7:0]   dp5_tag,
  input  logic         dp5_die,
  input  logic         dp6_valid,
  output logic         dp6_ready,
  input  logic [31:0]  dp6_data,
  input  logic         dp6_first,
  input  logic         dp6_last,
  input  logic [7:0]   dp6_tag,
  input  logic         dp6_die,
  input  logic         dp7_valid,
  output logic         dp7_ready,
  input  logic [31:0]  dp7_data,
  input  logic         dp7_first,
  input  logic         dp7_last,
  input  logic [7:0]   dp7_tag,
  input  logic         dp7_die,
  output logic         lk_valid,
  output logic         lk_first,
  output logic         lk_last,
  output logic [255:0] lk_data,
  output logic         lk_poison,
  output logic         lk_init,
  input  logic         ak_valid,
  input  logic [31:0]  ak_data,
  // Byte address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  // No register has writable bits above 15
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         scan_en,
  // Chain 4 holds only APB flops and is stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]   scan_out
);


  // Resets
  logic [7:0] port_rst_n;
  logic       logic_rst_n;
  logic       apb_rst_n;
  logic       core_active_apb;

  rrb_reset u_reset (
    .clk             (clk),
    .pclk            (pclk),
    .core_rst_n      (core_rst_n),
    .presetn         (presetn),
    .port_rst_n      (port_rst_n),
    .logic_rst_n     (logic_rst_n),
    .apb_rst_n       (apb_rst_n),
    .core_active_apb (core_active_apb)
  );

  // Partition signals, indexed by placement
  logic [7:0]        fb_valid;
  logic [7:0]        fb_first;
  logic [7:0]        fb_last;
  logic [7:0]        fb_poison;
  logic [7:0][255:0] fb_data;
  logic [7:0][4:0]   ar_frames;
  logic [7:0][4:0]   ar_beats;
  logic [7:0][4:0]   ar_beats_next;
  logic [7:0]        ar_unacked;
  logic [7:0]        ar_grant;
  logic [7:0]        rp_valid;
  logic [7:0]        rp_nak;
  logic [7:0]        rp_oldest;
  logic [11:0]       rp_seq;
  logic [7:0]        cf_enable;
  logic [7:0][4:0]   cf_inject;
  logic [7:0]        st_frame;
  logic [7:0]        st_rewind;
  logic [7:0]        st_ecc_corrected;
  logic [7:0]        st_ecc_uncorrected;
  logic [7:0]        st_dp_error;
  logic [7:0]        st_ack_error;
  logic [7:0][3:0]   scan_chain;

  // Acknowledge channel
  logic [7:0]  word_hit;
  logic [7:0]  nak_hit;
  logic        nak_any;
  logic [11:0] sequence_number;
  logic [7:0]  credit_return;
  logic        link_init;

  rrb_ack_in u_ack_in (
    .clk             (clk),
    .rst_n           (logic_rst_n),
    .ak_valid        (ak_valid),
    .ak_data         (ak_data),
    .word_hit        (word_hit),
    .nak_hit         (nak_hit),
    .nak_any         (nak_any),
    .sequence_number (sequence_number),
    .credit_return   (credit_return),
    .link_init       (link_init)
  );

  // Replay control
  logic [15:0] ack_timeout;
  logic [7:0]  exclude;
  logic        exclude_any;
  logic [7:0]  rewound;

  rrb_replay u_replay (
    .clk             (clk),
    .rst_n           (logic_rst_n),
    .word_hit        (word_hit),
    .nak_hit         (nak_hit),
    .nak_any         (nak_any),
    .sequence_number (sequence_number),
    .ar_unacked      (ar_unacked),
    .ack_timeout     (ack_timeout),
    .rp_valid        (rp_valid),
    .rp_nak          (rp_nak),
    .rp_oldest       (rp_oldest),
    .rp_seq          (rp_seq),
    .exclude         (exclude),
    .exclude_any     (exclude_any),
    .rewound         (rewound)
  );

  // Frame arbiter
  logic [7:0]  beat_owner;
  logic [12:0] credit;
  logic        link_init_ignored;

  rrb_arbiter u_arbiter (
    .clk               (clk),
    .rst_n             (logic_rst_n),
    .ar_frames         (ar_frames),
    .ar_beats          (ar_beats),
    .ar_beats_next     (ar_beats_next),
    .exclude           (exclude),
    .exclude_any       (exclude_any),
    .rewound           (rewound),
    .ack_error         (st_ack_error),
    .credit_return     (credit_return),
    .link_init         (link_init),
    .link_credit       (sequence_number),
    .ar_grant          (ar_grant),
    .beat_owner        (beat_owner),
    .lk_init           (lk_init),
    .credit            (credit),
    .link_init_ignored (link_init_ignored)
  );

  // Link output
  rrb_link_mux u_link_mux (
    .clk        (clk),
    .port_rst_n (port_rst_n),
    .beat_owner (beat_owner),
    .fb_valid   (fb_valid),
    .fb_first   (fb_first),
    .fb_last    (fb_last),
    .fb_poison  (fb_poison),
    .fb_data    (fb_data),
    .lk_valid   (lk_valid),
    .lk_first   (lk_first),
    .lk_last    (lk_last),
    .lk_poison  (lk_poison),
    .lk_data    (lk_data)
  );

  // APB bridge and registers
  logic        request;
  logic [11:2] request_address;
  logic        request_write;
  logic [15:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  rrb_apb u_apb (
    .pclk            (pclk),
    .rst_n           (apb_rst_n),
    .paddr           (paddr[11:2]),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata[15:0]),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .core_active     (core_active_apb),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  rrb_regs u_regs (
    .clk                (clk),
    .rst_n              (logic_rst_n),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_data       (request_data),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .response_error     (response_error),
    .lk_init            (lk_init),
    .credit             (credit),
    .link_init_ignored  (link_init_ignored),
    .st_frame           (st_frame),
    .st_rewind          (st_rewind),
    .st_ecc_corrected   (st_ecc_corrected),
    .st_ecc_uncorrected (st_ecc_uncorrected),
    .st_dp_error        (st_dp_error),
    .st_ack_error       (st_ack_error),
    .cf_enable          (cf_enable),
    .cf_inject          (cf_inject),
    .ack_timeout        (ack_timeout)
  );

  // Port partitions; scan chains run u_port6, u_port0, u_port1, u_port7, u_port2 to u_port5
  rrb_port u_port0 (
    .clk                (clk),
    .rst_n              (port_rst_n[0]),
    .dp_valid           (dp0_valid),
    .dp_ready           (dp0_ready),
    .dp_data            (dp0_data),
    .dp_first           (dp0_first),
    .dp_last            (dp0_last),
    .dp_tag             (dp0_tag),
    .dp_die             (dp0_die),
    .fb_valid           (fb_valid[0]),
    .fb_first           (fb_first[0]),
    .fb_last            (fb_last[0]),
    .fb_poison          (fb_poison[0]),
    .fb_data            (fb_data[0]),
    .ar_frames          (ar_frames[0]),
    .ar_beats           (ar_beats[0]),
    .ar_beats_next      (ar_beats_next[0]),
    .ar_unacked         (ar_unacked[0]),
    .ar_grant           (ar_grant[0]),
    .rp_valid           (rp_valid[0]),
    .rp_nak             (rp_nak[0]),
    .rp_oldest          (rp_oldest[0]),
    .rp_seq             (rp_seq),
    .cf_port_id         (3'd0),
    .cf_enable          (cf_enable[0]),
    .cf_inject          (cf_inject[0]),
    .st_frame           (st_frame[0]),
    .st_rewind          (st_rewind[0]),
    .st_ecc_corrected   (st_ecc_corrected[0]),
    .st_ecc_uncorrected (st_ecc_uncorrected[0]),
    .st_dp_error        (st_dp_error[0]),
    .st_ack_error       (st_ack_error[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[6]),
    .scan_out           (scan_chain[0])
  );

  rrb_port u_port1 (
    .clk                (clk),
    .rst_n              (port_rst_n[1]),
    .dp_valid           (dp1_valid),
    .dp_ready           (dp1_ready),
    .dp_data            (dp1_data),
    .dp_first           (dp1_first),
    .dp_last            (dp1_last),
    .dp_tag             (dp1_tag),
    .dp_die             (dp1_die),
    .fb_valid           (fb_valid[1]),
    .fb_first           (fb_first[1]),
    .fb_last            (fb_last[1]),
    .fb_poison          (fb_poison[1]),
    .fb_data            (fb_data[1]),
    .ar_frames          (ar_frames[1]),
    .ar_beats           (ar_beats[1]),
    .ar_beats_next      (ar_beats_next[1]),
    .ar_unacked         (ar_unacked[1]),
    .ar_grant           (ar_grant[1]),
    .rp_valid           (rp_valid[1]),
    .rp_nak             (rp_nak[1]),
    .rp_oldest          (rp_oldest[1]),
    .rp_seq             (rp_seq),
    .cf_port_id         (3'd1),
    .cf_enable          (cf_enable[1]),
    .cf_inject          (cf_inject[1]),
    .st_frame           (st_frame[1]),
    .st_rewind          (st_rewind[1]),
    .st_ecc_corrected   (st_ecc_corrected[1]),
    .st_ecc_uncorrected (st_ecc_uncorrected[1]),
    .st_dp_error        (st_dp_error[1]),
    .st_ack_error       (st_ack_error[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[0]),
    .scan_out           (scan_chain[1])
  );

  rrb_port u_port2 (
    .clk                (clk),
    .rst_n              (port_rst_n[2]),
    .dp_valid           (dp2_valid),
    .dp_ready           (dp2_ready),
    .dp_data            (dp2_data),
    .dp_first           (dp2_first),
    .dp_last            (dp2_last),
    .dp_tag             (dp2_tag),
    .dp_die             (dp2_die),
    .fb_valid           (fb_valid[2]),
    .fb_first           (fb_first[2]),
    .fb_last            (fb_last[2]),
    .fb_poison          (fb_poison[2]),
    .fb_data            (fb_data[2]),
    .ar_frames          (ar_frames[2]),
    .ar_beats           (ar_beats[2]),
    .ar_beats_next      (ar_beats_next[2]),
    .ar_unacked         (ar_unacked[2]),
    .ar_grant           (ar_grant[2]),
    .rp_valid           (rp_valid[2]),
    .rp_nak             (rp_nak[2]),
    .rp_oldest          (rp_oldest[2]),
    .rp_seq             (rp_seq),
    .cf_port_id         (3'd2),
    .cf_enable          (cf_enable[2]),
    .cf_inject          (cf_inject[2]),
    .st_frame           (st_frame[2]),
    .st_rewind          (st_rewind[2]),
    .st_ecc_corrected   (st_ecc_corrected[2]),
    .st_ecc_uncorrected (st_ecc_uncorrected[2]),
    .st_dp_error        (st_dp_error[2]),
    .st_ack_error       (st_ack_error[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[7]),
    .scan_out           (scan_chain[2])
  );

  rrb_port u_port3 (
    .clk                (clk),
    .rst_n              (port_rst_n[3]),
    .dp_valid           (dp3_valid),
    .dp_ready           (dp3_ready),
    .dp_data            (dp3_data),
    .dp_first           (dp3_first),
    .dp_last            (dp3_last),
    .dp_tag             (dp3_tag),
    .dp_die             (dp3_die),
    .fb_valid           (fb_valid[3]),
    .fb_first           (fb_first[3]),
    .fb_last            (fb_last[3]),
    .fb_poison          (fb_poison[3]),
    .fb_data            (fb_data[3]),
    .ar_frames          (ar_frames[3]),
    .ar_beats           (ar_beats[3]),
    .ar_beats_next      (ar_beats_next[3]),
    .ar_unacked         (ar_unacked[3]),
    .ar_grant           (ar_grant[3]),
    .rp_valid           (rp_valid[3]),
    .rp_nak             (rp_nak[3]),
    .rp_oldest          (rp_oldest[3]),
    .rp_seq             (rp_seq),
    .cf_port_id         (3'd3),
    .cf_enable          (cf_enable[3]),
    .cf_inject          (cf_inject[3]),
    .st_frame           (st_frame[3]),
    .st_rewind          (st_rewind[3]),
    .st_ecc_corrected   (st_ecc_corrected[3]),
    .st_ecc_uncorrected (st_ecc_uncorrected[3]),
    .st_dp_error        (st_dp_error[3]),
    .st_ack_error       (st_ack_error[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[2]),
    .scan_out           (scan_chain[3])
  );

  rrb_port u_port4 (
    .clk                (clk),
    .rst_n              (port_rst_n[4]),
    .dp_valid           (dp4_valid),
    .dp_ready           (dp4_ready),
    .dp_data            (dp4_data),
    .dp_first           (dp4_first),
    .dp_last            (dp4_last),
    .dp_tag             (dp4_tag),
    .dp_die             (dp4_die),
    .fb_valid           (fb_valid[4]),
    .fb_first           (fb_first[4]),
    .fb_last            (fb_last[4]),
    .fb_poison          (fb_poison[4]),
    .fb_data            (fb_data[4]),
    .ar_frames          (ar_frames[4]),
    .ar_beats           (ar_beats[4]),
    .ar_beats_next      (ar_beats_next[4]),
    .ar_unacked         (ar_unacked[4]),
    .ar_grant           (ar_grant[4]),
    .rp_valid           (rp_valid[4]),
    .rp_nak             (rp_nak[4]),
    .rp_oldest          (rp_oldest[4]),
    .rp_seq             (rp_seq),
    .cf_port_id         (3'd4),
    .cf_enable          (cf_enable[4]),
    .cf_inject          (cf_inject[4]),
    .st_frame           (st_frame[4]),
    .st_rewind          (st_rewind[4]),
    .st_ecc_corrected   (st_ecc_corrected[4]),
    .st_ecc_uncorrected (st_ecc_uncorrected[4]),
    .st_dp_error        (st_dp_error[4]),
    .st_ack_error       (st_ack_error[4]),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[3]),
    .scan_out           (scan_chain[4])
  );

  rrb_port u_port5 (
    .clk                (clk),
    .rst_n              (port_rst_n[5]),
    .dp_valid           (dp5_valid),
    .dp_ready           (dp5_ready),
    .dp_data            (dp5_data),
    .dp_first           (dp5_first),
    .dp_last            (dp5_last),
    .dp_tag             (dp5_tag),
    .dp_die             (dp5_die),
    .fb_valid           (fb_valid[5]),
    .fb_first           (fb_first[5]),
    .fb_last            (fb_last[5]),
    .fb_poison          (fb_poison[5]),
    .fb_data            (fb_data[5]),
    .ar_frames          (ar_frames[5]),
    .ar_beats           (ar_beats[5]),
    .ar_beats_next      (ar_beats_next[5]),
    .ar_unacked         (ar_unacked[5]),
    .ar_grant           (ar_grant[5]),
    .rp_valid           (rp_valid[5]),
    .rp_nak             (rp_nak[5]),
    .rp_oldest          (rp_oldest[5]),
    .rp_seq             (rp_seq),
    .cf_port_id         (3'd5),
    .cf_enable          (cf_enable[5]),
    .cf_inject          (cf_inject[5]),
    .st_frame           (st_frame[5]),
    .st_rewind          (st_rewind[5]),
    .st_ecc_corrected   (st_ecc_corrected[5]),
    .st_ecc_uncorrected (st_ecc_uncorrected[5]),
    .st_dp_error        (st_dp_error[5]),
    .st_ack_error       (st_ack_error[5]),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[4]),
    .scan_out           (scan_chain[5])
  );

  rrb_port u_port6 (
    .clk                (clk),
    .rst_n              (port_rst_n[6]),
    .dp_valid           (dp6_valid),
    .dp_ready           (dp6_ready),
    .dp_data            (dp6_data),
    .dp_first           (dp6_first),
    .dp_last            (dp6_last),
    .dp_tag             (dp6_tag),
    .dp_die             (dp6_die),
    .fb_valid           (fb_valid[6]),
    .fb_first           (fb_first[6]),
    .fb_last            (fb_last[6]),
    .fb_poison          (fb_poison[6]),
    .fb_data            (fb_data[6]),
    .ar_frames          (ar_frames[6]),
    .ar_beats           (ar_beats[6]),
    .ar_beats_next      (ar_beats_next[6]),
    .ar_unacked         (ar_unacked[6]),
    .ar_grant           (ar_grant[6]),
    .rp_valid           (rp_valid[6]),
    .rp_nak             (rp_nak[6]),
    .rp_oldest          (rp_oldest[6]),
    .rp_seq             (rp_seq),
    .cf_port_id         (3'd6),
    .cf_enable          (cf_enable[6]),
    .cf_inject          (cf_inject[6]),
    .st_frame           (st_frame[6]),
    .st_rewind          (st_rewind[6]),
    .st_ecc_corrected   (st_ecc_corrected[6]),
    .st_ecc_uncorrected (st_ecc_uncorrected[6]),
    .st_dp_error        (st_dp_error[6]),
    .st_ack_error       (st_ack_error[6]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_chain[6])
  );

  rrb_port u_port7 (
    .clk                (clk),
    .rst_n              (port_rst_n[7]),
    .dp_valid           (dp7_valid),
    .dp_ready           (dp7_ready),
    .dp_data            (dp7_data),
    .dp_first           (dp7_first),
    .dp_last            (dp7_last),
    .dp_tag             (dp7_tag),
    .dp_die             (dp7_die),
    .fb_valid           (fb_valid[7]),
    .fb_first           (fb_first[7]),
    .fb_last            (fb_last[7]),
    .fb_poison          (fb_poison[7]),
    .fb_data            (fb_data[7]),
    .ar_frames          (ar_frames[7]),
    .ar_beats           (ar_beats[7]),
    .ar_beats_next      (ar_beats_next[7]),
    .ar_unacked         (ar_unacked[7]),
    .ar_grant           (ar_grant[7]),
    .rp_valid           (rp_valid[7]),
    .rp_nak             (rp_nak[7]),
    .rp_oldest          (rp_oldest[7]),
    .rp_seq             (rp_seq),
    .cf_port_id         (3'd7),
    .cf_enable          (cf_enable[7]),
    .cf_inject          (cf_inject[7]),
    .st_frame           (st_frame[7]),
    .st_rewind          (st_rewind[7]),
    .st_ecc_corrected   (st_ecc_corrected[7]),
    .st_ecc_uncorrected (st_ecc_uncorrected[7]),
    .st_dp_error        (st_dp_error[7]),
    .st_ack_error       (st_ack_error[7]),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[1]),
    .scan_out           (scan_chain[7])
  );

  // The flow appends the top's own flops to each chain and builds chain 4
  assign scan_out[3:0] = scan_chain[5];
  assign scan_out[4] = 1'b0;

endmodule
