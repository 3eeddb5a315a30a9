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

  // Decode ahead of the register, so that the arbiter sees one-hot flags
  logic [1:0] kind;
  logic [2:0] port;
  logic       is_word;
  logic       is_nak;
  logic [7:0] word_next;
  logic [7:0] nak_next;

  assign kind = ak_data[31:30];
  assign port = ak_data[29:27];
  assign is_word = ak_valid && ((kind == KIND_ACK) || (kind == KIND_NAK));
  assign is_nak = ak_valid && (kind == KIND_NAK);

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      word_next[index] = is_word && (port == 3'(index));
      nak_next[index] = is_nak && (port == 3'(index));
    end
  end

  // Sample the channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_hit <= 8'd0;
      nak_hit <= 8'd0;
      nak_any <= 1'b0;
      credit_return <= 8'd0;
      link_init <= 1'b0;
    end else begin
      word_hit <= word_next;
      nak_hit <= nak_next;
      nak_any <= is_nak;
      credit_return <= (ak_valid && (kind != KIND_LINK_INIT)) ? ak_data[7:0] : 8'd0;
      link_init <= ak_valid && (kind == KIND_LINK_INIT);
    end
  end

  always_ff @(posedge clk) begin
    sequence_number <= ak_data[26:15];
  end

endmodule
