// Holding register ahead of the encoders

module rrb_hold (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Header of the frame closed two cycles ago
    input  logic         header_valid,
    input  logic [95:0]  header_data,
    input  logic [7:0]   header_address,

    // Payload beat of the step one cycle ago
    input  logic         beat_valid,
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

    assign header_beat = {160'd0, header_data};

    // Send the oldest: the held write, then the header, then the beat
    always_comb begin
        if (held_valid) begin
            out_data = held_data;
            out_address = held_address;
            out_header = held_header;
        end else if (header_valid) begin
            out_data = header_beat;
            out_address = header_address;
            out_header = 1'b1;
        end else begin
            out_data = beat_data;
            out_address = beat_address;
            out_header = 1'b0;
        end
    end

    assign out_valid = held_valid | header_valid | beat_valid;

    // Keep the younger of two writes; the packer never offers a third
    assign full_next = held_valid & (header_valid | beat_valid) | header_valid & beat_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
        end else begin
            held_valid <= full_next;
        end
    end

    rrb_clock_gate u_gate (
        .clk(clk),
        .enable(full_next | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        if (held_valid & header_valid) begin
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
