// Acknowledge channel register and decoder

module rrb_ack_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ak_valid,
  // Bits 14:8 are reserved and ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ak_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  word_hit,
  output logic [7:0]  nak_hit,
  output logic        nak_any,
  output logic [11:0] sequence_number,
  output logic [7:0]  credit_return,
  output logic        link_init
);

  localparam logic [1:0] KIND_ACK = 2'd1;
  localparam logic [1:0] KIND_NAK = 2'd2;
  localparam logic [1:0] KIND_LINK_INIT = 2'd3;

  logic        word_valid;
  logic [1:0]  word_kind;
  logic [2:0]  word_port;
  logic [11:0] word_sequence;
  logic [7:0]  word_credit;

  // Sample the channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= ak_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_kind <= ak_data[31:30];
    word_port <= ak_data[29:27];
    word_sequence <= ak_data[26:15];
    word_credit <= ak_data[7:0];
  end

  // Decode kind and port
  logic is_ack;
  logic is_nak;

  assign is_ack = word_valid && (word_kind == KIND_ACK);
  assign is_nak = word_valid && (word_kind == KIND_NAK);

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      word_hit[port] = (is_ack || is_nak) && (word_port == 3'(port));
      nak_hit[port] = is_nak && (word_port == 3'(port));
    end
  end

  assign nak_any = is_nak;
  assign sequence_number = word_sequence;
  assign link_init = word_valid && (word_kind == KIND_LINK_INIT);

  // Credit rides on every kind but link init
  logic returns_credit;

  assign returns_credit = word_valid && (word_kind != KIND_LINK_INIT);
  assign credit_return = returns_credit ? word_credit : 8'd0;

endmodule
