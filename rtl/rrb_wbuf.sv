// Ring write buffer

module rrb_wbuf #(
    parameter int DEPTH = 6
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         push,
    input  logic [255:0] push_data,
    input  logic [31:0]  push_check,
    input  logic [7:0]   push_address,
    input  logic         push_header,

    input  logic         pop,
    output logic         head_valid,
    output logic [255:0] head_data,
    output logic [31:0]  head_check,
    output logic [7:0]   head_address,
    output logic         head_header,

    output logic [3:0]   count_next
);

    localparam int WIDTH = 256 + 32 + 8 + 1;

    logic [2:0]       write_index;
    logic [2:0]       read_index;
    logic [3:0]       count;
    logic [WIDTH-1:0] entry [DEPTH];
    logic [WIDTH-1:0] push_entry;

    assign push_entry = {push_header, push_address, push_check, push_data};

    // Entries, each behind its own clock gate
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        logic             gated_clk;
        logic [WIDTH-1:0] stored;

        rrb_clock_gate u_gate (
            .clk(clk),
            .enable(push & write_index == 3'(index) | ~rst_n),
            .test_enable(scan_en),
            .gated_clk(gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            stored <= push_entry;
        end

        assign entry[index] = stored;
    end

    assign head_valid = count != 4'd0;
    assign {head_header, head_address, head_check, head_data} = entry[read_index];

    // Pointers and fill count
    assign count_next = count + 4'(push) - 4'(pop);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_index <= 3'd0;
            read_index <= 3'd0;
            count <= 4'd0;
        end else begin
            count <= count_next;
            if (push) begin
                write_index <= write_index == 3'(DEPTH - 1) ? 3'd0 : write_index + 3'd1;
            end
            if (pop) begin
                read_index <= read_index == 3'(DEPTH - 1) ? 3'd0 : read_index + 3'd1;
            end
        end
    end

endmodule
