// Reset synchronisers and core reset pipeline

module rrb_reset (
  input  logic       clk,
  input  logic       pclk,
  input  logic       core_rst_n,
  input  logic       presetn,
  output logic [7:0] port_rst_n,
  output logic       logic_rst_n,
  output logic       apb_rst_n,
  output logic       core_active_apb
);

  logic core_rst_n_sync;

  // Synchronise each reset pin in its own domain
  rrb_sync u_core_sync (
    .clk (clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  rrb_sync u_apb_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (apb_rst_n)
  );

  // The last stage is one flop per partition, placed at that partition's
  // reset pin, and one for the top's own logic. Keep them apart: merged,
  // one flop would have to reach all nine loads across the die in a cycle.
  logic [7:0] port_stage;
  logic       logic_stage;

  for (genvar port = 0; port < 8; port++) begin : g_port
    (* keep *) always_ff @(posedge clk) begin
      port_stage[port] <= core_rst_n_sync;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    logic_stage <= core_rst_n_sync;
  end

  assign port_rst_n = port_stage;
  assign logic_rst_n = logic_stage;

  // Tell the APB bridge when the core domain is out of reset
  rrb_sync u_status_sync (
    .clk (pclk),
    .d   (logic_stage),
    .q   (core_active_apb)
  );

endmodule
