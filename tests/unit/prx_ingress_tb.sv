`timescale 1ns/1ps

module prx_ingress_tb;
  import prx_pkg::*;

  localparam int HALF = 5;
  localparam int SUSTAINED_CODEWORDS = 400;
  localparam int GAPPED_CODEWORDS = 150;
  localparam int RESET_CYCLES = 16;
  localparam int DRAIN_TIMEOUT = 2000;

  logic         clk = 1'b0;
  logic         rst;
  logic         hold;
  logic         dec_valid;
  logic         dec_ready;
  logic [127:0] dec_data;
  logic [15:0]  dec_tag;
  logic         dec_last;
  logic [6:0]   slot_waiting;
  logic [55:0]  slot_tag;
  logic [20:0]  slot_codeword;
  logic [223:0] slot_seed;
  logic         fill_accept;
  logic [2:0]   fill_accept_slot;
  logic         fill_done;
  logic [2:0]   fill_done_slot;
  logic         fill_seed_error;
  logic         fill_framing_error;
  logic         drop;
  logic         wr_valid;
  logic [2:0]   wr_slot;
  logic [7:0]   wr_beat;
  logic [127:0] wr_data;
  logic         wr_urgent;
  logic         wr_accept;
  logic         rd_request;
  logic [2:0]   rd_slot_low;
  logic [8:0]   rd_word_low;
  logic         rd_high_enable;
  logic [2:0]   rd_slot_high;
  logic [8:0]   rd_word_high;
  logic         rd_grant;
  logic [511:0] rd_bank_data;
  logic [7:0]   bist_fail;

  always #HALF clk = ~clk;

  prx_ingress dut (
    .clk                (clk),
    .rst                (rst),
    .hold               (hold),
    .dec_valid          (dec_valid),
    .dec_ready          (dec_ready),
    .dec_data           (dec_data),
    .dec_tag            (dec_tag),
    .dec_last           (dec_last),
    .slot_waiting       (slot_waiting),
    .slot_tag           (slot_tag),
    .slot_codeword      (slot_codeword),
    .slot_seed          (slot_seed),
    .fill_accept        (fill_accept),
    .fill_accept_slot   (fill_accept_slot),
    .fill_done          (fill_done),
    .fill_done_slot     (fill_done_slot),
    .fill_seed_error    (fill_seed_error),
    .fill_framing_error (fill_framing_error),
    .drop               (drop),
    .wr_valid           (wr_valid),
    .wr_slot            (wr_slot),
    .wr_beat            (wr_beat),
    .wr_data            (wr_data),
    .wr_urgent          (wr_urgent),
    .wr_accept          (wr_accept),
    .scan_en            (1'b0)
  );

  // A bank stall hides the FIFO head from the bank buffer, so that no write
  // is accepted and the FIFO and skid buffer fill.
  bit bank_stall = 1'b0;

  prx_bank_buffer u_banks (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .wr_valid       (wr_valid && !bank_stall),
    .wr_slot        (wr_slot),
    .wr_beat        (wr_beat),
    .wr_data        (wr_data),
    .wr_urgent      (wr_urgent),
    .wr_accept      (wr_accept),
    .rd_request     (rd_request),
    .rd_slot_low    (rd_slot_low),
    .rd_word_low    (rd_word_low),
    .rd_high_enable (rd_high_enable),
    .rd_slot_high   (rd_slot_high),
    .rd_word_high   (rd_word_high),
    .rd_grant       (rd_grant),
    .rd_bank_data   (rd_bank_data),
    .bist_active    (1'b0),
    .bist_clear     (1'b0),
    .bist_ce        (1'b0),
    .bist_we        (1'b0),
    .bist_addr      (8'd0),
    .bist_value     (1'b0),
    .bist_check     (1'b0),
    .bist_expect    (1'b0),
    .bist_fail      (bist_fail)
  );

  // MACRO PEEK
  function automatic logic [63:0] peek(int bank, int row);
    case (bank)
      0: peek = u_banks.g_bank[0].u_sram.u_macro.memory[row];
      1: peek = u_banks.g_bank[1].u_sram.u_macro.memory[row];
      2: peek = u_banks.g_bank[2].u_sram.u_macro.memory[row];
      3: peek = u_banks.g_bank[3].u_sram.u_macro.memory[row];
      4: peek = u_banks.g_bank[4].u_sram.u_macro.memory[row];
      5: peek = u_banks.g_bank[5].u_sram.u_macro.memory[row];
      6: peek = u_banks.g_bank[6].u_sram.u_macro.memory[row];
      default: peek = u_banks.g_bank[7].u_sram.u_macro.memory[row];
    endcase
  endfunction

  // SCOREBOARD
  typedef struct {
    bit       accepted;
    int       slot;
  } header_result_t;

  typedef struct {
    int       slot;
    int       beat;
    logic [127:0] data;
  } write_t;

  typedef struct {
    int       slot;
    bit       seed_error;
    bit       framing_error;
    int       beats;
    logic [127:0] payload [PAYLOAD_BEATS];
  } fill_t;

  header_result_t header_expect [$];
  write_t         write_expect [$];
  fill_t          fill_expect [$];

  int cycle = 0;
  int errors = 0;
  int codewords_sent = 0;
  int accepted_count = 0;
  int dropped_count = 0;
  int filled_count = 0;
  int writes_count = 0;
  int ready_low_count = 0;
  int conflict_count = 0;
  int urgent_count = 0;
  int seed_error_count = 0;
  int framing_error_count = 0;
  int beats_taken = 0;
  int stalled_ready_count = 0;
  bit stall_phase = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // TRACKER MODEL
  // Waiting falls a few cycles after fill_accept, as the tracker's own
  // pipeline may take, and a slot is armed again some time after fill_done.
  // A slot is never armed in the cycle in which its waiting falls, because
  // the real tracker releases and reissues a slot only well after that.
  bit       armed [SLOTS];
  bit       sent_good [SLOTS];
  logic [7:0] armed_tag [SLOTS];
  logic [2:0] armed_codeword [SLOTS];
  logic [31:0] armed_seed [SLOTS];
  int       clear_timer [SLOTS];
  int       arm_timer [SLOTS];
  int       next_tag = 0;

  task automatic arm_slot(int slot);
    armed[slot] = 1'b1;
    sent_good[slot] = 1'b0;
    armed_tag[slot] = 8'(next_tag % 128);
    armed_codeword[slot] = 3'($urandom_range(0, 7));
    armed_seed[slot] = $urandom;
    next_tag++;
  endtask

  task automatic tracker_reset();
    for (int s = 0; s < SLOTS; s++) begin
      armed[s] = 1'b0;
      sent_good[s] = 1'b0;
      clear_timer[s] = 0;
      arm_timer[s] = 4 + s;
    end
  endtask

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_waiting[s] = armed[s];
      slot_tag[8 * s +: 8] = armed_tag[s];
      slot_codeword[3 * s +: 3] = armed_codeword[s];
      slot_seed[32 * s +: 32] = armed_seed[s];
    end
  end

  initial begin
    tracker_reset();
    for (int s = 0; s < SLOTS; s++) begin
      armed_tag[s] = '0;
      armed_codeword[s] = '0;
      armed_seed[s] = '0;
    end
    forever begin
      @(posedge clk);
      #1;
      if (rst) begin
        tracker_reset();
      end else begin
        for (int s = 0; s < SLOTS; s++) begin
          if (clear_timer[s] > 0) begin
            clear_timer[s]--;
            if (clear_timer[s] == 0) armed[s] = 1'b0;
          end else if (arm_timer[s] > 0) begin
            arm_timer[s]--;
            if (arm_timer[s] == 0) arm_slot(s);
          end
        end
      end
    end
  end

  // READ PRESSURE
  // In conflict mode every read asks for a bank of the write at the FIFO head,
  // and it is held until granted, as the realigner holds its request.
  bit conflict_reads = 1'b1;
  bit read_granted;

  initial begin
    rd_request = 1'b0;
    rd_slot_low = '0;
    rd_word_low = '0;
    rd_high_enable = 1'b0;
    rd_slot_high = '0;
    rd_word_high = '0;
    forever begin
      @(posedge clk);
      #1;
      if (!rd_request || read_granted) begin
        int low_word;
        int high_word;
        if (conflict_reads && wr_valid) begin
          low_word = 8 * $urandom_range(0, 31) + 2 * (int'(wr_beat) % 4) + $urandom_range(0, 1);
        end else begin
          low_word = $urandom_range(0, PAYLOAD_WORDS - 1);
        end
        high_word = low_word + 1 < PAYLOAD_WORDS ? low_word + 1 : low_word - 1;
        rd_request = conflict_reads ? 1'b1 : 1'($urandom_range(0, 1));
        rd_slot_low = 3'($urandom_range(0, SLOTS - 1));
        rd_word_low = 9'(low_word);
        rd_high_enable = 1'($urandom_range(0, 1));
        rd_slot_high = rd_slot_low;
        rd_word_high = 9'(high_word);
      end
    end
  end

  // MONITOR
  logic rst_before;
  logic hold_before;

  initial begin
    rst_before = 1'b1;
    hold_before = 1'b0;
    forever begin
      @(negedge clk);
      read_granted = rd_grant;

      // ready follows hold and rst of the cycle before, and it may fall on
      // its own only while bank stalls are applied
      if (stall_phase ? (dec_ready && (rst_before || hold_before)) : (dec_ready !== !(rst_before || hold_before))) begin
        fail($sformatf("dec_ready %b with rst %b hold %b in the cycle before", dec_ready, rst_before, hold_before));
      end
      if (!dec_ready && !rst_before && !hold_before) begin
        if (stall_phase) stalled_ready_count++;
        else ready_low_count++;
      end
      if (dec_valid && dec_ready && !rst) beats_taken++;
      rst_before = rst;
      hold_before = hold;

      if (!rst) begin
        if (fill_accept && drop) fail("fill_accept and drop together");
        if (fill_accept || drop) begin
          if (header_expect.size() == 0) begin
            fail("header result with none expected");
          end else begin
            header_result_t result;
            result = header_expect.pop_front();
            if (fill_accept !== result.accepted || (fill_accept && fill_accept_slot !== 3'(result.slot))) begin
              fail($sformatf("header: accept %b slot %0d drop %b, expected accept %b slot %0d",
                             fill_accept, fill_accept_slot, drop, result.accepted, result.slot));
            end
          end
          if (fill_accept) begin
            accepted_count++;
            clear_timer[fill_accept_slot] = $urandom_range(1, 4);
          end
          if (drop) dropped_count++;
        end

        if (wr_valid) begin
          if (wr_beat > 8'(PAYLOAD_BEATS - 1) || wr_slot > 3'(SLOTS - 1)) fail($sformatf("write outside a slot: slot %0d beat %0d", wr_slot, wr_beat));
          if (wr_accept && rd_request && rd_grant) begin
            if ((int'(rd_word_low) % 8) / 2 == int'(wr_beat) % 4) fail("read and write granted to one bank");
          end
          if (!wr_accept) conflict_count++;
          if (wr_urgent) urgent_count++;
        end

        if (wr_valid && wr_accept) begin
          writes_count++;
          if (write_expect.size() == 0) begin
            fail("bank write with none expected");
          end else begin
            write_t expected;
            expected = write_expect.pop_front();
            if (wr_slot !== 3'(expected.slot) || wr_beat !== 8'(expected.beat) || wr_data !== expected.data) begin
              fail($sformatf("write slot %0d beat %0d, expected slot %0d beat %0d", wr_slot, wr_beat,
                             expected.slot, expected.beat));
            end
          end
        end

        if (fill_done) begin
          filled_count++;
          if (fill_expect.size() == 0) begin
            fail("fill_done with none expected");
          end else begin
            fill_t expected;
            expected = fill_expect.pop_front();
            if (fill_done_slot !== 3'(expected.slot) || fill_seed_error !== expected.seed_error
                || fill_framing_error !== expected.framing_error) begin
              fail($sformatf("fill_done slot %0d seed %b framing %b, expected slot %0d seed %b framing %b",
                             fill_done_slot, fill_seed_error, fill_framing_error,
                             expected.slot, expected.seed_error, expected.framing_error));
            end
            for (int beat = 0; beat < expected.beats; beat++) begin
              for (int half = 0; half < 2; half++) begin
                int word;
                word = 2 * beat + half;
                if (peek(word % BANKS, SLOT_ROWS * expected.slot + word / BANKS)
                    !== expected.payload[beat][64 * half +: 64]) begin
                  fail($sformatf("slot %0d word %0d not in its bank at fill_done", expected.slot, word));
                end
              end
            end
          end
          arm_timer[fill_done_slot] = $urandom_range(2, 12);
          if (fill_seed_error) seed_error_count++;
          if (fill_framing_error) framing_error_count++;
        end
      end
    end
  end

  // CODEWORD SOURCE
  typedef enum {
    GOOD,
    SEED_ERROR,
    HEADER_ONLY,
    SHORT_PAYLOAD,
    SHORT_PARITY,
    OVERLONG,
    STRAY_SLOT_SEVEN,
    STRAY_CODEWORD,
    STRAY_TAG,
    STRAY_NOT_WAITING
  } kind_t;

  typedef struct {
    logic [15:0]  tag;
    int           length;
    logic [127:0] beats [$];
  } codeword_t;

  codeword_t sequence_queue [$];

  function automatic int pick_waiting_slot();
    int choices [$];
    for (int s = 0; s < SLOTS; s++) begin
      if (armed[s] && !sent_good[s]) choices.push_back(s);
    end
    if (choices.size() == 0) return -1;
    return choices[$urandom_range(0, choices.size() - 1)];
  endfunction

  // Build one codeword of a kind and queue its expected results.
  task automatic make_codeword(kind_t kind, bit with_duplicate);
    codeword_t cw;
    int        slot;
    int        last_beat;
    bit        accepted;
    logic [7:0] request;
    logic [2:0] codeword;
    logic [31:0] seed;
    slot = pick_waiting_slot();
    if (slot < 0 && (kind <= OVERLONG || kind == STRAY_CODEWORD)) kind = STRAY_SLOT_SEVEN;
    last_beat = CODEWORD_BEATS - 1;
    accepted = 1'b0;
    request = 8'h80 | 8'($urandom_range(0, 127));
    codeword = 3'($urandom_range(0, 7));
    seed = $urandom;
    case (kind)
      STRAY_SLOT_SEVEN: slot = 7;
      STRAY_TAG: slot = $urandom_range(0, SLOTS - 1);
      STRAY_NOT_WAITING: begin
        slot = $urandom_range(0, SLOTS - 1);
        request = armed_tag[slot];
        codeword = armed_codeword[slot];
        if (armed[slot] && !sent_good[slot]) request = 8'h80 | request;
      end
      STRAY_CODEWORD: begin
        request = armed_tag[slot];
        codeword = armed_codeword[slot] + 3'd1;
      end
      default: begin
        accepted = 1'b1;
        sent_good[slot] = 1'b1;
        request = armed_tag[slot];
        codeword = armed_codeword[slot];
        seed = kind == SEED_ERROR ? ~armed_seed[slot] : armed_seed[slot];
      end
    endcase
    case (kind)
      HEADER_ONLY: last_beat = 0;
      SHORT_PAYLOAD: last_beat = $urandom_range(1, PAYLOAD_BEATS);
      SHORT_PARITY: last_beat = $urandom_range(PAYLOAD_BEATS + 1, CODEWORD_BEATS - 2);
      OVERLONG: last_beat = $urandom_range(CODEWORD_BEATS, CODEWORD_BEATS + 20);
      default: last_beat = CODEWORD_BEATS - 1;
    endcase

    cw.tag = {2'b00, 3'(slot), codeword, request};
    cw.length = last_beat + 1;
    for (int i = 0; i <= last_beat; i++) begin
      logic [127:0] data;
      data = {$urandom, $urandom, $urandom, $urandom};
      if (i == 0) data[31:0] = seed;
      cw.beats.push_back(data);
    end
    sequence_queue.push_back(cw);

    header_expect.push_back('{accepted, slot});
    if (accepted) begin
      fill_t fill;
      fill.slot = slot;
      fill.seed_error = kind == SEED_ERROR;
      fill.framing_error = last_beat != CODEWORD_BEATS - 1;
      fill.beats = last_beat < PAYLOAD_BEATS ? last_beat : PAYLOAD_BEATS;
      for (int beat = 0; beat < fill.beats; beat++) begin
        fill.payload[beat] = cw.beats[beat + 1];
        write_expect.push_back('{slot, beat, cw.beats[beat + 1]});
      end
      fill_expect.push_back(fill);
      if (with_duplicate) begin
        codeword_t copy;
        copy.tag = cw.tag;
        copy.length = CODEWORD_BEATS;
        for (int i = 0; i < CODEWORD_BEATS; i++) copy.beats.push_back({$urandom, $urandom, $urandom, $urandom});
        copy.beats[0][31:0] = armed_seed[slot];
        sequence_queue.push_back(copy);
        header_expect.push_back('{1'b0, slot});
      end
    end
  endtask

  task automatic make_random_codeword();
    int pick;
    kind_t kind;
    pick = $urandom_range(0, 99);
    if (pick < 45) kind = GOOD;
    else if (pick < 52) kind = SEED_ERROR;
    else if (pick < 55) kind = HEADER_ONLY;
    else if (pick < 59) kind = SHORT_PAYLOAD;
    else if (pick < 62) kind = SHORT_PARITY;
    else if (pick < 66) kind = OVERLONG;
    else if (pick < 74) kind = STRAY_SLOT_SEVEN;
    else if (pick < 82) kind = STRAY_CODEWORD;
    else if (pick < 90) kind = STRAY_TAG;
    else kind = STRAY_NOT_WAITING;
    make_codeword(kind, kind <= OVERLONG && $urandom_range(0, 9) == 0);
  endtask

  // DECODER DRIVER
  bit gaps = 1'b0;
  bit abort = 1'b0;

  task automatic step();
    bit taken;
    @(negedge clk);
    taken = dec_valid && dec_ready;
    @(posedge clk);
    #2;
    if (taken) begin
      dec_valid = 1'b0;
    end
  endtask

  // Send every queued codeword. A reset drops the rest of the codeword in
  // progress, as a decoder discards it.
  task automatic send_queue();
    while (sequence_queue.size() > 0) begin
      codeword_t cw;
      cw = sequence_queue.pop_front();
      codewords_sent++;
      for (int i = 0; i < cw.length && !rst; i++) begin
        while (gaps && $urandom_range(0, 3) == 0) begin
          dec_valid = 1'b0;
          step();
        end
        dec_valid = 1'b1;
        dec_data = cw.beats[i];
        dec_tag = cw.tag;
        dec_last = i == cw.length - 1;
        do begin
          step();
        end while (dec_valid && !rst);
      end
      if (rst) begin
        dec_valid = 1'b0;
        sequence_queue.delete();
      end
    end
  endtask

  task automatic wait_drain();
    int waited;
    waited = 0;
    dec_valid = 1'b0;
    while ((header_expect.size() > 0 || write_expect.size() > 0 || fill_expect.size() > 0)
           && waited < DRAIN_TIMEOUT) begin
      step();
      waited++;
    end
    if (waited == DRAIN_TIMEOUT) fail("results still expected after the drain time");
  endtask

  task automatic clear_expectations();
    header_expect.delete();
    write_expect.delete();
    fill_expect.delete();
  endtask

  task automatic pulse_reset();
    rst = 1'b1;
    clear_expectations();
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      if (dec_ready && !rst_before) fail("dec_ready high inside reset");
      @(posedge clk);
      #2;
    end
    rst = 1'b0;
  endtask

  initial begin
    int sustained_start;
    int sustained_cycles;
    int sustained_beats;
    rst = 1'b1;
    hold = 1'b0;
    dec_valid = 1'b0;
    dec_data = '0;
    dec_tag = '0;
    dec_last = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #2;
    rst = 1'b0;
    repeat (16) step();

    // DIRECTED CASES
    // A header-only codeword for a slot, then its full copy right behind it,
    // which must drop while the tracker still shows the slot waiting.
    make_codeword(HEADER_ONLY, 1'b1);
    make_codeword(SHORT_PAYLOAD, 1'b0);
    make_codeword(GOOD, 1'b0);
    make_codeword(SHORT_PARITY, 1'b0);
    make_codeword(OVERLONG, 1'b0);
    make_codeword(SEED_ERROR, 1'b0);
    make_codeword(STRAY_SLOT_SEVEN, 1'b0);
    make_codeword(STRAY_CODEWORD, 1'b0);
    make_codeword(STRAY_TAG, 1'b0);
    make_codeword(STRAY_NOT_WAITING, 1'b0);
    send_queue();
    wait_drain();

    // SUSTAINED STREAM AGAINST CONFLICTING READS
    sustained_start = cycle;
    sustained_beats = beats_taken;
    for (int n = 0; n < SUSTAINED_CODEWORDS; n++) begin
      make_random_codeword();
      send_queue();
    end
    sustained_cycles = cycle - sustained_start;
    sustained_beats = beats_taken - sustained_beats;
    wait_drain();
    $display("sustained: %0d beats in %0d cycles, dec_ready low %0d cycles, writes held back %0d cycles",
             sustained_beats, sustained_cycles, ready_low_count, conflict_count);
    if (sustained_beats + 1 < sustained_cycles) fail("sustained stream below one beat a cycle");

    // DECODER GAPS, RANDOM READS AND HOLD
    gaps = 1'b1;
    conflict_reads = 1'b0;
    fork
      begin
        for (int n = 0; n < GAPPED_CODEWORDS; n++) begin
          make_random_codeword();
          send_queue();
        end
      end
      begin
        repeat (3) begin
          repeat ($urandom_range(500, 3000)) @(posedge clk);
          #2;
          hold = 1'b1;
          repeat ($urandom_range(1, 40)) @(posedge clk);
          #2;
          hold = 1'b0;
        end
      end
    join
    wait_drain();

    // BANK STALLS FILL THE FIFO AND THE SKID BUFFER
    gaps = 1'b0;
    stall_phase = 1'b1;
    fork
      begin
        for (int n = 0; n < GAPPED_CODEWORDS; n++) begin
          make_random_codeword();
          send_queue();
        end
      end
      begin
        repeat (60) begin
          repeat ($urandom_range(20, 300)) @(posedge clk);
          #2;
          bank_stall = 1'b1;
          repeat ($urandom_range(1, 30)) @(posedge clk);
          #2;
          bank_stall = 1'b0;
        end
      end
    join
    wait_drain();
    stall_phase = 1'b0;
    $display("bank stalls: dec_ready low %0d cycles", stalled_ready_count);
    if (stalled_ready_count == 0) fail("bank stalls never reached dec_ready");

    // RESET IN MID-CODEWORD, TRAFFIC IN THE FIRST CYCLE AFTER
    gaps = 1'b0;
    conflict_reads = 1'b1;
    for (int n = 0; n < 3; n++) begin
      make_codeword(GOOD, 1'b0);
      make_codeword(GOOD, 1'b0);
      fork
        send_queue();
        begin
          repeat ($urandom_range(60, 250)) @(posedge clk);
          #2;
          pulse_reset();
        end
      join
      for (int k = 0; k < 30; k++) begin
        make_random_codeword();
        send_queue();
      end
      wait_drain();
    end

    $display("codewords %0d: accepted %0d, dropped %0d, filled %0d (seed errors %0d, framing errors %0d), writes %0d",
             codewords_sent, accepted_count, dropped_count, filled_count, seed_error_count,
             framing_error_count, writes_count);
    if (seed_error_count == 0 || framing_error_count == 0 || dropped_count == 0) fail("an error class never occurred");
    if (urgent_count == 0) fail("wr_urgent never asserted");
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
