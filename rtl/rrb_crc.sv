// Frame CRC and header

module rrb_crc (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [2:0]  cf_port_id,

    // Payload words
    input  logic        append,
    input  logic        restart,
    input  logic [31:0] word_data,

    // Frame close
    input  logic        close,
    input  logic [7:0]  close_base,
    input  logic [11:0] close_seq,
    input  logic [4:0]  close_beats,
    input  logic [3:0]  close_words,
    input  logic        close_start,
    input  logic        close_end,
    input  logic [7:0]  close_tag,
    input  logic        close_die,

    // Finish stage busy, header next cycle
    output logic        finish_valid,

    // Header beat words 0 to 2
    output logic        header_valid,
    output logic [95:0] header_data,
    output logic [7:0]  header_address
);

    // Step the reflected CRC-32 over one word, least significant bit first
    function automatic logic [31:0] crc32_word(input logic [31:0] state, input logic [31:0] word);
        logic [31:0] value;
        value = state;
        for (int index = 0; index < 32; index++) begin
            if (value[0] ^ word[index]) begin
                value = (value >> 1) ^ 32'hEDB88320;
            end else begin
                value = value >> 1;
            end
        end
        return value;
    endfunction

    // CRC-8, polynomial 0x07, over the four bytes of a word, low byte first
    function automatic logic [7:0] crc8_word(input logic [31:0] word);
        logic [7:0] value;
        value = 8'h00;
        for (int byte_index = 0; byte_index < 4; byte_index++) begin
            value = value ^ word[8*byte_index +: 8];
            for (int index = 0; index < 8; index++) begin
                if (value[7]) begin
                    value = (value << 1) ^ 8'h07;
                end else begin
                    value = value << 1;
                end
            end
        end
        return value;
    endfunction

    // Header word 2 from the words count and the header check
    function automatic logic [31:0] header_word2(input logic [31:0] word1, input logic [3:0] words);
        return {16'd0, crc8_word(word1), 4'd0, words};
    endfunction

    // Fold header words 1 and 2 into the running value and complement
    function automatic logic [31:0] crc32_finish(input logic [67:0] inputs);
        logic [31:0] word1;
        logic [31:0] word2;
        word1 = inputs[63:32];
        word2 = header_word2(word1, inputs[67:64]);
        return crc32_word(crc32_word(inputs[31:0], word1), word2) ^ 32'hFFFFFFFF;
    endfunction

    // Return the {word, state} bits that feed one bit of the running step
    function automatic logic [63:0] step_row(input logic [4:0] row);
        logic [63:0] terms;
        for (int column = 0; column < 64; column++) begin
            logic [63:0] unit;
            logic [31:0] result;
            unit = 64'd1 << column;
            result = crc32_word(unit[31:0], unit[63:32]);
            terms[column] = result[row];
        end
        return terms;
    endfunction

    // Return the {words, word 1, state} bits that feed one bit of the finish
    function automatic logic [67:0] finish_row(input logic [4:0] row);
        logic [67:0] terms;
        logic [31:0] offset;
        offset = crc32_finish(68'd0);
        for (int column = 0; column < 68; column++) begin
            logic [31:0] result;
            result = crc32_finish(68'd1 << column) ^ offset;
            terms[column] = result[row];
        end
        return terms;
    endfunction

    // Return the word 1 bits that feed one bit of the header check
    function automatic logic [31:0] check_row(input logic [2:0] row);
        logic [31:0] terms;
        for (int column = 0; column < 32; column++) begin
            logic [7:0] result;
            result = crc8_word(32'd1 << column);
            terms[column] = result[row];
        end
        return terms;
    endfunction

    localparam logic [31:0] RESTART = crc32_word(32'hFFFFFFFF, 32'd0);
    localparam logic [31:0] FINISH_OFFSET = crc32_finish(68'd0);

    logic [31:0] running;
    logic [31:0] word_part;
    logic [31:0] state_part;
    logic [31:0] stepped;
    logic [31:0] final_state;
    logic [31:0] final_word1;
    logic [3:0]  final_words;
    logic [7:0]  final_base;
    logic [31:0] frame_crc;
    logic [7:0]  header_check;
    logic        running_clk;
    logic        final_clk;
    logic        header_clk;

    // Running CRC, restarted by the first word of each frame
    for (genvar row = 0; row < 32; row++) begin : g_step
        localparam logic [63:0] TERMS = step_row(5'(row));
        assign word_part[row] = ^(word_data & TERMS[63:32]);
        assign state_part[row] = ^(running & TERMS[31:0]);
    end

    // Select the restart value last, since the restart decision arrives late
    assign stepped = word_part ^ (restart ? RESTART : state_part);

    rrb_clock_gate u_running_gate (
        .clk(clk),
        .enable(append | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(running_clk)
    );

    always_ff @(posedge running_clk) begin
        running <= stepped;
    end

    // Capture the frame at its close
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            finish_valid <= 1'b0;
        end else begin
            finish_valid <= close;
        end
    end

    rrb_clock_gate u_final_gate (
        .clk(clk),
        .enable(close | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(final_clk)
    );

    always_ff @(posedge final_clk) begin
        final_state <= append ? stepped : running;
        final_word1 <= {1'b0, close_end, close_start, close_beats, close_seq, close_die, cf_port_id, close_tag};
        final_words <= close_words;
        final_base <= close_base;
    end

    // Finish stage
    for (genvar row = 0; row < 32; row++) begin : g_finish
        localparam logic [67:0] TERMS = finish_row(5'(row));
        assign frame_crc[row] = ^({final_words, final_word1, final_state} & TERMS) ^ FINISH_OFFSET[row];
    end

    for (genvar row = 0; row < 8; row++) begin : g_check
        localparam logic [31:0] TERMS = check_row(3'(row));
        assign header_check[row] = ^(final_word1 & TERMS);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            header_valid <= 1'b0;
        end else begin
            header_valid <= finish_valid;
        end
    end

    rrb_clock_gate u_header_gate (
        .clk(clk),
        .enable(finish_valid | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(header_clk)
    );

    always_ff @(posedge header_clk) begin
        header_data <= {16'd0, header_check, 4'd0, final_words, final_word1, frame_crc};
        header_address <= final_base;
    end

endmodule
