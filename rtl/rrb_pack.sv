// Beat packer and frame builder

module rrb_pack #(
    parameter int WBUF_DEPTH = 6
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Words from the die port register
    input  logic         word_valid,
    input  logic [31:0]  word_data,
    input  logic         word_first,
    input  logic         word_last,
    input  logic [7:0]   word_tag,
    input  logic         word_die,
    output logic         word_take,

    // Space behind the packer
    input  logic [7:0]   release_slot,
    input  logic [4:0]   release_seq,
    input  logic         write_done,
    input  logic         hold_full_next,
    input  logic         header_pending,

    // Payload beat, valid one cycle
    output logic         beat_valid,
    output logic         beat_next,
    output logic [255:0] beat_data,
    output logic [7:0]   beat_address,

    // Running CRC control
    output logic         crc_append,
    output logic         crc_restart,

    // Frame close and its header fields
    output logic         close,
    output logic [7:0]   close_base,
    output logic [11:0]  close_seq,
    output logic [4:0]   close_beats,
    output logic [3:0]   close_words,
    output logic         close_start,
    output logic         close_end,
    output logic [7:0]   close_tag,
    output logic         close_die,

    output logic         st_dp_error
);

    localparam int CREDIT_WIDTH = $clog2(WBUF_DEPTH + 1);
    localparam logic [CREDIT_WIDTH-1:0] DEPTH_ONE_LESS = CREDIT_WIDTH'(WBUF_DEPTH - 1);
    localparam logic [CREDIT_WIDTH-1:0] DEPTH_TWO_LESS = CREDIT_WIDTH'(WBUF_DEPTH - 2);

    logic        transfer_open;
    logic        frame_open;
    logic [2:0]  word_count;
    logic [3:0]  beats_done;
    logic [7:0]  frame_base;
    logic [7:0]  beat_slot;
    logic [7:0]  alloc_slot;
    logic [11:0] next_seq;
    logic        frame_start;
    logic [7:0]  transfer_tag;
    logic        transfer_die;

    logic        step_close;
    logic        step_discard;
    logic        step_word;
    logic        opens;
    logic        ends_beat;
    logic        full_frame;
    logic        writes_beat;
    logic        writes_header;
    logic        space_ok;
    logic        advance;
    logic [7:0]  slot_now;

    logic [CREDIT_WIDTH-1:0] credit_used;
    logic [CREDIT_WIDTH-1:0] credit_writes;
    logic [CREDIT_WIDTH-1:0] credit_hold;
    logic [CREDIT_WIDTH-1:0] credit_step;
    logic [CREDIT_WIDTH-1:0] credit_used_next;
    logic        room_one_next;
    logic        room_two_next;
    logic        alloc_moves;
    logic [7:0]  alloc_step;
    logic [7:0]  alloc_next;
    logic [11:0] next_seq_plus;
    logic [11:0] next_seq_next;
    logic        room_one;
    logic        room_two;
    logic        ring_room;
    logic        table_room;
    logic [7:0]  ring_used;
    logic [4:0]  table_used;

    // Classify the word at the head
    assign step_close = word_valid & word_first & transfer_open;
    assign step_discard = word_valid & ~word_first & ~transfer_open;
    assign step_word = word_valid & ~step_close & ~step_discard;
    assign opens = step_word & ~frame_open;
    assign ends_beat = word_count == 3'd7 || word_last;
    assign full_frame = word_count == 3'd7 && beats_done == 4'd15;

    // Count the ring writes this step creates
    assign writes_beat = step_close ? frame_open & word_count != 3'd0 : step_word & ends_beat;
    assign writes_header = step_close ? frame_open : step_word & (word_last | full_frame);

    // Take a step only when every write it makes has a place
    always_comb begin
        space_ok = 1'b1;
        if (writes_beat & writes_header) begin
            space_ok = room_two;
        end else if (writes_beat | writes_header) begin
            space_ok = room_one;
        end
        // Hold back a beat that would meet both a held write and a header in the holding stage
        if (writes_beat & hold_full_next & header_pending) begin
            space_ok = 1'b0;
        end
        if (opens & ~(ring_room & table_room)) begin
            space_ok = 1'b0;
        end
    end

    assign advance = step_discard | (step_close | step_word) & space_ok;
    assign word_take = advance & ~step_close;
    assign beat_next = advance & writes_beat;
    assign close = advance & writes_header;

    assign crc_append = advance & step_word;
    assign crc_restart = opens;

    // Slot of the beat being filled
    always_comb begin
        if (word_count != 3'd0) begin
            slot_now = beat_slot;
        end else if (frame_open) begin
            slot_now = alloc_slot;
        end else begin
            slot_now = alloc_slot + 8'd1;
        end
    end

    // Header fields at the close
    assign close_base = frame_open ? frame_base : alloc_slot;
    assign close_seq = next_seq;
    assign close_start = frame_open ? frame_start : word_first;
    assign close_end = step_word & word_last;
    assign close_tag = step_word & word_first ? word_tag : transfer_tag;
    assign close_die = step_word & word_first ? word_die : transfer_die;

    always_comb begin
        if (step_close) begin
            close_beats = {1'b0, beats_done} + {4'd0, word_count != 3'd0};
            close_words = word_count == 3'd0 ? 4'd8 : {1'b0, word_count};
        end else begin
            close_beats = {1'b0, beats_done} + 5'd1;
            close_words = {1'b0, word_count} + 4'd1;
        end
    end

    // Select the counters after the late step decision with AND-OR, to keep their adders ahead of it
    assign alloc_step = opens ? alloc_slot + 8'd2 : alloc_slot + 8'd1;
    assign alloc_moves = crc_append & (opens | word_count == 3'd0);
    assign alloc_next = {8{alloc_moves}} & alloc_step | {8{~alloc_moves}} & alloc_slot;
    assign next_seq_plus = next_seq + 12'd1;
    assign next_seq_next = {12{close}} & next_seq_plus | {12{~close}} & next_seq;

    // Frame state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            transfer_open <= 1'b0;
            frame_open <= 1'b0;
            word_count <= 3'd0;
            beats_done <= 4'd0;
            alloc_slot <= 8'd0;
            next_seq <= 12'd0;
            st_dp_error <= 1'b0;
        end else begin
            st_dp_error <= advance & (step_close | step_discard);
            if (advance & step_close) begin
                transfer_open <= 1'b0;
                frame_open <= 1'b0;
                word_count <= 3'd0;
                beats_done <= 4'd0;
            end
            if (advance & step_word) begin
                if (word_first) begin
                    transfer_open <= 1'b1;
                end
                if (word_last) begin
                    transfer_open <= 1'b0;
                end
                frame_open <= ~writes_header;
                word_count <= ends_beat ? 3'd0 : word_count + 3'd1;
                if (writes_header) begin
                    beats_done <= 4'd0;
                end else if (ends_beat) begin
                    beats_done <= beats_done + 4'd1;
                end
            end
            alloc_slot <= alloc_next;
            next_seq <= next_seq_next;
        end
    end

    always_ff @(posedge clk) begin
        if (crc_append & opens) begin
            frame_base <= alloc_slot;
            frame_start <= word_first;
        end
        if (crc_append & word_first) begin
            transfer_tag <= word_tag;
            transfer_die <= word_die;
        end
        if (crc_append & word_count == 3'd0) begin
            beat_slot <= slot_now;
        end
    end

    // Beat register, filled one word at a time
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= beat_next;
        end
    end

    always_ff @(posedge clk) begin
        if (beat_next) begin
            beat_address <= slot_now;
        end
    end

    // Clear the rest of the beat with its first word
    for (genvar index = 0; index < 8; index++) begin : g_word
        logic        load;
        logic [31:0] value;
        logic [31:0] stored;
        logic        gated_clk;

        assign load = crc_append & (word_count == 3'(index) || word_count == 3'd0) || ~rst_n;
        if (index == 0) begin : g_first
            assign value = word_data;
        end else begin : g_rest
            assign value = word_count == 3'd0 ? 32'd0 : word_data;
        end

        rrb_clock_gate u_gate (
            .clk(clk),
            .enable(load),
            .test_enable(scan_en),
            .gated_clk(gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            stored <= value;
        end

        assign beat_data[32*index +: 32] = stored;
    end

    // Track writes not yet in the ring, both outcomes of the step computed ahead
    assign credit_writes = CREDIT_WIDTH'(writes_beat) + CREDIT_WIDTH'(writes_header);
    assign credit_hold = credit_used - CREDIT_WIDTH'(write_done);
    assign credit_step = credit_hold + credit_writes;
    assign credit_used_next = {CREDIT_WIDTH{advance}} & credit_step | {CREDIT_WIDTH{~advance}} & credit_hold;
    assign room_one_next = advance & (credit_step <= DEPTH_ONE_LESS) | ~advance & (credit_hold <= DEPTH_ONE_LESS);
    assign room_two_next = advance & (credit_step <= DEPTH_TWO_LESS) | ~advance & (credit_hold <= DEPTH_TWO_LESS);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_used <= '0;
            room_one <= 1'b0;
            room_two <= 1'b0;
        end else begin
            credit_used <= credit_used_next;
            room_one <= room_one_next;
            room_two <= room_two_next;
        end
    end

    // Room for a new frame. A frame takes up to 17 slots and one descriptor, and the step taken
    // while these flags are registered can take two more slots and close one more frame.
    assign ring_used = alloc_slot - release_slot;
    assign table_used = next_seq[4:0] - release_seq;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ring_room <= 1'b0;
            table_room <= 1'b0;
        end else begin
            ring_room <= ring_used <= 8'd237;
            table_room <= table_used <= 5'd14;
        end
    end

endmodule
