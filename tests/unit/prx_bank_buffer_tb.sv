`timescale 1ns/1ps

module prx_bank_buffer_tb;
  import prx_pkg::*;

  localparam int HALF = 5;
  localparam int RANDOM_CYCLES = 20000;

  logic         clk = 1'b0;
  logic         rst;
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

  prx_bank_buffer dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .wr_valid       (wr_valid),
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

  always #HALF clk = ~clk;

  // MACRO PEEK
  function automatic logic [63:0] peek(int bank, int row);
    case (bank)
      0: peek = dut.g_bank[0].u_sram.u_macro.memory[row];
      1: peek = dut.g_bank[1].u_sram.u_macro.memory[row];
      2: peek = dut.g_bank[2].u_sram.u_macro.memory[row];
      3: peek = dut.g_bank[3].u_sram.u_macro.memory[row];
      4: peek = dut.g_bank[4].u_sram.u_macro.memory[row];
      5: peek = dut.g_bank[5].u_sram.u_macro.memory[row];
      6: peek = dut.g_bank[6].u_sram.u_macro.memory[row];
      default: peek = dut.g_bank[7].u_sram.u_macro.memory[row];
    endcase
  endfunction

  // SCOREBOARD
  typedef struct {
    int          due;
    int          bank;
    logic [63:0] word;
  } read_check_t;

  logic [63:0] shadow [SLOTS][PAYLOAD_WORDS];
  logic [63:0] intended [SLOTS][PAYLOAD_WORDS];   // as driven, independent of the port
  read_check_t pending [$];
  int          cycle = 0;
  int          errors = 0;
  int          reads_checked = 0;
  int          writes_done = 0;
  int          conflicts_seen = 0;
  int          urgent_wins = 0;
  int          read_wins = 0;
  bit          accepted;
  logic [511:0] last_data;
  bit          granted;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic logic [63:0] stream_word(int slot, int word, int salt);
    stream_word = {8'(slot), 16'(word), 8'(salt), 32'($urandom)};
  endfunction

  function automatic int bank_of(int word);
    bank_of = word % BANKS;
  endfunction

  function automatic int row_of(int slot, int word);
    row_of = SLOT_ROWS * slot + word / BANKS;
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  task automatic idle_inputs();
    wr_valid = 1'b0;
    wr_slot = '0;
    wr_beat = '0;
    wr_data = '0;
    wr_urgent = 1'b0;
    rd_request = 1'b0;
    rd_slot_low = '0;
    rd_word_low = '0;
    rd_high_enable = 1'b0;
    rd_slot_high = '0;
    rd_word_high = '0;
  endtask

  // Check the read data that is due in this cycle. A read-data register that
  // changes with no read due must have loaded on a cycle without a read.
  task automatic check_due();
    logic [7:0] due_banks;
    due_banks = '0;
    foreach (pending[i]) begin
      if (pending[i].due == cycle) due_banks[pending[i].bank] = 1'b1;
    end
    for (int b = 0; b < BANKS; b++) begin
      if (!due_banks[b] && rd_bank_data[64 * b +: 64] !== last_data[64 * b +: 64]) begin
        fail($sformatf("bank %0d read data changed with no read due", b));
      end
    end
    last_data = rd_bank_data;
    for (int i = pending.size() - 1; i >= 0; i--) begin
      if (pending[i].due == cycle) begin
        if (rd_bank_data[64 * pending[i].bank +: 64] !== pending[i].word) begin
          fail($sformatf("bank %0d read %h, expected %h", pending[i].bank,
                         rd_bank_data[64 * pending[i].bank +: 64], pending[i].word));
        end
        reads_checked++;
        pending.delete(i);
      end
    end
  endtask

  // One clock cycle: inputs are already driven, so sample the decisions at the
  // falling edge, check them, then move to the next rising edge.
  task automatic finish_cycle();
    int  write_low;
    bit  conflict;
    bit  expect_accept;
    bit  expect_grant;
    @(negedge clk);
    check_due();
    write_low = 2 * (int'(wr_beat) % 4);
    conflict = wr_valid && rd_request
      && ((bank_of(int'(rd_word_low)) / 2 == write_low / 2)
          || (rd_high_enable && (bank_of(int'(rd_word_high)) / 2 == write_low / 2)));
    expect_accept = wr_valid && (!conflict || wr_urgent);
    expect_grant = rd_request && (!conflict || !wr_urgent);
    if (wr_accept !== expect_accept || rd_grant !== expect_grant) begin
      fail($sformatf("arbitration: accept %b grant %b, expected %b %b", wr_accept, rd_grant,
                     expect_accept, expect_grant));
    end
    if (conflict) begin
      conflicts_seen++;
      if (wr_urgent) urgent_wins++;
      else read_wins++;
    end
    if (rd_grant) begin
      pending.push_back('{cycle + 3, bank_of(int'(rd_word_low)), shadow[rd_slot_low][rd_word_low]});
      if (rd_high_enable) begin
        pending.push_back('{cycle + 3, bank_of(int'(rd_word_high)), shadow[rd_slot_high][rd_word_high]});
      end
    end
    accepted = wr_accept;
    granted = rd_grant;
    if (wr_accept) begin
      shadow[wr_slot][2 * wr_beat] = wr_data[63:0];
      shadow[wr_slot][2 * wr_beat + 1] = wr_data[127:64];
      writes_done++;
    end
    @(posedge clk);
    #1;
  endtask

  task automatic write_beat(int slot, int beat, bit urgent);
    wr_valid = 1'b1;
    wr_slot = 3'(slot);
    wr_beat = 8'(beat);
    wr_data = {stream_word(slot, 2 * beat + 1, 1), stream_word(slot, 2 * beat, 1)};
    wr_urgent = urgent;
    intended[slot][2 * beat] = wr_data[63:0];
    intended[slot][2 * beat + 1] = wr_data[127:64];
    finish_cycle();
  endtask

  task automatic read_pair(int slot_low, int word_low, bit high, int slot_high, int word_high);
    rd_request = 1'b1;
    rd_slot_low = 3'(slot_low);
    rd_word_low = 9'(word_low);
    rd_high_enable = high;
    rd_slot_high = 3'(slot_high);
    rd_word_high = 9'(word_high);
    finish_cycle();
  endtask

  initial begin
    idle_inputs();
    rst = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;

    // FILL EVERY SLOT
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int beat = 0; beat < PAYLOAD_BEATS; beat++) begin
        write_beat(slot, beat, 1'b0);
        if (writes_done != slot * PAYLOAD_BEATS + beat + 1) fail("write not accepted without a read");
      end
    end
    idle_inputs();
    finish_cycle();
    finish_cycle();

    // ROWS AND BANKS
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int word = 0; word < PAYLOAD_WORDS; word++) begin
        if (peek(bank_of(word), row_of(slot, word)) !== intended[slot][word]) begin
          fail($sformatf("slot %0d word %0d: bank %0d row %0d holds %h, expected %h", slot, word,
                         bank_of(word), row_of(slot, word), peek(bank_of(word), row_of(slot, word)),
                         intended[slot][word]));
        end
      end
    end

    // READ BACK IN STREAM ORDER
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int word = 0; word < PAYLOAD_WORDS; word += 2) begin
        read_pair(slot, word, 1'b1, slot, word + 1);
      end
      for (int word = 1; word < PAYLOAD_WORDS; word += 2) begin
        read_pair(slot, word, word + 1 < PAYLOAD_WORDS, slot, word + 1);
      end
    end
    idle_inputs();
    repeat (4) finish_cycle();
    if (reads_checked != SLOTS * (2 * PAYLOAD_WORDS - 1)) begin
      fail($sformatf("%0d reads checked, expected %0d", reads_checked, SLOTS * (2 * PAYLOAD_WORDS - 1)));
    end

    // RANDOM WRITES AGAINST RANDOM READS
    begin
      int  low_word;
      int  high_word;
      for (int n = 0; n < RANDOM_CYCLES; n++) begin
        if (!wr_valid || accepted) begin
          wr_valid = $urandom_range(0, 3) != 0;
          wr_slot = 3'($urandom_range(0, SLOTS - 1));
          wr_beat = 8'($urandom_range(0, PAYLOAD_BEATS - 1));
          wr_data = {stream_word(int'(wr_slot), 2 * wr_beat + 1, 2), stream_word(int'(wr_slot), 2 * wr_beat, 2)};
        end
        wr_urgent = 1'($urandom_range(0, 1));
        if (!rd_request || granted) begin
          low_word = $urandom_range(0, PAYLOAD_WORDS - 1);
          do begin
            high_word = $urandom_range(0, PAYLOAD_WORDS - 1);
          end while (bank_of(high_word) == bank_of(low_word));
          rd_request = $urandom_range(0, 2) != 0;
          rd_slot_low = 3'($urandom_range(0, SLOTS - 1));
          rd_word_low = 9'(low_word);
          rd_high_enable = 1'($urandom_range(0, 1));
          rd_slot_high = 3'($urandom_range(0, SLOTS - 1));
          rd_word_high = 9'(high_word);
        end
        finish_cycle();
      end
    end
    idle_inputs();
    repeat (4) finish_cycle();

    $display("writes %0d, reads checked %0d, conflicts %0d (write won %0d, read won %0d)",
             writes_done, reads_checked, conflicts_seen, urgent_wins, read_wins);
    if (urgent_wins == 0 || read_wins == 0) fail("both arbitration outcomes must occur");
    if (bist_fail !== 8'd0) fail("bist_fail set without BIST");
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
