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

    // More than one entry waits after this cycle
    output logic         waiting_next
);

    localparam int WIDTH = 256 + 32 + 8 + 1;

    logic [DEPTH-1:0] write_select;
    logic [DEPTH-1:0] read_select;
    logic [3:0]       count;
    logic [3:0]       count_next;
    logic [WIDTH-1:0] entry [DEPTH];
    logic [WIDTH-1:0] push_entry;
    logic [WIDTH-1:0] head_entry;

    assign push_entry = {push_header, push_address, push_check, push_data};

    // Entries, each behind its own clock gate
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        logic             gated_clk;
        logic [WIDTH-1:0] stored;

        rrb_clock_gate u_gate (
            .clk(clk),
            .enable(push & write_select[index] | ~rst_n),
            .test_enable(scan_en),
            .gated_clk(gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            stored <= push_entry;
        end

        assign entry[index] = stored;
    end

    // Read the head through an AND-OR tree on the one-hot pointer
    always_comb begin
        head_entry = '0;
        for (int index = 0; index < DEPTH; index++) begin
            head_entry = head_entry | {WIDTH{read_select[index]}} & entry[index];
        end
    end

    assign head_valid = count != 4'd0;
    assign {head_header, head_address, head_check, head_data} = head_entry;

    // One-hot pointers and fill count
    assign count_next = count + 4'(push) - 4'(pop);

    // Decode the waiting flag from the count, since pop arrives late
    assign waiting_next = count > 4'd2 || count == 4'd2 && (push | ~pop) || count == 4'd1 && push & ~pop;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_select <= DEPTH'(1);
            read_select <= DEPTH'(1);
            count <= 4'd0;
        end else begin
            count <= count_next;
            if (push) begin
                write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
            end
            if (pop) begin
                read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            end
        end
    end

endmodule
