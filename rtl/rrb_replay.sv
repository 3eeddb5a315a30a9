// Replay requests, exclusion window and acknowledge timers

module rrb_replay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  word_hit,
  input  logic [7:0]  nak_hit,
  input  logic        nak_any,
  input  logic [11:0] sequence_number,
  input  logic [7:0]  ar_unacked,
  input  logic [15:0] ack_timeout,
  output logic [7:0]  rp_valid,
  output logic [7:0]  rp_nak,
  output logic [7:0]  rp_oldest,
  output logic [11:0] rp_seq,
  output logic [7:0]  exclude,
  output logic        exclude_any,
  output logic [7:0]  rewound
);

  // Acknowledge timers
  logic [7:0][15:0] timer;
  logic [7:0]       timer_due;
  logic [7:0]       timer_reach;
  logic             timeout_enabled;
  logic [15:0]      timeout_last;

  // Register the compare limit; a new timeout applies a cycle after its write
  always_ff @(posedge clk) begin
    timeout_enabled <= (ack_timeout != 16'd0);
    timeout_last <= ack_timeout - 16'd1;
  end

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      timer_reach[port] = timeout_enabled && ar_unacked[port] && (timer[port] >= timeout_last);
    end
  end

  // Restart on every word that names the port; count while frames are unacknowledged
  always_ff @(posedge clk) begin
    for (int port = 0; port < 8; port++) begin
      if (!rst_n) begin
        timer[port] <= 16'd0;
        timer_due[port] <= 1'b0;
      end else if (word_hit[port] || timer_reach[port]) begin
        timer[port] <= 16'd0;
        timer_due[port] <= timer_reach[port] && !word_hit[port];
      end else begin
        timer_due[port] <= 1'b0;
        if (ar_unacked[port] && (timer[port] != 16'hFFFF)) begin
          timer[port] <= timer[port] + 16'd1;
        end
      end
    end
  end

  // A word for the port in the cycle of a due timeout is acted on instead
  logic [7:0] timeout_take;
  logic [7:0] rewind_now;

  assign timeout_take = timer_due & ~word_hit;
  assign rewind_now = nak_hit | timeout_take;

  // Register the request toward each partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rp_valid <= 8'd0;
    end else begin
      rp_valid <= word_hit | timeout_take;
    end
  end

  always_ff @(posedge clk) begin
    rp_nak <= rewind_now;
    rp_oldest <= timeout_take;
    rp_seq <= sequence_number;
  end

  // Hold a rewinding port out of the decisions until its rewound state is visible
  logic [7:0] window_second;
  logic [7:0] window_third;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_second <= 8'd0;
      window_third <= 8'd0;
    end else begin
      window_second <= rewind_now;
      window_third <= window_second;
    end
  end

  assign exclude = rewind_now | window_second | window_third;
  assign exclude_any = nak_any || (timeout_take != 8'd0) || (window_second != 8'd0) || (window_third != 8'd0);

  // Mark only rewinds that can take effect. The partition ignores a timeout
  // when the port holds no unacknowledged frame, which ar_unacked shows in the
  // cycle of that check. A timeout during a pending rewind is ignored as well,
  // but the port then still holds the precedence of that rewind.
  assign rewound = window_third & ar_unacked;

endmodule
