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
  input  logic [7:0]     credit_return,
  input  logic           link_init,
  input  logic [11:0]    link_credit,
  output logic [7:0]     ar_grant,
  output logic [7:0]     beat_owner,
  output logic           lk_init,
  output logic [12:0]    credit,
  output logic           link_init_ignored
);

  logic [7:0] granted_before;
  logic [4:0] beats_left;
  logic [7:0] round_robin_mask;
  logic [7:0] replay_first;
  logic [7:0] frame_owner;

  // Pace decisions so that the next frame's reads follow the current frame's
  logic decide;
  logic link_idle;

  assign decide = (beats_left[4:1] == 4'd0) && !lk_init;
  assign link_idle = (beats_left == 5'd0);

  // A port granted two cycles ago is not yet counted in its ar_* outputs
  logic [7:0][4:0] beats_wanted;
  logic [7:0]      frames_ready;
  logic [7:0]      credit_ready;
  logic [7:0]      eligible;
  logic            credit_high;

  assign credit_high = (credit[12:5] != 8'd0);

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      if (granted_before[port]) begin
        beats_wanted[port] = ar_beats_next[port];
        frames_ready[port] = (ar_frames[port] >= 5'd2);
      end else begin
        beats_wanted[port] = ar_beats[port];
        frames_ready[port] = (ar_frames[port] != 5'd0);
      end
      credit_ready[port] = credit_high || (credit[4:0] >= beats_wanted[port]);
      eligible[port] = frames_ready[port] && credit_ready[port] && !exclude[port];
    end
  end

  // On an idle link a pending rewind holds every port, so that it goes first
  logic [7:0] request;
  logic [7:0] request_first;
  logic [7:0] pick_first;
  logic [7:0] pick_any;
  logic [7:0] pick;

  assign request = (decide && !(exclude_any && link_idle)) ? eligible : 8'd0;
  assign request_first = request & replay_first;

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
    logic [7:0] above;
    above = bits & mask;
    if (above != 8'd0) begin
      return lowest(above);
    end
    return lowest(bits);
  endfunction

  assign pick_first = round_robin(request_first, round_robin_mask);
  assign pick_any = round_robin(request, round_robin_mask);
  assign pick = (request_first != 8'd0) ? pick_first : pick_any;

  // Select the granted frame's length and the credit left after it
  logic [4:0]      pick_beats;
  logic [13:0]     credit_sum;
  logic [7:0][13:0] credit_after;
  logic [13:0]     credit_granted;
  logic [13:0]     credit_result;
  logic [7:0]      mask_next;

  assign credit_sum = {1'b0, credit} + {6'd0, credit_return};

  always_comb begin
    pick_beats = 5'd0;
    credit_granted = 14'd0;
    for (int port = 0; port < 8; port++) begin
      credit_after[port] = credit_sum - {9'd0, beats_wanted[port]};
      pick_beats = pick_beats | (pick[port] ? beats_wanted[port] : 5'd0);
      credit_granted = credit_granted | (pick[port] ? credit_after[port] : 14'd0);
    end
  end

  assign credit_result = (pick != 8'd0) ? credit_granted : credit_sum;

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

  assign mask_next = above(pick);

  // Grant and pacing state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_grant <= 8'd0;
      granted_before <= 8'd0;
      beats_left <= 5'd0;
      round_robin_mask <= 8'd0;
      frame_owner <= 8'd0;
      replay_first <= 8'd0;
    end else begin
      ar_grant <= pick;
      granted_before <= ar_grant;
      replay_first <= (replay_first & ~pick) | rewound;
      if (pick != 8'd0) begin
        beats_left <= pick_beats;
        round_robin_mask <= mask_next;
        frame_owner <= pick;
      end else if (beats_left != 5'd0) begin
        beats_left <= beats_left - 5'd1;
      end
    end
  end

  // Credit counter and link init
  logic link_init_take;

  assign link_init_take = link_init && lk_init;
  assign link_init_ignored = link_init && !lk_init;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_init <= 1'b1;
      credit <= 13'd0;
    end else if (link_init_take) begin
      lk_init <= 1'b0;
      credit <= {1'b0, link_credit};
    end else if (credit_result[13]) begin
      credit <= 13'h1FFF;
    end else begin
      credit <= credit_result[12:0];
    end
  end

  // Delay the owner of each read beat to its cycle on the frame buses
  logic [7:0]      read_owner;
  logic [3:0][7:0] owner_delay;

  assign read_owner = (beats_left != 5'd0) ? frame_owner : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_delay <= '0;
    end else begin
      owner_delay <= {owner_delay[2:0], read_owner};
    end
  end

  assign beat_owner = owner_delay[3];

endmodule
