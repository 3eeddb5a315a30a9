// Etrog-RRB controller model

`timescale 1ns/1ps

package rrb_controller_pkg;

  import rrb_tb_pkg::*;

  // A word that the model does not apply is judged by the test that sends it
  typedef struct {
    logic [31:0] word;
    longint at;
    bit modeled;
  } timed_word_t;

  // Damaged-frame handling of the receiver
  localparam int DROP_NAK = 0;
  localparam int DROP_NAK_OTHER_PORT = 1;
  localparam int DROP_SILENT = 2;

  // Place of a header in its port's sequence
  localparam int LINK_NEXT = 0;
  localparam int LINK_REPLAY = 1;
  localparam int LINK_TIMEOUT = 2;
  localparam int LINK_WRONG = 3;

  // A grant decided in cycle t puts its header on the pins in cycle t+7, and a NAK on ak_data in
  // cycle n holds every grant in cycles n+1 to n+3 and gives the rewound port cycle n+4
  localparam int GRANT_TO_LINK = 7;
  localparam int WINDOW_FIRST = 1;
  localparam int WINDOW_LAST = 3;
  localparam int PRECEDENCE = 4;

  // A link-init word on ak_data in cycle k shows as lk_init low in cycle k+2, which the bench
  // samples at the end of that cycle, so the next copy may go in cycle k+3 at the earliest
  localparam int LINK_INIT_ROUND_TRIP = 3;

  typedef struct {
    longint at;
    int port;
    int seq;
    int kind;
  } header_entry_t;

  typedef struct {
    longint at;
    int port;
    bit acted;
  } nak_entry_t;

  class rrb_controller;
    // Expected frames from the reference framing, and frames accepted since link init
    rrb_frame expected[PORTS][$];
    rrb_frame history[PORTS][int];
    int epoch;
    int link_epoch;

    // Go-back-N receiver
    int next_seq[PORTS];
    int accepted_count[PORTS];
    bit nak_pending[PORTS];
    int nak_seq[PORTS];
    bit hold_ack[PORTS];
    bit ack_due[PORTS];
    int ack_seq[PORTS];
    int drop_count[PORTS];
    int drop_mode[PORTS];
    int wrong_port[PORTS];
    int wrong_seq[PORTS];
    bit gap_allowed[PORTS];

    // Frame assembly
    bit in_frame;
    longint header_cycle;
    logic [255:0] header;
    logic [255:0] payload[$];

    // The bridge's window as seen from the link
    int oldest[PORTS];
    int next_on_link[PORTS];
    bit rewind_pending[PORTS];
    int rewind_target[PORTS];
    bit timeout_allowed[PORTS];
    longint timeout_header[PORTS];
    nak_entry_t nak_log[$];
    header_entry_t header_log[$];

    // Counter predictions since the last core reset or clear
    int frames_sent[PORTS];
    int ack_errors[PORTS];
    int rewinds[PORTS];
    int ecc_corrected[PORTS];
    int ecc_uncorrected[PORTS];
    int ak_errors;
    int timeouts_seen[PORTS];

    // Link credit
    bit link_up;
    bit credit_auto;
    longint credit_given;
    longint beats_received;
    int credit_pending;

    // Replay timing
    longint nak_cycle[PORTS];
    bit replay_watch[PORTS];
    bit replay_busy[PORTS];
    int replay_worst_idle;
    int replay_idle_cases;
    int replay_busy_cases;
    int replay_last;
    bit replay_last_busy;
    int replay_cycles[PORTS];
    bit replay_was_busy[PORTS];
    longint replay_header[PORTS];

    // Link init
    bit init_wanted;
    int init_credit;
    longint init_copy_cycle;
    int init_copies;

    // Answers planned a set delay after each frame's last beat
    bit answer_planned;
    int answer_min;
    int answer_max;
    timed_word_t answers[$];
    int answers_late;

    // Acknowledge channel
    timed_word_t timed[$];
    logic [31:0] directed[$];
    logic [31:0] naks[$];
    int ack_next;
    logic [31:0] random_state;
    bit verbose;

    // Statistics
    longint frames_accepted;
    longint duplicates;
    longint discarded;
    longint poisoned;
    longint words_delivered;
    longint words_lost;
    longint frames_lost;
    longint last_beat_cycle;
    int header_ports[$];
    int frames_by_port[PORTS];

    function new();
      epoch = 0;
      link_epoch = 0;
      credit_auto = 1;
      verbose = 0;
      random_state = 32'hB5297A4D;
      replay_worst_idle = 0;
      replay_idle_cases = 0;
      replay_busy_cases = 0;
      replay_last = -1;
      replay_last_busy = 0;
      init_wanted = 0;
      init_credit = 0;
      init_copy_cycle = -LINK_INIT_ROUND_TRIP;
      init_copies = 0;
      frames_accepted = 0;
      duplicates = 0;
      discarded = 0;
      poisoned = 0;
      words_delivered = 0;
      words_lost = 0;
      frames_lost = 0;
      last_beat_cycle = 0;
      ack_next = 0;
      answer_planned = 0;
      answer_min = 0;
      answer_max = 0;
      answers_late = 0;
      for (int p = 0; p < PORTS; p++) begin
        frames_by_port[p] = 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        hold_ack[p] = 0;
        timeout_allowed[p] = 0;
        replay_cycles[p] = -1;
        replay_was_busy[p] = 0;
        replay_header[p] = -1;
        drop_mode[p] = DROP_NAK;
        wrong_port[p] = 0;
        wrong_seq[p] = 0;
      end
      link_reset();
    endfunction

    // Forget the link state when lk_init rises
    function void link_reset();
      link_epoch = epoch;
      in_frame = 0;
      payload.delete();
      naks.delete();
      nak_log.delete();
      answers.delete();
      for (int p = 0; p < PORTS; p++) begin
        while (expected[p].size() > 0 && expected[p][0].epoch < epoch) begin
          rrb_frame lost = expected[p].pop_front();
          frames_lost++;
          words_lost += longint'(lost.words.size());
        end
        history[p].delete();
        next_seq[p] = 0;
        accepted_count[p] = 0;
        nak_pending[p] = 0;
        nak_seq[p] = 0;
        ack_due[p] = 0;
        ack_seq[p] = 0;
        drop_count[p] = 0;
        gap_allowed[p] = 0;
        oldest[p] = 0;
        next_on_link[p] = 0;
        rewind_pending[p] = 0;
        rewind_target[p] = 0;
        replay_watch[p] = 0;
        replay_busy[p] = 0;
        frames_sent[p] = 0;
        ack_errors[p] = 0;
        rewinds[p] = 0;
        ecc_corrected[p] = 0;
        ecc_uncorrected[p] = 0;
        timeouts_seen[p] = 0;
      end
      ak_errors = 0;
      link_up = 0;
      credit_given = 0;
      beats_received = 0;
      credit_pending = 0;
    endfunction

    function void expect_frame(rrb_frame frame);
      expected[frame.port].push_back(frame);
    endfunction

    function bit in_window(int port, int seq);
      return seq_diff(seq, oldest[port]) < seq_diff(next_on_link[port], oldest[port]);
    endfunction

    // Frame of a sequence number, sent or still expected
    function rrb_frame find_frame(int port, int seq);
      int ahead = seq_diff(seq, next_seq[port]);
      if (history[port].exists(seq)) begin
        return history[port][seq];
      end
      if (ahead < expected[port].size()) begin
        return expected[port][ahead];
      end
      return null;
    endfunction

    // Link beat of the cycle that just ended
    function void link_beat(bit valid, bit first, bit last, logic [255:0] data, bit poison);
      longint now = cycle - 1;

      // Mark replays whose NAK met a busy link
      if (valid) begin
        for (int p = 0; p < PORTS; p++) begin
          if (replay_watch[p] && now >= nak_cycle[p] && now <= nak_cycle[p] + 7) begin
            replay_busy[p] = 1;
          end
        end
      end
      if (!valid) begin
        return;
      end
      last_beat_cycle = now;

      // Count credit
      if (link_up) begin
        beats_received++;
        if (beats_received > credit_given) begin
          tb_error($sformatf("link beat %0d exceeds the credit given (%0d)", beats_received,
                             credit_given));
        end
        if (credit_auto) begin
          credit_pending++;
        end
      end

      // Assemble the frame
      if (first) begin
        if (in_frame) begin
          tb_error("header beat inside a frame");
        end
        in_frame = 1;
        header = data;
        header_cycle = now;
        payload.delete();
        if (last) begin
          tb_error("frame without payload beats");
          in_frame = 0;
        end
        return;
      end
      if (!in_frame) begin
        tb_error("payload beat outside a frame");
        return;
      end
      payload.push_back(data);
      if (last) begin
        in_frame = 0;
        frame_done(poison);
      end else if (payload.size() > 16) begin
        tb_error("frame longer than 16 payload beats");
        in_frame = 0;
      end
    endfunction

    // Drop a frame cut by a core reset
    function void cut_frame();
      in_frame = 0;
      payload.delete();
    endfunction

    function void frame_done(bit poison);
      logic [31:0] word0 = header[31:0];
      logic [31:0] word1 = header[63:32];
      logic [31:0] word2 = header[95:64];
      int port = int'(word1[10:8]);
      int seq = int'(word1[23:12]);
      int beats = int'(word1[28:24]);
      int last_words = int'(word2[3:0]);
      string name = $sformatf("frame port %0d seq %0d", port, seq);
      logic [31:0] words[$];
      rrb_frame sent;

      // Check the header
      if (crc8_word(word1) != word2[15:8]) begin
        tb_error($sformatf("%s: header check %02h, expected %02h", name, word2[15:8],
                           crc8_word(word1)));
      end
      if (word1[31] || word2[7:4] != 0 || word2[31:16] != 0) begin
        tb_error($sformatf("%s: reserved header bits set (%08h %08h)", name, word1, word2));
      end
      if (beats != payload.size()) begin
        tb_error($sformatf("%s: header gives %0d payload beats, %0d sent", name, beats,
                           payload.size()));
      end
      if (last_words < 1 || last_words > 8) begin
        tb_error($sformatf("%s: %0d words in the last beat", name, last_words));
        last_words = 8;
      end

      // Collect the valid payload words
      foreach (payload[b]) begin
        int count = (b == payload.size() - 1) ? last_words : 8;
        for (int i = 0; i < count; i++) begin
          words.push_back(payload[b][32*i +: 32]);
        end
      end

      // Check padding and CRC of a clean frame
      if (!poison) begin
        logic [31:0] crc = 32'hFFFFFFFF;
        if (header[255:96] != 0) begin
          tb_error($sformatf("%s: header words 3 to 7 not zero", name));
        end
        for (int i = last_words; i < 8; i++) begin
          if (payload[payload.size() - 1][32*i +: 32] != 0) begin
            tb_error($sformatf("%s: unused word %0d of the last beat not zero", name, i));
          end
        end
        foreach (words[i]) begin
          crc = crc32_word(crc, words[i]);
        end
        crc = crc32_word(crc, word1);
        crc = crc32_word(crc, word2);
        if (~crc != word0) begin
          tb_error($sformatf("%s: CRC %08h, expected %08h", name, word0, ~crc));
        end
      end else begin
        poisoned++;
      end

      if (verbose) begin
        $display("  cycle %0d: header port %0d seq %0d, %0d payload beats%0s", header_cycle,
                 port, seq, beats, poison ? ", poisoned" : "");
      end

      // Count the send for the port counters
      frames_sent[port]++;
      frames_by_port[port]++;
      header_ports.push_back(port);
      if (header_ports.size() > 64) begin
        void'(header_ports.pop_front());
      end
      sent = find_frame(port, seq);
      if (sent != null) begin
        ecc_corrected[port] += sent.ecc_single;
        ecc_uncorrected[port] += sent.ecc_double;
      end

      // Log the header with its place in the port's sequence
      begin
        header_entry_t entry;
        entry.at = header_cycle;
        entry.port = port;
        entry.seq = seq;
        entry.kind = link_order(port, seq);
        window_order(port, seq, entry.kind);
        header_log.push_back(entry);
        if (header_log.size() > 64) begin
          void'(header_log.pop_front());
        end
      end
      receive(port, seq, poison, word0, word1, word2, words);
    endfunction

    // Frames of one port leave in order, except where a rewind starts
    function int link_order(int port, int seq);
      if (rewind_pending[port] && seq == rewind_target[port]) begin
        rewind_pending[port] = 0;
        next_on_link[port] = (seq + 1) % SEQ_MODULO;
        if (replay_watch[port]) begin
          replay_watch[port] = 0;
          replay_last = int'(header_cycle - nak_cycle[port]);
          replay_last_busy = replay_busy[port];
          replay_cycles[port] = replay_last;
          replay_was_busy[port] = replay_busy[port];
          replay_header[port] = header_cycle;
          if (replay_busy[port]) begin
            replay_busy_cases++;
          end else begin
            replay_idle_cases++;
            if (replay_last > replay_worst_idle) begin
              replay_worst_idle = replay_last;
            end
          end
        end
        return LINK_REPLAY;
      end else if (seq == next_on_link[port]) begin
        next_on_link[port] = (seq + 1) % SEQ_MODULO;
        return LINK_NEXT;
      end else if (timeout_allowed[port] && (seq == oldest[port] || timeout_early(port, seq))) begin
        timeouts_seen[port]++;
        timeout_header[port] = header_cycle;
        rewinds[port]++;
        next_on_link[port] = (seq + 1) % SEQ_MODULO;
        $display("  cycle %0d: port %0d replays from seq %0d after the acknowledge timeout",
                 header_cycle, port, seq);
        return LINK_TIMEOUT;
      end
      tb_error($sformatf("port %0d sent seq %0d where %0d or a rewind was due", port, seq,
                         next_on_link[port]));
      next_on_link[port] = (seq + 1) % SEQ_MODULO;
      return LINK_WRONG;
    endfunction

    // With answers planned, a timeout can fire before the answer of a frame reaches the bridge,
    // which then replays frames that the model counts as released already
    function bit timeout_early(int port, int seq);
      int behind = seq_diff(next_on_link[port], seq);
      return answer_planned && behind >= 1 && behind <= 16;
    endfunction

    // No grant inside the window of a NAK, except a rewound port in its own precedence cycle
    function void window_order(int port, int seq, int kind);
      longint decided = header_cycle - GRANT_TO_LINK;

      // Forget windows long closed
      while (nak_log.size() > 0 && nak_log[0].at + WINDOW_LAST < decided - 32) begin
        void'(nak_log.pop_front());
      end

      foreach (nak_log[i]) begin
        if (decided >= nak_log[i].at + WINDOW_FIRST && decided <= nak_log[i].at + WINDOW_LAST) begin
          bit exempt = kind == LINK_TIMEOUT;
          foreach (nak_log[j]) begin
            if (kind == LINK_REPLAY && nak_log[j].acted && nak_log[j].port == port &&
                nak_log[j].at + PRECEDENCE == decided) begin
              exempt = 1;
            end
          end
          if (!exempt) begin
            tb_error($sformatf("port %0d seq %0d granted in cycle %0d, inside the window of the NAK of port %0d in cycle %0d",
                               port, seq, decided, nak_log[i].port, nak_log[i].at));
          end
        end
      end
    endfunction

    // Go-back-N receiver of one frame
    function void receive(int port, int seq, bit poison, logic [31:0] word0, logic [31:0] word1,
                          logic [31:0] word2, logic [31:0] words[$]);
      // Treat the frame as damaged on the link
      if (drop_count[port] > 0 && seq == next_seq[port] && !nak_pending[port]) begin
        drop_count[port]--;
        discarded++;
        case (drop_mode[port])
          DROP_NAK: begin
            naks.push_back(ak_word(2, port, seq, 0));
            nak_pending[port] = 1;
            nak_seq[port] = seq;
          end
          DROP_NAK_OTHER_PORT: begin
            naks.push_back(ak_word(2, wrong_port[port], wrong_seq[port], 0));
            gap_allowed[port] = 1;
          end
          default: begin
            gap_allowed[port] = 1;
          end
        endcase
        $display("  cycle %0d: controller drops port %0d seq %0d as damaged", cycle, port, seq);
        return;
      end

      // Discard frames in flight behind a NAK
      if (nak_pending[port]) begin
        if (seq != nak_seq[port]) begin
          discarded++;
          return;
        end
        nak_pending[port] = 0;
      end

      if (seq == next_seq[port]) begin
        accept(port, seq, poison, word1, word2, words);
      end else if (seq_diff(next_seq[port], seq) >= 1 &&
                   seq_diff(next_seq[port], seq) <= accepted_count[port]) begin
        duplicate(port, seq, poison, word0, word1, word2, words);
      end else if (gap_allowed[port]) begin
        gap_allowed[port] = 0;
        discarded++;
        naks.push_back(ak_word(2, port, next_seq[port], 0));
        nak_pending[port] = 1;
        nak_seq[port] = next_seq[port];
      end else begin
        tb_error($sformatf("port %0d: seq %0d arrived while %0d was expected", port, seq,
                           next_seq[port]));
      end
    endfunction

    function void accept(int port, int seq, bit poison, logic [31:0] word1, logic [31:0] word2,
                         logic [31:0] words[$]);
      rrb_frame want;
      string name = $sformatf("frame port %0d seq %0d", port, seq);

      if (expected[port].size() == 0) begin
        tb_error($sformatf("%s: no words were accepted for it", name));
        return;
      end
      want = expected[port].pop_front();
      if (want.epoch != link_epoch) begin
        tb_error($sformatf("%s: matches a frame from before the last core reset", name));
      end
      if (word1 != want.word1(seq) || word2 != want.word2(seq)) begin
        tb_error($sformatf("%s: header %08h %08h, expected %08h %08h (%s)", name, word1, word2,
                           want.word1(seq), want.word2(seq), want.text()));
      end
      if (poison != want.poison) begin
        tb_error($sformatf("%s: lk_poison %0d, expected %0d", name, poison, want.poison));
      end
      if (!poison) begin
        if (words.size() != want.words.size()) begin
          tb_error($sformatf("%s: %0d payload words, expected %0d", name, words.size(),
                             want.words.size()));
        end else begin
          foreach (words[i]) begin
            if (words[i] != want.words[i]) begin
              tb_error($sformatf("%s: payload word %0d is %08h, expected %08h", name, i,
                                 words[i], want.words[i]));
              break;
            end
          end
        end
      end

      want.seq = seq;
      history[port][seq] = want;
      next_seq[port] = (seq + 1) % SEQ_MODULO;
      accepted_count[port]++;
      frames_accepted++;
      words_delivered += longint'(want.words.size());
      gap_allowed[port] = 0;
      if (answer_planned) begin
        plan_answer(port, seq);
      end else begin
        ack_due[port] = 1;
        ack_seq[port] = seq;
      end
    endfunction

    // Queue an ACK of one frame, in order of the cycle it is due in
    function void plan_answer(int port, int seq);
      timed_word_t entry;
      int spread = answer_max - answer_min + 1;
      int position = answers.size();

      random_state = xorshift32(random_state);
      entry.word = ak_word(1, port, seq, 0);
      entry.at = last_beat_cycle + longint'(answer_min) + longint'(random_state % spread);
      entry.modeled = 1;
      while (position > 0 && answers[position - 1].at > entry.at) begin
        position--;
      end
      answers.insert(position, entry);
    endfunction

    // A replayed frame must match the first copy
    function void duplicate(int port, int seq, bit poison, logic [31:0] word0,
                            logic [31:0] word1, logic [31:0] word2, logic [31:0] words[$]);
      rrb_frame first = history[port][seq];
      string name = $sformatf("replayed frame port %0d seq %0d", port, seq);

      duplicates++;
      if (word1 != first.word1(seq) || word2 != first.word2(seq)) begin
        tb_error($sformatf("%s: header %08h %08h differs from the first copy", name, word1,
                           word2));
      end
      if (poison != first.poison) begin
        tb_error($sformatf("%s: lk_poison %0d, first copy %0d", name, poison, first.poison));
      end
      if (!poison) begin
        if (word0 != first.crc(seq)) begin
          tb_error($sformatf("%s: CRC differs from the first copy", name));
        end
        foreach (words[i]) begin
          if (i >= first.words.size() || words[i] != first.words[i]) begin
            tb_error($sformatf("%s: payload word %0d differs from the first copy", name, i));
            break;
          end
        end
      end

      // Acknowledge it again unless it was released already
      if (answer_planned) begin
        plan_answer(port, seq);
      end else if (in_window(port, seq)) begin
        ack_due[port] = 1;
        ack_seq[port] = seq;
      end
    endfunction

    function int take_credit();
      int amount = 0;
      if (credit_auto) begin
        amount = credit_pending > 255 ? 255 : credit_pending;
        credit_pending -= amount;
      end
      return amount;
    endfunction

    // Acknowledge word for the cycle that starts; init_level is lk_init in the cycle that ended
    function void ak_step(bit init_level, output bit valid, output logic [31:0] word);
      bit modeled = 1;
      valid = 0;
      word = 32'h0;

      // Stop repeating link init once lk_init is seen low
      if (init_wanted && !init_level && cycle >= init_copy_cycle + LINK_INIT_ROUND_TRIP) begin
        init_wanted = 0;
      end

      // Directed words at a given cycle come first
      for (int i = timed.size() - 1; i >= 0; i--) begin
        if (timed[i].at < cycle) begin
          tb_error($sformatf("acknowledge slot of cycle %0d missed", timed[i].at));
          timed.delete(i);
        end
      end
      for (int i = 0; i < timed.size(); i++) begin
        if (timed[i].at == cycle) begin
          word = timed[i].word;
          modeled = timed[i].modeled;
          valid = 1;
          timed.delete(i);
          break;
        end
      end
      if (!valid && directed.size() > 0) begin
        word = directed.pop_front();
        valid = 1;
      end

      // Repeat link init only after the previous copy's round trip
      if (!valid && init_wanted && init_level &&
          cycle >= init_copy_cycle + LINK_INIT_ROUND_TRIP) begin
        word = ak_word(3, 0, init_credit, 0);
        init_copy_cycle = cycle;
        init_copies++;
        valid = 1;
      end

      // Receiver's own NAKs, then planned answers, then ACKs round robin, then bare credit
      if (!valid && link_up && naks.size() > 0) begin
        word = naks.pop_front();
        word[7:0] = 8'(take_credit());
        valid = 1;
      end
      if (!valid && link_up && answers.size() > 0 && answers[0].at <= cycle) begin
        if (answers[0].at < cycle) begin
          answers_late++;
        end
        word = answers[0].word;
        word[7:0] = 8'(take_credit());
        void'(answers.pop_front());
        valid = 1;
      end
      if (!valid && link_up) begin
        for (int i = 0; i < PORTS; i++) begin
          int p = (ack_next + i) % PORTS;
          if (ack_due[p] && !hold_ack[p] && !nak_pending[p] && !rewind_pending[p]) begin
            word = ak_word(1, p, ack_seq[p], take_credit());
            ack_due[p] = 0;
            ack_next = (p + 1) % PORTS;
            valid = 1;
            break;
          end
        end
      end
      if (!valid && link_up && credit_auto && credit_pending > 0) begin
        word = ak_word(0, 0, 0, take_credit());
        valid = 1;
      end

      if (valid) begin
        apply(word, modeled);
      end else begin
        random_state = xorshift32(random_state);
        word = random_state;
      end
    endfunction

    // Track what the bridge will do with a word
    function void apply(logic [31:0] word, bit modeled);
      int kind = int'(word[31:30]);
      int port = int'(word[29:27]);
      int seq = int'(word[26:15]);

      if (verbose) begin
        $display("  cycle %0d: ak %s%0s", cycle, ak_text(word), modeled ? "" : ", judged by the test");
      end
      if (kind != 3) begin
        credit_given += longint'(word[7:0]);
      end
      if (!modeled) begin
        return;
      end
      // Open a grant window for every NAK, acted on or ignored
      if (kind == 2 && link_up) begin
        nak_entry_t entry;
        entry.at = cycle;
        entry.port = port;
        entry.acted = !rewind_pending[port] && in_window(port, seq);
        nak_log.push_back(entry);
      end
      case (kind)
        1: begin
          if (rewind_pending[port] || !in_window(port, seq)) begin
            ack_errors[port]++;
          end else begin
            oldest[port] = (seq + 1) % SEQ_MODULO;
          end
        end
        2: begin
          if (rewind_pending[port] || !in_window(port, seq)) begin
            ack_errors[port]++;
          end else begin
            oldest[port] = seq;
            rewind_pending[port] = 1;
            rewind_target[port] = seq;
            rewinds[port]++;
            nak_cycle[port] = cycle;
            replay_watch[port] = 1;
            replay_busy[port] = 0;
          end
        end
        default: begin
        end
      endcase
    endfunction

    // Take in a NAK that the bridge acted on, sent while the frame it names was still on the
    // link. The model adds a frame to the window only at its last beat, so it is told afterwards.
    function void nak_acted(int port, int seq, longint at);
      nak_entry_t entry;
      entry.at = at;
      entry.port = port;
      entry.acted = 1;
      nak_log.push_back(entry);
      oldest[port] = seq;
      rewind_pending[port] = 1;
      rewind_target[port] = seq;
      rewinds[port]++;
    endfunction

    // Words and frames left over at the end of a run
    function void final_check();
      if (in_frame) begin
        tb_error("a frame was still open on the link at the end");
      end
      if (timed.size() > 0 || directed.size() > 0 || naks.size() > 0 || answers.size() > 0) begin
        tb_error("acknowledge words were still queued at the end");
      end
      for (int p = 0; p < PORTS; p++) begin
        if (expected[p].size() > 0) begin
          tb_error($sformatf("port %0d: %0d frames never arrived (next seq %0d, %s)", p,
                             expected[p].size(), next_seq[p], expected[p][0].text()));
        end
        if (nak_pending[p] || rewind_pending[p]) begin
          tb_error($sformatf("port %0d: the replay of seq %0d never arrived", p,
                             rewind_pending[p] ? rewind_target[p] : nak_seq[p]));
        end
        if (drop_count[p] > 0) begin
          tb_error($sformatf("port %0d: the bench still meant to drop a frame", p));
        end
      end
    endfunction
  endclass

endpackage
