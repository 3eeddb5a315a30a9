// Unknowns after reset

`timescale 1ps/1ps

`define DIE_PORT(n) \
  .dp``n``_valid (dp_valid[n]), \
  .dp``n``_ready (dp_ready[n]), \
  .dp``n``_data  (dp_data[n]), \
  .dp``n``_first (dp_first[n]), \
  .dp``n``_last  (dp_last[n]), \
  .dp``n``_tag   (dp_tag[n]), \
  .dp``n``_die   (dp_die[n]),

module xprop_tb;

  localparam int CLK_HALF = 455;
  localparam int PCLK_HALF = 5000;
  localparam int CHECK_CYCLES = 200;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic presetn = 1'b1;

  logic [7:0]        dp_valid;
  logic [7:0]        dp_ready;
  logic [7:0][31:0]  dp_data;
  logic [7:0]        dp_first;
  logic [7:0]        dp_last;
  logic [7:0][7:0]   dp_tag;
  logic [7:0]        dp_die;
  logic              lk_valid;
  logic              lk_first;
  logic              lk_last;
  logic [255:0]      lk_data;
  logic              lk_poison;
  logic              lk_init;
  logic              ak_valid;
  logic [31:0]       ak_data;
  logic [11:0]       paddr;
  logic              psel;
  logic              penable;
  logic              pwrite;
  logic [31:0]       pwdata;
  logic [31:0]       prdata;
  logic              pready;
  logic              pslverr;
  logic              scan_en;
  logic [4:0]        scan_in;
  logic [4:0]        scan_out;

  always #(CLK_HALF) clk = !clk;
  always #(PCLK_HALF) pclk = !pclk;

  etrog_rrb u_dut (
    .clk        (clk),
    .pclk       (pclk),
    .core_rst_n (core_rst_n),
    .presetn    (presetn),
    `DIE_PORT(0)
    `DIE_PORT(1)
    `DIE_PORT(2)
    `DIE_PORT(3)
    `DIE_PORT(4)
    `DIE_PORT(5)
    `DIE_PORT(6)
    `DIE_PORT(7)
    .lk_valid   (lk_valid),
    .lk_first   (lk_first),
    .lk_last    (lk_last),
    .lk_data    (lk_data),
    .lk_poison  (lk_poison),
    .lk_init    (lk_init),
    .ak_valid   (ak_valid),
    .ak_data    (ak_data),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Outputs under check, lk_data last
  localparam int OUTPUTS = 16;
  string names[OUTPUTS] = '{"dp0_ready", "dp1_ready", "dp2_ready", "dp3_ready", "dp4_ready", "dp5_ready",
                            "dp6_ready", "dp7_ready", "lk_valid", "lk_first", "lk_last", "lk_poison", "lk_init",
                            "pready", "pslverr", "lk_data"};
  integer faults[OUTPUTS];
  integer unknown = 0;
  integer checked = 0;

  // Count a fault, and report the first one of each output
  task automatic fault(input int index, input string text);
    unknown++;
    if (faults[index] == 0)
      $display("xprop: FAIL at %0t ps: %s", $time, text);
    faults[index]++;
  endtask

  task automatic expect_known(input int index, input logic value);
    checked++;
    if ($isunknown(value))
      fault(index, $sformatf("%s is %b", names[index], value));
  endtask

  initial begin
    for (int index = 0; index < OUTPUTS; index++)
      faults[index] = 0;

    // Drive every input but the clocks and resets unknown
    dp_valid = 'x;
    dp_data = 'x;
    dp_first = 'x;
    dp_last = 'x;
    dp_tag = 'x;
    dp_die = 'x;
    ak_valid = 'x;
    ak_data = 'x;
    paddr = 'x;
    psel = 'x;
    penable = 'x;
    pwrite = 'x;
    pwdata = 'x;
    scan_en = 'x;
    scan_in = 'x;
    $display("xprop: inputs unknown, resets high");
    repeat (5) @(posedge pclk);

    // Assert both resets away from the clock edges, with the handshakes idle
    // and every data input still unknown
    #1234;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    dp_valid = '0;
    ak_valid = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    scan_en = 1'b0;
    $display("xprop: both resets asserted at %0t ps, data inputs left unknown", $time);
    repeat (8) @(posedge pclk);

    // Release them and let both domains leave reset
    #2345;
    core_rst_n = 1'b1;
    presetn = 1'b1;
    $display("xprop: both resets released at %0t ps", $time);
    repeat (6) @(posedge pclk);

    // Sample the control outputs once a core cycle
    $display("xprop: checking the control outputs for %0d core cycles", CHECK_CYCLES);
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      for (int port = 0; port < 8; port++)
        expect_known(port, dp_ready[port]);
      expect_known(8, lk_valid);
      expect_known(9, lk_first);
      expect_known(10, lk_last);
      expect_known(11, lk_poison);
      expect_known(12, lk_init);
      expect_known(13, pready);
      expect_known(14, pslverr);
      checked++;
      if (lk_valid === 1'b0 && lk_data !== '0)
        fault(15, $sformatf("lk_data is %h while lk_valid is low", lk_data));
    end

    for (int index = 0; index < OUTPUTS; index++)
      if (faults[index])
        $display("xprop: %s failed in %0d of %0d cycles", names[index], faults[index], CHECK_CYCLES);
    if (unknown)
      $display("XPROP FAIL: %0d of %0d samples unknown or nonzero", unknown, checked);
    else
      $display("XPROP PASS: %0d samples of 15 control outputs and lk_data, none unknown", checked);
    $finish;
  end

endmodule
