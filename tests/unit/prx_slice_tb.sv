// Self-checking testbench of one slice against span, decoder and merge models.
module prx_slice_tb;

  import prx_pkg::*;

  localparam int MAX_READS = 256;
  localparam int TIMEOUT = 400000;

  // CLOCK AND DUT
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         dec_valid = 1'b0;
  logic         dec_ready;
  logic [127:0] dec_data = '0;
  logic [15:0]  dec_tag = '0;
  logic         dec_last = 1'b0;
  logic         iss_valid = 1'b0;
  logic         iss_kind = 1'b0;
  logic [63:0]  iss_data = '0;
  logic         rel_entry;
  logic         rel_slot_valid;
  logic [2:0]   rel_slot;
  logic         rel_drop;
  logic         sec_valid;
  logic         sec_ready = 1'b0;
  logic [127:0] sec_data;
  logic         sec_last;
  logic [7:0]   sec_tag;
  logic [1:0]   sec_sector;
  logic [4:0]   sec_status;
  logic         bist_start = 1'b0;
  logic         bist_done;
  logic [7:0]   bist_fail;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  always #5 clk = ~clk;

  prx_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_data       (dec_data),
    .dec_tag        (dec_tag),
    .dec_last       (dec_last),
    .iss_valid      (iss_valid),
    .iss_kind       (iss_kind),
    .iss_data       (iss_data),
    .rel_entry      (rel_entry),
    .rel_slot_valid (rel_slot_valid),
    .rel_slot       (rel_slot),
    .rel_drop       (rel_drop),
    .sec_valid      (sec_valid),
    .sec_ready      (sec_ready),
    .sec_data       (sec_data),
    .sec_last       (sec_last),
    .sec_tag        (sec_tag),
    .sec_sector     (sec_sector),
    .sec_status     (sec_status),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ERRORS
  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // REFERENCE CRC
  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] value);
    logic [15:0] result;
    logic feedback;
    result = crc;
    for (int i = 7; i >= 0; i--) begin
      feedback = result[15] ^ value[i];
      result = {result[14:0], 1'b0} ^ (feedback ? 16'h8BB7 : 16'h0000);
    end
    return result;
  endfunction

  // READS
  logic [31:0] read_page [MAX_READS];
  logic [7:0]  read_tag [MAX_READS];
  int          read_first [MAX_READS];
  int          read_count [MAX_READS];
  logic [3:0]  read_format [MAX_READS];
  logic [31:0] read_reference [MAX_READS];
  bit          seed_bad [MAX_READS][8];
  int          overlong [MAX_READS][8];      // extra beats after beat 143
  bit          duplicate [MAX_READS][8];
  int          short_length [MAX_READS][8];  // beats of a codeword cut by an early dec_last, or 0
  bit          data_unknown [MAX_READS][4];  // sector reads words that never arrived
  logic [63:0] image [MAX_READS][8][258];
  logic [4:0]  expected_status [MAX_READS][4];
  int          read_total = 0;

  function automatic logic [63:0] sector_word(input int read, input int sector, input int offset);
    int word;
    word = 513 * sector + offset;
    return image[read][word / 258][word % 258];
  endfunction

  // Build a page image and the status that the slice must report for it.
  task automatic make_read(input int read, input int first, input int count, input bit inject);
    logic [15:0] crc;
    logic [15:0] guard;
    logic [15:0] application;
    logic [31:0] reference;
    logic [31:0] expected_reference;
    logic [63:0] word;
    logic [63:0] pi_word;
    int          pi_index;
    bit          escaped;
    logic [4:0]  status;
    int          sector;

    read_page[read] = $urandom;
    read_tag[read] = 8'(read % 128);
    read_first[read] = first;
    read_count[read] = count;
    read_format[read] = 4'($urandom_range(0, 15));
    read_reference[read] = $urandom;
    for (int c = 0; c < 8; c++) begin
      seed_bad[read][c] = inject && ($urandom_range(0, 19) == 0);
      overlong[read][c] = (inject && ($urandom_range(0, 19) == 0)) ? $urandom_range(1, 4) : 0;
      duplicate[read][c] = inject && ($urandom_range(0, 19) == 0);
      short_length[read][c] = (inject && ($urandom_range(0, 29) == 0)) ? $urandom_range(1, 3) : 0;
      for (int w = 0; w < 258; w++) begin
        image[read][c][w] = {$urandom, $urandom};
      end
    end

    for (int i = 0; i < count; i++) begin
      sector = first + i;
      crc = '0;
      for (int k = 0; k < 512; k++) begin
        word = sector_word(read, sector, k);
        for (int b = 0; b < 8; b++) begin
          crc = crc_byte(crc, word[8 * b +: 8]);
        end
      end
      expected_reference = read_reference[read] + 32'(i);
      guard = ($urandom_range(0, 3) == 0) ? crc ^ 16'(1 << $urandom_range(0, 15)) : crc;
      application = ($urandom_range(0, 3) == 0) ? 16'hFFFF : 16'($urandom_range(0, 16'hFFFE));
      reference = ($urandom_range(0, 3) == 0) ? expected_reference ^ 32'(1 << $urandom_range(0, 31)) : expected_reference;
      pi_word = {reference[7:0], reference[15:8], reference[23:16], reference[31:24], application[7:0], application[15:8], guard[7:0], guard[15:8]};
      pi_index = 513 * sector + 512;
      image[read][pi_index / 258][pi_index % 258] = pi_word;

      escaped = read_format[read][3] && (application == 16'hFFFF);
      status = '0;
      data_unknown[read][sector] = 1'b0;
      for (int c = int'(first_codeword(2'(sector))); c <= int'(last_codeword(2'(sector))); c++) begin
        status[0] = status[0] | seed_bad[read][c];
        status[1] = status[1] | (overlong[read][c] != 0) | (short_length[read][c] != 0);
        data_unknown[read][sector] = data_unknown[read][sector] | (short_length[read][c] != 0);
      end
      status[2] = read_format[read][0] && read_format[read][1] && !escaped && (guard != crc);
      status[3] = read_format[read][0] && read_format[read][2] && !escaped && (reference != expected_reference);
      status[4] = i == count - 1;
      expected_status[read][sector] = status;
    end
  endtask

  // SPAN MODEL STATE
  int sector_read [$];          // hand-over order
  int sector_index [$];
  int sector_entry [$];
  bit sector_handed [$];
  int codeword_read [$];        // issue order
  int codeword_index [$];
  int codeword_sector [$];      // first reader, as a hand-over position
  int codeword_position [$];
  bit codeword_shared [$];
  int codeword_slot [$];
  bit codeword_sent [$];        // every beat delivered by the decoder model
  int descriptor_next = 0;
  int codeword_next = 0;
  int free_entries = TRACKER_ENTRIES;
  int next_entry = 0;
  bit slot_busy [7];
  int slot_codeword [7];
  int iss_idle_percent = 20;

  // DECODER MODEL STATE
  int           command_codeword [$];
  int           command_due [$];
  logic [127:0] beat_data [$];
  logic [15:0]  beat_tag [$];
  bit           beat_last [$];
  int           beat_owner [$];  // codeword whose last beat this is, or -1
  int           latency_min = 20;
  int           latency_max = 600;
  int           gap_percent = 10;
  int           stray_percent = 0;
  int           drops_expected = 0;
  int           drops_seen = 0;
  int           stale_returns = 0;

  // MERGE MODEL STATE
  int  ready_mode = 0;          // 0 always, 1 random, 2 long stalls
  bit  ready_history [2];
  int  last_stall = -100;
  int  sector_out = 0;          // hand-over position of the sector on sec_*
  int  beat_out = 0;
  int  entries_released = 0;
  int  first_beat_cycle [$];
  int  grant_cycle [$];
  int  latency_checked = 0;
  int  latency_worst = 0;
  int  status_seen [5] = '{0, 0, 0, 0, 0};
  int  unknown_sectors = 0;

  bit  models_on = 1'b0;
  bit  in_reset = 1'b1;
  int  reset_start = -1000;
  int  reset_end = -1000;
  int  first_access = -1;

  // The entry ring carries on across phases and restarts only at reset.
  task automatic clear_models(input bit after_reset);
    sector_read.delete();
    sector_index.delete();
    sector_entry.delete();
    sector_handed.delete();
    codeword_read.delete();
    codeword_index.delete();
    codeword_sector.delete();
    codeword_position.delete();
    codeword_shared.delete();
    codeword_slot.delete();
    codeword_sent.delete();
    command_codeword.delete();
    command_due.delete();
    beat_data.delete();
    beat_tag.delete();
    beat_last.delete();
    beat_owner.delete();
    grant_cycle.delete();
    descriptor_next = 0;
    codeword_next = 0;
    if (after_reset) begin
      free_entries = TRACKER_ENTRIES;
      next_entry = 0;
    end
    for (int k = 0; k < 7; k++) begin
      slot_busy[k] = 1'b0;
    end
    sector_out = 0;
    beat_out = 0;
    entries_released = 0;
    drops_expected = 0;
    drops_seen = 0;
  endtask

  // Queue one read's sectors and codewords behind those already queued.
  task automatic queue_read(input int read);
    int base;
    int first;
    int last;
    int sector;
    base = sector_read.size();
    first = read_first[read];
    last = first + read_count[read] - 1;
    for (int i = 0; i < read_count[read]; i++) begin
      sector_read.push_back(read);
      sector_index.push_back(i);
      sector_entry.push_back(-1);
      sector_handed.push_back(1'b0);
    end
    for (int c = int'(first_codeword(2'(first))); c <= int'(last_codeword(2'(last))); c++) begin
      sector = first;
      while (int'(last_codeword(2'(sector))) < c) begin
        sector++;
      end
      codeword_read.push_back(read);
      codeword_index.push_back(c);
      codeword_sector.push_back(base + sector - first);
      codeword_position.push_back(c - int'(first_codeword(2'(sector))));
      codeword_shared.push_back((c == int'(last_codeword(2'(sector)))) && (sector < last));
      codeword_slot.push_back(-1);
      codeword_sent.push_back(1'b0);
    end
  endtask

  // Turn a codeword into decoder beats.
  task automatic queue_beats(input int read, input int c, input int slot, input int owner, input logic [7:0] tag);
    logic [127:0] header;
    logic [15:0]  beat_tag_value;
    int           length;
    header = {$urandom, $urandom, $urandom, header_seed(read_page[read], 3'(c))};
    if (seed_bad[read][c]) begin
      header[31:0] = header[31:0] ^ 32'h0000_0100;
    end
    beat_tag_value = {2'b00, 3'(slot), 3'(c), tag};
    length = (short_length[read][c] != 0) ? short_length[read][c] : 144 + overlong[read][c];
    for (int b = 0; b < length; b++) begin
      if (b == 0) begin
        beat_data.push_back(header);
      end else if (b <= 129) begin
        beat_data.push_back({image[read][c][2 * b - 1], image[read][c][2 * b - 2]});
      end else begin
        beat_data.push_back({$urandom, $urandom, $urandom, $urandom});
      end
      beat_tag.push_back(beat_tag_value);
      beat_last.push_back(b == length - 1);
      beat_owner.push_back((b == length - 1) ? owner : -1);
    end
  endtask

  // A codeword that no slot waits for, either on slot field 7 or with an
  // unused request tag.
  task automatic queue_stray();
    int slot;
    slot = $urandom_range(0, 7);
    for (int b = 0; b < 144; b++) begin
      beat_data.push_back({$urandom, $urandom, $urandom, $urandom});
      beat_tag.push_back({2'b00, 3'(slot), 3'($urandom_range(0, 7)), 8'($urandom_range(128, 255))});
      beat_last.push_back(b == 143);
      beat_owner.push_back(-1);
    end
    drops_expected++;
  endtask

  // OUTPUT CHECKS
  task automatic check_outputs();
    int          read;
    int          sector;
    logic [127:0] expected;
    int          latency;

    // Reset reaches the units two cycles after the pin.
    if (cycle >= reset_start + 2 && cycle <= reset_end + 2 && dec_ready) begin
      fail("dec_ready high while the slice is in reset");
    end
    if (cycle >= reset_start + 3 && cycle <= reset_end + 2 && (sec_valid || rel_entry || rel_slot_valid || rel_drop)) begin
      fail("slice output active in reset");
    end
    if (in_reset) begin
      return;
    end

    // Decoder port readiness right after reset.
    if (cycle == reset_end + 3 && !dec_ready) begin
      fail("dec_ready not high three cycles after reset release");
    end

    if (rel_drop) begin
      drops_seen++;
    end

    if (rel_entry) begin
      if (entries_released >= sector_out) begin
        fail("rel_entry before the last beat of the oldest sector");
      end
      entries_released++;
      free_entries++;
    end

    if (rel_slot_valid) begin
      if (!slot_busy[rel_slot]) begin
        fail($sformatf("rel_slot %0d for a free slot", rel_slot));
      end else if (!codeword_sent[slot_codeword[rel_slot]]) begin
        fail($sformatf("rel_slot %0d before its codeword arrived", rel_slot));
      end
      slot_busy[rel_slot] = 1'b0;
    end

    // Grants are taken from inside the realigner to time every beat.
    if (dut.u_realigner.rd_request && dut.u_realigner.rd_grant) begin
      grant_cycle.push_back(cycle);
    end

    if (sec_valid) begin
      if (!ready_history[1]) begin
        fail("sec_valid without sec_ready two cycles earlier");
      end
      if (grant_cycle.size() == 0) begin
        fail("beat without a grant");
      end else begin
        latency = cycle - grant_cycle.pop_front();
        if (last_stall < cycle - latency - 1) begin
          latency_checked++;
          if (latency > latency_worst) begin
            latency_worst = latency;
          end
          if (latency > 7) begin
            fail($sformatf("grant to sec_* took %0d cycles", latency));
          end
        end
      end
      if (sector_out >= sector_read.size()) begin
        fail("beat with no sector expected");
      end else begin
        read = sector_read[sector_out];
        sector = read_first[read] + sector_index[sector_out];
        if (beat_out == 0) begin
          first_beat_cycle.push_back(cycle);
        end
        if (beat_out < 256) begin
          expected = {sector_word(read, sector, 2 * beat_out + 1), sector_word(read, sector, 2 * beat_out)};
        end else begin
          expected = {64'd0, sector_word(read, sector, 512)};
        end
        if (sec_data !== expected && !data_unknown[read][sector]) begin
          fail($sformatf("read %0d sector %0d beat %0d data %h, expected %h", read, sector, beat_out, sec_data, expected));
        end
        if (sec_last !== (beat_out == 256)) begin
          fail($sformatf("read %0d sector %0d beat %0d sec_last %b", read, sector, beat_out, sec_last));
        end
        if (sec_tag !== read_tag[read] || sec_sector !== 2'(sector)) begin
          fail($sformatf("read %0d sector %0d beat %0d tag %h sector %0d", read, sector, beat_out, sec_tag, sec_sector));
        end
        if (beat_out == 256 && data_unknown[read][sector]) begin
          unknown_sectors++;
          if (sec_status[4:0] !== {expected_status[read][sector][4], sec_status[3:2], expected_status[read][sector][1:0]}) begin
            fail($sformatf("read %0d sector %0d status %b, expected %b with the PI checks unknown", read, sector, sec_status, expected_status[read][sector]));
          end
        end else if (beat_out == 256 && sec_status !== expected_status[read][sector]) begin
          fail($sformatf("read %0d sector %0d status %b, expected %b", read, sector, sec_status, expected_status[read][sector]));
        end
        if (beat_out == 256) begin
          for (int b = 0; b < 5; b++) begin
            status_seen[b] += int'(sec_status[b]);
          end
          beat_out = 0;
          sector_out++;
        end else begin
          beat_out++;
        end
      end
    end
  endtask

  // MERGE MODEL
  task automatic drive_merge();
    bit ready;
    case (ready_mode)
      0: ready = 1'b1;
      1: ready = $urandom_range(0, 99) < 60;
      default: ready = ($urandom_range(0, 99) < 97) ? sec_ready : !sec_ready;
    endcase
    ready_history[1] = ready_history[0];
    ready_history[0] = ready;
    sec_ready = ready;
    if (!ready) begin
      last_stall = cycle;
    end
  endtask

  // SPAN MODEL
  task automatic drive_span();
    bit can_slot;
    bit can_descriptor;
    bit send_slot;
    int slot;
    int position;
    int read;
    int first_reader;

    iss_valid = 1'b0;
    iss_kind = 1'b0;
    iss_data = '0;
    if ($urandom_range(0, 99) < iss_idle_percent && cycle != first_access) begin
      return;
    end

    can_slot = 1'b0;
    slot = -1;
    if (codeword_next < codeword_read.size()) begin
      first_reader = codeword_sector[codeword_next];
      can_slot = sector_handed[first_reader] && (!codeword_shared[codeword_next] || sector_handed[first_reader + 1]);
      for (int k = 0; k < 7 && can_slot; k++) begin
        position = (k + $urandom_range(0, 6)) % 7;
        if (!slot_busy[position]) begin
          slot = position;
          break;
        end
      end
      can_slot = can_slot && (slot >= 0);
    end
    can_descriptor = (descriptor_next < sector_read.size()) && (free_entries > 0);
    send_slot = can_slot && (!can_descriptor || $urandom_range(0, 1) == 1);

    if (send_slot) begin
      read = codeword_read[codeword_next];
      first_reader = codeword_sector[codeword_next];
      iss_valid = 1'b1;
      iss_kind = ISS_SLOT;
      iss_data[2:0] = 3'(slot);
      iss_data[10:3] = read_tag[read];
      iss_data[13:11] = 3'(codeword_index[codeword_next]);
      iss_data[45:14] = read_page[read];
      iss_data[50:46] = 5'(sector_entry[first_reader]);
      iss_data[52:51] = 2'(codeword_position[codeword_next]);
      iss_data[53] = codeword_shared[codeword_next];
      slot_busy[slot] = 1'b1;
      slot_codeword[slot] = codeword_next;
      codeword_slot[codeword_next] = slot;
      command_codeword.push_back(codeword_next);
      command_due.push_back(cycle + $urandom_range(latency_min, latency_max));
      codeword_next++;
    end else if (can_descriptor) begin
      read = sector_read[descriptor_next];
      iss_valid = 1'b1;
      iss_kind = ISS_DESCRIPTOR;
      iss_data[7:0] = read_tag[read];
      iss_data[9:8] = 2'(read_first[read] + sector_index[descriptor_next]);
      iss_data[13:10] = read_format[read];
      iss_data[45:14] = read_reference[read] + 32'(sector_index[descriptor_next]);
      iss_data[46] = sector_index[descriptor_next] == read_count[read] - 1;
      sector_entry[descriptor_next] = next_entry;
      sector_handed[descriptor_next] = 1'b1;
      next_entry = (next_entry + 1) % TRACKER_ENTRIES;
      free_entries--;
      descriptor_next++;
    end
  endtask

  // DECODER MODEL
  // A beat shown in a cycle with dec_ready high is taken at the next edge,
  // and one that is not taken stays on the port unchanged.
  bit beat_taken = 1'b0;

  task automatic drive_decoder();
    int due [$];
    int pick;
    int index;
    int read;

    if (dec_valid && !beat_taken) begin
      beat_taken = dec_ready;
      return;
    end
    if (dec_valid) begin
      if (beat_owner[0] >= 0) begin
        codeword_sent[beat_owner[0]] = 1'b1;
      end
      void'(beat_data.pop_front());
      void'(beat_tag.pop_front());
      void'(beat_last.pop_front());
      void'(beat_owner.pop_front());
    end
    dec_valid = 1'b0;

    if (beat_data.size() == 0) begin
      if (stray_percent > 0 && command_due.size() > 0 && $urandom_range(0, 99) < stray_percent) begin
        queue_stray();
      end else begin
        for (int k = 0; k < command_due.size(); k++) begin
          if (command_due[k] <= cycle) begin
            due.push_back(k);
          end
        end
        if (due.size() > 0) begin
          pick = due[$urandom_range(0, due.size() - 1)];
          index = command_codeword[pick];
          read = codeword_read[index];
          command_codeword.delete(pick);
          command_due.delete(pick);
          queue_beats(read, codeword_index[index], codeword_slot[index], index, read_tag[read]);
          // A cut codeword is followed at once by a copy, which must drop
          // although its header arrives right behind the first one.
          if (duplicate[read][codeword_index[index]] || short_length[read][codeword_index[index]] != 0) begin
            queue_beats(read, codeword_index[index], codeword_slot[index], -1, read_tag[read]);
            drops_expected++;
          end
        end
      end
    end

    if (beat_data.size() > 0 && $urandom_range(0, 99) >= gap_percent) begin
      dec_valid = 1'b1;
      dec_data = beat_data[0];
      dec_tag = beat_tag[0];
      dec_last = beat_last[0];
    end
    beat_taken = dec_valid && dec_ready;
  endtask

  // CYCLE LOOP
  always @(negedge clk) begin
    cycle++;
    check_outputs();
    drive_merge();
    if (models_on && !in_reset) begin
      drive_span();
      drive_decoder();
    end else begin
      iss_valid = 1'b0;
      dec_valid = 1'b0;
      beat_taken = 1'b0;
    end
  end

  // PHASES
  // Control changes land just after a falling edge, once the cycle loop has
  // run for that cycle.
  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
      #1;
    end
  endtask

  task automatic apply_reset();
    wait_cycles(1);
    in_reset = 1'b1;
    rst_n = 1'b0;
    reset_start = cycle;
    beat_data.delete();
    beat_tag.delete();
    beat_last.delete();
    beat_owner.delete();
    wait_cycles(16);
    rst_n = 1'b1;
    reset_end = cycle;
    wait_cycles(1);
    clear_models(1'b1);
    in_reset = 1'b0;
    first_access = cycle + 1;
  endtask

  task automatic add_reads(input int count, input int shape, input bit inject);
    int first;
    int sectors;
    for (int n = 0; n < count; n++) begin
      if (shape == 0) begin
        first = $urandom_range(0, 3);
        sectors = $urandom_range(1, 4 - first);
      end else begin
        first = $urandom_range(1, 3);
        sectors = 1;
      end
      make_read(read_total, first, sectors, inject);
      queue_read(read_total);
      read_total++;
    end
  endtask

  function automatic bit settled();
    bit idle;
    idle = (sector_out == sector_read.size()) && (entries_released == sector_read.size())
      && (beat_data.size() == 0) && (command_due.size() == 0);
    for (int k = 0; k < 7; k++) begin
      idle = idle && !slot_busy[k];
    end
    return idle;
  endfunction

  task automatic wait_settled(input string name);
    int start;
    start = cycle;
    while (!settled() && cycle - start < TIMEOUT) begin
      wait_cycles(1);
    end
    wait_cycles(20);
    if (!settled()) begin
      fail($sformatf("%s: stopped with %0d of %0d sectors out, %0d entries released", name, sector_out, sector_read.size(), entries_released));
    end
    if (drops_seen != drops_expected) begin
      fail($sformatf("%s: %0d codewords dropped, expected %0d", name, drops_seen, drops_expected));
    end
    $display("%s: %0d sectors, %0d drops, %0d cycles", name, sector_out, drops_seen, cycle - start);
  endtask

  int start_cycle;
  real mean_cycles;

  initial begin
    // CRC self-test on the catalogue check string
    logic [15:0] crc;
    string text;
    text = "123456789";
    crc = '0;
    for (int i = 0; i < text.len(); i++) begin
      crc = crc_byte(crc, text[i]);
    end
    if (crc != 16'hD0DB) begin
      fail($sformatf("reference CRC gives %h", crc));
    end

    // Reset and BIST
    reset_start = 0;
    wait_cycles(20);
    rst_n = 1'b1;
    reset_end = cycle;
    wait_cycles(1);
    in_reset = 1'b0;
    wait_cycles(4);
    bist_start = 1'b1;
    start_cycle = cycle;
    wait_cycles(1);
    bist_start = 1'b0;
    while (!bist_done && cycle - start_cycle < 10000) begin
      wait_cycles(1);
    end
    if (!bist_done) begin
      fail("BIST never finished");
    end else if (bist_fail != 8'd0) begin
      fail($sformatf("BIST fail bits %b", bist_fail));
    end
    $display("bist: %0d cycles, fail %b", cycle - start_cycle, bist_fail);

    // Random shapes, out-of-order returns, merge toggling, injected faults
    clear_models(1'b0);
    ready_mode = 1;
    stray_percent = 3;
    models_on = 1'b1;
    add_reads(40, 0, 1'b1);
    wait_settled("random");

    // Long merge stalls and short decoder latency, so slots turn over fast
    clear_models(1'b0);
    ready_mode = 2;
    latency_min = 2;
    latency_max = 60;
    add_reads(30, 0, 1'b1);
    wait_settled("stalls");

    // Single sectors 1 to 3 at a fixed 600-cycle latency and a ready merge
    clear_models(1'b0);
    ready_mode = 0;
    stray_percent = 0;
    gap_percent = 0;
    iss_idle_percent = 0;
    latency_min = 600;
    latency_max = 600;
    first_beat_cycle.delete();
    add_reads(48, 1, 1'b0);
    wait_settled("single");
    mean_cycles = real'(first_beat_cycle[47] - first_beat_cycle[8]) / 39.0;
    $display("single: %.1f cycles a sector at the slice port", mean_cycles);
    if (mean_cycles > 516.0) begin
      fail("single-sector rate below one sector in 516 cycles");
    end

    // Reset in mid-traffic, then an access in the first cycle after it
    clear_models(1'b0);
    ready_mode = 1;
    stray_percent = 3;
    gap_percent = 10;
    iss_idle_percent = 20;
    latency_min = 20;
    latency_max = 300;
    add_reads(20, 0, 1'b1);
    wait_cycles(3000);
    apply_reset();
    add_reads(30, 0, 1'b1);

    // Two returns of commands issued before the reset
    for (int n = 0; n < 2; n++) begin
      queue_beats(read_total - 31 - n, int'(first_codeword(2'(read_first[read_total - 31 - n]))), n, -1, read_tag[read_total - 31 - n]);
      drops_expected++;
      stale_returns++;
    end
    wait_settled("after reset");

    $display("grant latency checked on %0d beats, worst %0d cycles", latency_checked, latency_worst);
    if (latency_checked == 0) begin
      fail("grant latency never checked");
    end
    $display("status bits seen: seed %0d, framing %0d, guard %0d, reference %0d, last %0d",
      status_seen[0], status_seen[1], status_seen[2], status_seen[3], status_seen[4]);
    for (int b = 0; b < 5; b++) begin
      if (status_seen[b] == 0) begin
        fail($sformatf("status bit %0d never set", b));
      end
    end
    $display("sectors behind a cut codeword: %0d", unknown_sectors);
    if (unknown_sectors == 0) begin
      fail("no cut codeword was sent");
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
