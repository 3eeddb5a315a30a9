// Frame bus register

module rrb_port_out (
    input  logic         clk,
    input  logic         rst_n,

    // Beat control and rebuilt header words
    input  logic         in_valid,
    input  logic         in_first,
    input  logic         in_last,
    input  logic [31:0]  in_word1,
    input  logic [31:0]  in_word2,

    // Corrected beat
    input  logic [255:0] in_data,
    input  logic         in_corrected,
    input  logic         in_uncorrectable,

    output logic         fb_valid,
    output logic         fb_first,
    output logic         fb_last,
    output logic         fb_poison,
    output logic [255:0] fb_data,

    output logic         st_ecc_corrected,
    output logic         st_ecc_uncorrected
);

    logic         header;
    logic         payload;
    logic         poisoned;
    logic [255:0] beat;

    assign header = in_valid & in_first;
    assign payload = in_valid & ~in_first;

    // Keep the stored CRC word and rebuild the identity words
    assign beat[31:0] = {32{in_valid}} & in_data[31:0];
    assign beat[95:32] = header ? {in_word2, in_word1} : {64{payload}} & in_data[95:32];
    assign beat[255:96] = {160{payload}} & in_data[255:96];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fb_valid <= 1'b0;
            fb_first <= 1'b0;
            fb_last <= 1'b0;
            fb_poison <= 1'b0;
            fb_data <= 256'd0;
            poisoned <= 1'b0;
            st_ecc_corrected <= 1'b0;
            st_ecc_uncorrected <= 1'b0;
        end else begin
            fb_valid <= in_valid;
            fb_first <= header;
            fb_last <= in_valid & in_last;
            fb_poison <= in_valid & in_last & (poisoned | in_uncorrectable);
            fb_data <= beat;
            if (header) begin
                poisoned <= in_uncorrectable;
            end else if (payload) begin
                poisoned <= poisoned | in_uncorrectable;
            end
            st_ecc_corrected <= in_corrected;
            st_ecc_uncorrected <= in_uncorrectable;
        end
    end

endmodule
