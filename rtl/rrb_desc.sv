// Frame descriptor table

module rrb_desc (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Write at the frame's finish, entry = sequence modulo 16, payload beats
    input  logic        write_valid,
    input  logic [3:0]  write_index,
    input  logic [7:0]  write_base,
    input  logic [4:0]  write_beats,
    input  logic [7:0]  write_tag,
    input  logic        write_die,
    input  logic        write_start,
    input  logic        write_end,
    input  logic [3:0]  write_words,
    input  logic [7:0]  write_check,

    // Rewind and release lookups, beats counted with the header
    input  logic [3:0]  target_index,
    output logic [7:0]  target_base,
    output logic [4:0]  target_beats,
    output logic [4:0]  target_next_beats,

    // Next frames to grant
    input  logic [3:0]  grant_index,
    output logic [4:0]  grant_beats,
    output logic [4:0]  grant_next_beats,

    // Header rebuild, payload beats
    input  logic [3:0]  header_index,
    output logic [4:0]  header_beats,
    output logic [7:0]  header_tag,
    output logic        header_die,
    output logic        header_start,
    output logic        header_end,
    output logic [3:0]  header_words,
    output logic [7:0]  header_check
);

    localparam int WIDTH = 36;

    logic [WIDTH-1:0] write_entry;
    logic [WIDTH-1:0] entry [16];
    logic [WIDTH-9:0] header_entry;
    logic [4:0]       header_frame_beats;
    logic [3:0]       target_next_index;
    logic [3:0]       grant_next_index;
    logic [4:0]       frame_beats;

    // Store the frame length with its header, as the arbiter counts it
    assign frame_beats = write_beats + 5'd1;

    // Clear the table through the shared write bus during reset
    assign write_entry = {WIDTH{rst_n}} & {write_check, write_words, write_end, write_start, write_die, write_tag, frame_beats, write_base};

    for (genvar index = 0; index < 16; index++) begin : g_entry
        logic             gated_clk;
        logic [WIDTH-1:0] stored;

        rrb_clock_gate u_gate (
            .clk(clk),
            .enable(write_valid & write_index == 4'(index) | ~rst_n),
            .test_enable(scan_en),
            .gated_clk(gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            stored <= write_entry;
        end

        assign entry[index] = stored;
    end

    // Lookups
    assign target_next_index = target_index + 4'd1;
    assign grant_next_index = grant_index + 4'd1;

    assign target_base = entry[target_index][7:0];
    assign target_beats = entry[target_index][12:8];
    assign target_next_beats = entry[target_next_index][12:8];
    assign grant_beats = entry[grant_index][12:8];
    assign grant_next_beats = entry[grant_next_index][12:8];

    assign header_entry = entry[header_index][WIDTH-1:8];
    assign {header_check, header_words, header_end, header_start, header_die, header_tag, header_frame_beats} = header_entry;
    assign header_beats = header_frame_beats - 5'd1;

endmodule
