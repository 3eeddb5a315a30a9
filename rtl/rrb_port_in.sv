// Die port register

module rrb_port_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cf_enable,
    input  logic        dp_valid,
    output logic        dp_ready,
    input  logic [31:0] dp_data,
    input  logic        dp_first,
    input  logic        dp_last,
    input  logic [7:0]  dp_tag,
    input  logic        dp_die,
    input  logic        word_take,
    output logic        word_valid,
    output logic [31:0] word_data,
    output logic        word_first,
    output logic        word_last,
    output logic [7:0]  word_tag,
    output logic        word_die
);

    localparam int WIDTH = 43;

    logic             accept;
    logic             head_free;
    logic             head_valid_next;
    logic             spare_valid;
    logic             spare_valid_next;
    logic [WIDTH-1:0] port_word;
    logic [WIDTH-1:0] head_word;
    logic [WIDTH-1:0] spare_word;

    assign accept = dp_valid & dp_ready;
    assign port_word = {dp_die, dp_tag, dp_last, dp_first, dp_data};
    assign head_free = ~word_valid | word_take;

    // Keep a second word while the packer holds the first
    assign head_valid_next = ~head_free | spare_valid | accept;
    assign spare_valid_next = head_free ? spare_valid & accept : spare_valid | accept;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            spare_valid <= 1'b0;
            dp_ready <= 1'b0;
        end else begin
            word_valid <= head_valid_next;
            spare_valid <= spare_valid_next;
            dp_ready <= cf_enable & ~(head_valid_next & spare_valid_next);
        end
    end

    always_ff @(posedge clk) begin
        if (head_free) begin
            head_word <= spare_valid ? spare_word : port_word;
        end
    end

    // Load the spare with every accepted word, so the packer's late decision stays off its enable
    always_ff @(posedge clk) begin
        if (accept) begin
            spare_word <= port_word;
        end
    end

    assign {word_die, word_tag, word_last, word_first, word_data} = head_word;

endmodule
