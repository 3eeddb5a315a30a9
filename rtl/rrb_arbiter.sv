// Frame arbiter and link credit

module rrb_arbiter (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [7:0][4:0] ar_frames,
  input  logic [7:0][4:0] ar_beats,
  input  logic [7:0][4:0] ar_beats_next,
  input  logic [7:0]     exclude,
  input  logic           exclude_any,
  input  logic [7:0]     rewound,
  input  logic [7:0]     ack_error,
  input  logic [7:0]     credit_return,
  input  logic           link_init,
  input  logic [11:0]    link_credit,
  output logic [7:0]     ar_grant,
  output logic [7:0]     beat_owner,
  output logic           lk_init,
  output logic [12:0]    credit,
  output logic           link_init_ignored
);

  logic [7:0]  granted_before;
  logic [4:0]  granted_beats;
  logic [4:0]  beats_left;
  logic        decide;
  logic [13:0] credit_count;
  logic [7:0]  round_robin_mask;
  logic [7:0]  replay_new;
  logic [7:0]  replay_held;
  logic [7:0]  frame_owner;

  // A port granted two cycles ago is not yet counted in its ar_* outputs,
  // so it needs a second frame, sized from ar_beats_next
  logic [7:0][4:0] beats_wanted;
  logic [7:0]      frames_ready;
  logic [7:0]      credit_ready;
  logic [7:0]      allowed;
  logic [7:0]      eligible;
  logic            credit_high;

  assign credit_high = (credit_count[13:5] != 9'd0);

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      if (granted_before[port]) begin
        beats_wanted[port] = ar_beats_next[port];
        frames_ready[port] = (ar_frames[port] >= 5'd2);
        credit_ready[port] = credit_high || (credit_count[4:0] >= ar_beats_next[port]);
      end else begin
        beats_wanted[port] = ar_beats[port];
        frames_ready[port] = (ar_frames[port] != 5'd0);
        credit_ready[port] = credit_high || (credit_count[4:0] >= ar_beats[port]);
      end
      eligible[port] = frames_ready[port] && credit_ready[port] && allowed[port];
    end
  end

  // Drop the precedence of a rewind that the partition ignored. The partition
  // pulses st_ack_error for it in the cycle after rewound, the first decision
  // the precedence reaches, so the pulse is used there without a register.
  // A precedence held from an earlier, still pending rewind is kept.
  logic [7:0] replay_due_new;
  logic [7:0] replay_due;
  logic [7:0] replay_keep;

  assign replay_due_new = replay_new & ~ack_error;
  assign replay_due = replay_due_new | replay_held;
  assign replay_keep = replay_due & ~ar_grant;

  // Hold every port during any rewind window, on a busy link as on an idle
  // one. Only a precedence in its first decision passes another port's
  // window, never its own.
  assign allowed = ~exclude & (exclude_any ? replay_due_new : 8'hFF);

  // Pick a port in its first decision after a rewind, then a port that
  // kept its precedence, then round robin. A precedence that the port
  // cannot use in this decision, dropped or not yet eligible, never
  // hides a kept one.
  logic [7:0] request;
  logic [7:0] request_new;
  logic [7:0] request_held;
  logic [7:0] pick_new;
  logic [7:0] pick_held;
  logic [7:0] pick_any;
  logic [7:0] pick;

  assign request = decide ? eligible : 8'd0;
  assign request_new = request & replay_due_new;
  assign request_held = request & replay_held;

  function automatic logic [7:0] lowest(input logic [7:0] bits);
    logic [7:0] result;
    logic       found;
    result = 8'd0;
    found = 1'b0;
    for (int index = 0; index < 8; index++) begin
      result[index] = bits[index] && !found;
      found = found || bits[index];
    end
    return result;
  endfunction

  function automatic logic [7:0] round_robin(input logic [7:0] bits, input logic [7:0] mask);
    logic [7:0] masked;
    masked = bits & mask;
    if (masked != 8'd0) begin
      return lowest(masked);
    end
    return lowest(bits);
  endfunction

  // Pick from each class in parallel and select at the end, to keep the
  // selects off the path through the round-robin picks
  assign pick_new = round_robin(request_new, round_robin_mask);
  assign pick_held = round_robin(request_held, round_robin_mask);
  assign pick_any = round_robin(request, round_robin_mask);

  always_comb begin
    if (request_new != 8'd0) begin
      pick = pick_new;
    end else if (request_held != 8'd0) begin
      pick = pick_held;
    end else begin
      pick = pick_any;
    end
  end

  // Select the granted frame's length in the cycle after the decision. Every
  // port's frame length is registered with the grant and picked by ar_grant,
  // which keeps the length mux off the path through the round-robin pick.
  // The result equals the length of the pick, and is zero without a grant.
  logic [7:0][4:0] candidate_beats;

  always_comb begin
    granted_beats = 5'd0;
    for (int port = 0; port < 8; port++) begin
      granted_beats = granted_beats | (ar_grant[port] ? candidate_beats[port] : 5'd0);
    end
  end

  // Look first at the port after the one granted
  function automatic logic [7:0] above(input logic [7:0] bits);
    logic [7:0] result;
    logic       found;
    result = 8'd0;
    found = 1'b0;
    for (int index = 0; index < 8; index++) begin
      result[index] = found;
      found = found || bits[index];
    end
    return result;
  endfunction

  // Count the reads left of the granted frame; a decision may follow the next-to-last
  logic       granted;
  logic [4:0] beats_left_next;

  assign granted = (ar_grant != 8'd0);

  always_comb begin
    if (granted) begin
      beats_left_next = granted_beats - 5'd1;
    end else if (beats_left != 5'd0) begin
      beats_left_next = beats_left - 5'd1;
    end else begin
      beats_left_next = 5'd0;
    end
  end

  // Grant and pacing state. Decisions are at least two cycles apart, so the
  // state that only the next decision reads is updated from ar_grant a cycle
  // late, and the pacing flags are registered, which keeps both off the path
  // through the round-robin pick.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_grant <= 8'd0;
      granted_before <= 8'd0;
      candidate_beats <= '0;
      beats_left <= 5'd0;
      decide <= 1'b0;
      round_robin_mask <= 8'd0;
      frame_owner <= 8'd0;
      replay_new <= 8'd0;
      replay_held <= 8'd0;
    end else begin
      ar_grant <= pick;
      granted_before <= ar_grant;
      candidate_beats <= beats_wanted;
      beats_left <= beats_left_next;
      decide <= (beats_left_next[4:1] == 4'd0) && (request == 8'd0) && !(lk_init && !link_init);
      replay_new <= rewound & ~replay_keep;
      replay_held <= replay_keep;
      if (granted) begin
        round_robin_mask <= above(ar_grant);
        frame_owner <= ar_grant;
      end
    end
  end

  // Credit counter. The beats of a grant come off in the cycle after the
  // decision (granted_beats is zero in every other cycle), and the count
  // saturates only outside a decision, so that it matches a count that
  // takes the beats at once and saturates after both.
  logic        link_init_take;
  logic [13:0] credit_sum;

  assign link_init_take = link_init && lk_init;
  assign link_init_ignored = link_init && !lk_init;
  assign credit_sum = credit_count + {6'd0, credit_return} - {9'd0, granted_beats};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_init <= 1'b1;
      credit_count <= 14'd0;
    end else if (link_init_take) begin
      lk_init <= 1'b0;
      credit_count <= {2'd0, link_credit};
    end else if (credit_sum[13] && (request == 8'd0)) begin
      credit_count <= 14'h1FFF;
    end else begin
      credit_count <= credit_sum;
    end
  end

  assign credit = credit_count[13] ? 13'h1FFF : credit_count[12:0];

  // Delay the owner of each read to one cycle before its beat is on the frame buses
  logic [7:0]      read_owner;
  logic [3:0][7:0] owner_delay;

  assign read_owner = ar_grant | ((beats_left != 5'd0) ? frame_owner : 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_delay <= '0;
    end else begin
      owner_delay <= {owner_delay[2:0], read_owner};
    end
  end

  assign beat_owner = owner_delay[3];

endmodule
