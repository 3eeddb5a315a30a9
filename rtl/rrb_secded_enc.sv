// Beat encoder and error injection

module rrb_secded_enc (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         in_valid,
    input  logic [255:0] in_data,
    input  logic [7:0]   in_address,
    input  logic         in_header,
    input  logic [4:0]   inject,
    output logic         out_valid,
    output logic [255:0] out_data,
    output logic [31:0]  out_check,
    output logic [7:0]   out_address,
    output logic         out_header
);

    logic [31:0]  check;
    logic         inject_beat;
    logic [255:0] flip;
    logic         gated_clk;

    // Encode each lane
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        rrb_secded_check u_check (
            .data(in_data[64*lane +: 64]),
            .check(check[8*lane +: 8])
        );
    end

    // Invert data bits 0 and 1 of the selected lane after encoding
    assign inject_beat = inject[4] == in_header;

    for (genvar lane = 0; lane < 4; lane++) begin : g_flip
        logic selected;
        assign selected = inject_beat && inject[3:2] == 2'(lane);
        assign flip[64*lane +: 64] = {62'd0, selected & inject[1], selected & inject[0]};
    end

    // Load the stage only with a beat
    rrb_clock_gate u_gate (
        .clk(clk),
        .enable(in_valid | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        out_data <= in_data ^ flip;
        out_check <= check;
        out_address <= in_address;
        out_header <= in_header;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

endmodule
