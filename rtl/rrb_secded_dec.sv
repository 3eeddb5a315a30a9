// Beat check and correction

module rrb_secded_dec
    import rrb_secded_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         in_valid,
    input  logic [255:0] in_data,
    input  logic [31:0]  in_check,
    output logic [255:0] out_data,
    output logic         out_corrected,
    output logic         out_uncorrectable
);

    localparam logic [255:0] SINGLE = single_syndromes();

    logic [31:0]  check;
    logic [255:0] flip;
    logic [31:0]  syndrome;
    logic [31:0]  syndrome_q;
    logic         valid_q;
    logic [3:0]   lane_corrected;
    logic [3:0]   lane_uncorrectable;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic [63:0] data_hit;

        // Recompute the check bits
        rrb_secded_check u_check (
            .data(in_data[64*lane +: 64]),
            .check(check[8*lane +: 8])
        );

        assign syndrome[8*lane +: 8] = check[8*lane +: 8] ^ in_check[8*lane +: 8];

        // Locate a single error in the data bits
        for (genvar index = 0; index < 64; index++) begin : g_data
            localparam logic [7:0] COLUMN = data_column(index);
            assign data_hit[index] = syndrome[8*lane +: 8] == COLUMN;
        end

        assign flip[64*lane +: 64] = data_hit;

        // Classify the registered syndrome by table: zero, single, or uncorrectable
        assign lane_corrected[lane] = SINGLE[syndrome_q[8*lane +: 8]];
        assign lane_uncorrectable[lane] = syndrome_q[8*lane +: 8] != 8'd0 && !SINGLE[syndrome_q[8*lane +: 8]];
    end

    always_ff @(posedge clk) begin
        out_data <= in_data ^ flip;
        syndrome_q <= syndrome;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= in_valid;
        end
    end

    // Report with the corrected beat
    assign out_corrected = valid_q & |lane_corrected;
    assign out_uncorrectable = valid_q & |lane_uncorrectable;

endmodule
