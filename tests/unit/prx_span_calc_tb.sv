// Self-checking testbench of the span calculator against a model of four slices.
module prx_span_calc_tb;
  import prx_pkg::*;

  localparam int ENTRIES = TRACKER_ENTRIES;
  localparam int RESET_CYCLES = 16;
  localparam int DECODER_LATENCY = 600;
  localparam int CODEWORD_CYCLES = 144;
  localparam int SECTOR_CYCLES = 257;
  localparam int WARMUP_SECTORS = 8;
  localparam int MEASURED_SECTORS = 64;
  localparam int ISSUE_LATENCY_LIMIT = 12;
  localparam int SLICE_INTERVAL_LIMIT = 4 * HOST_BEATS;

  // MODEL RECORDS
  typedef struct packed {
    logic [7:0]  tag;
    logic [1:0]  sector;
    logic [3:0]  format;
    logic [31:0] reference_tag;
    logic        last;
  } descriptor_t;

  typedef struct packed {
    logic [7:0]  tag;
    logic [2:0]  codeword;
    logic [31:0] page;
    logic [4:0]  entry;
    logic [1:0]  position;
    logic        shared;
  } slot_t;

  typedef struct packed {
    logic [2:0]  slot;
    logic [2:0]  codeword;
    logic [7:0]  tag;
    logic [31:0] page;
    int          message_cycle;
  } command_t;

  typedef struct packed {
    int          due;
    logic [1:0]  slice;
    logic [2:0]  slot;
    logic [7:0]  tag;
    logic [2:0]  codeword;
  } arrival_t;

  // DUT PORTS
  logic         clk;
  logic         rst;
  logic         rq_valid;
  logic         rq_ready;
  logic [7:0]   rq_tag;
  logic [31:0]  rq_page;
  logic [1:0]   rq_first;
  logic [2:0]   rq_count;
  logic [3:0]   rq_format;
  logic [31:0]  rq_reference;
  logic [3:0]   iss_valid;
  logic [3:0]   iss_kind;
  logic [255:0] iss_data;
  logic [3:0]   rel_entry;
  logic [3:0]   rel_slot_valid;
  logic [11:0]  rel_slot;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [63:0]  cmd_data;
  logic [1:0]   bist_fail;

  prx_span_calc u_dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .rq_valid       (rq_valid),
    .rq_ready       (rq_ready),
    .rq_tag         (rq_tag),
    .rq_page        (rq_page),
    .rq_first       (rq_first),
    .rq_count       (rq_count),
    .rq_format      (rq_format),
    .rq_reference   (rq_reference),
    .iss_valid      (iss_valid),
    .iss_kind       (iss_kind),
    .iss_data       (iss_data),
    .rel_entry      (rel_entry),
    .rel_slot_valid (rel_slot_valid),
    .rel_slot       (rel_slot),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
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

  // CLOCK
  initial clk = 1'b0;
  always #5 clk = !clk;

  // RANDOM SOURCE
  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % unsigned'(limit));
  endfunction

  // PAGE GEOMETRY
  function automatic int first_of(input int sector);
    return (sector == 0) ? 0 : 2 * sector - 1;
  endfunction

  function automatic int last_of(input int sector);
    return 2 * sector + 1;
  endfunction

  // Beat of a sector after which its last read of the codeword at this position has passed.
  function automatic int release_beat(input int sector, input int position);
    int start_word;
    int words;
    start_word = (sector == 0) ? 0 : PAYLOAD_WORDS - 3 * sector;
    words = 0;
    for (int p = 0; p <= position; p++) begin
      if (p == 0) begin
        words = words + PAYLOAD_WORDS - start_word;
      end else begin
        words = words + PAYLOAD_WORDS;
      end
    end
    if (words > SECTOR_WORDS) begin
      words = SECTOR_WORDS;
    end
    return (words - 1) / 2 + 1;
  endfunction

  // RUN CONTROL
  int  cycle;
  int  errors;
  int  reads_to_send;
  int  reads_sent;
  int  tag_pool;
  int  gap_percent;
  int  ready_percent;
  int  outstanding_limit;
  bit  sustained;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // REQUEST DRIVER STATE
  bit          holding;
  int          next_slice;
  bit          live [256];
  int          outstanding [4];
  int          shape_seen [4][5];
  int          accept_cycle [256];
  bit          idle_at_accept [256];
  int          first_message_latency_min;
  int          first_message_latency_max;

  // EXPECTATIONS AT THE DUT
  descriptor_t expect_descriptor [4][$];
  slot_t       expect_slot [4][$];
  command_t    expect_command [4][$];
  int          expect_ring [4];
  logic [6:0]  mirror_slots [4];
  int          mirror_entries [4];

  // SLICE MODEL
  bit          entry_valid [4][ENTRIES];
  logic [7:0]  entry_tag [4][ENTRIES];
  int          entry_sector [4][ENTRIES];
  bit          entry_last [4][ENTRIES];
  bit          entry_emitted [4][ENTRIES];
  int          entry_slot [4][ENTRIES][3];
  bit          entry_has_slot [4][ENTRIES][3];
  int          ring_next [4];
  int          emit_next [4];
  bit          slot_busy [4][7];
  logic [7:0]  slot_tag [4][7];
  int          slot_codeword [4][7];
  bit          slot_arrived [4][7];
  int          slot_readers [4][7];
  bit          emitting [4];
  int          emit_entry [4];
  int          emit_beat [4];
  int          emit_length [4];
  int          emit_release [4][3];
  int          entry_releases [4];
  int          merge_stall_until [4];         // sector output held with entries taken
  int          slot_releases [4][$];
  int          port_free [4];
  arrival_t    arrivals [$];

  // PIPELINE STAGES OF THE TOP
  logic [3:0]   stage_iss_valid;
  logic [3:0]   stage_iss_kind;
  logic [255:0] stage_iss_data;
  logic [3:0]   stage_rel_entry;
  logic [3:0]   stage_rel_slot_valid;
  logic [11:0]  stage_rel_slot;

  // COMMAND PORT STATE
  bit          previous_valid;
  bit          previous_ready;
  logic [63:0] previous_data;
  int          visible_since;

  // STATISTICS
  int          descriptors_seen;
  int          slots_seen;
  int          shared_seen;
  int          commands_seen;
  int          commands_lost;                // slot messages whose commands a reset dropped
  int          stall_cycles;
  int          entry_full_cycles;
  int          emission_start [4][$];
  bit          waiting_issue [4];
  int          waiting_since [4];
  int          issue_latency_max;
  longint      issue_latency_sum;
  int          issue_latency_count;

  // MODEL RESET
  task automatic clear_models();
    holding = 1'b0;
    next_slice = 0;
    for (int t = 0; t < 256; t++) begin
      live[t] = 1'b0;
    end
    for (int k = 0; k < 4; k++) begin
      outstanding[k] = 0;
      expect_descriptor[k].delete();
      expect_slot[k].delete();
      expect_command[k].delete();
      expect_ring[k] = 0;
      mirror_slots[k] = 7'h7f;
      mirror_entries[k] = ENTRIES;
      ring_next[k] = 0;
      emit_next[k] = 0;
      emitting[k] = 1'b0;
      entry_releases[k] = 0;
      merge_stall_until[k] = 0;
      slot_releases[k].delete();
      port_free[k] = 0;
      waiting_issue[k] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        entry_valid[k][e] = 1'b0;
        for (int p = 0; p < 3; p++) begin
          entry_has_slot[k][e][p] = 1'b0;
        end
      end
      for (int s = 0; s < 7; s++) begin
        slot_busy[k][s] = 1'b0;
        slot_arrived[k][s] = 1'b0;
        slot_readers[k][s] = 0;
      end
    end
    arrivals.delete();
    stage_iss_valid = 4'd0;
    stage_rel_entry = 4'd0;
    stage_rel_slot_valid = 4'd0;
    stage_rel_slot = 12'd0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    rq_valid = 1'b0;
    rel_entry = 4'd0;
    rel_slot_valid = 4'd0;
    rel_slot = 12'd0;
  endtask

  // EXPECTED MESSAGES OF ONE READ
  task automatic expect_read(input int k, input logic [7:0] tag, input logic [31:0] page, input int first,
                             input int count, input logic [3:0] format, input logic [31:0] reference);
    int          last;
    int          entry_of [4];
    descriptor_t descriptor;
    slot_t       slot;
    int          reader;

    last = first + count - 1;
    for (int s = first; s <= last; s++) begin
      entry_of[s] = (expect_ring[k] + s - first) % ENTRIES;
      descriptor.tag = tag;
      descriptor.sector = 2'(s);
      descriptor.format = format;
      descriptor.reference_tag = reference + 32'(s - first);
      descriptor.last = s == last;
      expect_descriptor[k].push_back(descriptor);
    end
    expect_ring[k] = (expect_ring[k] + count) % ENTRIES;

    for (int c = first_of(first); c <= last_of(last); c++) begin
      reader = last;
      for (int s = last; s >= first; s--) begin
        if (c >= first_of(s) && c <= last_of(s)) begin
          reader = s;
        end
      end
      slot.tag = tag;
      slot.codeword = 3'(c);
      slot.page = page;
      slot.entry = 5'(entry_of[reader]);
      slot.position = 2'(c - first_of(reader));
      slot.shared = (c == last_of(reader)) && (reader < last);
      expect_slot[k].push_back(slot);
    end
  endtask

  // REQUEST DRIVER
  task automatic drive_requests();
    int          k;
    int          first;
    int          count;
    int          tag;
    int          choices [4];
    int          choice_count;
    logic [31:0] page;

    if (!holding) begin
      rq_valid = 1'b0;
    end

    if (!holding && reads_sent < reads_to_send && random_below(100) >= gap_percent) begin
      choice_count = 0;
      for (int j = 0; j < 4; j++) begin
        if (outstanding[j] < outstanding_limit && (!sustained || j == next_slice)) begin
          choices[choice_count] = j;
          choice_count = choice_count + 1;
        end
      end
      tag = -1;
      for (int attempt = 0; attempt < 8 && tag < 0; attempt++) begin
        int candidate;
        candidate = random_below(tag_pool);
        if (!live[candidate]) begin
          tag = candidate;
        end
      end
      if (choice_count > 0 && tag >= 0) begin
        k = choices[random_below(choice_count)];
        if (sustained) begin
          first = 1 + random_below(3);
          count = 1;
        end else begin
          first = random_below(4);
          count = 1 + random_below(4 - first);
        end
        page = random_word();
        page[1:0] = 2'(k);
        rq_tag = 8'(tag);
        rq_page = page;
        rq_first = 2'(first);
        rq_count = 3'(count);
        rq_format = 4'(random_below(16));
        rq_reference = (random_below(8) == 0) ? 32'hffff_fffe : random_word();
        rq_valid = 1'b1;
        holding = 1'b1;
        live[tag] = 1'b1;
        next_slice = (next_slice + 1) % 4;
      end
    end

    if (rq_valid && rq_ready) begin
      k = int'(rq_page[1:0]);
      accept_cycle[rq_tag] = cycle;
      idle_at_accept[rq_tag] = (outstanding[k] == 0);
      outstanding[k] = outstanding[k] + 1;
      shape_seen[rq_first][rq_count] = shape_seen[rq_first][rq_count] + 1;
      expect_read(k, rq_tag, rq_page, int'(rq_first), int'(rq_count), rq_format, rq_reference);
      reads_sent = reads_sent + 1;
      holding = 1'b0;
    end
  endtask

  // DUT OUTPUT CHECKS
  task automatic check_messages();
    logic [63:0] data;
    descriptor_t descriptor;
    slot_t       slot;
    command_t    command;
    logic [6:0]  sent;
    int          lowest;

    for (int k = 0; k < 4; k++) begin
      sent = 7'd0;
      if (iss_valid[k]) begin
        data = iss_data[64 * k +: 64];
        if (iss_kind[k] == ISS_DESCRIPTOR) begin
          descriptors_seen = descriptors_seen + 1;
          if (mirror_entries[k] <= 0) begin
            fail($sformatf("slice %0d descriptor without a free entry", k));
          end
          mirror_entries[k] = mirror_entries[k] - 1;
          if (expect_descriptor[k].size() == 0) begin
            fail($sformatf("slice %0d unexpected descriptor %h", k, data));
          end else begin
            descriptor = expect_descriptor[k].pop_front();
            if (data[7:0] != descriptor.tag || data[9:8] != descriptor.sector || data[13:10] != descriptor.format
                || data[45:14] != descriptor.reference_tag || data[46] != descriptor.last || data[63:47] != 17'd0) begin
              fail($sformatf("slice %0d descriptor %h, expected tag %h sector %0d format %h reference %h last %0d",
                             k, data, descriptor.tag, descriptor.sector, descriptor.format, descriptor.reference_tag,
                             descriptor.last));
            end
            if (idle_at_accept[descriptor.tag] && accept_cycle[descriptor.tag] >= 0) begin
              if (cycle - accept_cycle[descriptor.tag] < first_message_latency_min) begin
                first_message_latency_min = cycle - accept_cycle[descriptor.tag];
              end
              if (cycle - accept_cycle[descriptor.tag] > first_message_latency_max) begin
                first_message_latency_max = cycle - accept_cycle[descriptor.tag];
              end
              accept_cycle[descriptor.tag] = -1;
            end
          end
        end else begin
          slots_seen = slots_seen + 1;
          lowest = -1;
          for (int s = 6; s >= 0; s--) begin
            if (mirror_slots[k][s]) begin
              lowest = s;
            end
          end
          if (lowest < 0) begin
            fail($sformatf("slice %0d slot message without a free slot", k));
          end else if (int'(data[2:0]) != lowest) begin
            fail($sformatf("slice %0d slot %0d is not the lowest free slot %0d", k, data[2:0], lowest));
          end
          sent = 7'(1) << data[2:0];
          if (expect_slot[k].size() == 0) begin
            fail($sformatf("slice %0d unexpected slot message %h", k, data));
          end else begin
            slot = expect_slot[k].pop_front();
            if (data[10:3] != slot.tag || data[13:11] != slot.codeword || data[45:14] != slot.page
                || data[50:46] != slot.entry || data[52:51] != slot.position || data[53] != slot.shared
                || data[63:54] != 10'd0) begin
              fail($sformatf("slice %0d slot message %h, expected tag %h codeword %0d page %h entry %0d position %0d shared %0d",
                             k, data, slot.tag, slot.codeword, slot.page, slot.entry, slot.position, slot.shared));
            end
            if (slot.shared) begin
              shared_seen = shared_seen + 1;
            end
          end
          command.slot = data[2:0];
          command.codeword = data[13:11];
          command.tag = data[10:3];
          command.page = data[45:14];
          command.message_cycle = cycle;
          expect_command[k].push_back(command);
          if (waiting_issue[k]) begin
            if (sustained) begin
              if (cycle - waiting_since[k] > issue_latency_max) begin
                issue_latency_max = cycle - waiting_since[k];
              end
              issue_latency_sum = issue_latency_sum + longint'(cycle) - longint'(waiting_since[k]);
              issue_latency_count = issue_latency_count + 1;
            end
            waiting_issue[k] = 1'b0;
          end
        end
      end

      // Free slots as the DUT holds them in this cycle, from the releases it took last cycle.
      mirror_slots[k] = (mirror_slots[k] & ~sent) | (rel_slot_valid[k] ? 7'(1) << rel_slot[3 * k +: 3] : 7'd0);
      mirror_entries[k] = mirror_entries[k] + (rel_entry[k] ? 1 : 0);
      if (mirror_entries[k] == 0) begin
        entry_full_cycles = entry_full_cycles + 1;
      end
      if (mirror_slots[k] != 7'd0 && expect_slot[k].size() != 0 && !waiting_issue[k]) begin
        waiting_issue[k] = 1'b1;
        waiting_since[k] = cycle;
      end
    end
  endtask

  // SLICE SIDE OF THE SPAN MESSAGES
  task automatic slice_messages();
    logic [63:0] data;
    int          entry;
    int          next;
    int          slot;
    int          position;

    for (int k = 0; k < 4; k++) begin
      if (stage_iss_valid[k]) begin
        data = stage_iss_data[64 * k +: 64];
        if (stage_iss_kind[k] == ISS_DESCRIPTOR) begin
          entry = ring_next[k];
          if (entry_valid[k][entry]) begin
            fail($sformatf("slice %0d descriptor into busy entry %0d", k, entry));
          end
          entry_valid[k][entry] = 1'b1;
          entry_tag[k][entry] = data[7:0];
          entry_sector[k][entry] = int'(data[9:8]);
          entry_last[k][entry] = data[46];
          entry_emitted[k][entry] = 1'b0;
          for (int p = 0; p < 3; p++) begin
            entry_has_slot[k][entry][p] = 1'b0;
          end
          ring_next[k] = (entry + 1) % ENTRIES;
        end else begin
          slot = int'(data[2:0]);
          entry = int'(data[50:46]);
          position = int'(data[52:51]);
          next = (entry + 1) % ENTRIES;
          if (slot >= 7 || entry >= ENTRIES) begin
            fail($sformatf("slice %0d slot message out of range %h", k, data));
          end else begin
            if (slot_busy[k][slot]) begin
              fail($sformatf("slice %0d slot %0d given while busy", k, slot));
            end
            if (!entry_valid[k][entry] || entry_tag[k][entry] != data[10:3]
                || first_of(entry_sector[k][entry]) + position != int'(data[13:11])) begin
              fail($sformatf("slice %0d slot message names entry %0d without its descriptor", k, entry));
            end
            if (data[53] && (!entry_valid[k][next] || entry_tag[k][next] != data[10:3]
                             || first_of(entry_sector[k][next]) != int'(data[13:11]))) begin
              fail($sformatf("slice %0d shared codeword %0d sent before the descriptor of entry %0d", k,
                             data[13:11], next));
            end
            slot_busy[k][slot] = 1'b1;
            slot_tag[k][slot] = data[10:3];
            slot_codeword[k][slot] = int'(data[13:11]);
            slot_arrived[k][slot] = 1'b0;
            slot_readers[k][slot] = data[53] ? 2 : 1;
            entry_slot[k][entry][position] = slot;
            entry_has_slot[k][entry][position] = 1'b1;
            if (data[53]) begin
              entry_slot[k][next][0] = slot;
              entry_has_slot[k][next][0] = 1'b1;
            end
          end
        end
      end
    end
    stage_iss_valid = iss_valid;
    stage_iss_kind = iss_kind;
    stage_iss_data = iss_data;
  endtask

  // COMMAND PORT
  task automatic command_port();
    int          k;
    command_t    command;
    arrival_t    arrival;
    int          start;

    if (previous_valid && !previous_ready && (!cmd_valid || cmd_data != previous_data)) begin
      fail("command changed while stalled");
    end
    if (cmd_valid && (!previous_valid || previous_ready)) begin
      visible_since = cycle;
    end

    cmd_ready = (random_below(100) < ready_percent);
    if (!cmd_ready) begin
      stall_cycles = stall_cycles + 1;
    end

    if (cmd_valid && cmd_ready) begin
      commands_seen = commands_seen + 1;
      k = int'(cmd_data[61:60]);
      if (expect_command[k].size() == 0) begin
        fail($sformatf("unexpected command %h", cmd_data));
      end else begin
        command = expect_command[k].pop_front();
        if (cmd_data[31:0] != command.page || cmd_data[45:32] != 14'(2304 * int'(command.codeword))
            || cmd_data[59:57] != command.slot || cmd_data[56:54] != command.codeword
            || cmd_data[53:46] != command.tag || cmd_data[63:62] != 2'd0) begin
          fail($sformatf("command %h, expected page %h codeword %0d slot %0d tag %h", cmd_data, command.page,
                         command.codeword, command.slot, command.tag));
        end
        if (command.message_cycle + 1 > visible_since) begin
          fail($sformatf("command for slice %0d slot %0d left before its slot message reached the slice", k,
                         command.slot));
        end
        arrival.slice = 2'(k);
        arrival.slot = command.slot;
        arrival.tag = command.tag;
        arrival.codeword = command.codeword;
        if (sustained) begin
          start = cycle + DECODER_LATENCY;
          if (port_free[k] > start) begin
            start = port_free[k];
          end
          arrival.due = start + CODEWORD_CYCLES;
          port_free[k] = arrival.due;
        end else begin
          arrival.due = cycle + 1 + random_below(300);
        end
        arrivals.push_back(arrival);
      end
    end

    previous_valid = cmd_valid;
    previous_ready = cmd_ready;
    previous_data = cmd_data;
  endtask

  // CODEWORD RETURNS
  task automatic codeword_returns();
    int          slot;
    int          k;

    for (int i = arrivals.size() - 1; i >= 0; i--) begin
      if (arrivals[i].due <= cycle) begin
        k = int'(arrivals[i].slice);
        slot = int'(arrivals[i].slot);
        if (!slot_busy[k][slot] || slot_arrived[k][slot] || slot_tag[k][slot] != arrivals[i].tag
            || slot_codeword[k][slot] != int'(arrivals[i].codeword)) begin
          fail($sformatf("slice %0d codeword %0d of tag %h found no waiting slot %0d", k, arrivals[i].codeword,
                         arrivals[i].tag, slot));
        end
        slot_arrived[k][slot] = 1'b1;
        arrivals.delete(i);
      end
    end
  endtask

  // SECTOR EMISSION
  task automatic emission();
    int          entry;
    int          positions;
    bit          complete;
    int          slot;

    for (int k = 0; k < 4; k++) begin
      if (emitting[k]) begin
        emit_beat[k] = emit_beat[k] + 1;
        entry = emit_entry[k];
        positions = (entry_sector[k][entry] == 0) ? 2 : 3;
        for (int p = 0; p < positions; p++) begin
          if (emit_beat[k] == emit_release[k][p]) begin
            slot = entry_slot[k][entry][p];
            slot_readers[k][slot] = slot_readers[k][slot] - 1;
            if (slot_readers[k][slot] == 0) begin
              slot_releases[k].push_back(slot);
            end
          end
        end
        if (emit_beat[k] == emit_length[k]) begin
          emitting[k] = 1'b0;
          entry_releases[k] = entry_releases[k] + 1;
        end
      end

      if (!emitting[k]) begin
        entry = emit_next[k];
        complete = entry_valid[k][entry] && !entry_emitted[k][entry];
        positions = (entry_sector[k][entry] == 0) ? 2 : 3;
        for (int p = 0; p < positions && complete; p++) begin
          if (!entry_has_slot[k][entry][p] || !slot_arrived[k][entry_slot[k][entry][p]]) begin
            complete = 1'b0;
          end
        end
        if (complete) begin
          emitting[k] = 1'b1;
          entry_emitted[k][entry] = 1'b1;
          emit_entry[k] = entry;
          emit_beat[k] = 0;
          emit_next[k] = (entry + 1) % ENTRIES;
          emission_start[k].push_back(cycle);
          if (sustained) begin
            emit_length[k] = SECTOR_CYCLES;
            for (int p = 0; p < positions; p++) begin
              emit_release[k][p] = release_beat(entry_sector[k][entry], p);
            end
          end else begin
            emit_length[k] = 1 + random_below(40);
            for (int p = 0; p < positions; p++) begin
              emit_release[k][p] = 1 + random_below(emit_length[k]);
            end
          end
        end
      end
    end
  endtask

  // RELEASES THROUGH THE TOP STAGE
  task automatic releases();
    int          oldest;
    int          slot;
    logic [3:0]  next_entry;
    logic [3:0]  next_slot_valid;
    logic [11:0] next_slot;

    next_entry = 4'd0;
    next_slot_valid = 4'd0;
    next_slot = 12'd0;
    for (int k = 0; k < 4; k++) begin
      if (!sustained && merge_stall_until[k] < cycle && random_below(300) == 0) begin
        merge_stall_until[k] = cycle + 200 + random_below(3800);
      end
      if (entry_releases[k] > 0 && merge_stall_until[k] < cycle && (sustained || random_below(4) != 0)) begin
        oldest = (ring_next[k] + ENTRIES - 1) % ENTRIES;
        for (int e = 0; e < ENTRIES; e++) begin
          if (entry_valid[k][(ring_next[k] + e) % ENTRIES]) begin
            oldest = (ring_next[k] + e) % ENTRIES;
            break;
          end
        end
        entry_releases[k] = entry_releases[k] - 1;
        if (entry_last[k][oldest]) begin
          live[entry_tag[k][oldest]] = 1'b0;
          outstanding[k] = outstanding[k] - 1;
        end
        entry_valid[k][oldest] = 1'b0;
        next_entry[k] = 1'b1;
      end
      if (slot_releases[k].size() > 0 && (sustained || random_below(4) != 0)) begin
        slot = slot_releases[k].pop_front();
        slot_busy[k][slot] = 1'b0;
        next_slot_valid[k] = 1'b1;
        next_slot[3 * k +: 3] = 3'(slot);
      end
    end
    rel_entry = stage_rel_entry;
    rel_slot_valid = stage_rel_slot_valid;
    rel_slot = stage_rel_slot;
    stage_rel_entry = next_entry;
    stage_rel_slot_valid = next_slot_valid;
    stage_rel_slot = next_slot;
  endtask

  // ONE CYCLE
  task automatic step();
    @(negedge clk);
    cycle = cycle + 1;
    check_messages();
    slice_messages();
    command_port();
    codeword_returns();
    emission();
    releases();
    drive_requests();
  endtask

  function automatic bit drained();
    bit empty;
    empty = !holding && arrivals.size() == 0;
    for (int k = 0; k < 4; k++) begin
      if (outstanding[k] != 0 || expect_descriptor[k].size() != 0 || expect_slot[k].size() != 0
          || expect_command[k].size() != 0 || mirror_slots[k] != 7'h7f || mirror_entries[k] != ENTRIES) begin
        empty = 1'b0;
      end
    end
    return empty;
  endfunction

  task automatic run_until_drained(input int limit, input string name);
    int start;
    start = cycle;
    while (!(reads_sent >= reads_to_send && drained()) && cycle - start < limit) begin
      step();
    end
    if (!drained()) begin
      fail($sformatf("%s did not drain within %0d cycles", name, limit));
    end
    $display("%s: %0d reads, %0d cycles", name, reads_sent, cycle - start);
  endtask

  task automatic apply_reset();
    rst = 1'b1;
    for (int i = 0; i < RESET_CYCLES; i++) begin
      @(negedge clk);
      cycle = cycle + 1;
      if (iss_valid != 4'd0 || cmd_valid || rq_ready) begin
        fail("outputs active in reset");
      end
    end
    for (int k = 0; k < 4; k++) begin
      commands_lost = commands_lost + expect_command[k].size();
    end
    clear_models();
    rst = 1'b0;
  endtask

  // SUSTAINED RATE
  task automatic report_rate();
    int     worst;
    longint interval;
    int     count;

    worst = 0;
    for (int k = 0; k < 4; k++) begin
      count = emission_start[k].size();
      if (count < WARMUP_SECTORS + MEASURED_SECTORS + 1) begin
        fail($sformatf("slice %0d emitted only %0d sectors in the sustained run", k, count));
      end else begin
        interval = (longint'(emission_start[k][WARMUP_SECTORS + MEASURED_SECTORS])
                    - longint'(emission_start[k][WARMUP_SECTORS])) / longint'(MEASURED_SECTORS);
        $display("slice %0d sector interval %0d cycles", k, interval);
        if (int'(interval) > worst) begin
          worst = int'(interval);
        end
      end
    end
    $display("sustained: worst slice interval %0d cycles (limit %0d), slot-to-issue latency max %0d mean %0.2f",
             worst, SLICE_INTERVAL_LIMIT, issue_latency_max,
             (issue_latency_count > 0) ? real'(issue_latency_sum) / real'(issue_latency_count) : 0.0);
    if (worst > SLICE_INTERVAL_LIMIT) begin
      fail("sustained sector interval over the limit");
    end
    if (issue_latency_max > ISSUE_LATENCY_LIMIT) begin
      fail("issue lags a free slot by more than the limit");
    end
  endtask

  // SEQUENCE
  initial begin
    int unsigned seed;
    int          shapes;
    int          busy_reads;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = seed * 32'h9e37_79b9 + 32'h1234_5679;
    cycle = 0;
    errors = 0;
    descriptors_seen = 0;
    slots_seen = 0;
    shared_seen = 0;
    commands_seen = 0;
    commands_lost = 0;
    stall_cycles = 0;
    entry_full_cycles = 0;
    issue_latency_max = 0;
    issue_latency_sum = 0;
    issue_latency_count = 0;
    first_message_latency_min = 1000000;
    first_message_latency_max = 0;
    sustained = 1'b0;
    cmd_ready = 1'b0;
    for (int t = 0; t < 256; t++) begin
      accept_cycle[t] = -1;
    end
    for (int f = 0; f < 4; f++) begin
      for (int c = 0; c < 5; c++) begin
        shape_seen[f][c] = 0;
      end
    end
    clear_models();
    apply_reset();

    // Random shapes from a small tag pool, with command stalls.
    reads_sent = 0;
    reads_to_send = 800;
    tag_pool = 24;
    gap_percent = 30;
    ready_percent = 70;
    outstanding_limit = 6;
    run_until_drained(200000, "random");

    // Reset in mid-traffic, then deep queues over every tag, so that merge stalls use up the entries.
    reads_sent = 0;
    reads_to_send = 600;
    tag_pool = 256;
    gap_percent = 10;
    ready_percent = 50;
    outstanding_limit = 20;
    for (int i = 0; i < 1500; i++) begin
      step();
    end
    busy_reads = 0;
    for (int k = 0; k < 4; k++) begin
      busy_reads = busy_reads + outstanding[k];
    end
    $display("reset with %0d reads outstanding", busy_reads);
    if (busy_reads == 0) begin
      fail("no traffic at the reset");
    end
    apply_reset();
    reads_sent = 0;
    run_until_drained(200000, "after reset");

    // Four busy slices of single-sector reads at a fixed decoder latency.
    sustained = 1'b1;
    for (int k = 0; k < 4; k++) begin
      emission_start[k].delete();
    end
    reads_sent = 0;
    reads_to_send = 4 * (WARMUP_SECTORS + MEASURED_SECTORS + 8);
    tag_pool = 256;
    gap_percent = 0;
    ready_percent = 100;
    outstanding_limit = 6;
    run_until_drained(400000, "sustained");
    report_rate();

    shapes = 0;
    for (int f = 0; f < 4; f++) begin
      for (int c = 1; c <= 4 - f; c++) begin
        if (shape_seen[f][c] > 0) begin
          shapes = shapes + 1;
        end
      end
    end
    $display("legal shapes seen %0d of 10, descriptors %0d, slot messages %0d (shared %0d), commands %0d (%0d lost in reset), stall cycles %0d",
             shapes, descriptors_seen, slots_seen, shared_seen, commands_seen, commands_lost, stall_cycles);
    $display("acceptance to first descriptor on an idle slice: %0d to %0d cycles", first_message_latency_min,
             first_message_latency_max);
    $display("slice cycles with every entry taken %0d", entry_full_cycles);
    if (entry_full_cycles == 0) begin
      fail("entry credit never ran out");
    end
    if (shapes != 10) begin
      fail("not every legal shape was sent");
    end
    if (slots_seen != commands_seen + commands_lost) begin
      fail("slot messages and commands differ in number");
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
