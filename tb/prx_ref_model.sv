`timescale 1ns/1ps
// Reference model and scoreboard of prx_top, driven only by the traffic at its ports.
module prx_ref_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         judge,
  input  logic         ready_watch,
  input  logic         req_valid,
  input  logic         req_ready,
  input  logic [95:0]  req_data,
  input  logic         cmd_valid,
  input  logic         cmd_ready,
  input  logic [63:0]  cmd_data,
  input  logic [3:0]   dec_valid,
  input  logic [3:0]   dec_ready,
  input  logic [511:0] dec_data,
  input  logic [63:0]  dec_tag,
  input  logic [3:0]   dec_last,
  input  logic         host_tvalid,
  input  logic         host_tready,
  input  logic [255:0] host_tdata,
  input  logic [31:0]  host_tkeep,
  input  logic         host_tlast,
  input  logic [7:0]   host_tid,
  input  logic [7:0]   host_tuser
);

  import prx_pkg::*;

  prx_tb_page_store store();

  // READS
  // A read is kept under its tag from the moment it takes effect until its
  // last sector has left. Payload word i of codeword c is kept at 258*c + i,
  // which is also its position counted from the start of the page.
  typedef struct {
    bit          live;
    int          order;
    logic [95:0] packet;
    logic [31:0] page;
    int          first;
    int          count;
    logic [3:0]  format;
    logic [31:0] reference;
  } read_t;

  read_t       reads[256];
  logic [63:0] read_words[256][2064];
  int          words_received[256][8];
  bit          complete[256][8];
  bit          seed_error[256][8];
  bit          framing_error[256][8];

  // EXPECTED TRAFFIC
  typedef struct {
    logic [7:0] tag;
    int         sector;
  } sector_t;

  typedef struct {
    logic [7:0] tag;
    int         codeword;
  } command_t;

  typedef struct {
    int           order;
    logic [1:0]   kind;
    logic [7:0]   tid;
    int           register;
    logic [255:0] data;
    logic [255:0] mask;
  } record_t;

  sector_t  sectors_due[4][$];
  command_t commands_due[4][$];
  record_t  records_due[$];

  // REQUEST QUEUE
  // Packets taken from the port wait here until they take effect, in
  // order. Only the head can be held, by a live tag or by BIST, and the
  // model lets it go no later than the design can.
  localparam int PORT_BUFFER = 2;
  localparam int BIST_LEAST_CYCLES = 10 * 256;   // ten March C- accesses to each of 256 words

  logic [95:0] pending[$];
  bit          bist_running = 1'b0;

  // SLOTS
  typedef struct {
    bit         waiting;
    bit         receiving;
    logic [7:0] tag;
    int         codeword;
  } slot_t;

  slot_t slots[4][7];

  // DECODER CAPTURE
  bit         capture_active[4];
  bit         capture_taken[4];
  int         capture_beat[4];
  int         capture_slot[4];
  logic [7:0] capture_tag[4];
  int         capture_codeword[4];

  // REGISTERS
  logic [3:0] formats[16];
  bit         bist_done = 1'b0;
  int         dropped[4];

  // HOST BURST
  bit           burst_active = 1'b0;
  bit           burst_ignored = 1'b0;
  int           burst_data_errors = 0;
  int           burst_beat = 0;
  int           burst_length = 0;
  logic [1:0]   burst_kind = '0;
  logic [7:0]   burst_tid = '0;
  logic [7:0]   burst_user = '0;
  logic [7:0]   expect_user = '0;
  logic [7:0]   user_mask = '0;
  logic [255:0] expect_data[129];
  logic [255:0] expect_mask[129];
  sector_t      burst_sector;
  record_t      burst_record;

  // RESET OUTPUTS
  // The edge at which reset reaches an output loads it low, so the output
  // may still be seen high at that edge but never after it. That is the
  // first edge after rst_n falls for req_ready and the third for the rest.
  int           reset_edges = 0;
  int           reset_high[7];
  int           reset_first_high[7];
  int           reset_last_edge[7];
  bit           readies_due = 1'b0;

  // HOLD RULE
  bit           host_waiting = 1'b0;
  logic [304:0] host_held = '0;
  bit           cmd_waiting = 1'b0;
  logic [63:0]  cmd_held = '0;

  // RESULTS
  longint       cycle = 0;
  int           errors = 0;
  int           packets_applied = 0;
  int           most_behind = 0;      // packets taken behind a held one
  int           sectors_sent = 0;
  longint       first_beats[$];       // cycle of every sector's first beat
  int           first_beat_slices[$];
  int           status_counts[4];     // sectors expected with seed, framing, guard and reference bits
  int           live_wait_cycles = 0;
  int           slot_commands[4][7];  // over the whole run, resets included
  longint       last_activity = 0;
  longint       bist_start_cycle = 0;
  longint       status_cycle = 0;
  logic [255:0] dropped_value = '0;

  initial begin
    clear_state();
    reset_last_edge = '{1, 3, 3, 3, 3, 3, 3};
    for (int output_index = 0; output_index < 7; output_index++) begin
      reset_high[output_index] = 0;
      reset_first_high[output_index] = 0;
    end
    for (int slice = 0; slice < 4; slice++) begin
      status_counts[slice] = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_commands[slice][slot] = 0;
      end
    end
  end

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL at %0.3f ns (cycle %0d): %s", $realtime, cycle, text);
    if (errors >= 40) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // QUERIES
  function automatic bit legal_read(input logic [95:0] packet);
    return packet[95:94] == KIND_READ && packet[68:66] >= 3'd1 && packet[68:66] <= 3'd4
           && int'(packet[65:64]) + int'(packet[68:66]) <= 4;
  endfunction

  function automatic bit tag_live(input int tag);
    return reads[tag].live;
  endfunction

  function automatic bit tag_pending(input int tag);
    foreach (pending[index]) begin
      if (pending[index][95:94] == KIND_READ && int'(pending[index][80:73]) == tag) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Live, or named by a read that has yet to take effect.
  function automatic bit tag_held(input int tag);
    return reads[tag].live || tag_pending(tag);
  endfunction

  function automatic logic [95:0] live_packet(input int tag);
    return reads[tag].packet;
  endfunction

  function automatic int pending_count();
    return pending.size();
  endfunction

  function automatic logic [95:0] pending_at(input int index);
    return pending[index];
  endfunction

  function automatic bit waiting_for_tag();
    return pending.size() != 0 && legal_read(pending[0]) && reads[pending[0][80:73]].live;
  endfunction

  function automatic int outstanding(input int slice);
    int sectors;
    sectors = sectors_due[slice].size();
    foreach (pending[index]) begin
      if (legal_read(pending[index]) && int'(pending[index][1:0]) == slice) begin
        sectors += int'(pending[index][68:66]);
      end
    end
    return sectors;
  endfunction

  // Every earlier read has left the host port and every earlier record
  // has been sent.
  function automatic bit drained();
    for (int slice = 0; slice < 4; slice++) begin
      if (sectors_due[slice].size() != 0) begin
        return 1'b0;
      end
    end
    return records_due.size() == 0 && !burst_active;
  endfunction

  function automatic bit quiet();
    for (int slice = 0; slice < 4; slice++) begin
      if (commands_due[slice].size() != 0 || capture_active[slice]) begin
        return 1'b0;
      end
    end
    return drained() && pending.size() == 0;
  endfunction

  task automatic final_check();
    for (int slice = 0; slice < 4; slice++) begin
      if (sectors_due[slice].size() != 0) begin
        fail($sformatf("slice %0d: %0d sectors never arrived, first tag 0x%02h sector %0d", slice, sectors_due[slice].size(),
                       sectors_due[slice][0].tag, sectors_due[slice][0].sector));
      end
      if (commands_due[slice].size() != 0) begin
        fail($sformatf("slice %0d: %0d codewords never commanded, first tag 0x%02h codeword %0d", slice, commands_due[slice].size(),
                       commands_due[slice][0].tag, commands_due[slice][0].codeword));
      end
    end
    if (records_due.size() != 0) begin
      fail($sformatf("%0d records never arrived, first tag 0x%02h kind %0d", records_due.size(), records_due[0].tid, records_due[0].kind));
    end
    if (pending.size() != 0) begin
      fail($sformatf("%0d packets taken from the port never took effect, the first of kind %0d", pending.size(), pending[0][95:94]));
    end
    if (burst_active) begin
      fail($sformatf("host burst of tag 0x%02h unfinished at beat %0d", burst_tid, burst_beat));
    end
  endtask

  // RESET
  task automatic clear_state();
    for (int tag = 0; tag < 256; tag++) begin
      reads[tag].live = 1'b0;
    end
    for (int slice = 0; slice < 4; slice++) begin
      sectors_due[slice].delete();
      commands_due[slice].delete();
      for (int slot = 0; slot < SLOTS; slot++) begin
        slots[slice][slot].waiting = 1'b0;
        slots[slice][slot].receiving = 1'b0;
      end
      capture_active[slice] = 1'b0;
      capture_taken[slice] = 1'b0;
      dropped[slice] = 0;
    end
    records_due.delete();
    pending.delete();
    bist_running = 1'b0;
    for (int space = 0; space < NAMESPACES; space++) begin
      formats[space] = 4'h0;
    end
    bist_done = 1'b0;
    burst_active = 1'b0;
    host_waiting = 1'b0;
    cmd_waiting = 1'b0;
  endtask

  // Each output is reported once a reset, with the edges past its own
  // limit at which it was high.
  task automatic check_reset_outputs();
    logic [6:0] high;
    high = {cmd_valid, host_tvalid, dec_ready, req_ready};
    reset_edges++;
    for (int output_index = 0; output_index < 7; output_index++) begin
      if (high[output_index] && reset_edges > reset_last_edge[output_index]) begin
        if (reset_high[output_index] == 0) begin
          reset_first_high[output_index] = reset_edges;
        end
        reset_high[output_index]++;
      end
    end
  endtask

  task automatic report_reset_outputs();
    string names[7];
    names = '{"req_ready", "dec0_ready", "dec1_ready", "dec2_ready", "dec3_ready", "host_tvalid", "cmd_valid"};
    for (int output_index = 0; output_index < 7; output_index++) begin
      if (reset_high[output_index] != 0) begin
        fail($sformatf("%s high at %0d of the %0d edges with rst_n low after edge %0d, the first at edge %0d", names[output_index],
                       reset_high[output_index], reset_edges, reset_last_edge[output_index], reset_first_high[output_index]));
      end
      reset_high[output_index] = 0;
    end
    reset_edges = 0;
    readies_due = 1'b1;
  endtask

  // After the release no port may move a beat until req_ready rises.
  task automatic check_release();
    logic [3:0] decoder_beats;
    decoder_beats = dec_valid & dec_ready;
    if (!readies_due) begin
      return;
    end
    if (req_ready) begin
      readies_due = 1'b0;
      return;
    end
    if (decoder_beats != 4'b0 || (cmd_valid && cmd_ready) || (host_tvalid && host_tready)) begin
      fail($sformatf("a beat moved after reset before req_ready rose (decoders 0x%01h, command %0d, host %0d)", decoder_beats,
                     cmd_valid && cmd_ready, host_tvalid && host_tready));
    end
  endtask

  // SENDER HOLD RULE
  task automatic check_holds();
    logic [304:0] host_now;
    host_now = {host_tdata, host_tkeep, host_tlast, host_tid, host_tuser};
    if (host_waiting && (!host_tvalid || host_now != host_held)) begin
      fail("host beat changed or withdrawn before it was taken");
    end
    if (cmd_waiting && (!cmd_valid || cmd_data != cmd_held)) begin
      fail("command changed or withdrawn before it was taken");
    end
    host_waiting = host_tvalid && !host_tready;
    host_held = host_now;
    cmd_waiting = cmd_valid && !cmd_ready;
    cmd_held = cmd_data;
  endtask

  // REQUEST PACKETS
  function automatic logic [255:0] register_value(input int register);
    logic [255:0] value;
    value = '0;
    case (register)
      0: begin
        value[64] = bist_done;
        value[65] = bist_done;
      end
      1: begin
        for (int space = 0; space < NAMESPACES; space++) begin
          value[4*space +: 4] = formats[space];
        end
      end
      2: begin
        for (int slice = 0; slice < 4; slice++) begin
          value[16*slice +: 16] = 16'(dropped[slice]);
        end
      end
      default: value = '0;
    endcase
    return value;
  endfunction

  // A packet that takes effect.
  task automatic apply_packet(input logic [95:0] packet);
    record_t     record;
    logic [7:0]  tag;
    int          first;
    int          count;
    int          slice;
    logic [31:0] page;

    packets_applied++;
    tag = packet[80:73];
    record.order = packets_applied;
    record.tid = tag;
    record.register = -1;
    case (packet[95:94])
      KIND_READ: begin
        first = int'(packet[65:64]);
        count = int'(packet[68:66]);
        page = packet[31:0];
        if (count < 1 || count > 4 || first + count > 4) begin
          record.kind = BURST_ERROR;
          record.data = {160'b0, packet};
          record.mask = {160'b0, {96{1'b1}}};
          records_due.push_back(record);
        end else begin
          slice = int'(page[1:0]);
          reads[tag].live = 1'b1;
          reads[tag].order = packets_applied;
          reads[tag].packet = packet;
          reads[tag].page = page;
          reads[tag].first = first;
          reads[tag].count = count;
          reads[tag].format = formats[packet[72:69]];
          reads[tag].reference = packet[63:32];
          for (int codeword = 0; codeword < 8; codeword++) begin
            words_received[tag][codeword] = 0;
            complete[tag][codeword] = 1'b0;
            seed_error[tag][codeword] = 1'b0;
            framing_error[tag][codeword] = 1'b0;
          end
          for (int sector = first; sector < first + count; sector++) begin
            sectors_due[slice].push_back('{tag: tag, sector: sector});
          end
          for (int codeword = int'(first_codeword(2'(first))); codeword <= int'(last_codeword(2'(first + count - 1))); codeword++) begin
            commands_due[slice].push_back('{tag: tag, codeword: codeword});
          end
        end
      end
      KIND_FORMAT: begin
        formats[packet[3:0]] = packet[7:4];
      end
      KIND_BIST: ;
      default: begin
        record.kind = BURST_READBACK;
        record.register = int'(packet[3:0]);
        record.data = register_value(record.register);
        record.mask = '1;
        records_due.push_back(record);
      end
    endcase
  endtask

  // A BIST start is held until the port has drained, and the packets
  // behind it for at least the length of March C-.
  task automatic advance();
    logic [95:0] packet;
    while (pending.size() != 0) begin
      packet = pending[0];
      if (legal_read(packet) && reads[packet[80:73]].live) begin
        return;
      end
      if (packet[95:94] == KIND_BIST) begin
        if (!bist_running) begin
          if (!drained()) begin
            return;
          end
          bist_running = 1'b1;
          bist_done = 1'b1;
          bist_start_cycle = cycle;
        end
        if (cycle < bist_start_cycle + longint'(BIST_LEAST_CYCLES)) begin
          return;
        end
        bist_running = 1'b0;
      end
      void'(pending.pop_front());
      apply_packet(packet);
    end
  endtask

  task automatic take_packet(input logic [95:0] packet);
    if (pending.size() > PORT_BUFFER) begin
      fail($sformatf("packet of kind %0d taken from the port with %0d packets already behind a held one", packet[95:94],
                     pending.size() - 1));
    end
    if (pending.size() > 0 && pending.size() > most_behind) begin
      most_behind = pending.size();
    end
    pending.push_back(packet);
    advance();
  endtask

  // COMMANDS
  task automatic take_command(input logic [63:0] command);
    command_t expected;
    int       slice;
    int       slot;
    int       codeword;
    logic [7:0] tag;

    slice = int'(command[61:60]);
    slot = int'(command[59:57]);
    codeword = int'(command[56:54]);
    tag = command[53:46];
    if (command[63:62] != 2'b0) begin
      fail($sformatf("command 0x%016h has reserved bits set", command));
    end
    if (commands_due[slice].size() == 0) begin
      fail($sformatf("command 0x%016h for slice %0d that no read needs", command, slice));
      return;
    end
    expected = commands_due[slice].pop_front();
    if (tag != expected.tag || codeword != expected.codeword || command[31:0] != reads[expected.tag].page
        || int'(command[45:32]) != 2304 * expected.codeword) begin
      fail($sformatf("command 0x%016h on slice %0d, expected page 0x%08h codeword %0d of tag 0x%02h", command, slice,
                     reads[expected.tag].page, expected.codeword, expected.tag));
    end
    if (slot >= SLOTS) begin
      fail($sformatf("command 0x%016h names slot %0d", command, slot));
      return;
    end
    if (slots[slice][slot].waiting || slots[slice][slot].receiving) begin
      fail($sformatf("slice %0d slot %0d commanded again before codeword %0d of tag 0x%02h had arrived", slice, slot,
                     slots[slice][slot].codeword, slots[slice][slot].tag));
    end
    slot_commands[slice][slot]++;
    slots[slice][slot].waiting = 1'b1;
    slots[slice][slot].receiving = 1'b0;
    slots[slice][slot].tag = tag;
    slots[slice][slot].codeword = codeword;
  endtask

  // DECODER BEATS
  task automatic take_decoder_beat(input int port, input logic [127:0] data, input logic [15:0] tag, input logic last);
    int slot;
    int codeword;
    int position;
    logic [7:0] owner;

    if (!capture_active[port]) begin
      capture_active[port] = 1'b1;
      capture_beat[port] = 0;
      slot = int'(tag[13:11]);
      codeword = int'(tag[10:8]);
      owner = tag[7:0];
      if (slot < SLOTS && slots[port][slot].waiting && slots[port][slot].tag == owner && slots[port][slot].codeword == codeword) begin
        capture_taken[port] = 1'b1;
        capture_slot[port] = slot;
        capture_tag[port] = owner;
        capture_codeword[port] = codeword;
        slots[port][slot].waiting = 1'b0;
        slots[port][slot].receiving = 1'b1;
        words_received[owner][codeword] = 0;
        seed_error[owner][codeword] = (data[31:0] != store.header_seed(reads[owner].page, codeword));
      end else begin
        capture_taken[port] = 1'b0;
        if (dropped[port] < 65535) begin
          dropped[port]++;
        end
      end
    end else begin
      capture_beat[port]++;
      if (capture_taken[port] && capture_beat[port] <= PAYLOAD_BEATS) begin
        position = PAYLOAD_WORDS * capture_codeword[port] + 2 * capture_beat[port] - 2;
        read_words[capture_tag[port]][position] = data[63:0];
        read_words[capture_tag[port]][position + 1] = data[127:64];
        words_received[capture_tag[port]][capture_codeword[port]] = 2 * capture_beat[port];
      end
    end

    if (last) begin
      if (capture_taken[port]) begin
        framing_error[capture_tag[port]][capture_codeword[port]] = (capture_beat[port] != CODEWORD_BEATS - 1);
        complete[capture_tag[port]][capture_codeword[port]] = 1'b1;
        slots[port][capture_slot[port]].receiving = 1'b0;
      end
      capture_active[port] = 1'b0;
    end
  endtask

  // EXPECTED SECTOR
  // Words that an early last left out read as stale data, so they and the
  // tag checks that rest on them are not compared.
  task automatic expect_sector(input logic [7:0] tag, input int sector);
    logic [63:0] words[513];
    bit          known[513];
    int          position;
    int          codeword;
    int          stale;
    bit          seed;
    bit          framing;
    bit          guard_bad;
    bit          reference_bad;
    bit          escape;
    logic [15:0] crc;
    logic [3:0]  format;

    stale = 0;
    seed = 1'b0;
    framing = 1'b0;
    for (int codeword_index = int'(first_codeword(2'(sector))); codeword_index <= int'(last_codeword(2'(sector))); codeword_index++) begin
      if (!complete[tag][codeword_index]) begin
        fail($sformatf("sector %0d of tag 0x%02h sent before codeword %0d had arrived", sector, tag, codeword_index));
      end
      seed = seed | seed_error[tag][codeword_index];
      framing = framing | framing_error[tag][codeword_index];
    end

    for (int word = 0; word < 513; word++) begin
      position = SECTOR_WORDS * sector + word;
      codeword = position / PAYLOAD_WORDS;
      words[word] = read_words[tag][position];
      known[word] = (position % PAYLOAD_WORDS) < words_received[tag][codeword];
      if (!known[word]) begin
        stale++;
      end
    end

    for (int beat = 0; beat < 128; beat++) begin
      for (int lane = 0; lane < 4; lane++) begin
        expect_data[beat][64*lane +: 64] = words[4*beat + lane];
        expect_mask[beat][64*lane +: 64] = known[4*beat + lane] ? '1 : '0;
      end
    end
    expect_data[128] = {192'b0, words[512]};
    expect_mask[128] = {{192{1'b1}}, known[512] ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h0};

    // STATUS
    format = reads[tag].format;
    escape = format[3] && store.pi_application(words[512]) == 16'hFFFF;
    crc = 16'h0000;
    for (int word = 0; word < 512; word++) begin
      crc = store.crc_word(crc, words[word]);
    end
    guard_bad = format[0] && format[1] && !escape && crc != store.pi_guard(words[512]);
    reference_bad = format[0] && format[2] && !escape
                    && store.pi_reference(words[512]) != reads[tag].reference + 32'(sector - reads[tag].first);
    expect_user = {reference_bad, guard_bad, framing, seed, 2'(sector), BURST_SECTOR};
    user_mask = (stale != 0) ? 8'h3F : 8'hFF;
    burst_length = HOST_BEATS;
  endtask

  // HOST BEATS
  task automatic start_burst();
    int slice;
    logic [7:0] tag;

    burst_active = 1'b1;
    burst_ignored = 1'b0;
    burst_data_errors = 0;
    burst_beat = 0;
    burst_kind = host_tuser[1:0];
    burst_tid = host_tid;
    burst_user = host_tuser;
    tag = host_tid;
    case (host_tuser[1:0])
      BURST_SECTOR: begin
        if (!reads[tag].live) begin
          fail($sformatf("sector %0d for tag 0x%02h, which has no read waiting", host_tuser[3:2], tag));
          burst_ignored = 1'b1;
          return;
        end
        slice = int'(reads[tag].page[1:0]);
        if (sectors_due[slice].size() == 0 || sectors_due[slice][0].tag != tag || sectors_due[slice][0].sector != int'(host_tuser[3:2])) begin
          fail($sformatf("sector %0d of tag 0x%02h out of order on slice %0d", host_tuser[3:2], tag, slice));
          burst_ignored = 1'b1;
          return;
        end
        if (records_due.size() != 0 && records_due[0].order < reads[tag].order) begin
          fail($sformatf("sector %0d of tag 0x%02h sent ahead of an earlier record of tag 0x%02h", host_tuser[3:2], tag, records_due[0].tid));
        end
        burst_sector = sectors_due[slice][0];
        expect_sector(tag, burst_sector.sector);
        first_beats.push_back(cycle);
        first_beat_slices.push_back(slice);
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
          if (expect_user[4 + bit_index] && user_mask[4 + bit_index]) begin
            status_counts[bit_index]++;
          end
        end
      end
      BURST_ERROR, BURST_READBACK: begin
        if (records_due.size() == 0 || records_due[0].kind != host_tuser[1:0] || records_due[0].tid != tag) begin
          fail($sformatf("record of kind %0d tag 0x%02h where none of that kind and tag is due", host_tuser[1:0], tag));
          burst_ignored = 1'b1;
          return;
        end
        burst_record = records_due[0];
        expect_data[0] = burst_record.data;
        expect_mask[0] = burst_record.mask;
        expect_user = {6'b0, burst_record.kind};
        user_mask = 8'hF3;
        burst_length = 1;
      end
      default: begin
        fail($sformatf("burst of kind 3 with tag 0x%02h", tag));
        burst_ignored = 1'b1;
      end
    endcase
  endtask

  task automatic finish_burst();
    int slice;
    burst_active = 1'b0;
    if (burst_data_errors > 1) begin
      $display("prx_ref_model: %0d beats of that burst differ", burst_data_errors);
    end
    if (burst_ignored) begin
      return;
    end
    if (burst_kind == BURST_SECTOR) begin
      slice = int'(reads[burst_tid].page[1:0]);
      void'(sectors_due[slice].pop_front());
      sectors_sent++;
      if (burst_sector.sector == reads[burst_tid].first + reads[burst_tid].count - 1) begin
        reads[burst_tid].live = 1'b0;
      end
    end else begin
      void'(records_due.pop_front());
      if (burst_record.register == 0) begin
        status_cycle = cycle;
      end
      if (burst_record.register == 2) begin
        dropped_value = host_tdata;
      end
    end
  endtask

  task automatic take_host_beat();
    logic [31:0] keep;
    if (!burst_active) begin
      start_burst();
    end
    if (host_tid != burst_tid || host_tuser != burst_user) begin
      fail($sformatf("host_tid or host_tuser changed within a burst at beat %0d", burst_beat));
    end
    if (!burst_ignored) begin
      keep = (burst_kind == BURST_SECTOR && burst_beat == HOST_BEATS - 1) ? 32'h0000_00FF : 32'hFFFF_FFFF;
      if (burst_beat >= burst_length) begin
        fail($sformatf("burst of tag 0x%02h runs past its %0d beats", burst_tid, burst_length));
      end else begin
        if (((host_tdata ^ expect_data[burst_beat]) & expect_mask[burst_beat]) != '0) begin
          burst_data_errors++;
        end
        if (((host_tdata ^ expect_data[burst_beat]) & expect_mask[burst_beat]) != '0 && burst_data_errors == 1) begin
          for (int lane = 0; lane < 4; lane++) begin
            if (((host_tdata[64*lane +: 64] ^ expect_data[burst_beat][64*lane +: 64]) & expect_mask[burst_beat][64*lane +: 64]) != 64'h0) begin
              fail($sformatf("tag 0x%02h kind %0d sector %0d beat %0d word %0d: got 0x%016h, expected 0x%016h", burst_tid, burst_kind,
                             burst_sector.sector, burst_beat, lane, host_tdata[64*lane +: 64], expect_data[burst_beat][64*lane +: 64]));
              break;
            end
          end
        end
        if (host_tkeep != keep) begin
          fail($sformatf("tag 0x%02h beat %0d: tkeep 0x%08h, expected 0x%08h", burst_tid, burst_beat, host_tkeep, keep));
        end
        if (host_tlast != (burst_beat == burst_length - 1)) begin
          fail($sformatf("tag 0x%02h beat %0d: tlast %0d", burst_tid, burst_beat, host_tlast));
        end
        if (((host_tuser ^ expect_user) & user_mask) != 8'h0 && burst_beat == 0) begin
          fail($sformatf("tag 0x%02h kind %0d sector %0d: tuser 0x%02h, expected 0x%02h", burst_tid, burst_kind, burst_sector.sector,
                         host_tuser, expect_user));
        end
      end
    end
    burst_beat++;
    if (host_tlast) begin
      finish_burst();
    end
  endtask

  // PORT MONITOR
  // Reset edges are counted from the first reset of the run on, the
  // traffic only once judge is set.
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      check_reset_outputs();
      clear_state();
    end else begin
      if (reset_edges != 0) begin
        report_reset_outputs();
      end
      if (judge) begin
        check_holds();
        check_release();
        if (burst_active && !host_tvalid) begin
          fail($sformatf("host_tvalid low after beat %0d of a burst of tag 0x%02h, which must leave contiguous", burst_beat - 1, burst_tid));
        end
        if (waiting_for_tag()) begin
          live_wait_cycles++;
        end
        if (bist_running && cmd_valid && cmd_ready) begin
          fail($sformatf("command %0d cycles after BIST started", cycle - bist_start_cycle));
        end
        if (bist_running && host_tvalid && host_tready) begin
          fail($sformatf("host beat %0d cycles after BIST started", cycle - bist_start_cycle));
        end
        if (req_valid && req_ready) begin
          take_packet(req_data);
          last_activity = cycle;
        end
        if (cmd_valid && cmd_ready) begin
          take_command(cmd_data);
          last_activity = cycle;
        end
        for (int port = 0; port < 4; port++) begin
          if (ready_watch && dec_valid[port] && !dec_ready[port]) begin
            fail($sformatf("dec%0d_ready low while decoder %0d has a beat to send", port, port));
          end
          if (dec_valid[port] && dec_ready[port]) begin
            take_decoder_beat(port, dec_data[128*port +: 128], dec_tag[16*port +: 16], dec_last[port]);
            last_activity = cycle;
          end
        end
        if (host_tvalid && host_tready) begin
          take_host_beat();
          last_activity = cycle;
        end
        advance();
      end
    end
  end

endmodule
