// Etrog-RRB testbench package

`timescale 1ns/1ps

package rrb_tb_pkg;

  localparam int PORTS = 8;
  localparam int SEQ_MODULO = 4096;
  localparam int MAX_FRAME_WORDS = 128;

  // Offer patterns of a die port
  localparam int OFFER_OFF = 0;
  localparam int OFFER_13_OF_16 = 1;
  localparam int OFFER_ALWAYS = 2;
  localparam int OFFER_RANDOM = 3;

  // Run state shared by the bench
  int unsigned error_count = 0;
  longint cycle = 0;

  function automatic void tb_error(string text);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, text);

    // Stop a run that has clearly failed rather than wait for the watchdog
    if (error_count >= 40) begin
      $display("BENCH FAIL (%0d errors, run stopped)", error_count);
      $finish;
    end
  endfunction

  function automatic int seq_diff(int a, int b);
    return (a - b + SEQ_MODULO) % SEQ_MODULO;
  endfunction

  // Generate bench data
  function automatic logic [31:0] xorshift32(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // CRC-32 of IEEE 802.3, reflected
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    crc ^= {24'h0, data};
    for (int i = 0; i < 8; i++) begin
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_word(logic [31:0] crc, logic [31:0] word);
    for (int b = 0; b < 4; b++) begin
      crc = crc32_byte(crc, word[8*b +: 8]);
    end
    return crc;
  endfunction

  // Header check: CRC-8, polynomial 0x07, not reflected
  function automatic logic [7:0] crc8_byte(logic [7:0] crc, logic [7:0] data);
    crc ^= data;
    for (int i = 0; i < 8; i++) begin
      crc = crc[7] ? (crc << 1) ^ 8'h07 : crc << 1;
    end
    return crc;
  endfunction

  function automatic logic [7:0] crc8_word(logic [31:0] word);
    logic [7:0] crc = 8'h00;
    for (int b = 0; b < 4; b++) begin
      crc = crc8_byte(crc, word[8*b +: 8]);
    end
    return crc;
  endfunction

  // Acknowledge words
  function automatic logic [31:0] ak_word(int kind, int port, int seq, int credit);
    return {2'(kind), 3'(port), 12'(seq), 7'h00, 8'(credit)};
  endfunction

  function automatic string ak_text(logic [31:0] word);
    string kinds[4] = '{"CREDIT", "ACK", "NAK", "LINK_INIT"};
    return $sformatf("%s port %0d seq %0d credit %0d", kinds[word[31:30]], word[29:27],
                     word[26:15], word[7:0]);
  endfunction

  // Frame as the reference framing expects it
  class rrb_frame;
    int port;
    int seq;
    logic [7:0] tag;
    bit die;
    bit start;
    bit finish;
    bit poison;
    int ecc_single;
    int ecc_double;
    int epoch;
    logic [31:0] words[$];

    function int beats();
      return (words.size() + 7) / 8;
    endfunction

    function int last_words();
      return words.size() - 8 * (beats() - 1);
    endfunction

    function logic [31:0] word1(int number);
      return {1'b0, finish, start, 5'(beats()), 12'(number), die, 3'(port), tag};
    endfunction

    function logic [31:0] word2(int number);
      logic [31:0] first_word = word1(number);
      return {16'h0000, crc8_word(first_word), 4'h0, 4'(last_words())};
    endfunction

    function logic [31:0] crc(int number);
      logic [31:0] value = 32'hFFFFFFFF;
      foreach (words[i]) begin
        value = crc32_word(value, words[i]);
      end
      value = crc32_word(value, word1(number));
      value = crc32_word(value, word2(number));
      return ~value;
    endfunction

    function string text();
      return $sformatf("port %0d tag %02h die %0d start %0d end %0d words %0d", port, tag, die,
                       start, finish, words.size());
    endfunction
  endclass

  // Reference framing of one die port
  class rrb_packer;
    int port;
    int epoch;
    bit open;
    bit start_next;
    logic [7:0] tag;
    bit die;
    int inject_bits;
    bit inject_header;
    int dp_errors;
    logic [31:0] words[$];
    rrb_frame closed[$];

    function new(int number);
      port = number;
      epoch = 0;
      inject_bits = 0;
      inject_header = 0;
      dp_errors = 0;
      clear();
    endfunction

    function void clear();
      open = 0;
      start_next = 0;
      tag = 8'h00;
      die = 0;
      words.delete();
    endfunction

    function void close(bit finish);
      rrb_frame frame = new;
      frame.port = port;
      frame.seq = -1;
      frame.tag = tag;
      frame.die = die;
      frame.start = start_next;
      frame.finish = finish;
      frame.epoch = epoch;
      frame.words = words;

      // Predict the memory errors of every send
      frame.poison = inject_bits == 2;
      frame.ecc_single = 0;
      frame.ecc_double = 0;
      if (inject_bits == 1) begin
        frame.ecc_single = inject_header ? 1 : frame.beats();
      end else if (inject_bits == 2) begin
        frame.ecc_double = inject_header ? 1 : frame.beats();
      end
      closed.push_back(frame);
      start_next = 0;
      words.delete();
    endfunction

    function void accept(logic [31:0] data, bit first, bit last, logic [7:0] word_tag,
                         bit word_die);
      // Close a transfer cut by a new first word
      if (first && open) begin
        dp_errors++;
        if (words.size() > 0) begin
          close(0);
        end
      end

      // Drop words outside a transfer
      if (!first && !open) begin
        dp_errors++;
        return;
      end

      if (first) begin
        open = 1;
        start_next = 1;
        tag = word_tag;
        die = word_die;
      end
      words.push_back(data);
      if (last) begin
        close(1);
        open = 0;
      end else if (words.size() == MAX_FRAME_WORDS) begin
        close(0);
      end
    endfunction
  endclass

  // Die-port word as offered
  typedef struct {
    logic [31:0] data;
    bit first;
    bit last;
    logic [7:0] tag;
    bit die;
  } die_word_t;

  // Die-port driver
  class rrb_die_driver;
    int port;
    int mode;
    int phase;
    bit hold;
    rrb_packer packer;
    die_word_t queue[$];
    logic [31:0] random_state;
    logic [31:0] data_state;
    int next_tag;
    bit next_die;

    // Pins for the cycle being driven
    bit valid;
    logic [31:0] data;
    bit first;
    bit last;
    logic [7:0] tag;
    bit die;

    // Statistics
    longint stalls;
    longint accepted;
    longint lost;
    longint last_accept_cycle;

    function new(int number);
      port = number;
      mode = OFFER_13_OF_16;
      phase = 2 * number;
      hold = 0;
      packer = new(number);
      random_state = 32'h9E3779B9 ^ (32'(number) * 32'h01000193);
      data_state = 32'h6A09E667 + 32'(number) * 32'h3C6EF372;
      next_tag = 16 * number;
      next_die = number[0];
      valid = 0;
      stalls = 0;
      accepted = 0;
      lost = 0;
      last_accept_cycle = -1;
      drive_idle();
    endfunction

    function logic [31:0] random();
      random_state = xorshift32(random_state);
      return random_state;
    endfunction

    function logic [31:0] next_data();
      data_state = xorshift32(data_state);
      return data_state;
    endfunction

    function void drive_idle();
      logic [31:0] noise = random();
      data = random();
      first = noise[0];
      last = noise[1];
      tag = noise[15:8];
      die = noise[16];
    endfunction

    // Queue words
    function void push_word(bit word_first, bit word_last, logic [7:0] word_tag, bit word_die);
      die_word_t word;
      word.data = next_data();
      word.first = word_first;
      word.last = word_last;
      word.tag = word_tag;
      word.die = word_die;
      queue.push_back(word);
    endfunction

    function void queue_transfer(int length);
      for (int i = 0; i < length; i++) begin
        push_word(i == 0, i == length - 1, 8'(next_tag), next_die);
      end
      next_tag++;
      next_die = !next_die;
    endfunction

    // Queue the first words of a transfer and leave it open
    function void queue_open(int length);
      for (int i = 0; i < length; i++) begin
        push_word(i == 0, 0, 8'(next_tag), next_die);
      end
    endfunction

    // Queue the rest of an open transfer
    function void queue_rest(int length, bit close_it);
      for (int i = 0; i < length; i++) begin
        push_word(0, close_it && i == length - 1, 8'(next_tag), next_die);
      end
      if (close_it) begin
        next_tag++;
        next_die = !next_die;
      end
    endfunction

    function bit offer_in(longint number);
      case (mode)
        OFFER_13_OF_16: return ((number + longint'(phase)) % 16) < 13;
        OFFER_ALWAYS: return 1;
        OFFER_RANDOM: return random() % 4 != 0;
        default: return 0;
      endcase
    endfunction

    // Advance one clock edge: ready is sampled for the cycle that ends, and the pins are set
    // up for the cycle that starts. Words accepted with discard set are lost with a reset.
    function void step(bit ready, bit count_stall, bit discard);
      if (valid && ready) begin
        die_word_t word = queue.pop_front();
        accepted++;
        last_accept_cycle = cycle - 1;
        if (discard) begin
          lost++;
        end else begin
          packer.accept(word.data, word.first, word.last, word.tag, word.die);
        end
        valid = 0;
      end else if (valid && count_stall) begin
        stalls++;
      end

      // Keep an offered word until it is taken
      if (!valid && queue.size() > 0 && !hold && offer_in(cycle)) begin
        valid = 1;
      end
      if (valid) begin
        logic [31:0] noise = random();
        data = queue[0].data;
        first = queue[0].first;
        last = queue[0].last;
        tag = queue[0].first ? queue[0].tag : noise[7:0];
        die = queue[0].first ? queue[0].die : noise[8];
      end else begin
        drive_idle();
      end
    endfunction

    function bit idle();
      return queue.size() == 0 && !valid;
    endfunction
  endclass

endpackage
