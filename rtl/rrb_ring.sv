// Replay ring control

module rrb_ring (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [2:0]   cf_port_id,

    // Arbiter
    input  logic         ar_grant,
    output logic [4:0]   ar_frames,
    output logic [4:0]   ar_beats,
    output logic [4:0]   ar_beats_next,
    output logic         ar_unacked,

    // Replay control
    input  logic         rp_valid,
    input  logic         rp_nak,
    input  logic         rp_oldest,
    input  logic [11:0]  rp_seq,

    // Descriptor of a finished frame
    input  logic         desc_write,
    input  logic [3:0]   desc_index,
    input  logic [7:0]   desc_base,
    input  logic [4:0]   desc_beats,
    input  logic [7:0]   desc_tag,
    input  logic         desc_die,
    input  logic         desc_start,
    input  logic         desc_end,
    input  logic [3:0]   desc_words,
    input  logic [7:0]   desc_check,

    // Write buffer head
    input  logic         head_valid,
    input  logic [7:0]   head_address,
    input  logic         head_header,
    input  logic         wbuf_waiting,
    output logic         pop,

    // SRAM port
    output logic         sram_chip_enable,
    output logic         sram_write_enable,
    output logic [7:0]   sram_address,
    input  logic [287:0] sram_read_data,

    // Read beat to the decoder
    output logic         read_valid,
    output logic [255:0] read_data,
    output logic [31:0]  read_check,

    // Beat control to the frame bus register
    output logic         out_valid,
    output logic         out_first,
    output logic         out_last,
    output logic [31:0]  out_word1,
    output logic [31:0]  out_word2,

    // Space for the packer
    output logic [7:0]   release_slot,
    output logic [4:0]   release_seq,

    output logic         st_frame,
    output logic         st_rewind,
    output logic         st_ack_error
);

    logic        grant_q;
    logic [4:0]  read_left;
    logic [7:0]  read_slot;
    logic [11:0] grant_seq;
    logic [11:0] ack_seq;
    logic [4:0]  done_seq;
    logic        blocked;
    logic        blocked_now;
    logic        awaiting_regrant;
    logic        rewind_pending;
    logic [11:0] rewind_seq;

    logic        request_valid;
    logic        request_nak;
    logic        request_oldest;
    logic [11:0] request_seq;

    logic        read_now;
    logic        read_more;
    logic        read_last;

    logic        unacked;
    logic        above_oldest;
    logic        below_newest;
    logic        no_wrap;
    logic        low_match;
    logic [6:0]  ack_high_plus;
    logic        high_match;
    logic        in_window;
    logic        is_ack;
    logic        is_nak;
    logic        is_oldest;
    logic        ack_accept;
    logic        nak_accept;
    logic        oldest_accept;
    logic        rewind_request;
    logic        rewind_effect;
    logic [11:0] target_seq;
    logic [11:0] grant_seq_plus;
    logic [4:0]  granted_low;
    logic [4:0]  done_next;
    logic        unacked_next;
    logic        unacked_after_ack;
    logic        unacked_after_nak;
    logic        unacked_kept;
    logic [4:0]  frames_next;
    logic [4:0]  beats_next;
    logic [4:0]  beats_after_next;
    logic [4:0]  available_keep;
    logic [4:0]  available_rewind;
    logic        withhold;
    logic        rewind_pending_next;
    logic [3:0]  grant_index;

    logic [7:0]  target_base;
    logic [4:0]  target_beats;
    logic [4:0]  target_next_beats;
    logic [4:0]  grant_beats;
    logic [4:0]  grant_next_beats;
    logic [4:0]  header_beats;
    logic [7:0]  header_tag;
    logic        header_die;
    logic        header_start;
    logic        header_end;
    logic [3:0]  header_words;
    logic [7:0]  header_check;

    logic        release_update;
    logic [7:0]  release_from;
    logic [7:0]  release_length;

    logic        valid_read;
    logic        first_read;
    logic        last_read;
    logic [11:0] seq_read;
    logic        first_decode;
    logic        last_decode;
    logic        capture_clk;
    logic        header_clk;

    // Register the grant and the replay request
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            grant_q <= 1'b0;
            request_valid <= 1'b0;
        end else begin
            grant_q <= ar_grant;
            request_valid <= rp_valid;
        end
    end

    always_ff @(posedge clk) begin
        request_nak <= rp_nak;
        request_oldest <= rp_oldest;
        request_seq <= rp_seq;
    end

    assign st_frame = grant_q;

    // Read a granted frame on consecutive cycles
    assign read_now = grant_q | read_left != 5'd0;
    assign read_more = grant_q | read_left > 5'd1;
    assign read_last = ~grant_q & read_left == 5'd1;

    // Share the single port, reads first
    assign pop = ~read_now & head_valid;
    assign sram_chip_enable = read_now | head_valid;
    assign sram_write_enable = pop;
    assign sram_address = read_now ? read_slot : head_address;

    // Check an ACK or NAK against the window of granted, unacknowledged frames. The window
    // holds at most 16 frames, so the low five bits are compared as a cyclic interval and
    // the high bits must carry exactly when the low bits wrap.
    // In the cycle of a grant the frame just granted is already in the window.
    assign granted_low = grant_seq[4:0] + 5'(grant_q);
    assign unacked = granted_low != ack_seq[4:0];
    assign above_oldest = request_seq[4:0] >= ack_seq[4:0];
    assign below_newest = request_seq[4:0] < granted_low;
    assign no_wrap = ack_seq[4:0] <= granted_low;
    assign low_match = no_wrap ? above_oldest & below_newest : above_oldest | below_newest;
    assign ack_high_plus = ack_seq[11:5] + 7'd1;
    assign high_match = above_oldest ? request_seq[11:5] == ack_seq[11:5] : request_seq[11:5] == ack_high_plus;
    assign in_window = low_match & high_match;

    assign is_ack = request_valid & ~request_nak;
    assign is_nak = request_valid & request_nak & ~request_oldest;
    assign is_oldest = request_valid & request_nak & request_oldest;
    // The regrant of a rewound frame ends the ignore period in its own cycle
    assign blocked_now = blocked & ~(grant_q & ~rewind_pending);
    assign ack_accept = is_ack & ~blocked_now & in_window;
    assign nak_accept = is_nak & ~blocked_now & in_window;
    assign oldest_accept = is_oldest & ~blocked_now & unacked;
    assign rewind_request = nak_accept | oldest_accept;

    // Rewind once every granted frame has been read
    assign rewind_effect = (rewind_request | rewind_pending) & ~read_more;
    assign rewind_pending_next = (rewind_request | rewind_pending) & read_more;

    always_comb begin
        if (rewind_pending) begin
            target_seq = rewind_seq;
        end else if (request_nak & request_oldest) begin
            target_seq = ack_seq;
        end else begin
            target_seq = request_seq;
        end
    end

    // Descriptor lookups for the next grants, the rewind and the header
    assign grant_seq_plus = grant_seq + 12'd1;
    assign grant_index = grant_q ? grant_seq_plus[3:0] : grant_seq[3:0];

    rrb_desc u_desc (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .write_valid(desc_write),
        .write_index(desc_index),
        .write_base(desc_base),
        .write_beats(desc_beats),
        .write_tag(desc_tag),
        .write_die(desc_die),
        .write_start(desc_start),
        .write_end(desc_end),
        .write_words(desc_words),
        .write_check(desc_check),
        .target_index(target_seq[3:0]),
        .target_base(target_base),
        .target_beats(target_beats),
        .target_next_beats(target_next_beats),
        .grant_index(grant_index),
        .grant_beats(grant_beats),
        .grant_next_beats(grant_next_beats),
        .header_index(seq_read[3:0]),
        .header_beats(header_beats),
        .header_tag(header_tag),
        .header_die(header_die),
        .header_start(header_start),
        .header_end(header_end),
        .header_words(header_words),
        .header_check(header_check)
    );

    // Frame counts, each case computed ahead of the decision.
    // A frame counts from the cycle after its header write, one cycle late but never early.
    assign done_next = done_seq + 5'(pop & head_header);
    assign available_keep = done_seq - granted_low;
    assign available_rewind = done_seq - target_seq[4:0];

    // Withhold frames while the write buffer backs up, except from a rewind's
    // effect until its regrant, so that the replay is never held behind writes
    assign awaiting_regrant = blocked & ~rewind_pending & ~grant_q;
    assign withhold = rewind_pending_next | wbuf_waiting & ~rewind_effect & ~awaiting_regrant;

    assign unacked_after_ack = granted_low != request_seq[4:0] + 5'd1;
    assign unacked_after_nak = granted_low != request_seq[4:0];
    assign unacked_kept = granted_low != ack_seq[4:0];

    // Select with AND-OR so that synthesis keeps every candidate ahead of the late decision
    assign unacked_next = ~rewind_effect & (ack_accept & unacked_after_ack | nak_accept & unacked_after_nak | ~ack_accept & ~nak_accept & unacked_kept);
    assign frames_next = {5{~withhold & rewind_effect}} & available_rewind | {5{~withhold & ~rewind_effect}} & available_keep;
    assign beats_next = {5{rewind_effect}} & target_beats | {5{~rewind_effect}} & grant_beats;
    assign beats_after_next = {5{rewind_effect}} & target_next_beats | {5{~rewind_effect}} & grant_next_beats;

    // Pointers and arbiter outputs
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_left <= 5'd0;
            read_slot <= 8'd0;
            grant_seq <= 12'd0;
            ack_seq <= 12'd0;
            done_seq <= 5'd0;
            blocked <= 1'b0;
            rewind_pending <= 1'b0;
            ar_frames <= 5'd0;
            ar_beats <= 5'd0;
            ar_beats_next <= 5'd0;
            ar_unacked <= 1'b0;
            st_rewind <= 1'b0;
            st_ack_error <= 1'b0;
        end else begin
            if (grant_q) begin
                read_left <= ar_beats - 5'd1;
            end else if (read_left != 5'd0) begin
                read_left <= read_left - 5'd1;
            end

            if (rewind_effect) begin
                read_slot <= target_base;
                grant_seq <= target_seq;
            end else begin
                if (read_now) begin
                    read_slot <= read_slot + 8'd1;
                end
                if (grant_q) begin
                    grant_seq <= grant_seq_plus;
                end
            end

            if (ack_accept) begin
                ack_seq <= request_seq + 12'd1;
            end else if (nak_accept) begin
                ack_seq <= request_seq;
            end

            done_seq <= done_next;
            rewind_pending <= rewind_pending_next;
            blocked <= rewind_request | blocked_now;

            ar_frames <= frames_next;
            ar_beats <= beats_next;
            ar_beats_next <= beats_after_next;
            ar_unacked <= unacked_next;

            st_rewind <= rewind_effect;
            st_ack_error <= (is_ack | is_nak) & ~ack_accept & ~nak_accept;
        end
    end

    always_ff @(posedge clk) begin
        if (rewind_request) begin
            rewind_seq <= target_seq;
        end
    end

    // Release ring slots a cycle after the acknowledge
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            release_update <= 1'b0;
            release_slot <= 8'd0;
        end else begin
            release_update <= ack_accept | nak_accept;
            if (release_update) begin
                release_slot <= release_from + release_length;
            end
        end
    end

    always_ff @(posedge clk) begin
        release_from <= target_base;
        release_length <= ack_accept ? {3'd0, target_beats} : 8'd0;
    end

    assign release_seq = ack_seq[4:0];

    // Follow each read through capture and correction
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_read <= 1'b0;
            read_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            valid_read <= read_now;
            read_valid <= valid_read;
            out_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        first_read <= grant_q;
        last_read <= read_last;
        seq_read <= grant_seq;
        first_decode <= first_read;
        last_decode <= last_read;
        out_first <= first_decode;
        out_last <= last_decode;
    end

    // Capture the SRAM output
    rrb_clock_gate u_capture_gate (
        .clk(clk),
        .enable(valid_read | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        {read_check, read_data} <= sram_read_data;
    end

    // Rebuild header words 1 and 2 from the descriptor as the header leaves the SRAM.
    // The words are used two cycles later and hold until the next header, at least two reads on.
    rrb_clock_gate u_header_gate (
        .clk(clk),
        .enable(valid_read & first_read | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(header_clk)
    );

    always_ff @(posedge header_clk) begin
        out_word1 <= {1'b0, header_end, header_start, header_beats, seq_read, header_die, cf_port_id, header_tag};
        out_word2 <= {16'd0, header_check, 4'd0, header_words};
    end

endmodule
