// Link output mux and register

module rrb_link_mux (
  input  logic             clk,
  input  logic [7:0]       port_rst_n,
  input  logic [7:0]       beat_owner,
  input  logic [7:0]       fb_valid,
  input  logic [7:0]       fb_first,
  input  logic [7:0]       fb_last,
  input  logic [7:0]       fb_poison,
  input  logic [7:0][255:0] fb_data,
  output logic             lk_valid,
  output logic             lk_first,
  output logic             lk_last,
  output logic             lk_poison,
  output logic [255:0]     lk_data
);

  // Each partition's select flop sits beside that partition's AND gates.
  // Keep one per partition: a shared owner register at the arbiter would
  // send the select out and the data back across the spine in one cycle.
  logic [7:0] owner_copy;

  for (genvar port = 0; port < 8; port++) begin : g_owner
    (* keep *) always_ff @(posedge clk) begin
      owner_copy[port] <= beat_owner[port];
    end
  end

  // Gate each frame bus by its owner; reset and an idle bus give zero
  logic [7:0]             select;
  logic [7:0][259:0]      gated;

  assign select = owner_copy & port_rst_n & fb_valid;

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      gated[port] = {fb_poison[port], fb_last[port], fb_first[port], fb_valid[port], fb_data[port]} & {260{select[port]}};
    end
  end

  // Merge by leg of the floorplan, then across the notch corner
  (* keep *) logic [259:0] leg_short;
  (* keep *) logic [259:0] leg_long;
  logic [259:0]            beat;

  assign leg_short = gated[0] | gated[1] | gated[6] | gated[7];
  assign leg_long = gated[2] | gated[3] | gated[4] | gated[5];
  assign beat = leg_short | leg_long;

  // Link output register
  always_ff @(posedge clk) begin
    lk_poison <= beat[259];
    lk_last <= beat[258];
    lk_first <= beat[257];
    lk_valid <= beat[256];
    lk_data <= beat[255:0];
  end

endmodule
