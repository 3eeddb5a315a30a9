// Holding register ahead of the encoders

module rrb_hold (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Header of the frame closed two cycles ago
    input  logic         header_valid,
    input  logic         header_next,
    input  logic [95:0]  header_data,
    input  logic [7:0]   header_address,

    // Payload beat of the step one cycle ago
    input  logic         beat_valid,
    input  logic         beat_next,
    input  logic [255:0] beat_data,
    input  logic [7:0]   beat_address,

    // Oldest write, to the encoders
    output logic         out_valid,
    output logic [255:0] out_data,
    output logic [7:0]   out_address,
    output logic         out_header,

    // The holding register will be occupied next cycle
    output logic         full_next
);

    logic         held_valid;
    logic [255:0] held_data;
    logic [7:0]   held_address;
    logic         held_header;
    logic         gated_clk;
    logic [255:0] header_beat;
    logic         send_held;
    logic         send_header;
    logic         send_beat;
    logic         keep_header;

    assign header_beat = {160'd0, header_data};

    // Keep the younger of two writes; the packer never offers a third
    assign full_next = held_valid & (header_valid | beat_valid) | header_valid & beat_valid;

    // Select next cycle's oldest write now, so the wide selects leave flops
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
            send_held <= 1'b0;
            send_header <= 1'b0;
            send_beat <= 1'b0;
            keep_header <= 1'b0;
        end else begin
            held_valid <= full_next;
            send_held <= full_next;
            send_header <= ~full_next & header_next;
            send_beat <= ~full_next & ~header_next & beat_next;
            keep_header <= full_next & header_next;
        end
    end

    // Send the oldest: the held write, then the header, then the beat
    assign out_valid = held_valid | header_valid | beat_valid;
    assign out_data = {256{send_held}} & held_data | {256{send_header}} & header_beat | {256{send_beat}} & beat_data;
    assign out_address = {8{send_held}} & held_address | {8{send_header}} & header_address | {8{send_beat}} & beat_address;
    assign out_header = send_held & held_header | send_header;

    rrb_clock_gate u_gate (
        .clk(clk),
        .enable(full_next | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        if (keep_header) begin
            held_data <= header_beat;
            held_address <= header_address;
            held_header <= 1'b1;
        end else begin
            held_data <= beat_data;
            held_address <= beat_address;
            held_header <= 1'b0;
        end
    end

endmodule
