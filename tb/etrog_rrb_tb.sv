// Etrog-RRB top-level testbench

`timescale 1ns/1ps

module etrog_rrb_tb;

  import rrb_tb_pkg::*;
  import rrb_controller_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ACK_TIMEOUT = 12'h00C;
  localparam logic [11:0] REG_INJECT = 12'h010;
  localparam logic [11:0] REG_AK_ERRORS = 12'h014;
  localparam int FRAMES = 0;
  localparam int REWINDS = 1;
  localparam int ECC_CORRECTED = 2;
  localparam int ECC_UNCORRECTED = 3;
  localparam int DP_ERRORS = 4;
  localparam int ACK_ERRORS = 5;
  localparam logic [31:0] ID_VALUE = 32'h52524201;

  localparam realtime WATCHDOG_NS = 200_000.0;

  // Clocks and resets
  real period_ns = 0.909;
  realtime clk_high_ns;
  realtime clk_low_ns;
  logic clk = 0;
  logic pclk = 0;
  logic core_rst_n = 0;
  logic presetn = 0;

  // Die ports
  logic [PORTS-1:0] dp_valid = '0;
  logic [PORTS-1:0] dp_ready;
  logic [PORTS-1:0] dp_first = '0;
  logic [PORTS-1:0] dp_last = '0;
  logic [PORTS-1:0] dp_die = '0;
  logic [31:0] dp_data [PORTS];
  logic [7:0] dp_tag [PORTS];

  // Link and acknowledge channel
  logic lk_valid;
  logic lk_first;
  logic lk_last;
  logic [255:0] lk_data;
  logic lk_poison;
  logic lk_init;
  logic ak_valid = 0;
  logic [31:0] ak_data = 32'h0;

  // APB
  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  // Scan, held off
  logic scan_en = 0;
  logic [4:0] scan_in = '0;
  logic [4:0] scan_out;

  etrog_rrb dut (
    .clk        (clk),
    .pclk       (pclk),
    .core_rst_n (core_rst_n),
    .presetn    (presetn),
    .dp0_valid  (dp_valid[0]),
    .dp0_ready  (dp_ready[0]),
    .dp0_data   (dp_data[0]),
    .dp0_first  (dp_first[0]),
    .dp0_last   (dp_last[0]),
    .dp0_tag    (dp_tag[0]),
    .dp0_die    (dp_die[0]),
    .dp1_valid  (dp_valid[1]),
    .dp1_ready  (dp_ready[1]),
    .dp1_data   (dp_data[1]),
    .dp1_first  (dp_first[1]),
    .dp1_last   (dp_last[1]),
    .dp1_tag    (dp_tag[1]),
    .dp1_die    (dp_die[1]),
    .dp2_valid  (dp_valid[2]),
    .dp2_ready  (dp_ready[2]),
    .dp2_data   (dp_data[2]),
    .dp2_first  (dp_first[2]),
    .dp2_last   (dp_last[2]),
    .dp2_tag    (dp_tag[2]),
    .dp2_die    (dp_die[2]),
    .dp3_valid  (dp_valid[3]),
    .dp3_ready  (dp_ready[3]),
    .dp3_data   (dp_data[3]),
    .dp3_first  (dp_first[3]),
    .dp3_last   (dp_last[3]),
    .dp3_tag    (dp_tag[3]),
    .dp3_die    (dp_die[3]),
    .dp4_valid  (dp_valid[4]),
    .dp4_ready  (dp_ready[4]),
    .dp4_data   (dp_data[4]),
    .dp4_first  (dp_first[4]),
    .dp4_last   (dp_last[4]),
    .dp4_tag    (dp_tag[4]),
    .dp4_die    (dp_die[4]),
    .dp5_valid  (dp_valid[5]),
    .dp5_ready  (dp_ready[5]),
    .dp5_data   (dp_data[5]),
    .dp5_first  (dp_first[5]),
    .dp5_last   (dp_last[5]),
    .dp5_tag    (dp_tag[5]),
    .dp5_die    (dp_die[5]),
    .dp6_valid  (dp_valid[6]),
    .dp6_ready  (dp_ready[6]),
    .dp6_data   (dp_data[6]),
    .dp6_first  (dp_first[6]),
    .dp6_last   (dp_last[6]),
    .dp6_tag    (dp_tag[6]),
    .dp6_die    (dp_die[6]),
    .dp7_valid  (dp_valid[7]),
    .dp7_ready  (dp_ready[7]),
    .dp7_data   (dp_data[7]),
    .dp7_first  (dp_first[7]),
    .dp7_last   (dp_last[7]),
    .dp7_tag    (dp_tag[7]),
    .dp7_die    (dp_die[7]),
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

  rrb_apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .paddr   (paddr),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  // Bench state
  rrb_controller ctrl;
  rrb_die_driver driver[PORTS];
  string test_name = "workload";
  bit started = 0;
  bit checks_on = 0;
  bit count_stalls = 0;
  bit idle_measure = 0;
  bit idle_started = 0;
  longint link_idle_cycles = 0;
  longint link_beats = 0;
  int core_low_run = 0;
  logic [7:0] core_rst_history = '0;
  logic [3:0] apb_rst_history = '0;
  logic [PORTS-1:0] disabled_ports = '0;
  logic link_in_frame = 0;
  logic lk_init_before = 1;
  logic link_init_sent = 0;
  int core_resets = 0;

  // Start the clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    ctrl = new;
    for (int p = 0; p < PORTS; p++) begin
      driver[p] = new(p);
      dp_data[p] = 32'h0;
      dp_tag[p] = 8'h00;
    end
    fork
      forever begin
        #(clk_low_ns) clk = 1;
        #(clk_high_ns) clk = 0;
      end
      begin
        // pclk starts off any clk edge and drifts against it
        #3.3;
        forever begin
          pclk = 1;
          #5.0;
          pclk = 0;
          #5.0;
        end
      end
    join_none
  end

  // Clock-domain step of the drivers and the controller
  always @(posedge clk) begin
    bit reset_sampled;
    bit valid;
    logic [31:0] word;

    cycle = cycle + 1;
    reset_sampled = !core_rst_n;
    core_low_run = reset_sampled ? core_low_run + 1 : 0;
    core_rst_history <= {core_rst_history[6:0], reset_sampled};

    // Lose the open transfers and the ring contents when a core reset starts
    if (started && core_low_run == 1) begin
      ctrl.epoch++;
      ctrl.link_up = 0;
      for (int p = 0; p < PORTS; p++) begin
        driver[p].lost += longint'(driver[p].packer.words.size());
        driver[p].packer.clear();
        driver[p].packer.epoch = ctrl.epoch;
        driver[p].packer.dp_errors = 0;
      end
      link_init_sent <= 0;
    end

    // Link side
    if (started) begin
      ctrl.link_beat(lk_valid, lk_first, lk_last, lk_data, lk_poison);
      if (lk_valid) begin
        link_beats++;
      end
      if (lk_init && !lk_init_before && checks_on) begin
        ctrl.cut_frame();
        ctrl.link_reset();
        core_resets++;
        $display("  cycle %0d: lk_init rose, %0d frames (%0d words) lost so far", cycle,
                 ctrl.frames_lost, ctrl.words_lost);
      end
      if (idle_measure) begin
        if (lk_valid) begin
          idle_started = 1;
        end else if (idle_started) begin
          link_idle_cycles++;
        end
      end
    end
    lk_init_before <= lk_init;
    if (lk_init) begin
      link_in_frame <= 0;
    end else if (lk_valid) begin
      link_in_frame <= !lk_last;
    end

    // Die ports
    for (int p = 0; p < PORTS; p++) begin
      driver[p].step(dp_ready[p], count_stalls && !reset_sampled && !lk_init, reset_sampled);
      while (driver[p].packer.closed.size() > 0) begin
        ctrl.expect_frame(driver[p].packer.closed.pop_front());
      end
      dp_valid[p] <= driver[p].valid;
      dp_data[p] <= driver[p].data;
      dp_first[p] <= driver[p].first;
      dp_last[p] <= driver[p].last;
      dp_tag[p] <= driver[p].tag;
      dp_die[p] <= driver[p].die;
    end

    // Acknowledge channel
    ctrl.ak_step(lk_init, valid, word);
    ak_valid <= valid;
    ak_data <= word;
    if (valid && word[31:30] == 2'd3) begin
      link_init_sent <= 1;
    end
  end

  always @(posedge pclk) begin
    apb_rst_history <= {apb_rst_history[2:0], !presetn};
  end

  // Link protocol
  a_link_data_idle: assert property (@(posedge clk) disable iff (!checks_on)
    !lk_valid |-> lk_data == '0)
    else tb_error("lk_data is not zero while lk_valid is low");

  a_link_no_gap: assert property (@(posedge clk) disable iff (!checks_on || !core_rst_n || lk_init)
    link_in_frame |-> lk_valid)
    else tb_error("gap inside a frame on the link");

  a_link_header_first: assert property (@(posedge clk) disable iff (!checks_on)
    lk_valid && !link_in_frame |-> lk_first)
    else tb_error("a frame starts without lk_first");

  a_link_header_once: assert property (@(posedge clk) disable iff (!checks_on)
    lk_valid && link_in_frame |-> !lk_first)
    else tb_error("lk_first inside a frame");

  a_link_none_in_init: assert property (@(posedge clk) disable iff (!checks_on)
    lk_init |-> !lk_valid)
    else tb_error("a beat left while lk_init is high");

  a_link_init_rise: assert property (@(posedge clk) disable iff (!checks_on)
    $rose(lk_init) |-> core_rst_history != '0)
    else tb_error("lk_init rose without a core reset");

  a_link_init_fall: assert property (@(posedge clk) disable iff (!checks_on)
    $fell(lk_init) |-> link_init_sent)
    else tb_error("lk_init fell without a link-init word");

  // Core reset
  a_core_reset_outputs: assert property (@(posedge clk)
    &core_rst_history[5:0] |-> dp_ready == '0 && !lk_valid && lk_init)
    else tb_error($sformatf("in core reset: dp_ready %02h lk_valid %0d lk_init %0d", dp_ready,
                            lk_valid, lk_init));

  // Disabled die ports
  a_port_disabled: assert property (@(posedge clk) disable iff (!checks_on)
    (dp_ready & disabled_ports) == '0)
    else tb_error($sformatf("dp_ready %02h while ports %02h are disabled", dp_ready,
                            disabled_ports));

  // APB reset
  a_apb_reset_ready: assert property (@(posedge pclk)
    &apb_rst_history |-> !pready)
    else tb_error("pready is high in APB reset");

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    tb_error("watchdog expired");
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  // Waits

  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  function automatic void phase(string text);
    $display("PHASE cycle %0d: %s", cycle, text);
  endfunction

  function automatic bit drivers_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (!driver[p].idle()) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit channel_idle();
    return ctrl.timed.size() == 0 && ctrl.directed.size() == 0 && ctrl.naks.size() == 0 &&
           ctrl.answers.size() == 0;
  endfunction

  // Wait until nothing moves on the die ports, the link or the acknowledge channel
  task automatic wait_quiet(int limit = 30000);
    int calm = 0;
    int waited = 0;
    while (calm < 40) begin
      tick();
      waited++;
      if (drivers_idle() && channel_idle() && !lk_valid) begin
        calm++;
      end else begin
        calm = 0;
      end
      if (waited > limit) begin
        tb_error($sformatf("traffic did not settle in %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_port_idle(int port, int limit = 20000);
    int waited = 0;
    while (!driver[port].idle()) begin
      tick();
      waited++;
      if (waited > limit) begin
        tb_error($sformatf("die port %0d did not finish its words", port));
        return;
      end
    end
  endtask

  task automatic wait_link_calm(int calm_cycles, int limit = 5000);
    int calm = 0;
    int waited = 0;
    while (calm < calm_cycles) begin
      tick();
      waited++;
      calm = lk_valid ? 0 : calm + 1;
      if (waited > limit) begin
        tb_error("the link did not go idle");
        return;
      end
    end
  endtask

  // Send one transfer on a port and wait until its frame has arrived
  task automatic send_frame_and_wait(int port, int length, output longint header_at);
    int seq = ctrl.next_seq[port];
    int waited = 0;
    driver[port].queue_transfer(length);
    while (ctrl.next_seq[port] == seq && waited < 2000) begin
      tick();
      waited++;
    end
    if (ctrl.next_seq[port] == seq) begin
      tb_error($sformatf("port %0d: frame %0d did not arrive", port, seq));
    end
    header_at = ctrl.header_cycle;
  endtask

  task automatic wait_replay(int port, int limit = 500);
    int waited = 0;
    while (ctrl.replay_watch[port] && waited < limit) begin
      tick();
      waited++;
    end
    if (ctrl.replay_watch[port]) begin
      tb_error($sformatf("port %0d: no replay after its NAK", port));
    end
  endtask

  // Acknowledge words

  task automatic send_word(logic [31:0] word);
    ctrl.directed.push_back(word);
  endtask

  task automatic send_at(logic [31:0] word, longint at);
    timed_word_t entry;
    entry.word = word;
    entry.at = at;
    entry.modeled = 1;
    ctrl.timed.push_back(entry);
  endtask

  // Send a word whose ACK or NAK the model cannot time, and which the test judges itself. Its
  // credit still counts.
  task automatic send_at_unmodeled(logic [31:0] word, longint at);
    timed_word_t entry;
    entry.word = word;
    entry.at = at;
    entry.modeled = 0;
    ctrl.timed.push_back(entry);
  endtask

  task automatic return_credit(int amount);
    while (amount > 0) begin
      int part = amount > 255 ? 255 : amount;
      send_word(ak_word(0, 0, 0, part));
      amount -= part;
    end
  endtask

  task automatic link_init(int credit);
    int waited = 0;
    int copies = ctrl.init_copies;
    phase($sformatf("link init with %0d credits", credit));
    ctrl.init_credit = credit;
    ctrl.init_wanted = 1;
    while (lk_init !== 1'b0) begin
      tick();
      waited++;
      if (waited > 600) begin
        tb_error("lk_init stayed high after link-init words");
        ctrl.init_wanted = 0;
        return;
      end
    end
    ctrl.init_wanted = 0;
    ctrl.link_up = 1;
    ctrl.credit_given = longint'(credit);
    ctrl.beats_received = 0;
    ctrl.credit_pending = 0;
    $display("  cycle %0d: lk_init low after %0d link-init copies", cycle,
             ctrl.init_copies - copies);
  endtask

  // A controller that repeats link init only after a full round trip sees no ignored copy
  task automatic check_init_clean();
    if (ctrl.ak_errors != 0) begin
      tb_error($sformatf("the bench expects %0d ignored link-init words after a core reset",
                         ctrl.ak_errors));
    end
    reg_expect(REG_AK_ERRORS, 32'h0, 32'hFFFF, "AK_ERRORS after link init");
  endtask

  // APB accesses

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                          output bit error);
    bit aborted;
    u_apb.access(0, address, 32'h0, data, error, aborted);
    if (aborted) begin
      tb_error($sformatf("APB read of %03h aborted", address));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           output bit error);
    bit aborted;
    logic [31:0] ignored;
    u_apb.access(1, address, data, ignored, error, aborted);
    if (aborted) begin
      tb_error($sformatf("APB write of %03h aborted", address));
    end
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] want, logic [31:0] mask,
                            string name);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (error) begin
      tb_error($sformatf("read of %s (%03h) answered pslverr", name, address));
    end else if (((data ^ want) & mask) != 0) begin
      tb_error($sformatf("%s (%03h) reads %08h, expected %08h under mask %08h", name, address,
                         data, want, mask));
    end
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (error) begin
      tb_error($sformatf("write of %08h to %03h answered pslverr", data, address));
    end
  endtask

  function automatic logic [11:0] counter_address(int port, int index);
    return 12'h100 + 12'(32 * port + 4 * index);
  endfunction

  function automatic string counter_name(int port, int index);
    string names[6] = '{"FRAMES", "REWINDS", "ECC_CORRECTED", "ECC_UNCORRECTED", "DP_ERRORS",
                        "ACK_ERRORS"};
    return $sformatf("port %0d %s", port, names[index]);
  endfunction

  function automatic int predicted(int port, int index);
    int value;
    case (index)
      FRAMES: value = ctrl.frames_sent[port];
      REWINDS: value = ctrl.rewinds[port];
      ECC_CORRECTED: value = ctrl.ecc_corrected[port];
      ECC_UNCORRECTED: value = ctrl.ecc_uncorrected[port];
      DP_ERRORS: value = driver[port].packer.dp_errors;
      default: value = ctrl.ack_errors[port];
    endcase
    return value > 32'hFFFF ? 32'hFFFF : value;
  endfunction

  task automatic check_counter(int port, int index);
    reg_expect(counter_address(port, index), predicted(port, index), 32'h0000FFFF,
               counter_name(port, index));
  endtask

  task automatic check_port_counters(int port);
    for (int k = 0; k < 6; k++) begin
      check_counter(port, k);
    end
  endtask

  task automatic check_credit();
    longint have = ctrl.credit_given - ctrl.beats_received;
    reg_expect(REG_STATUS, {3'b000, 13'(have), 16'h0000}, 32'h1FFF0001, "STATUS");
  endtask

  // Compare every counter with the model, on a quiet link
  task automatic check_all_counters();
    phase("counters against the model");
    for (int p = 0; p < PORTS; p++) begin
      check_port_counters(p);
    end
    reg_expect(REG_AK_ERRORS, 32'(ctrl.ak_errors), 32'h0000FFFF, "AK_ERRORS");
    check_credit();
  endtask

  // Bring the credit counter to a value, using frames of port 0 to spend it
  task automatic set_credit(longint target);
    longint have;
    wait_quiet();
    have = ctrl.credit_given - ctrl.beats_received;
    if (have < target) begin
      return_credit(int'(target - have));
      tick(10);
    end
    while (have > target) begin
      int excess = int'(have - target);
      int beats;
      if (excess == 1) begin
        return_credit(1);
        tick(10);
        excess = 2;
      end
      driver[0].mode = OFFER_ALWAYS;
      while (excess > 0) begin
        beats = excess > 17 ? 17 : excess;
        if (excess - beats == 1) begin
          beats--;
        end
        driver[0].queue_transfer(8 * (beats - 1));
        excess -= beats;
      end
      wait_quiet();
      have = ctrl.credit_given - ctrl.beats_received;
    end
    wait_quiet();
  endtask

  task automatic set_modes(int mode);
    for (int p = 0; p < PORTS; p++) begin
      driver[p].mode = mode;
    end
  endtask

  // Tests

  // Sustained workload: 13 of 16 cycles on every port, page-length transfers
  task automatic test_workload();
    int lengths[8] = '{1024, 129, 129, 1021, 129, 300, 1024, 517};
    longint stalls = 0;

    link_init(256);
    phase("workload: every port offers on 13 of 16 cycles");
    set_modes(OFFER_13_OF_16);
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 8; k++) begin
        driver[p].queue_transfer(lengths[(k + p) % 8]);
      end
    end
    count_stalls = 1;
    for (int step = 0; step < 6; step++) begin
      tick(1000);
      $display("  cycle %0d: %0d frames accepted, %0d link beats", cycle, ctrl.frames_accepted,
               link_beats);
    end
    wait_quiet();
    count_stalls = 0;
    check_all_counters();
    for (int p = 0; p < PORTS; p++) begin
      stalls += driver[p].stalls;
    end
    $display("FIGURE stall_cycles %0d", stalls);
    if (stalls != 0) begin
      tb_error($sformatf("die ports saw %0d cycles of back-pressure under the workload", stalls));
    end
  endtask

  // Saturation: every port offers every cycle, credit is ample
  task automatic test_saturation();
    bit running = 1;
    longint measured = 0;
    int share[PORTS];

    link_init(2048);
    phase("saturation: every port offers every cycle");
    set_modes(OFFER_ALWAYS);
    for (int p = 0; p < PORTS; p++) begin
      repeat (12) driver[p].queue_transfer(256);
    end
    idle_measure = 1;
    while (running) begin
      tick();
      if (idle_started) begin
        if (measured == 0) begin
          for (int p = 0; p < PORTS; p++) begin
            share[p] = ctrl.frames_by_port[p];
          end
        end
        measured++;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (driver[p].queue.size() == 0) begin
          running = 0;
        end
      end
      if (measured % 1000 == 999) begin
        $display("  cycle %0d: %0d link cycles measured, %0d idle", cycle, measured + 1,
                 link_idle_cycles);
      end
    end
    idle_measure = 0;
    phase($sformatf("saturation measured over %0d link cycles", measured));

    // Round robin leaves no port far behind while all of them wait
    begin
      int total = 0;
      string text = "";
      for (int p = 0; p < PORTS; p++) begin
        share[p] = ctrl.frames_by_port[p] - share[p];
        total += share[p];
        text = {text, $sformatf(" %0d", share[p])};
      end
      $display("  frames granted per port:%0s", text);
      for (int p = 0; p < PORTS; p++) begin
        if (share[p] * PORTS < total - 3 * PORTS) begin
          tb_error($sformatf("port %0d got %0d of %0d frames under saturation", p, share[p],
                             total));
        end
      end
    end
    wait_quiet();
    check_all_counters();
    $display("FIGURE link_idle_cycles %0d", link_idle_cycles);
    if (link_idle_cycles != 0) begin
      tb_error($sformatf("%0d idle link cycles under saturation", link_idle_cycles));
    end
    if (measured < 1000) begin
      tb_error("the saturation window was too short to measure");
    end
  endtask

  // Replay on an idle link, with a competing frame closing near the NAK, and on a busy link
  task automatic test_replay();
    int pairs[4][2] = '{'{2, 3}, '{5, 4}, '{0, 7}, '{6, 1}};

    link_init(512);
    reg_write(REG_ACK_TIMEOUT, 32'h0);
    set_modes(OFFER_ALWAYS);

    phase("replay: NAK on an idle link while another port closes a full frame");
    for (int i = 0; i < 12; i++) begin
      int port = pairs[i % 4][0];
      int other = pairs[i % 4][1];
      int offset = i - 10;
      int seq;
      longint nak_at;
      int waited = 0;

      ctrl.hold_ack[port] = 1;
      driver[port].queue_transfer(16);
      driver[other].queue_open(127);
      wait_port_idle(port);
      wait_port_idle(other);
      wait_link_calm(30);
      seq = (ctrl.next_seq[port] + SEQ_MODULO - 1) % SEQ_MODULO;

      // NAK at a fixed cycle, the competing last word around it
      nak_at = cycle + 14;
      send_at(ak_word(2, port, seq, 0), nak_at);
      while (cycle < nak_at + 4) begin
        if (cycle == nak_at + offset - 1) begin
          driver[other].queue_rest(1, 1);
        end
        tick();
      end
      while (ctrl.replay_watch[port] && waited < 300) begin
        tick();
        waited++;
      end
      if (ctrl.replay_watch[port]) begin
        tb_error($sformatf("no replay of port %0d seq %0d after its NAK", port, seq));
      end else begin
        $display("  case %0d: NAK port %0d seq %0d, port %0d closes at %0d: replay after %0d cycles (%s link)",
                 i, port, seq, other, offset, ctrl.replay_last,
                 ctrl.replay_last_busy ? "busy" : "idle");
        if (!ctrl.replay_last_busy && ctrl.replay_last > 12) begin
          tb_error($sformatf("replay took %0d cycles on an idle link", ctrl.replay_last));
        end
      end
      ctrl.hold_ack[port] = 0;
      wait_quiet();
    end

    phase("replay: NAKs of ports 0 and 1 a few cycles apart on an idle link");
    for (int gap = 1; gap <= 4; gap++) begin
      int seq[2];
      longint nak_at;
      int after = -1;

      for (int p = 0; p < 2; p++) begin
        ctrl.hold_ack[p] = 1;
        driver[p].queue_transfer(8);
      end
      wait_port_idle(0);
      wait_port_idle(1);
      wait_link_calm(30);
      for (int p = 0; p < 2; p++) begin
        seq[p] = (ctrl.next_seq[p] + SEQ_MODULO - 1) % SEQ_MODULO;
      end

      // NAK port 0 in cycle 0 and port 1 in cycle gap
      nak_at = cycle + 14;
      send_at(ak_word(2, 0, seq[0], 0), nak_at);
      send_at(ak_word(2, 1, seq[1], 0), nak_at + gap);
      while (cycle < nak_at + gap + 2) begin
        tick();
      end
      wait_replay(0);
      wait_replay(1);
      $display("  gap %0d: port 0 replay after %0d cycles (%s link), port 1 after %0d (%s link)",
               gap, ctrl.replay_cycles[0], ctrl.replay_was_busy[0] ? "busy" : "idle",
               ctrl.replay_cycles[1], ctrl.replay_was_busy[1] ? "busy" : "idle");
      if (ctrl.replay_was_busy[0]) begin
        tb_error($sformatf("gap %0d: the link was not idle at the NAK of port 0", gap));
      end
      for (int p = 0; p < 2; p++) begin
        if (!ctrl.replay_was_busy[p] && ctrl.replay_cycles[p] > 12) begin
          tb_error($sformatf("gap %0d: port %0d replayed %0d cycles after its NAK on an idle link",
                             gap, p, ctrl.replay_cycles[p]));
        end
      end

      // Check that port 1's replay is the next frame after port 0's
      foreach (ctrl.header_log[i]) begin
        if (ctrl.header_log[i].at == ctrl.replay_header[0] && i + 1 < ctrl.header_log.size()) begin
          after = i + 1;
        end
      end
      if (after < 0 || ctrl.header_log[after].port != 1 ||
          ctrl.header_log[after].seq != seq[1]) begin
        tb_error($sformatf("gap %0d: port 1's replay does not follow port 0's", gap));
      end
      for (int p = 0; p < 2; p++) begin
        ctrl.hold_ack[p] = 0;
      end
      wait_quiet();
    end

    phase("replay: NAK of port 0 around the grants of two-beat frames of ports 0 and 1");
    ctrl.credit_auto = 0;
    for (int offset = -2; offset <= 1; offset++) begin
      int older;
      int credit_delay;
      int sent_before;
      int first = -1;
      longint credit_at;
      longint grant_at;
      longint nak_at;
      string order = "";

      // Send the port 0 frame that the NAK will name
      set_credit(0);
      ctrl.hold_ack[0] = 1;
      older = ctrl.next_seq[0];
      driver[0].queue_transfer(8);
      return_credit(2);
      wait_quiet();

      // Serve port 7 last, and time its header from its credit word
      driver[7].queue_transfer(8);
      wait_port_idle(7);
      tick(40);
      sent_before = ctrl.frames_sent[7];
      credit_at = cycle + 5;
      send_at(ak_word(0, 0, 0, 2), credit_at);
      for (int waited = 0; waited < 100 && ctrl.frames_sent[7] == sent_before; waited++) begin
        tick();
      end
      credit_delay = int'(ctrl.header_cycle - credit_at);
      wait_quiet();

      // Grant port 0 in cycle g and port 1 in g+2, and NAK port 0 1+offset cycles after g+2
      driver[0].queue_transfer(8);
      driver[1].queue_transfer(8);
      driver[1].queue_transfer(8);
      wait_port_idle(0);
      wait_port_idle(1);
      tick(40);
      credit_at = cycle + 5;
      grant_at = credit_at + credit_delay - GRANT_TO_LINK;
      nak_at = grant_at + 3 + offset;
      send_at(ak_word(0, 0, 0, 10), credit_at);
      send_at(ak_word(2, 0, older, 0), nak_at);
      while (cycle < nak_at + 2) begin
        tick();
      end
      wait_replay(0);
      tick(20);

      // Check that the first frame granted after the NAK is port 0's replay
      foreach (ctrl.header_log[i]) begin
        if (ctrl.header_log[i].at >= grant_at + GRANT_TO_LINK) begin
          order = {order, $sformatf(" %0d:%0d@%0d", ctrl.header_log[i].port,
                                    ctrl.header_log[i].seq, ctrl.header_log[i].at - nak_at)};
        end
        if (first < 0 && ctrl.header_log[i].at > nak_at + GRANT_TO_LINK) begin
          first = i;
        end
      end
      $display("  NAK %0d cycles after port 1's grant: port:seq@cycle from the NAK%0s",
               1 + offset, order);
      if (first < 0 || ctrl.header_log[first].port != 0 || ctrl.header_log[first].seq != older) begin
        tb_error($sformatf("NAK %0d cycles after port 1's grant: another frame went ahead of port 0's replay",
                           1 + offset));
      end
      ctrl.hold_ack[0] = 0;
      wait_quiet();
    end
    ctrl.credit_auto = 1;
    set_credit(512);

    // A port that takes a one-word transfer in every cycle keeps its write buffer busy, and its
    // frames can wait there. The replay after a NAK must still meet the idle-link bound.
    phase("replay: NAK of a port that takes a one-word transfer in every cycle");
    begin
      int ports[4] = '{7, 0, 7, 3};
      int idle_cases = 0;

      foreach (ports[trial]) begin
        int port = ports[trial];
        int first = ctrl.next_seq[port];
        int sent_before = ctrl.frames_sent[port];
        int delay = 7 + 2 * trial;
        int waited = 0;
        longint nak_at;

        // Send two frames, then NAK the first while the words keep coming
        ctrl.hold_ack[port] = 1;
        repeat (48) driver[port].queue_transfer(1);
        while (ctrl.frames_sent[port] < sent_before + 2 && waited < 300) begin
          tick();
          waited++;
        end
        if (ctrl.frames_sent[port] < sent_before + 2) begin
          tb_error($sformatf("port %0d: its first two one-word frames did not leave", port));
        end
        nak_at = ctrl.header_cycle + delay;
        send_at(ak_word(2, port, first, 0), nak_at);
        while (cycle <= nak_at) begin
          tick();
        end
        wait_replay(port);
        $display("  trial %0d: NAK of port %0d seq %0d %0d cycles after its second header: replay after %0d cycles (%s link), %0d words offered",
                 trial, port, first, delay, ctrl.replay_cycles[port],
                 ctrl.replay_was_busy[port] ? "busy" : "idle", driver[port].queue.size());

        // Check the bound on an idle link
        if (!ctrl.replay_was_busy[port]) begin
          idle_cases++;
          if (ctrl.replay_cycles[port] > 12) begin
            tb_error($sformatf("port %0d taking one-word transfers replayed %0d cycles after its NAK on an idle link",
                               port, ctrl.replay_cycles[port]));
          end
        end
        ctrl.hold_ack[port] = 0;
        wait_quiet();
      end
      if (idle_cases < 3) begin
        tb_error($sformatf("only %0d NAKs of a port taking one-word transfers met an idle link",
                           idle_cases));
      end
    end

    // The rewound port offers its frames until the regrant, also when the regrant waits for
    // credit while the one-word transfers go on
    phase("replay: NAK of a port that takes a one-word transfer in every cycle, regrant on credit");
    ctrl.credit_auto = 0;
    begin
      int ports[3] = '{7, 0, 3};
      int credit_delay;
      int sent_before;
      int worst_idle = ctrl.replay_worst_idle;
      int idle_cases = ctrl.replay_idle_cases;
      longint credit_at;

      // Measure the delay from a credit word to the header of a waiting frame
      set_credit(0);
      driver[6].queue_transfer(1);
      wait_port_idle(6);
      tick(40);
      sent_before = ctrl.frames_sent[6];
      credit_at = cycle + 5;
      send_at(ak_word(0, 0, 0, 2), credit_at);
      for (int waited = 0; waited < 100 && ctrl.frames_sent[6] == sent_before; waited++) begin
        tick();
      end
      credit_delay = int'(ctrl.header_cycle - credit_at);
      wait_quiet();

      foreach (ports[trial]) begin
        int port = ports[trial];
        int first;
        int waited = 0;
        longint nak_at;

        // Send two frames with the last of the credit, then NAK the first
        set_credit(4);
        ctrl.hold_ack[port] = 1;
        first = ctrl.next_seq[port];
        sent_before = ctrl.frames_sent[port];
        repeat (48) driver[port].queue_transfer(1);
        while (ctrl.frames_sent[port] < sent_before + 2 && waited < 300) begin
          tick();
          waited++;
        end
        nak_at = ctrl.header_cycle + 7;
        credit_at = nak_at + 6;
        send_at(ak_word(2, port, first, 0), nak_at);
        send_at(ak_word(0, 0, 0, 2), credit_at);
        while (cycle <= credit_at) begin
          tick();
        end
        wait_replay(port);
        $display("  trial %0d: NAK of port %0d seq %0d, credit 6 cycles later: replay header %0d cycles after the credit, %0d expected",
                 trial, port, first, ctrl.replay_header[port] - credit_at, credit_delay);
        if (ctrl.replay_header[port] != credit_at + credit_delay) begin
          tb_error($sformatf("port %0d taking one-word transfers: replay header %0d cycles after the credit that allowed it, where a waiting frame takes %0d",
                             port, ctrl.replay_header[port] - credit_at, credit_delay));
        end
        ctrl.hold_ack[port] = 0;
        return_credit(120);
        wait_quiet();
      end

      // Keep these replays out of the idle-link figure, since each waited for credit
      ctrl.replay_worst_idle = worst_idle;
      ctrl.replay_idle_cases = idle_cases;
    end
    ctrl.credit_auto = 1;
    set_credit(512);

    phase("replay: NAKs of damaged frames on a busy link");
    set_modes(OFFER_13_OF_16);
    for (int p = 0; p < PORTS; p++) begin
      driver[p].queue_transfer(300);
      driver[p].queue_transfer(129);
      driver[p].queue_transfer(200);
    end
    ctrl.drop_count[1] = 1;
    tick(200);
    ctrl.drop_count[4] = 1;
    ctrl.drop_count[6] = 1;
    tick(200);
    ctrl.drop_count[1] = 1;
    ctrl.drop_count[7] = 1;
    tick(150);
    ctrl.drop_count[3] = 1;
    wait_quiet();
    check_all_counters();

    $display("  %0d idle-link and %0d busy-link replays measured", ctrl.replay_idle_cases,
             ctrl.replay_busy_cases);
    $display("FIGURE replay_cycles %0d", ctrl.replay_worst_idle);
    if (ctrl.replay_idle_cases < 4) begin
      tb_error("fewer than four replays met an idle link");
    end
    if (ctrl.replay_worst_idle > 12) begin
      tb_error($sformatf("worst idle-link replay took %0d cycles", ctrl.replay_worst_idle));
    end
  endtask

  // ACK and NAK errors, duplicates, NAK around a grant, acknowledge timeout
  task automatic test_acknak();
    int port;
    int first;
    logic [31:0] data;
    bit error;
    longint first_header;
    int nak_latency;
    int timeout_delay;
    int timeouts_before = 0;

    link_init(256);
    reg_write(REG_ACK_TIMEOUT, 32'h0);
    set_modes(OFFER_ALWAYS);

    phase("ACK and NAK outside the window");
    port = 1;
    ctrl.hold_ack[port] = 1;
    first = ctrl.next_seq[port];
    repeat (4) driver[port].queue_transfer(16);
    wait_quiet();
    send_word(ak_word(1, port, (first + 10) % SEQ_MODULO, 0));
    send_word(ak_word(2, port, (first + SEQ_MODULO - 1) % SEQ_MODULO, 0));
    send_word(ak_word(1, port, first, 0));
    send_word(ak_word(1, port, first, 0));
    send_word(ak_word(2, port, first, 0));
    tick(20);
    check_counter(port, ACK_ERRORS);

    phase("ACK then NAK in consecutive cycles, then words while the rewind waits");
    send_word(ak_word(1, port, first + 1, 0));
    send_word(ak_word(2, port, first + 2, 0));
    send_word(ak_word(2, port, first + 2, 0));
    send_word(ak_word(1, port, first + 3, 0));
    wait_quiet();
    ctrl.hold_ack[port] = 0;
    wait_quiet();
    check_port_counters(port);

    phase("NAK while a rewind waits for credit");
    ctrl.credit_auto = 0;
    set_credit(36);
    port = 2;
    ctrl.hold_ack[port] = 1;
    first = ctrl.next_seq[port];
    repeat (4) driver[port].queue_transfer(64);
    wait_quiet();
    send_word(ak_word(2, port, first, 0));
    tick(30);
    send_word(ak_word(2, port, first, 0));
    tick(5);
    send_word(ak_word(1, port, first + 1, 0));
    tick(5);
    send_word(ak_word(2, port, first + 2, 0));
    tick(20);
    check_counter(port, ACK_ERRORS);
    check_counter(port, REWINDS);
    check_counter(port, FRAMES);
    return_credit(36);
    wait_quiet();
    ctrl.hold_ack[port] = 0;
    wait_quiet();
    check_port_counters(port);
    check_credit();

    phase("NAK in each cycle around a grant of the same port");
    port = 5;
    for (int offset = -3; offset <= 3; offset++) begin
      longint credit_at;
      int replays_before;

      set_credit(0);
      ctrl.hold_ack[port] = 1;
      first = ctrl.next_seq[port];
      driver[port].queue_transfer(64);
      driver[port].queue_transfer(16);
      driver[port].queue_transfer(40);
      driver[port].queue_transfer(8);
      wait_port_idle(port);
      tick(40);
      return_credit(9);
      wait_quiet();

      // Grant of the 3-beat frame about two cycles after its credit word
      replays_before = ctrl.frames_sent[port];
      credit_at = cycle + 6;
      if (offset == -2) begin
        send_at(ak_word(2, port, first, 3), credit_at);
      end else begin
        send_at(ak_word(0, 0, 0, 3), credit_at);
        send_at(ak_word(2, port, first, 0), credit_at + 2 + offset);
      end
      tick(60);
      $display("  offset %0d: %0d frames left before the rewind took hold", offset,
               ctrl.frames_sent[port] - replays_before);
      return_credit(40);
      wait_quiet();
      check_credit();
      ctrl.hold_ack[port] = 0;
      wait_quiet();
    end
    check_port_counters(port);

    phase("acknowledge timeout after a NAK that named the wrong port");
    ctrl.credit_auto = 1;
    set_credit(256);
    reg_write(REG_ACK_TIMEOUT, 300);
    port = 6;
    ctrl.timeout_allowed[port] = 1;
    ctrl.drop_mode[port] = DROP_NAK_OTHER_PORT;
    ctrl.wrong_port[port] = 7;
    ctrl.wrong_seq[port] = (ctrl.next_on_link[7] + 100) % SEQ_MODULO;
    ctrl.drop_count[port] = 1;
    driver[port].queue_transfer(24);
    begin
      int waited = 0;
      while (ctrl.timeouts_seen[port] == 0 && waited < 2000) begin
        tick();
        waited++;
      end
      if (ctrl.timeouts_seen[port] == 0) begin
        tb_error("no replay after the acknowledge timeout");
      end
    end
    wait_quiet();
    check_port_counters(port);
    check_port_counters(7);
    ctrl.drop_mode[port] = DROP_NAK;

    phase("acknowledge timer restarts on every word that names the port");
    port = 3;
    reg_write(REG_ACK_TIMEOUT, 150);
    ctrl.timeout_allowed[port] = 1;
    ctrl.hold_ack[port] = 1;
    first = ctrl.next_seq[port];
    driver[port].queue_transfer(16);
    while (ctrl.next_seq[port] == first) begin
      tick();
    end
    for (int i = 0; i < 5; i++) begin
      tick(100);
      send_word(ak_word(1, port, (first + 50) % SEQ_MODULO, 0));
    end
    tick(100);
    if (ctrl.timeouts_seen[port] != 0) begin
      tb_error("the acknowledge timer fired although words named the port");
    end
    tick(200);
    if (ctrl.timeouts_seen[port] != 1) begin
      tb_error($sformatf("%0d timeout replays after the words stopped",
                         ctrl.timeouts_seen[port]));
    end
    ctrl.hold_ack[port] = 0;
    wait_quiet();
    ctrl.timeout_allowed[port] = 0;
    check_port_counters(port);

    phase("acknowledge timeout and a NAK of the same port in one cycle");
    port = 4;
    ctrl.timeout_allowed[port] = 1;
    reg_write(REG_ACK_TIMEOUT, 200);

    // Measure the NAK-to-header latency on an idle link
    ctrl.hold_ack[port] = 1;
    send_frame_and_wait(port, 16, first_header);
    wait_link_calm(20);
    send_at(ak_word(2, port, (ctrl.next_seq[port] + SEQ_MODULO - 1) % SEQ_MODULO, 0), cycle + 4);
    tick(6);
    wait_replay(port);
    nak_latency = ctrl.replay_last;
    ctrl.hold_ack[port] = 0;
    wait_quiet();

    // Measure the delay from a first send to its timeout replay
    ctrl.hold_ack[port] = 1;
    timeouts_before = ctrl.timeouts_seen[port];
    send_frame_and_wait(port, 16, first_header);
    for (int waited = 0; waited < 1000 && ctrl.timeouts_seen[port] == timeouts_before; waited++) begin
      tick();
    end
    if (ctrl.timeouts_seen[port] == timeouts_before) begin
      tb_error("no replay after the acknowledge timeout");
    end
    timeout_delay = int'(ctrl.header_cycle - first_header);
    ctrl.hold_ack[port] = 0;
    wait_quiet();
    $display("  NAK to header %0d cycles, first send to timeout replay %0d cycles", nak_latency,
             timeout_delay);

    // The NAK reaches the replay control with the timeout at offset 0, and it wins there
    for (int offset = -2; offset <= 2; offset++) begin
      longint nak_at;
      int errors_before;

      ctrl.hold_ack[port] = 1;
      timeouts_before = ctrl.timeouts_seen[port];
      send_frame_and_wait(port, 16, first_header);
      nak_at = first_header + timeout_delay - nak_latency + offset;
      while (cycle < nak_at - 4) begin
        tick();
      end
      send_at(ak_word(2, port, (ctrl.next_seq[port] + SEQ_MODULO - 1) % SEQ_MODULO, 0), nak_at);
      tick(6);
      ctrl.hold_ack[port] = 0;
      wait_quiet();
      if (offset > 0) begin
        ctrl.ack_errors[port]++;
      end
      errors_before = ctrl.ack_errors[port];
      apb_read(counter_address(port, ACK_ERRORS), data, error);
      $display("  NAK at offset %0d: %0s", offset,
               data[15:0] == errors_before ? "as expected" : "unexpected outcome");
      if (ctrl.timeouts_seen[port] != timeouts_before) begin
        tb_error($sformatf("offset %0d: the timeout replayed as well as the NAK", offset));
      end
      check_counter(port, REWINDS);
      check_counter(port, ACK_ERRORS);
    end
    phase("acknowledge timeout around a grant of the same port");
    ctrl.credit_auto = 0;
    for (int offset = -2; offset <= 2; offset++) begin
      longint fire_at;
      int sent_before;

      set_credit(0);
      ctrl.hold_ack[port] = 1;
      timeouts_before = ctrl.timeouts_seen[port];
      driver[port].queue_transfer(16);
      driver[port].queue_transfer(40);
      wait_port_idle(port);
      tick(40);
      sent_before = ctrl.frames_sent[port];
      return_credit(3);
      while (ctrl.frames_sent[port] == sent_before) begin
        tick();
      end

      // Grant of the 6-beat frame two cycles after its credit, the timeout as a NAK at fire_at
      fire_at = ctrl.header_cycle + timeout_delay - nak_latency;
      while (cycle < fire_at - 8) begin
        tick();
      end
      send_at(ak_word(0, 0, 0, 6), fire_at - 2 + offset);
      while (cycle < fire_at + 20) begin
        tick();
      end
      $display("  offset %0d: %0d frames left up to 20 cycles after the timeout", offset,
               ctrl.frames_sent[port] - sent_before);
      return_credit(20);
      for (int waited = 0; waited < 400 && ctrl.timeouts_seen[port] == timeouts_before; waited++) begin
        tick();
      end
      if (ctrl.timeouts_seen[port] == timeouts_before) begin
        tb_error("no replay after the acknowledge timeout");
      end
      ctrl.hold_ack[port] = 0;
      wait_quiet();
      check_credit();
      check_counter(port, REWINDS);
    end

    phase("acknowledge timeout from three cycles before to three after a grant, 2- and 3-beat frames");
    reg_write(REG_ACK_TIMEOUT, 32'h0);
    begin
      localparam int CREDIT_GAP = 140;
      bit landed[int];

      for (int offset = -4; offset <= 4; offset++) begin
        int short_seq;
        int long_seq;
        int stray;
        int limit;
        int sent_before;
        int errors_before;
        int rewinds_before;
        int waited = 0;
        int land = 0;
        bit long_again = 0;
        longint credit_at;
        longint fire_at;
        longint short_header;
        longint long_header = -1;
        string order = "";

        set_credit(0);
        ctrl.hold_ack[port] = 1;
        short_seq = ctrl.next_seq[port];
        long_seq = (short_seq + 1) % SEQ_MODULO;
        stray = (short_seq + SEQ_MODULO / 2) % SEQ_MODULO;
        driver[port].queue_transfer(8);
        driver[port].queue_transfer(16);
        wait_port_idle(port);
        tick(40);

        // Give the 3-beat frame its credit CREDIT_GAP cycles after the 2-beat frame's, and set
        // the limit so that the timeout lands offset cycles from the 3-beat frame's grant. The gap
        // keeps every limit at or above 128, the smallest nonzero value that ACK_TIMEOUT holds.
        limit = CREDIT_GAP + offset + nak_latency - 1 - GRANT_TO_LINK - (timeout_delay - 200);
        reg_write(REG_ACK_TIMEOUT, limit);
        timeouts_before = ctrl.timeouts_seen[port];
        rewinds_before = ctrl.rewinds[port];
        sent_before = ctrl.frames_sent[port];
        credit_at = cycle + 5;
        send_at(ak_word(0, 0, 0, 2), credit_at);
        while (ctrl.frames_sent[port] == sent_before && waited < 100) begin
          tick();
          waited++;
        end
        short_header = ctrl.header_cycle;
        fire_at = short_header + timeout_delay - 200 - nak_latency + limit;
        if (credit_at + CREDIT_GAP <= fire_at) begin
          send_at(ak_word(0, 0, 0, 8), credit_at + CREDIT_GAP);
        end

        // Name the port in every cycle after the timeout, so that the timer cannot run out again
        // before the replayed frames are acknowledged. Each of these words is ignored.
        while (cycle < fire_at) begin
          tick();
        end
        errors_before = ctrl.ack_errors[port];
        waited = 0;
        while (!long_again && waited < 300) begin
          send_at(ak_word(1, port, stray, cycle + 1 == credit_at + CREDIT_GAP ? 8 : 0), cycle + 1);
          tick();
          waited++;
          foreach (ctrl.header_log[i]) begin
            if (ctrl.header_log[i].port == port && ctrl.header_log[i].seq == long_seq &&
                ctrl.header_log[i].at > fire_at - 40) begin
              if (long_header < 0) begin
                long_header = ctrl.header_log[i].at;
              end
              if (ctrl.timeouts_seen[port] > timeouts_before &&
                  ctrl.header_log[i].at > ctrl.timeout_header[port]) begin
                long_again = 1;
              end
            end
          end
        end
        send_at(ak_word(1, port, long_seq, 0), cycle + 1);
        tick(2);
        ctrl.ack_due[port] = 0;
        ctrl.hold_ack[port] = 0;

        foreach (ctrl.header_log[i]) begin
          if (ctrl.header_log[i].port == port && ctrl.header_log[i].at > fire_at - 40) begin
            order = {order, $sformatf(" %0d@%0d", ctrl.header_log[i].seq,
                                      ctrl.header_log[i].at - fire_at)};
          end
        end
        land = int'(fire_at + 1 - (short_header + CREDIT_GAP - GRANT_TO_LINK));
        landed[land] = 1;
        $display("  limit %0d: timeout lands %0d cycles from the 3-beat frame's grant, %0d words ignored; seq@cycle from the timeout%0s",
                 limit, land, ctrl.ack_errors[port] - errors_before, order);

        // Check that a timeout after the grant left the grant where its credit put it
        if (land > 0 && long_header != short_header + CREDIT_GAP) begin
          tb_error($sformatf("limit %0d: the 3-beat frame left %0d cycles after the 2-beat frame, expected %0d",
                             limit, long_header - short_header, CREDIT_GAP));
        end
        if (!long_again) begin
          tb_error($sformatf("limit %0d: the 3-beat frame was not sent after the timeout replay",
                             limit));
        end
        if (ctrl.timeouts_seen[port] != timeouts_before + 1 ||
            ctrl.rewinds[port] != rewinds_before + 1) begin
          tb_error($sformatf("limit %0d: %0d timeout replays, expected 1", limit,
                             ctrl.timeouts_seen[port] - timeouts_before));
        end
        reg_write(REG_ACK_TIMEOUT, 32'h0);
        return_credit(10);
        wait_quiet();
        check_credit();
        check_counter(port, REWINDS);
        check_counter(port, ACK_ERRORS);
        check_counter(port, FRAMES);
      end
      for (int offset = -3; offset <= 3; offset++) begin
        if (!landed.exists(offset)) begin
          tb_error($sformatf("no acknowledge timeout landed %0d cycles from a grant", offset));
        end
      end
    end

    ctrl.credit_auto = 1;
    set_credit(256);

    reg_write(REG_ACK_TIMEOUT, 32'h0);
    ctrl.timeout_allowed[port] = 0;
    ctrl.timeout_allowed[6] = 0;

    test_grant_meeting(nak_latency, timeout_delay);

    wait_quiet();
    check_all_counters();
  endtask

  // Grants that an ACK of the granted frame can meet
  localparam int MEET_FIRST = 0;
  localparam int MEET_CREDIT = 1;
  localparam int MEET_IDLE = 2;
  localparam int MEET_TIMEOUT = 3;

  // An ACK of s on ak_data in cycle a reaches the partition with the grant decided in cycle a+1,
  // whose header is on lk_* in cycle a+8. The ACK that meets the grant of s is acted on, with s
  // in the window and the ignore period of a rewind ended. One cycle earlier it is ignored,
  // because s is not yet granted or its rewind is still in its ignore period.
  task automatic test_grant_meeting(int nak_latency, int timeout_delay);
    string kinds[4] = '{"first grant", "regrant on credit after a NAK",
                        "regrant on an idle link after a NAK", "regrant after a timeout"};
    int credit_delay;
    int sent_before;
    longint credit_at;

    phase("ACK in the cycle of the grant of the frame it names");
    ctrl.credit_auto = 0;

    // Measure the delay from a credit word to the header of a waiting frame
    set_credit(0);
    driver[0].queue_transfer(1);
    wait_port_idle(0);
    tick(40);
    sent_before = ctrl.frames_sent[0];
    credit_at = cycle + 5;
    send_at(ak_word(0, 0, 0, 2), credit_at);
    for (int waited = 0; waited < 100 && ctrl.frames_sent[0] == sent_before; waited++) begin
      tick();
    end
    credit_delay = int'(ctrl.header_cycle - credit_at);
    wait_quiet();

    for (int kind = MEET_FIRST; kind <= MEET_TIMEOUT; kind++) begin
      for (int round = 0; round < (kind <= MEET_CREDIT ? 2 : 1); round++) begin
        for (int offset = -1; offset <= 1; offset++) begin
          int port = round == 0 ? 0 : 6;
          int seq;
          bit released = offset >= 0;
          longint grant_header;
          longint seen_header = -1;
          logic [31:0] data;
          bit error;

          set_credit(0);
          ctrl.hold_ack[port] = 1;
          seq = ctrl.next_seq[port];

          // Send s, then time the ACK of s against the grant that the case makes
          case (kind)
            MEET_FIRST: begin
              driver[port].queue_transfer(1);
              wait_port_idle(port);
              tick(40);
              credit_at = cycle + 5;
              grant_header = credit_at + credit_delay;
            end
            MEET_CREDIT: begin
              driver[port].queue_transfer(1);
              return_credit(2);
              wait_quiet();
              send_word(ak_word(2, port, seq, 0));
              tick(40);
              credit_at = cycle + 5;
              grant_header = credit_at + credit_delay;
            end
            MEET_IDLE: begin
              driver[port].queue_transfer(1);
              return_credit(4);
              wait_quiet();
              grant_header = cycle + 5 + nak_latency;
              send_at(ak_word(2, port, seq, 0), cycle + 5);
            end
            default: begin
              reg_write(REG_ACK_TIMEOUT, 200);
              ctrl.timeout_allowed[port] = 1;
              return_credit(6);
              send_frame_and_wait(port, 16, grant_header);
              grant_header += timeout_delay;
            end
          endcase

          // A credit word that grants s may fall in the ACK's cycle, and the ACK then carries it
          if (kind <= MEET_CREDIT && credit_at != grant_header - GRANT_TO_LINK - 1 + offset) begin
            send_at(ak_word(0, 0, 0, 2), credit_at);
            send_at_unmodeled(ak_word(1, port, seq, 0), grant_header - GRANT_TO_LINK - 1 + offset);
          end else begin
            send_at_unmodeled(ak_word(1, port, seq, kind <= MEET_CREDIT ? 2 : 0),
                              grant_header - GRANT_TO_LINK - 1 + offset);
          end
          while (cycle < grant_header + 4) begin
            tick();
          end
          if (kind == MEET_TIMEOUT) begin
            reg_write(REG_ACK_TIMEOUT, 32'h0);
            ctrl.timeout_allowed[port] = 0;
          end

          // Check that the grant came where the case put it
          foreach (ctrl.header_log[k]) begin
            if (ctrl.header_log[k].port == port && ctrl.header_log[k].seq == seq) begin
              seen_header = ctrl.header_log[k].at;
            end
          end
          if (seen_header != grant_header) begin
            tb_error($sformatf("%s: port %0d seq %0d granted with its header in cycle %0d, planned %0d",
                               kinds[kind], port, seq, seen_header, grant_header));
          end

          // Judge the ACK, which the model could not time
          if (released) begin
            ctrl.oldest[port] = (seq + 1) % SEQ_MODULO;
            ctrl.ack_due[port] = 0;
          end else begin
            ctrl.ack_errors[port]++;
          end
          apb_read(counter_address(port, ACK_ERRORS), data, error);
          $display("  %s, port %0d seq %0d, ACK %0d cycles from the grant: ACK_ERRORS %0d, expected %0d",
                   kinds[kind], port, seq, offset, data[15:0], ctrl.ack_errors[port]);
          if (error || data[15:0] != 16'(ctrl.ack_errors[port])) begin
            tb_error($sformatf("%s, ACK %0d cycles from the grant of port %0d seq %0d: %0s", kinds[kind],
                               offset, port, seq, released ? "the ACK was ignored, where it meets or follows the grant"
                                                           : "the ACK was acted on before the grant"));
          end

          // Probe the window with a NAK of s, which replays s only if s was not released
          sent_before = ctrl.frames_sent[port];
          return_credit(kind == MEET_TIMEOUT ? 3 : 2);
          send_word(ak_word(2, port, seq, 0));
          tick(40);
          if (released && ctrl.frames_sent[port] != sent_before) begin
            tb_error($sformatf("%s, ACK %0d cycles from the grant: port %0d seq %0d was replayed after the ACK, so the ACK did not release it",
                               kinds[kind], offset, port, seq));
          end
          ctrl.hold_ack[port] = 0;
          wait_quiet();
          check_counter(port, ACK_ERRORS);
          check_counter(port, REWINDS);
        end
      end
    end
    ctrl.credit_auto = 1;
    set_credit(256);
  endtask

  // Credit exhaustion, link init and credit meeting a grant
  task automatic test_credit();
    longint at;
    longint accepted_before = 0;
    int lengths[12] = '{8, 1, 128, 3, 8, 64, 1, 1, 100, 8, 2, 5};

    phase("link init repeated in consecutive cycles");
    tick(20);
    at = cycle + 5;
    send_at(ak_word(3, 0, 20, 0), at);
    send_at(ak_word(3, 0, 200, 0), at + 1);
    send_at(ak_word(3, 0, 300, 0), at + 2);
    tick(30);
    if (lk_init !== 1'b0) begin
      tb_error("lk_init stayed high after three link-init words");
    end
    ctrl.link_up = 1;
    ctrl.credit_given = 20;
    ctrl.beats_received = 0;
    ctrl.ak_errors += 2;
    ctrl.credit_auto = 0;
    check_credit();
    reg_expect(REG_AK_ERRORS, 32'(ctrl.ak_errors), 32'hFFFF, "AK_ERRORS");

    phase("link init while lk_init is low");
    send_word(ak_word(3, 0, 999, 0));
    ctrl.ak_errors++;
    tick(10);
    check_credit();
    reg_expect(REG_AK_ERRORS, 32'(ctrl.ak_errors), 32'hFFFF, "AK_ERRORS");

    phase("credit exhaustion");
    set_modes(OFFER_ALWAYS);
    repeat (3) driver[0].queue_transfer(64);
    wait_port_idle(0);
    tick(60);
    if (ctrl.frames_sent[0] != 2) begin
      tb_error($sformatf("%0d frames of 9 beats left with 20 credits", ctrl.frames_sent[0]));
    end
    check_credit();
    return_credit(5);
    tick(60);
    if (ctrl.frames_sent[0] != 2) begin
      tb_error("a 9-beat frame left with 7 credits");
    end
    check_credit();
    return_credit(2);
    wait_quiet();
    if (ctrl.frames_sent[0] != 3) begin
      tb_error("the 9-beat frame did not leave with 9 credits");
    end
    check_credit();

    phase("credit returned in the cycle of a grant");
    for (int offset = -1; offset <= 3; offset++) begin
      int sent_before;
      if (offset == 0) begin
        continue;
      end
      repeat (2) driver[0].queue_transfer(64);
      wait_port_idle(0);
      tick(40);
      sent_before = ctrl.frames_sent[0];
      at = cycle + 5;
      send_at(ak_word(0, 0, 0, 9), at);
      send_at(ak_word(0, 0, 0, 5), at + offset);
      tick(60);
      if (ctrl.frames_sent[0] != sent_before + 1) begin
        tb_error($sformatf("offset %0d: %0d frames left, expected 1", offset,
                           ctrl.frames_sent[0] - sent_before));
      end
      check_credit();
      return_credit(4);
      wait_quiet();
      check_credit();
    end

    phase("two-beat frames back to back on one port");
    foreach (lengths[i]) begin
      driver[3].queue_transfer(lengths[i]);
    end
    wait_port_idle(3);
    tick(60);
    return_credit(255);
    wait_quiet();
    check_credit();

    phase("two-beat frames back to back on two ports");
    set_credit(0);
    foreach (lengths[i]) begin
      driver[3].queue_transfer(lengths[(i + 3) % 12]);
      driver[4].queue_transfer(lengths[(i + 7) % 12]);
    end
    wait_port_idle(3);
    wait_port_idle(4);
    tick(60);
    return_credit(255);
    wait_quiet();
    check_credit();

    phase("back-to-back frames of one port with a transfer ending in the window");
    for (int end_offset = 2; end_offset <= 20; end_offset += 6) begin
      longint release_at;
      set_credit(0);
      driver[6].queue_transfer(256);
      driver[6].queue_open(7);
      wait_port_idle(6);
      tick(40);
      release_at = cycle + 10;
      send_at(ak_word(0, 0, 0, 34), release_at);
      while (cycle < release_at - 1) begin
        tick();
      end
      driver[6].queue_rest(end_offset + 1, 1);
      tick(80);
      return_credit(40);
      wait_quiet();
      check_credit();
    end

    phase("round-robin order between ports that wait together");
    for (int round = 0; round < 4; round++) begin
      int waiting[2];
      int last;
      int want_first;
      set_credit(0);
      last = ctrl.header_ports[ctrl.header_ports.size() - 1];
      waiting[0] = (last + 2 + round) % PORTS;
      waiting[1] = (last + 6 - round) % PORTS;
      want_first = waiting[0];
      for (int step = 1; step < PORTS; step++) begin
        if ((last + step) % PORTS == waiting[0] || (last + step) % PORTS == waiting[1]) begin
          want_first = (last + step) % PORTS;
          break;
        end
      end
      driver[waiting[0]].queue_transfer(16);
      driver[waiting[1]].queue_transfer(16);
      wait_port_idle(waiting[0]);
      wait_port_idle(waiting[1]);
      tick(40);
      ctrl.header_ports.delete();
      return_credit(6);
      wait_quiet();
      if (ctrl.header_ports.size() != 2 || ctrl.header_ports[0] != want_first) begin
        tb_error($sformatf("after port %0d, ports %0d and %0d waiting: port %0d went first",
                           last, waiting[0], waiting[1],
                           ctrl.header_ports.size() > 0 ? ctrl.header_ports[0] : -1));
      end
    end

    phase("one- and two-word transfers back to back");
    return_credit(60);
    tick(10);
    repeat (12) driver[7].queue_transfer(1);
    repeat (16) driver[6].queue_transfer(2);
    wait_quiet();
    check_credit();

    phase("descriptor table full of one-word frames");
    set_credit(0);
    accepted_before = driver[5].accepted;
    repeat (40) driver[5].queue_transfer(1);
    tick(300);
    $display("  %0d of 40 one-word transfers taken while no credit was left",
             driver[5].accepted - accepted_before);
    if (driver[5].idle()) begin
      tb_error("port 5 took 40 frames with no credit and no back-pressure");
    end
    return_credit(100);
    wait_quiet();
    check_credit();

    phase("credit counter saturates at 8191");
    return_credit(255 * 40);
    tick(60);
    reg_expect(REG_STATUS, 32'h1FFF0000, 32'h1FFF0001, "STATUS");
    ctrl.credit_given = ctrl.beats_received + 8191;

    phase("credit returned promptly again");
    ctrl.credit_auto = 1;
    set_modes(OFFER_13_OF_16);
    for (int p = 0; p < 5; p++) begin
      driver[p].queue_transfer(129);
    end
    wait_quiet();
    check_all_counters();
  endtask

  typedef struct {
    int bits;
    int lane;
    bit header;
    int length;
  } inject_case_t;

  // Injected memory errors in payload and header, first send and replay
  task automatic test_ecc();
    inject_case_t cases[8] = '{
      '{1, 2, 0, 40}, '{2, 0, 0, 20}, '{1, 1, 1, 24}, '{2, 0, 1, 24},
      '{2, 1, 1, 17}, '{2, 3, 0, 129}, '{1, 3, 0, 129}, '{1, 0, 1, 64}};
    int port = 4;
    int quiet_port = 5;

    link_init(256);
    reg_write(REG_ACK_TIMEOUT, 32'h0);
    set_modes(OFFER_ALWAYS);

    foreach (cases[i]) begin
      logic [31:0] inject;
      int first;
      logic [1:0] flip;

      flip = cases[i].bits == 2 ? 2'b11 : (i % 2 == 0 ? 2'b01 : 2'b10);
      inject = 32'(1 << port) | {22'h0, flip, 8'h00} | (32'(cases[i].lane) << 10) |
               (32'(cases[i].header) << 12);
      phase($sformatf("ECC: %0d-bit error in %0s lane %0d, %0d words (INJECT %04h)",
                      cases[i].bits, cases[i].header ? "header" : "payload", cases[i].lane,
                      cases[i].length, inject));
      reg_write(REG_INJECT, inject);
      tick(10);
      driver[port].packer.inject_bits = cases[i].bits;
      driver[port].packer.inject_header = cases[i].header;
      ctrl.hold_ack[port] = 1;
      first = ctrl.next_seq[port];
      driver[port].queue_transfer(cases[i].length);
      driver[quiet_port].queue_transfer(16);
      wait_quiet();
      reg_write(REG_INJECT, 32'h0);
      driver[port].packer.inject_bits = 0;
      tick(10);

      // Replay the frames from the ring
      send_word(ak_word(2, port, first, 0));
      wait_quiet();
      ctrl.hold_ack[port] = 0;
      wait_quiet();
      check_port_counters(port);
      check_counter(quiet_port, ECC_CORRECTED);
      check_counter(quiet_port, ECC_UNCORRECTED);
    end

    inject_every_lane();

    phase("ECC: clean frames after injection");
    for (int p = 0; p < PORTS; p++) begin
      driver[p].queue_transfer(40);
    end
    wait_quiet();
    check_all_counters();
    $display("  %0d poisoned frames seen", ctrl.poisoned);
    if (ctrl.poisoned == 0) begin
      tb_error("no poisoned frame was seen");
    end
  endtask

  // Traffic of short transfers on every port
  task automatic queue_mixed(int rounds);
    int lengths[6] = '{300, 129, 200, 129, 64, 129};
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < rounds; k++) begin
        driver[p].queue_transfer(lengths[(k + p) % 6]);
      end
    end
  endtask

  // Core reset alone in mid-traffic
  task automatic test_core_reset();
    logic [31:0] data;
    bit error_first;
    bit error_during;
    bit error_after;
    bit error_status;
    realtime fall_ns;
    logic [31:0] expect_timeout;

    link_init(256);
    check_init_clean();
    set_modes(OFFER_ALWAYS);
    queue_mixed(6);
    reg_write(REG_ACK_TIMEOUT, 32'h800);
    reg_expect(REG_ACK_TIMEOUT, 32'h800, 32'hFFFF, "ACK_TIMEOUT");
    tick(500);

    phase("core reset in mid-traffic, APB write in its first cycle");
    fork
      apb_write(REG_ACK_TIMEOUT, 32'hA00, error_first);
      begin
        @(posedge pclk);
        #2.3;
        core_rst_n = 0;
        fall_ns = $realtime;
      end
    join
    $display("  write in the reset's first cycle: pslverr %0d", error_first);

    // Accesses and a link-init word while the core is in reset
    #100.0;
    apb_write(REG_ACK_TIMEOUT, 32'hB00, error_during);
    apb_read(REG_STATUS, data, error_status);
    send_word(ak_word(3, 0, 256, 0));
    #(fall_ns + 400.0 - $realtime);
    if (!error_during || !error_status) begin
      tb_error("an APB access during core reset completed without pslverr");
    end

    phase("core reset ends, APB write, die word and ack word in the first cycle");
    @(posedge pclk);
    #6.1;
    core_rst_n = 1;
    send_word(ak_word(0, 0, 0, 0));
    apb_write(REG_ACK_TIMEOUT, 32'hC00, error_after);
    $display("  write in the first cycle after reset: pslverr %0d", error_after);

    // The link-init word sent in reset was lost
    tick(40);
    if (lk_init !== 1'b1) begin
      tb_error("lk_init fell without a link-init word after the core reset");
    end
    expect_timeout = error_after ? 32'h1000 : 32'hC00;
    reg_expect(REG_ACK_TIMEOUT, expect_timeout, 32'hFFFF, "ACK_TIMEOUT");
    reg_expect(REG_CTRL, 32'hFF, 32'hFF, "CTRL");
    reg_expect(REG_INJECT, 32'h0, 32'h1FFF, "INJECT");
    reg_expect(REG_STATUS, 32'h1, 32'h1FFF0001, "STATUS");
    link_init(256);
    check_init_clean();

    phase("traffic resumes at sequence 0");
    wait_quiet();
    check_all_counters();
    begin
      longint cut = 0;
      for (int p = 0; p < PORTS; p++) begin
        cut += driver[p].lost;
      end
      $display("  %0d frames and %0d words lost with the rings, %0d words cut in the packers",
               ctrl.frames_lost, ctrl.words_lost, cut);
      if (cut == 0 || ctrl.frames_lost == 0) begin
        tb_error("the core reset met no open transfer or no frame in a ring");
      end
    end

    phase("second core reset, link init and APB read in the first cycle after");
    queue_mixed(4);
    tick(400);
    @(posedge pclk);
    #4.4;
    core_rst_n = 0;
    #60.0;
    @(posedge pclk);
    #1.7;
    core_rst_n = 1;
    fork
      link_init(300);
      begin
        apb_read(REG_ID, data, error_first);
        if (!error_first && data != ID_VALUE) begin
          tb_error($sformatf("ID read %08h in the first cycle after core reset", data));
        end
        $display("  read in the first cycle after reset: pslverr %0d", error_first);
      end
    join
    check_init_clean();
    wait_quiet();
    reg_expect(REG_ACK_TIMEOUT, 32'h1000, 32'hFFFF, "ACK_TIMEOUT");

    phase("third core reset with an APB write across its end");
    queue_mixed(2);
    tick(300);
    @(posedge pclk);
    #3.9;
    core_rst_n = 0;
    #45.0;
    fork
      apb_write(REG_ACK_TIMEOUT, 32'hD00, error_after);
      begin
        #20.0;
        core_rst_n = 1;
      end
    join
    link_init(256);
    check_init_clean();
    expect_timeout = error_after ? 32'h1000 : 32'hD00;
    $display("  write across the end of reset: pslverr %0d", error_after);
    reg_expect(REG_ACK_TIMEOUT, expect_timeout, 32'hFFFF, "ACK_TIMEOUT");
    wait_quiet();
    check_all_counters();

    // Release a core reset at each phase of the controller's link-init round trip
    for (int offset = 0; offset < LINK_INIT_ROUND_TRIP; offset++) begin
      int credit = 100 + offset;
      phase($sformatf("link init repeated through a core reset released %0d cycles after a copy",
                      offset));
      @(posedge pclk);
      #3.1;
      core_rst_n = 0;
      #60.0;
      fork
        link_init(credit);
        begin
          tick(8);
          while ((cycle - ctrl.init_copy_cycle) != offset) begin
            tick();
          end
          #0.2;
          core_rst_n = 1;
        end
      join
      tick(20);
      reg_expect(REG_STATUS, {3'b000, 13'(credit), 16'h0000}, 32'h1FFF0001, "STATUS");
      check_init_clean();
    end

    // Reset the core again while the first frames after link init leave. Credit for a frame
    // sent before that reset must not count after the next link init.
    for (int delay = 1; delay <= 13; delay += 4) begin
      phase($sformatf("core reset %0d cycles after link init, while the first frame leaves", delay));
      @(posedge pclk);
      #3.1;
      core_rst_n = 0;
      #60.0;
      core_rst_n = 1;
      tick(10);
      driver[2].queue_transfer(24);
      driver[5].queue_transfer(8);
      wait_port_idle(2);
      wait_port_idle(5);
      tick(10);
      link_init(64);
      tick(delay);
      #0.2;
      core_rst_n = 0;
      #60.0;
      core_rst_n = 1;
      link_init(100);
      wait_quiet();
      check_credit();
      check_init_clean();
    end
    check_all_counters();
  endtask

  // APB reset alone in mid-traffic
  task automatic test_apb_reset();
    logic [31:0] data;
    bit error;
    bit aborted;
    longint stalls = 0;

    link_init(256);
    check_init_clean();
    set_modes(OFFER_13_OF_16);
    for (int p = 0; p < PORTS; p++) begin
      driver[p].queue_transfer(1024);
      driver[p].queue_transfer(129);
      driver[p].queue_transfer(517);
    end
    count_stalls = 1;
    reg_write(REG_ACK_TIMEOUT, 32'hABC);
    reg_write(REG_CTRL, 32'hFF);
    tick(300);

    phase("APB reset in the middle of a read");
    fork
      u_apb.access(0, counter_address(0, FRAMES), 32'h0, data, error, aborted);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #3.7;
        presetn = 0;
      end
    join
    if (!aborted) begin
      $display("  the read completed before the reset");
    end
    #60.0;
    @(posedge pclk);
    #4.1;
    presetn = 1;

    phase("APB reset ends, read, die word and ack word in the first cycle");
    send_word(ak_word(0, 0, 0, 0));
    apb_read(REG_ACK_TIMEOUT, data, error);
    if (error || data[15:0] != 16'hABC) begin
      tb_error($sformatf("first read after APB reset: %08h pslverr %0d", data, error));
    end
    reg_expect(REG_CTRL, 32'hFF, 32'hFF, "CTRL");
    reg_expect(REG_STATUS, 32'h0, 32'h1, "STATUS");

    phase("second APB reset while the bus is idle, write in the first cycle after");
    tick(200);
    @(posedge pclk);
    #7.2;
    presetn = 0;
    #50.0;
    @(posedge pclk);
    #2.9;
    presetn = 1;
    reg_write(REG_ACK_TIMEOUT, 32'h1234);
    reg_expect(REG_ACK_TIMEOUT, 32'h1234, 32'hFFFF, "ACK_TIMEOUT");

    // A write cut by the APB reset either took effect or did not
    for (int late = 1; late <= 5; late += 2) begin
      logic [31:0] old_value;
      logic [31:0] value = 32'h0DE0 + 32'(late);
      phase($sformatf("APB reset %0d cycles into a write", late + 1));
      apb_read(REG_ACK_TIMEOUT, old_value, error);
      fork
        u_apb.access(1, REG_ACK_TIMEOUT, value, data, error, aborted);
        begin
          repeat (late + 1) @(posedge pclk);
          #1.3;
          presetn = 0;
        end
      join
      #50.0;
      @(posedge pclk);
      #5.5;
      presetn = 1;
      apb_read(REG_ACK_TIMEOUT, data, error);
      if (error || (data[15:0] != old_value[15:0] && data[15:0] != value[15:0])) begin
        tb_error($sformatf("ACK_TIMEOUT reads %08h after a write of %08h cut by APB reset",
                           data, value));
      end
      $display("  write %0s, ACK_TIMEOUT %04h", aborted ? "cut" : "completed", data[15:0]);
    end

    wait_quiet();
    count_stalls = 0;
    check_all_counters();
    for (int p = 0; p < PORTS; p++) begin
      stalls += driver[p].stalls;
    end
    if (stalls != 0) begin
      tb_error($sformatf("die ports saw %0d stall cycles around the APB resets", stalls));
    end

    phase("both resets together in mid-traffic");
    queue_mixed(3);
    set_modes(OFFER_ALWAYS);
    tick(300);
    @(posedge pclk);
    #2.2;
    core_rst_n = 0;
    presetn = 0;
    #80.0;
    @(posedge pclk);
    #6.6;
    presetn = 1;
    #120.0;
    core_rst_n = 1;
    fork
      link_init(256);
      begin
        apb_read(REG_ID, data, error);
        if (!error && data != ID_VALUE) begin
          tb_error($sformatf("ID read %08h in the first cycle after both resets", data));
        end
      end
    join
    check_init_clean();
    reg_expect(REG_ACK_TIMEOUT, 32'h1000, 32'hFFFF, "ACK_TIMEOUT");
    wait_quiet();
    check_all_counters();
  endtask

  // Registers, die-port framing errors and the port enable
  task automatic test_registers();
    logic [11:0] unmapped[10] = '{12'h018, 12'h01C, 12'h0FC, 12'h118, 12'h11C, 12'h1F8,
                                  12'h1FC, 12'h200, 12'h7FC, 12'hFFC};
    logic [31:0] data;
    bit error;

    phase("register reset values");
    reg_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
    reg_expect(REG_CTRL, 32'hFF, 32'hFFFFFFFF, "CTRL");
    reg_expect(REG_STATUS, 32'h1, 32'hFFFFFFFF, "STATUS");
    reg_expect(REG_ACK_TIMEOUT, 32'h1000, 32'hFFFFFFFF, "ACK_TIMEOUT");
    reg_expect(REG_INJECT, 32'h0, 32'hFFFFFFFF, "INJECT");
    reg_expect(REG_AK_ERRORS, 32'h0, 32'hFFFFFFFF, "AK_ERRORS");
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 6; k++) begin
        reg_expect(counter_address(p, k), 32'h0, 32'hFFFFFFFF, counter_name(p, k));
      end
    end

    phase("unmapped addresses");
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, error);
      if (!error) begin
        tb_error($sformatf("read of unmapped %03h had no pslverr", unmapped[i]));
      end
      apb_write(unmapped[i], 32'hFFFFFFFF, error);
      if (!error) begin
        tb_error($sformatf("write of unmapped %03h had no pslverr", unmapped[i]));
      end
    end
    reg_expect(REG_CTRL, 32'hFF, 32'hFF, "CTRL");
    reg_expect(REG_ACK_TIMEOUT, 32'h1000, 32'hFFFF, "ACK_TIMEOUT");
    reg_expect(REG_INJECT, 32'h0, 32'h1FFF, "INJECT");
    reg_expect(REG_STATUS, 32'h1, 32'h1FFF0001, "STATUS");

    phase("register writes and read-only registers");
    reg_write(REG_CTRL, 32'hFFFFFF5A);
    reg_expect(REG_CTRL, 32'h5A, 32'hFF, "CTRL");
    reg_write(REG_CTRL, 32'hFF);
    reg_write(REG_ACK_TIMEOUT, 32'h0000BEEF);
    reg_expect(REG_ACK_TIMEOUT, 32'hBEEF, 32'hFFFF, "ACK_TIMEOUT");
    reg_write(REG_ACK_TIMEOUT, 32'h1000);
    reg_write(REG_INJECT, 32'h00001A55);
    reg_expect(REG_INJECT, 32'h1A55, 32'h1FFF, "INJECT");
    reg_write(REG_INJECT, 32'h0);
    reg_expect(REG_INJECT, 32'h0, 32'h1FFF, "INJECT");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
    reg_write(REG_STATUS, 32'hFFFFFFFF);
    reg_expect(REG_STATUS, 32'h1, 32'h1FFF0001, "STATUS");
    reg_expect(12'h003, ID_VALUE, 32'hFFFFFFFF, "ID at byte offset 3");
    reg_write(12'h00E, 32'h00000777);
    reg_expect(REG_ACK_TIMEOUT, 32'h777, 32'hFFFF, "ACK_TIMEOUT written at byte offset 2");
    reg_write(REG_ACK_TIMEOUT, 32'h1000);

    phase("back-to-back transfers with unmapped addresses among them");
    begin
      bit write[8] = '{1, 0, 0, 0, 1, 1, 0, 0};
      logic [11:0] address[8] = '{REG_ACK_TIMEOUT, REG_ACK_TIMEOUT, 12'h018, REG_ID, 12'h7FC,
                                  REG_INJECT, REG_INJECT, 12'h0FC};
      logic [31:0] data_in[8] = '{32'h2345, 0, 0, 0, 32'hFFFFFFFF, 32'h1A00, 0, 0};
      logic [31:0] want[8] = '{0, 32'h2345, 0, ID_VALUE, 0, 0, 32'h1A00, 0};
      bit want_error[8] = '{0, 0, 1, 0, 1, 0, 0, 1};
      logic [31:0] data_out[8];
      bit errors[8];

      u_apb.burst(8, write, address, data_in, data_out, errors);
      for (int i = 0; i < 8; i++) begin
        if (errors[i] != want_error[i]) begin
          tb_error($sformatf("burst transfer %0d to %03h: pslverr %0d, expected %0d", i,
                             address[i], errors[i], want_error[i]));
        end else if (!write[i] && !errors[i] && data_out[i] != want[i]) begin
          tb_error($sformatf("burst read %0d of %03h: %08h, expected %08h", i, address[i],
                             data_out[i], want[i]));
        end
      end
    end
    reg_write(REG_INJECT, 32'h0);
    reg_write(REG_ACK_TIMEOUT, 32'h1000);
    reg_expect(REG_CTRL, 32'hFF, 32'hFF, "CTRL");

    link_init(200);
    check_credit();

    phase("die-port framing: cut transfer, stray words, single word, exact frames");
    set_modes(OFFER_ALWAYS);
    driver[2].queue_open(50);
    driver[2].queue_transfer(20);
    driver[2].queue_rest(5, 0);
    driver[2].queue_transfer(1);
    driver[2].queue_transfer(128);
    driver[2].queue_transfer(259);
    driver[2].queue_transfer(8);
    driver[5].queue_transfer(1);
    driver[5].queue_rest(3, 0);
    driver[5].queue_transfer(136);
    wait_quiet();
    check_port_counters(2);
    check_port_counters(5);

    phase("counter write clears");
    reg_write(counter_address(2, FRAMES), 32'h1234);
    ctrl.frames_sent[2] = 0;
    reg_write(counter_address(2, DP_ERRORS), 32'h0);
    driver[2].packer.dp_errors = 0;
    check_port_counters(2);
    send_word(ak_word(3, 0, 100, 0));
    ctrl.ak_errors++;
    tick(10);
    reg_expect(REG_AK_ERRORS, 32'(ctrl.ak_errors), 32'hFFFF, "AK_ERRORS");
    reg_write(REG_AK_ERRORS, 32'hFFFF);
    ctrl.ak_errors = 0;
    reg_expect(REG_AK_ERRORS, 32'h0, 32'hFFFF, "AK_ERRORS");

    phase("counter reads and a clear while the counter moves");
    driver[1].mode = OFFER_13_OF_16;
    repeat (2) driver[1].queue_transfer(1024);
    for (int i = 0; i < 6; i++) begin
      int low = ctrl.frames_sent[1];
      tick(100);
      apb_read(counter_address(1, FRAMES), data, error);
      if (error || data[15:0] < low || data[15:0] > ctrl.frames_sent[1]) begin
        tb_error($sformatf("FRAMES of port 1 read %0d while %0d to %0d frames had left",
                           data[15:0], low, ctrl.frames_sent[1]));
      end
    end
    begin
      int before_clear = ctrl.frames_sent[1];
      int after_clear;
      apb_write(counter_address(1, FRAMES), 32'h0, error);
      after_clear = ctrl.frames_sent[1];
      wait_quiet();
      apb_read(counter_address(1, FRAMES), data, error);
      if (error || data[15:0] > ctrl.frames_sent[1] - before_clear ||
          data[15:0] < ctrl.frames_sent[1] - after_clear) begin
        tb_error($sformatf("FRAMES of port 1 read %0d after a clear in traffic (%0d to %0d)",
                           data[15:0], ctrl.frames_sent[1] - after_clear,
                           ctrl.frames_sent[1] - before_clear));
      end
      ctrl.frames_sent[1] = int'(data[15:0]);
    end

    phase("die port disabled and enabled again");
    driver[3].queue_transfer(300);
    while (driver[3].accepted < 100) begin
      tick();
    end
    reg_write(REG_CTRL, 32'hF7);
    tick(10);
    disabled_ports[3] = 1;
    begin
      longint accepted = driver[3].accepted;
      tick(100);
      if (driver[3].accepted != accepted) begin
        tb_error("die port 3 accepted words while disabled");
      end
    end
    disabled_ports[3] = 0;
    reg_write(REG_CTRL, 32'hFF);
    wait_quiet();
    check_all_counters();
  endtask

  // Let two ports wait together with no credit, then check which one the arbiter serves first
  task automatic check_order(int port_a, int port_b, int want_first, string text);
    set_credit(0);
    driver[port_a].queue_transfer(16);
    driver[port_b].queue_transfer(16);
    wait_port_idle(port_a);
    wait_port_idle(port_b);
    tick(40);
    ctrl.header_ports.delete();
    return_credit(6);
    wait_quiet();
    if (ctrl.header_ports.size() != 2 || ctrl.header_ports[0] != want_first) begin
      tb_error($sformatf("%s: ports %0d and %0d waiting, port %0d went first, port %0d was due",
                         text, port_a, port_b,
                         ctrl.header_ports.size() > 0 ? ctrl.header_ports[0] : -1, want_first));
    end
  endtask

  // Send one-word transfers until the next sequence number of each port is target modulo span
  task automatic advance_sequences(logic [PORTS-1:0] ports, int target, int span);
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p]) begin
        int count = (target - ctrl.next_seq[p] % span + span) % span;
        repeat (count) driver[p].queue_transfer(1);
      end
    end
    wait_quiet(40000);
  endtask

  // Injected errors in each lane of every port, in header and payload beats
  task automatic inject_every_lane();
    int lengths[PORTS] = '{17, 40, 129, 24, 64, 9, 100, 33};
    int round = 0;

    for (int header = 0; header < 2; header++) begin
      for (int bits = 1; bits <= 2; bits++) begin
        for (int lane = 0; lane < 4; lane++) begin
          logic [1:0] flip;
          logic [31:0] inject;
          int first[PORTS];

          flip = bits == 2 ? 2'b11 : ((lane + header) % 2 == 0 ? 2'b01 : 2'b10);
          inject = 32'hFF | {22'h0, flip, 8'h00} | (32'(lane) << 10) | (32'(header) << 12);
          phase($sformatf("lanes: %0d-bit error in %0s lane %0d of every port (INJECT %04h)",
                          bits, header ? "header" : "payload", lane, inject));
          reg_write(REG_INJECT, inject);
          tick(10);
          for (int p = 0; p < PORTS; p++) begin
            driver[p].packer.inject_bits = bits;
            driver[p].packer.inject_header = header;
            ctrl.hold_ack[p] = 1;
            first[p] = ctrl.next_seq[p];
            driver[p].queue_transfer(lengths[(p + round) % PORTS]);
          end
          wait_quiet();
          reg_write(REG_INJECT, 32'h0);
          for (int p = 0; p < PORTS; p++) begin
            driver[p].packer.inject_bits = 0;
          end
          tick(10);

          // Replay every port's frames from the ring
          for (int p = 0; p < PORTS; p++) begin
            send_word(ak_word(2, p, first[p], 0));
          end
          wait_quiet();
          for (int p = 0; p < PORTS; p++) begin
            ctrl.hold_ack[p] = 0;
          end
          wait_quiet();
          for (int p = 0; p < PORTS; p++) begin
            check_counter(p, ECC_CORRECTED);
            check_counter(p, ECC_UNCORRECTED);
          end
          round++;
        end
      end
    end
  endtask

  // Framing, back-pressure, acknowledge errors and rewinds on every port
  task automatic test_ports();
    int first[PORTS];
    longint accepted_before[PORTS];

    link_init(256);
    reg_write(REG_ACK_TIMEOUT, 32'h0);
    set_modes(OFFER_ALWAYS);

    phase("ports: stray words and cut transfers on every port");
    for (int p = 0; p < PORTS; p++) begin
      driver[p].queue_rest(2 + p, 0);
      driver[p].queue_open(8 * (p + 1));
      driver[p].queue_open(13 + p);
      driver[p].queue_transfer(5 + p);
      driver[p].queue_open(128);
      driver[p].queue_transfer(129);
      driver[p].queue_transfer(1);
      driver[p].queue_open(7 + 8 * p);
      driver[p].queue_transfer(1);
    end
    wait_quiet();
    for (int p = 0; p < PORTS; p++) begin
      check_counter(p, DP_ERRORS);
      check_counter(p, FRAMES);
    end

    phase("ports: bursts against an empty credit counter on every port");
    ctrl.credit_auto = 0;
    set_credit(0);
    for (int p = 0; p < PORTS; p++) begin
      accepted_before[p] = driver[p].accepted;
      for (int k = 0; k < 24; k++) begin
        driver[p].queue_transfer(1 + (7 * k + 3 * p) % 20);
      end
      driver[p].queue_transfer(300);
    end
    tick(400);
    for (int p = 0; p < PORTS; p++) begin
      $display("  port %0d took %0d words with no credit", p,
               driver[p].accepted - accepted_before[p]);
      if (driver[p].idle()) begin
        tb_error($sformatf("port %0d took every word with no credit and no back-pressure", p));
      end
    end
    for (int step = 0; step < 12; step++) begin
      return_credit(40);
      tick(60);
    end
    ctrl.credit_auto = 1;
    set_credit(256);
    check_all_counters();

    phase("ports: ACK and NAK outside the window on every port");
    for (int p = 0; p < PORTS; p++) begin
      ctrl.hold_ack[p] = 1;
      first[p] = ctrl.next_seq[p];
      repeat (3) driver[p].queue_transfer(16 + 8 * p);
    end
    wait_quiet();
    for (int p = 0; p < PORTS; p++) begin
      send_word(ak_word(1, p, (first[p] + 7) % SEQ_MODULO, 0));
      send_word(ak_word(2, p, (first[p] + SEQ_MODULO - 1) % SEQ_MODULO, 0));
      send_word(ak_word(1, p, first[p], 0));
      send_word(ak_word(2, p, first[p], 0));
      send_word(ak_word(2, p, (first[p] + 1) % SEQ_MODULO, 0));
      send_word(ak_word(1, p, (first[p] + 1) % SEQ_MODULO, 0));
      send_word(ak_word(2, p, (first[p] + 2) % SEQ_MODULO, 0));
    end
    wait_quiet();
    for (int p = 0; p < PORTS; p++) begin
      ctrl.hold_ack[p] = 0;
    end
    wait_quiet();
    check_all_counters();

    phase("ports: words for a port while its rewind waits behind a long frame");
    ctrl.credit_auto = 0;
    for (int p = 0; p < PORTS; p++) begin
      longint at;
      int short_seq;
      int long_seq;

      set_credit(0);
      ctrl.hold_ack[p] = 1;
      short_seq = ctrl.next_seq[p];
      long_seq = (short_seq + 1) % SEQ_MODULO;
      driver[p].queue_transfer(8);
      return_credit(2);
      wait_quiet();
      driver[p].queue_transfer(128);
      wait_port_idle(p);
      tick(40);

      // The NAK meets the reads of the 17-beat frame, and the words after it are ignored
      at = cycle + 5;
      send_at(ak_word(0, 0, 0, 17), at);
      send_at(ak_word(2, p, short_seq, 0), at + 8);
      send_at(ak_word(1, p, short_seq, 0), at + 11);
      send_at(ak_word(2, p, long_seq, 0), at + 13);
      send_at(ak_word(1, p, long_seq, 0), at + 15);
      send_at(ak_word(2, p, short_seq, 0), at + 17);
      tick(80);
      return_credit(40);
      wait_quiet();
      ctrl.hold_ack[p] = 0;
      wait_quiet();
      check_port_counters(p);
      check_credit();
    end
    ctrl.credit_auto = 1;
    set_credit(256);
    check_all_counters();
  endtask

  // Sequence windows across a wrap of the low bits and of the whole number, and a long timeout
  task automatic test_window();
    localparam int SHORT_TIMEOUT = 200;
    localparam int LONG_TIMEOUT = 32'h8123;
    int base[PORTS];
    int port;
    longint header_at[PORTS];
    int short_delay;

    link_init(256);
    reg_write(REG_ACK_TIMEOUT, 32'h0);
    set_modes(OFFER_ALWAYS);

    phase("window: frames of every port straddle a multiple of 32");
    advance_sequences('1, 30, 32);
    for (int p = 0; p < PORTS; p++) begin
      ctrl.hold_ack[p] = 1;
      base[p] = ctrl.next_seq[p];
      repeat (4) driver[p].queue_transfer(8 + p);
    end
    wait_quiet();
    for (int p = 0; p < PORTS; p++) begin
      send_word(ak_word(1, p, (base[p] + 10) % SEQ_MODULO, 0));
      send_word(ak_word(2, p, (base[p] + 12) % SEQ_MODULO, 0));
      send_word(ak_word(2, p, (base[p] + SEQ_MODULO - 1) % SEQ_MODULO, 0));
      send_word(ak_word(1, p, base[p], 0));
      send_word(ak_word(1, p, (base[p] + 33) % SEQ_MODULO, 0));
      send_word(ak_word(1, p, (base[p] + 4) % SEQ_MODULO, 0));
      send_word(ak_word(2, p, (base[p] + 2) % SEQ_MODULO, 0));
    end
    wait_quiet();
    for (int p = 0; p < PORTS; p++) begin
      ctrl.hold_ack[p] = 0;
    end
    wait_quiet();
    check_all_counters();

    phase("window: port 0 wraps from sequence 4095 to 0");
    advance_sequences(8'h01, SEQ_MODULO - 2, SEQ_MODULO);
    ctrl.hold_ack[0] = 1;
    repeat (4) driver[0].queue_transfer(8);
    wait_quiet();
    send_word(ak_word(1, 0, 4, 0));
    send_word(ak_word(2, 0, 2, 0));
    send_word(ak_word(2, 0, SEQ_MODULO - 3, 0));
    send_word(ak_word(1, 0, SEQ_MODULO - 2, 0));
    send_word(ak_word(1, 0, 31, 0));
    send_word(ak_word(2, 0, SEQ_MODULO - 2, 0));
    send_word(ak_word(2, 0, 0, 0));
    wait_quiet();
    ctrl.hold_ack[0] = 0;
    wait_quiet();
    check_port_counters(0);

    phase("window: acknowledge timeout calibrated on port 3");
    reg_write(REG_ACK_TIMEOUT, SHORT_TIMEOUT);
    port = 3;
    ctrl.timeout_allowed[port] = 1;
    ctrl.hold_ack[port] = 1;
    send_frame_and_wait(port, 16, header_at[port]);
    for (int waited = 0; waited < 1000 && ctrl.timeouts_seen[port] == 0; waited++) begin
      tick();
    end
    if (ctrl.timeouts_seen[port] == 0) begin
      tb_error("no replay after the acknowledge timeout");
    end
    short_delay = int'(ctrl.timeout_header[port] - header_at[port]);
    $display("  first send to timeout replay %0d cycles with ACK_TIMEOUT %0d", short_delay,
             SHORT_TIMEOUT);
    ctrl.hold_ack[port] = 0;
    wait_quiet();

    phase($sformatf("window: acknowledge timeout of %0d cycles on every port", LONG_TIMEOUT));
    reg_write(REG_ACK_TIMEOUT, LONG_TIMEOUT);
    for (int p = 0; p < PORTS; p++) begin
      ctrl.timeout_allowed[p] = 1;
      ctrl.hold_ack[p] = 1;
      ctrl.timeouts_seen[p] = 0;
      send_frame_and_wait(p, 16, header_at[p]);
      tick(40);
    end
    // Every port last saw a full ACK and an idle link, as port 3 did, so only the limit differs
    for (int p = 0; p < PORTS; p++) begin
      longint due = header_at[p] + short_delay + LONG_TIMEOUT - SHORT_TIMEOUT;
      while (ctrl.timeouts_seen[p] == 0 && cycle < due + 200) begin
        tick();
      end
      if (ctrl.timeouts_seen[p] == 0) begin
        tb_error($sformatf("port %0d: no replay %0d cycles after its frame", p,
                           cycle - header_at[p]));
      end else if (ctrl.timeout_header[p] != due) begin
        tb_error($sformatf("port %0d: timeout replay at cycle %0d, expected %0d", p,
                           ctrl.timeout_header[p], due));
      end
      ctrl.hold_ack[p] = 0;
    end
    wait_quiet();
    reg_write(REG_ACK_TIMEOUT, 32'h0);
    for (int p = 0; p < PORTS; p++) begin
      ctrl.timeout_allowed[p] = 0;
    end
    check_all_counters();

    test_short_timeout();
  endtask

  // Wait until every accepted word has been delivered and every frame acknowledged
  task automatic wait_released(int limit, output int taken);
    bit done = 0;

    taken = 0;
    while (!done && taken < limit) begin
      tick();
      taken++;
      done = drivers_idle() && channel_idle() && !lk_valid && !ctrl.in_frame;
      for (int p = 0; p < PORTS; p++) begin
        if (ctrl.expected[p].size() > 0 || ctrl.oldest[p] != ctrl.next_on_link[p]) begin
          done = 0;
        end
      end
    end
    if (!done) begin
      for (int p = 0; p < PORTS; p++) begin
        $display("  port %0d: %0d frames not delivered, %0d sent and not yet answered, %0d timeout replays, REWINDS %0d",
                 p, ctrl.expected[p].size(), seq_diff(ctrl.next_on_link[p], ctrl.oldest[p]),
                 ctrl.timeouts_seen[p], ctrl.rewinds[p]);
      end
    end
  endtask

  // ACK_TIMEOUT written below the acknowledge round trip, with a controller that answers every
  // frame, duplicates included, and returns credit promptly
  task automatic test_short_timeout();
    int written[6] = '{1, 11, 127, 0, 128, 129};
    int stored[6] = '{128, 128, 128, 0, 128, 129};
    int values[4] = '{11, 1, 6, 15};
    int lengths[8] = '{256, 129, 300, 17, 200, 128, 255, 64};

    phase("window: ACK_TIMEOUT values stored from writes around 128");
    foreach (written[i]) begin
      reg_write(REG_ACK_TIMEOUT, written[i]);
      reg_expect(REG_ACK_TIMEOUT, stored[i], 32'hFFFF, $sformatf("ACK_TIMEOUT written as %0d", written[i]));
    end

    ctrl.answer_planned = 1;
    for (int p = 0; p < PORTS; p++) begin
      ctrl.timeout_allowed[p] = 1;
    end
    foreach (values[v]) begin
      int taken;
      int timeouts = 0;
      int sent = 0;

      phase($sformatf("window: ACK_TIMEOUT written as %0d, every frame answered 2 to 10 cycles after its last beat",
                      values[v]));
      reg_write(REG_ACK_TIMEOUT, values[v]);
      reg_expect(REG_ACK_TIMEOUT, 128, 32'hFFFF, "ACK_TIMEOUT");
      ctrl.answer_min = 2;
      ctrl.answer_max = 10;
      for (int p = 0; p < PORTS; p++) begin
        ctrl.timeouts_seen[p] = 0;
        sent -= ctrl.frames_sent[p];
        repeat (3) driver[p].queue_transfer(1 + int'(driver[p].random() % 200));
      end
      wait_released(4000, taken);
      for (int p = 0; p < PORTS; p++) begin
        timeouts += ctrl.timeouts_seen[p];
        sent += ctrl.frames_sent[p];
      end
      if (taken >= 4000) begin
        tb_error($sformatf("ACK_TIMEOUT written as %0d: %0d frames sent and %0d timeout replays in 4000 cycles, and frames are still not delivered or acknowledged",
                           values[v], sent, timeouts));
        break;
      end
      $display("  %0d frames sent, all delivered and released after %0d cycles, %0d timeout replays",
               sent, taken, timeouts);
      if (timeouts != 0) begin
        tb_error($sformatf("ACK_TIMEOUT written as %0d: %0d timeout replays although every frame was answered",
                           values[v], timeouts));
      end
    end

    // Let the ports drain with the timeout off, in case a value above left them replaying
    reg_write(REG_ACK_TIMEOUT, 32'h0);
    wait_quiet();

    // Answer at the stated bound, with the link busy, and the timeout at its floor
    phase("window: ACK_TIMEOUT 128, every frame answered 32 cycles after its last beat");
    reg_write(REG_ACK_TIMEOUT, 128);
    ctrl.answer_min = 32;
    ctrl.answer_max = 32;
    ctrl.answers_late = 0;
    begin
      int taken;
      int timeouts = 0;
      int sent = 0;
      int sent_before = 0;
      int sent_after = 0;

      for (int p = 0; p < PORTS; p++) begin
        ctrl.timeouts_seen[p] = 0;
        sent -= ctrl.frames_sent[p];
        for (int k = 0; k < 4; k++) begin
          driver[p].queue_transfer(lengths[(p + 3 * k) % 8]);
        end
      end
      wait_released(6000, taken);
      for (int p = 0; p < PORTS; p++) begin
        timeouts += ctrl.timeouts_seen[p];
        sent_before += ctrl.frames_sent[p];
      end
      sent += sent_before;
      $display("  %0d frames sent, %0s after %0d cycles, %0d timeout replays, %0d answers late",
               sent, taken < 6000 ? "all delivered and released" : "not all delivered or released",
               taken, timeouts, ctrl.answers_late);
      if (taken >= 6000) begin
        tb_error("frames still unacknowledged after 6000 cycles with answers at the bound");
      end
      if (ctrl.answers_late != 0) begin
        tb_error($sformatf("the bench answered %0d frames later than 32 cycles after their last beat",
                           ctrl.answers_late));
      end
      if (timeouts != 0) begin
        tb_error($sformatf("%0d timeout replays with every frame answered at the bound", timeouts));
      end

      // A frame that the bridge still held would time out in this wait and be sent again
      tick(300);
      for (int p = 0; p < PORTS; p++) begin
        sent_after += ctrl.frames_sent[p];
      end
      if (sent_after != sent_before) begin
        tb_error($sformatf("%0d frames left the idle link after every frame was acknowledged",
                           sent_after - sent_before));
      end
    end

    reg_write(REG_ACK_TIMEOUT, 32'h0);
    ctrl.answer_planned = 0;
    for (int p = 0; p < PORTS; p++) begin
      ctrl.timeout_allowed[p] = 0;
    end
    wait_quiet();
    check_all_counters();
  endtask

  // Round-robin order after acknowledge words that rewind nothing
  task automatic test_order();
    int port = 4;
    int seq;
    int stray;
    longint start;

    link_init(256);
    reg_write(REG_ACK_TIMEOUT, 32'h0);
    set_modes(OFFER_ALWAYS);
    ctrl.credit_auto = 0;

    phase("order: round robin after a grant of port 4");
    set_credit(0);
    driver[port].queue_transfer(8);
    return_credit(2);
    wait_quiet();
    check_order(port, 1, 1, "after a grant of port 4");

    phase("order: a full ACK of port 4 with the shortest acknowledge timeout");
    ctrl.hold_ack[port] = 1;
    seq = ctrl.next_seq[port];
    stray = (seq + SEQ_MODULO / 2) % SEQ_MODULO;
    driver[port].queue_transfer(8);
    wait_port_idle(port);
    tick(40);
    reg_write(REG_ACK_TIMEOUT, 128);

    // Send words for the port in every cycle, so that the timer never fires while the frame is out
    start = cycle + 6;
    for (int i = 0; i < 40; i++) begin
      send_at(ak_word(1, port, stray, i == 2 ? 2 : 0), start + i);
    end
    send_at(ak_word(1, port, seq, 0), start + 40);
    tick(60);
    reg_write(REG_ACK_TIMEOUT, 32'h0);
    ctrl.ack_due[port] = 0;
    ctrl.hold_ack[port] = 0;
    check_port_counters(port);
    check_order(port, 1, 1, "after a full ACK of port 4");

    phase("order: a NAK of port 4 outside its window");
    send_word(ak_word(2, port, stray, 0));
    tick(20);
    check_port_counters(port);
    check_order(port, 1, 1, "after an ignored NAK of port 4");

    test_kept_precedence();

    ctrl.credit_auto = 1;
    set_credit(256);
    check_all_counters();
  endtask

  // Second NAK after a replay precedence was kept through another port's frame
  localparam int NAK_STRAY_LONG = 0;
  localparam int NAK_STRAY_OTHER = 1;
  localparam int NAK_LONG_OWN = 2;
  localparam int NAK_IDLE_PORT = 3;

  typedef struct {
    int replayed;
    int long_port;
    int other;
    int kind;
    int at;
  } precedence_case_t;

  // Port A keeps its replay precedence through port B's 17-beat frame, and a second NAK falls
  // near the end of that frame. A's replay must follow B's frame, ahead of port B+1, which waits
  // with frames of its own. Cycles count from B's grant, so that the NAK of A in cycle 6 has its
  // fourth cycle inside B's frame. B's last read is in cycle 18. A NAK of B's own frame in cycle
  // 12 or 14 finds B's rewind still waiting in its fourth cycle, so B keeps a precedence behind
  // A's in round-robin order. In cycle 16 B's rewind has taken effect, and B's new precedence
  // goes ahead of A's kept one.
  task automatic test_kept_precedence();
    precedence_case_t cases[9] = '{
      '{5, 2, 0, NAK_STRAY_LONG, 16}, '{3, 1, 7, NAK_STRAY_LONG, 14},
      '{1, 6, 4, NAK_STRAY_OTHER, 14}, '{7, 0, 3, NAK_STRAY_OTHER, 15},
      '{2, 4, 6, NAK_STRAY_OTHER, 16}, '{0, 3, 6, NAK_LONG_OWN, 12},
      '{6, 1, 5, NAK_LONG_OWN, 14}, '{3, 5, 1, NAK_LONG_OWN, 16},
      '{4, 7, 2, NAK_IDLE_PORT, 16}};
    string kinds[4] = '{"NAK of the long frame's port outside its window",
                        "NAK of a third port outside its window",
                        "NAK of the long frame itself", "NAK of a port with no frame out"};
    int credit_delay;
    longint credit_at;
    int sent_before;

    phase("order: a kept replay precedence after a NAK that rewinds no port at once");

    // Measure the delay from a credit word to the header of a waiting frame
    set_credit(0);
    driver[6].queue_transfer(1);
    wait_port_idle(6);
    tick(40);
    sent_before = ctrl.frames_sent[6];
    credit_at = cycle + 5;
    send_at(ak_word(0, 0, 0, 2), credit_at);
    for (int waited = 0; waited < 100 && ctrl.frames_sent[6] == sent_before; waited++) begin
      tick();
    end
    credit_delay = int'(ctrl.header_cycle - credit_at);
    wait_quiet();

    foreach (cases[i]) begin
      int a = cases[i].replayed;
      int b = cases[i].long_port;
      int d = (b + 1) % PORTS;
      int e = cases[i].other;
      int idle_port = 0;
      int seq_a;
      int seq_b;
      int seq_e;
      int after = -1;
      int want_port;
      int want_seq;
      longint header_b;
      logic [31:0] second;
      string order = "";

      while (idle_port == a || idle_port == b || idle_port == d || idle_port == e) begin
        idle_port++;
      end

      // Send one frame each of A and E, and leave them unacknowledged
      set_credit(0);
      ctrl.hold_ack[a] = 1;
      ctrl.hold_ack[b] = 1;
      ctrl.hold_ack[e] = 1;
      seq_a = ctrl.next_seq[a];
      seq_e = ctrl.next_seq[e];
      driver[a].queue_transfer(1);
      driver[e].queue_transfer(1);
      return_credit(4);
      wait_quiet();

      // Grant B's 17-beat frame in cycle 0 by its credit, with credit for every later frame
      seq_b = ctrl.next_seq[b];
      driver[b].queue_transfer(128);
      wait_port_idle(b);
      tick(40);
      credit_at = cycle + 5;
      header_b = credit_at + credit_delay;
      send_at(ak_word(0, 0, 0, 17 + 2 + 3 * 2 + 17), credit_at);
      send_at(ak_word(2, a, seq_a, 0), header_b - GRANT_TO_LINK + 6);
      case (cases[i].kind)
        NAK_STRAY_LONG: second = ak_word(2, b, (seq_b + 12'h900) % SEQ_MODULO, 0);
        NAK_STRAY_OTHER: second = ak_word(2, e, (seq_e + 12'h900) % SEQ_MODULO, 0);
        NAK_LONG_OWN: second = ak_word(2, b, seq_b, 0);
        default: second = ak_word(2, idle_port, 12'h900, 0);
      endcase
      if (cases[i].kind == NAK_LONG_OWN) begin
        send_at_unmodeled(second, header_b - GRANT_TO_LINK + cases[i].at);
      end else begin
        send_at(second, header_b - GRANT_TO_LINK + cases[i].at);
      end

      // Give B+1 three one-word frames from about B's grant
      while (cycle < header_b - GRANT_TO_LINK - 1) begin
        tick();
      end
      repeat (3) driver[d].queue_transfer(1);

      // Tell the model of the NAK of B's frame once that frame has ended
      while (cycle < header_b + 19) begin
        tick();
      end
      if (cases[i].kind == NAK_LONG_OWN) begin
        ctrl.nak_acted(b, seq_b, header_b - GRANT_TO_LINK + cases[i].at);
      end
      while (cycle < header_b + 80) begin
        tick();
      end

      // Check that A's replay is the next frame after B's, or after B's own replay
      foreach (ctrl.header_log[k]) begin
        if (ctrl.header_log[k].at >= header_b) begin
          order = {order, $sformatf(" %0d:%0d@%0d", ctrl.header_log[k].port, ctrl.header_log[k].seq,
                                    ctrl.header_log[k].at - header_b + GRANT_TO_LINK)};
        end
        if (ctrl.header_log[k].at == header_b && ctrl.header_log[k].port == b &&
            k + 1 < ctrl.header_log.size()) begin
          after = k + 1;
        end
      end
      $display("  A %0d, B %0d, %s (port %0d) in cycle %0d: port:seq@cycle from B's grant%0s",
               a, b, kinds[cases[i].kind], second[29:27], cases[i].at, order);
      want_port = a;
      want_seq = seq_a;
      if (cases[i].kind == NAK_LONG_OWN && cases[i].at >= 16) begin
        want_port = b;
        want_seq = seq_b;
      end
      if (after < 0 || after + 1 >= ctrl.header_log.size()) begin
        tb_error($sformatf("port %0d's 17-beat frame did not leave in cycle %0d, or nothing followed",
                           b, header_b));
      end else if (ctrl.header_log[after].port != want_port ||
                   ctrl.header_log[after].seq != want_seq) begin
        tb_error($sformatf("%s in cycle %0d: port %0d seq %0d followed port %0d's frame, where port %0d's replay of seq %0d was due",
                           kinds[cases[i].kind], cases[i].at, ctrl.header_log[after].port,
                           ctrl.header_log[after].seq, b, want_port, want_seq));
      end else if (want_port == b && (ctrl.header_log[after + 1].port != a ||
                                      ctrl.header_log[after + 1].seq != seq_a)) begin
        tb_error($sformatf("%s in cycle %0d: port %0d seq %0d followed port %0d's replay, where port %0d's replay of seq %0d was due",
                           kinds[cases[i].kind], cases[i].at, ctrl.header_log[after + 1].port,
                           ctrl.header_log[after + 1].seq, b, a, seq_a));
      end

      // Release every frame
      ctrl.hold_ack[a] = 0;
      ctrl.hold_ack[b] = 0;
      ctrl.hold_ack[e] = 0;
      return_credit(40);
      wait_quiet();
      check_port_counters(a);
      check_port_counters(b);
      check_port_counters(e);
      check_port_counters(idle_port);
    end
  endtask

  // Run
  initial begin : main
    logic [31:0] crc;
    static string text = "123456789";
    rrb_frame sample;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("RUN test=%s period_ns=%0.3f", test_name, period_ns);
    ctrl.verbose = $test$plusargs("verbose");

    // Check the bench's own CRCs
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < 9; i++) begin
      crc = crc32_byte(crc, text[i]);
    end
    if (~crc != 32'hCBF43926) begin
      tb_error($sformatf("bench CRC-32 of 123456789 is %08h", ~crc));
    end
    crc[7:0] = 8'h00;
    for (int i = 0; i < 9; i++) begin
      crc[7:0] = crc8_byte(crc[7:0], text[i]);
    end
    if (crc[7:0] != 8'hF4) begin
      tb_error($sformatf("bench CRC-8 of 123456789 is %02h", crc[7:0]));
    end
    sample = new;
    sample.port = 0;
    sample.tag = 8'hA7;
    sample.die = 0;
    sample.start = 1;
    sample.finish = 1;
    sample.words.push_back(32'hF89B3E70);
    if (sample.crc(0) != 32'h40068F53 || sample.word1(0) != 32'h610000A7 ||
        sample.word2(0) != 32'h0000BD01) begin
      tb_error("bench header of the one-word reference frame is wrong");
    end

    // Both resets from time zero, released apart
    phase("reset");
    fork
      begin
        #73.0;
        presetn = 1;
      end
      begin
        #101.7;
        core_rst_n = 1;
      end
    join
    started = 1;
    tick(20);
    checks_on = 1;

    case (test_name)
      "workload": test_workload();
      "saturation": test_saturation();
      "replay": test_replay();
      "acknak": test_acknak();
      "credit": test_credit();
      "ecc": test_ecc();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "registers": test_registers();
      "ports": test_ports();
      "window": test_window();
      "order": test_order();
      default: tb_error($sformatf("unknown test %s", test_name));
    endcase

    // Every accepted word has left in a checked frame
    phase("final checks");
    wait_quiet();
    ctrl.final_check();
    for (int p = 0; p < PORTS; p++) begin
      if (driver[p].packer.words.size() > 0) begin
        tb_error($sformatf("port %0d: %0d words still in an open frame", p,
                           driver[p].packer.words.size()));
      end
    end
    $display("SUMMARY cycles %0d, frames accepted %0d, replayed copies %0d, discarded %0d, poisoned %0d, words delivered %0d, lost in resets %0d",
             cycle, ctrl.frames_accepted, ctrl.duplicates, ctrl.discarded, ctrl.poisoned,
             ctrl.words_delivered, ctrl.words_lost);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  end

endmodule
