// Port partition

module rrb_port #(
    parameter int WBUF_DEPTH = 8
) (
    input  logic         clk,
    input  logic         rst_n,

    // Die port
    input  logic         dp_valid,
    output logic         dp_ready,
    input  logic [31:0]  dp_data,
    input  logic         dp_first,
    input  logic         dp_last,
    input  logic [7:0]   dp_tag,
    input  logic         dp_die,

    // Frame bus
    output logic         fb_valid,
    output logic         fb_first,
    output logic         fb_last,
    output logic         fb_poison,
    output logic [255:0] fb_data,

    // Arbiter
    output logic [4:0]   ar_frames,
    output logic [4:0]   ar_beats,
    output logic [4:0]   ar_beats_next,
    output logic         ar_unacked,
    input  logic         ar_grant,

    // Replay control
    input  logic         rp_valid,
    input  logic         rp_nak,
    input  logic         rp_oldest,
    input  logic [11:0]  rp_seq,

    // Configuration
    input  logic [2:0]   cf_port_id,
    input  logic         cf_enable,
    input  logic [4:0]   cf_inject,

    // Event pulses
    output logic         st_frame,
    output logic         st_rewind,
    output logic         st_ecc_corrected,
    output logic         st_ecc_uncorrected,
    output logic         st_dp_error,
    output logic         st_ack_error,

    // Scan
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]   scan_out
);

    // Die port register to packer
    logic         word_valid;
    logic [31:0]  word_data;
    logic         word_first;
    logic         word_last;
    logic [7:0]   word_tag;
    logic         word_die;
    logic         word_take;

    // Packer to CRC and holding register
    logic         beat_valid;
    logic         beat_next;
    logic [255:0] beat_data;
    logic [7:0]   beat_address;
    logic         crc_append;
    logic         crc_restart;
    logic         close;
    logic [7:0]   close_base;
    logic [11:0]  close_seq;
    logic [4:0]   close_beats;
    logic [3:0]   close_words;
    logic         close_start;
    logic         close_end;
    logic [7:0]   close_tag;
    logic         close_die;
    logic         finish_valid;
    logic         header_valid;
    logic [95:0]  header_data;
    logic [7:0]   header_address;
    logic         hold_full_next;

    // Encoder input and output
    logic         encode_valid;
    logic [255:0] encode_data;
    logic [7:0]   encode_address;
    logic         encode_header;
    logic         push;
    logic [255:0] push_data;
    logic [31:0]  push_check;
    logic [7:0]   push_address;
    logic         push_header;

    // Write buffer head
    logic         pop;
    logic         head_valid;
    logic [255:0] head_data;
    logic [31:0]  head_check;
    logic [7:0]   head_address;
    logic         head_header;
    logic         wbuf_waiting;

    // SRAM port
    logic         sram_chip_enable;
    logic         sram_write_enable;
    logic [7:0]   sram_address;
    logic [287:0] sram_read_data;

    // Read path
    logic         read_valid;
    logic [255:0] read_data;
    logic [31:0]  read_check;
    logic [255:0] corrected_data;
    logic         corrected;
    logic         uncorrectable;
    logic         out_valid;
    logic         out_first;
    logic         out_last;
    logic [31:0]  out_word1;
    logic [31:0]  out_word2;

    logic [7:0]   release_slot;
    logic [4:0]   release_seq;

    // Reject a write buffer depth outside the range the throughput was sized for
    if (WBUF_DEPTH < 6 || WBUF_DEPTH > 8) begin : g_depth_check
        $error("rrb_port: WBUF_DEPTH must be 6 to 8");
    end

    assign scan_out = 4'd0;

    rrb_port_in u_port_in (
        .clk(clk),
        .rst_n(rst_n),
        .cf_enable(cf_enable),
        .dp_valid(dp_valid),
        .dp_ready(dp_ready),
        .dp_data(dp_data),
        .dp_first(dp_first),
        .dp_last(dp_last),
        .dp_tag(dp_tag),
        .dp_die(dp_die),
        .word_take(word_take),
        .word_valid(word_valid),
        .word_data(word_data),
        .word_first(word_first),
        .word_last(word_last),
        .word_tag(word_tag),
        .word_die(word_die)
    );

    rrb_pack #(
        .WBUF_DEPTH(WBUF_DEPTH)
    ) u_pack (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .word_valid(word_valid),
        .word_data(word_data),
        .word_first(word_first),
        .word_last(word_last),
        .word_tag(word_tag),
        .word_die(word_die),
        .word_take(word_take),
        .release_slot(release_slot),
        .release_seq(release_seq),
        .write_done(pop),
        .hold_full_next(hold_full_next),
        .header_pending(finish_valid),
        .beat_valid(beat_valid),
        .beat_next(beat_next),
        .beat_data(beat_data),
        .beat_address(beat_address),
        .crc_append(crc_append),
        .crc_restart(crc_restart),
        .close(close),
        .close_base(close_base),
        .close_seq(close_seq),
        .close_beats(close_beats),
        .close_words(close_words),
        .close_start(close_start),
        .close_end(close_end),
        .close_tag(close_tag),
        .close_die(close_die),
        .st_dp_error(st_dp_error)
    );

    rrb_crc u_crc (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .cf_port_id(cf_port_id),
        .append(crc_append),
        .restart(crc_restart),
        .word_data(word_data),
        .close(close),
        .close_base(close_base),
        .close_seq(close_seq),
        .close_beats(close_beats),
        .close_words(close_words),
        .close_start(close_start),
        .close_end(close_end),
        .close_tag(close_tag),
        .close_die(close_die),
        .finish_valid(finish_valid),
        .header_valid(header_valid),
        .header_data(header_data),
        .header_address(header_address)
    );

    rrb_hold u_hold (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .header_valid(header_valid),
        .header_next(finish_valid),
        .header_data(header_data),
        .header_address(header_address),
        .beat_valid(beat_valid),
        .beat_next(beat_next),
        .beat_data(beat_data),
        .beat_address(beat_address),
        .out_valid(encode_valid),
        .out_data(encode_data),
        .out_address(encode_address),
        .out_header(encode_header),
        .full_next(hold_full_next)
    );

    rrb_secded_enc u_enc (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .in_valid(encode_valid),
        .in_data(encode_data),
        .in_address(encode_address),
        .in_header(encode_header),
        .inject(cf_inject),
        .out_valid(push),
        .out_data(push_data),
        .out_check(push_check),
        .out_address(push_address),
        .out_header(push_header)
    );

    rrb_wbuf #(
        .DEPTH(WBUF_DEPTH)
    ) u_wbuf (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .push(push),
        .push_data(push_data),
        .push_check(push_check),
        .push_address(push_address),
        .push_header(push_header),
        .pop(pop),
        .head_valid(head_valid),
        .head_data(head_data),
        .head_check(head_check),
        .head_address(head_address),
        .head_header(head_header),
        .waiting_next(wbuf_waiting)
    );

    rrb_ring u_ring (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .cf_port_id(cf_port_id),
        .ar_grant(ar_grant),
        .ar_frames(ar_frames),
        .ar_beats(ar_beats),
        .ar_beats_next(ar_beats_next),
        .ar_unacked(ar_unacked),
        .rp_valid(rp_valid),
        .rp_nak(rp_nak),
        .rp_oldest(rp_oldest),
        .rp_seq(rp_seq),
        .desc_write(header_valid),
        .desc_index(header_data[47:44]),
        .desc_base(header_address),
        .desc_beats(header_data[60:56]),
        .desc_tag(header_data[39:32]),
        .desc_die(header_data[43]),
        .desc_start(header_data[61]),
        .desc_end(header_data[62]),
        .desc_words(header_data[67:64]),
        .desc_check(header_data[79:72]),
        .head_valid(head_valid),
        .head_address(head_address),
        .head_header(head_header),
        .wbuf_waiting(wbuf_waiting),
        .pop(pop),
        .sram_chip_enable(sram_chip_enable),
        .sram_write_enable(sram_write_enable),
        .sram_address(sram_address),
        .sram_read_data(sram_read_data),
        .read_valid(read_valid),
        .read_data(read_data),
        .read_check(read_check),
        .out_valid(out_valid),
        .out_first(out_first),
        .out_last(out_last),
        .out_word1(out_word1),
        .out_word2(out_word2),
        .release_slot(release_slot),
        .release_seq(release_seq),
        .st_frame(st_frame),
        .st_rewind(st_rewind),
        .st_ack_error(st_ack_error)
    );

    // Ring memories: four payload lanes and the check bits
    rrb_sram_256x64 u_ring_lane0 (
        .clk(clk),
        .chip_enable(sram_chip_enable),
        .write_enable(sram_write_enable),
        .address(sram_address),
        .write_data(head_data[63:0]),
        .read_data(sram_read_data[63:0])
    );

    rrb_sram_256x64 u_ring_lane1 (
        .clk(clk),
        .chip_enable(sram_chip_enable),
        .write_enable(sram_write_enable),
        .address(sram_address),
        .write_data(head_data[127:64]),
        .read_data(sram_read_data[127:64])
    );

    rrb_sram_256x64 u_ring_lane2 (
        .clk(clk),
        .chip_enable(sram_chip_enable),
        .write_enable(sram_write_enable),
        .address(sram_address),
        .write_data(head_data[191:128]),
        .read_data(sram_read_data[191:128])
    );

    rrb_sram_256x64 u_ring_lane3 (
        .clk(clk),
        .chip_enable(sram_chip_enable),
        .write_enable(sram_write_enable),
        .address(sram_address),
        .write_data(head_data[255:192]),
        .read_data(sram_read_data[255:192])
    );

    rrb_sram_256x32 u_ring_check (
        .clk(clk),
        .chip_enable(sram_chip_enable),
        .write_enable(sram_write_enable),
        .address(sram_address),
        .write_data(head_check),
        .read_data(sram_read_data[287:256])
    );

    rrb_secded_dec u_dec (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(read_valid),
        .in_data(read_data),
        .in_check(read_check),
        .out_data(corrected_data),
        .out_corrected(corrected),
        .out_uncorrectable(uncorrectable)
    );

    rrb_port_out u_port_out (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(out_valid),
        .in_first(out_first),
        .in_last(out_last),
        .in_word1(out_word1),
        .in_word2(out_word2),
        .in_data(corrected_data),
        .in_corrected(corrected),
        .in_uncorrectable(uncorrectable),
        .fb_valid(fb_valid),
        .fb_first(fb_first),
        .fb_last(fb_last),
        .fb_poison(fb_poison),
        .fb_data(fb_data),
        .st_ecc_corrected(st_ecc_corrected),
        .st_ecc_uncorrected(st_ecc_uncorrected)
    );

endmodule
