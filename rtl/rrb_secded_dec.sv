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

    logic [31:0]  check;
    logic [255:0] flip;
    logic [3:0]   lane_corrected;
    logic [3:0]   lane_uncorrectable;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic [7:0]  syndrome;
        logic [63:0] data_hit;
        logic [7:0]  check_hit;

        // Recompute the check bits
        rrb_secded_check u_check (
            .data(in_data[64*lane +: 64]),
            .check(check[8*lane +: 8])
        );

        assign syndrome = check[8*lane +: 8] ^ in_check[8*lane +: 8];

        // Locate a single error in the data or check bits
        for (genvar index = 0; index < 64; index++) begin : g_data
            localparam logic [7:0] COLUMN = data_column(index);
            assign data_hit[index] = syndrome == COLUMN;
        end

        for (genvar index = 0; index < 8; index++) begin : g_check
            assign check_hit[index] = syndrome == 8'(1 << index);
        end

        assign flip[64*lane +: 64] = data_hit;
        assign lane_corrected[lane] = |data_hit | |check_hit;
        assign lane_uncorrectable[lane] = |syndrome & ~lane_corrected[lane];
    end

    always_ff @(posedge clk) begin
        out_data <= in_data ^ flip;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_corrected <= 1'b0;
            out_uncorrectable <= 1'b0;
        end else begin
            out_corrected <= in_valid & |lane_corrected;
            out_uncorrectable <= in_valid & |lane_uncorrectable;
        end
    end

endmodule
