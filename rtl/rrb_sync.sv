// Two-flop synchroniser

module rrb_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_first;
  logic [WIDTH-1:0] stage_last;

  always_ff @(posedge clk) begin
    stage_first <= d;
    stage_last <= stage_first;
  end

  assign q = stage_last;

endmodule
