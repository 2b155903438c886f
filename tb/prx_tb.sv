`timescale 1ns/1ps
// Self-checking top-level testbench of prx_top.
module prx_tb;

  import prx_pkg::*;

  // CLOCKS
  real  period_ns = 0.8333;
  logic clk = 1'b0;
  logic test_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    forever #5.0 test_clk = ~test_clk;
  end

  // RESET
  // Models stay in reset until the first reset of the run has been
  // applied, and judge keeps the scoreboard off until then.
  logic rst_n = 1'b1;
  logic reset_ending = 1'b0;
  logic judge = 1'b0;
  logic test_segment = 1'b0;       // test-mode reset check, with the scoreboard's reset watch off
  logic scramble = 1'b0;
  logic model_rst_n;

  assign model_rst_n = rst_n && judge;

  // DUT PORTS
  logic         req_valid;
  logic         req_ready;
  logic [95:0]  req_data;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [63:0]  cmd_data;
  logic [3:0]   dec_valid;
  logic [3:0]   dec_ready;
  logic [511:0] dec_data;
  logic [63:0]  dec_tag;
  logic [3:0]   dec_last;
  logic         host_tvalid;
  logic         host_tready;
  logic [255:0] host_tdata;
  logic [31:0]  host_tkeep;
  logic         host_tlast;
  logic [7:0]   host_tid;
  logic [7:0]   host_tuser;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  // MODEL OUTPUTS
  logic         model_req_valid;
  logic [95:0]  model_req_data;
  logic         model_cmd_ready;
  logic [3:0]   model_dec_valid;
  logic [511:0] model_dec_data;
  logic [63:0]  model_dec_tag;
  logic [3:0]   model_dec_last;
  logic         model_host_tready;

  // Random inputs ahead of the first reset of the reset run, so that the
  // design enters that reset from an arbitrary state.
  logic [703:0] noise = '0;

  always @(posedge clk) begin
    if (scramble) begin
      for (int word = 0; word < 22; word++) begin
        noise[32*word +: 32] <= $urandom();
      end
    end
  end

  assign req_valid = scramble ? noise[0] : model_req_valid;
  assign req_data = scramble ? noise[96:1] : model_req_data;
  assign cmd_ready = scramble ? noise[97] : model_cmd_ready;
  assign dec_valid = scramble ? noise[101:98] : model_dec_valid;
  assign dec_data = scramble ? noise[613:102] : model_dec_data;
  assign dec_tag = scramble ? noise[677:614] : model_dec_tag;
  assign dec_last = scramble ? noise[681:678] : model_dec_last;
  assign host_tready = scramble ? noise[682] : model_host_tready;

  // KNOBS
  int   host_ready_mode = 0;
  int   host_stall_percent = 0;
  int   request_gap_percent = 0;
  logic long_stall_request = 1'b0;
  int   cmd_stall_percent = 0;
  int   latency_min = 200;
  int   latency_max = 600;
  int   gap_percent = 0;
  logic keep_stale = 1'b0;
  logic ready_watch = 1'b0;

  // DESIGN
  prx_top dut (
    .clk         (clk),
    .test_clk    (test_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_data    (req_data),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .dec0_valid  (dec_valid[0]),
    .dec0_ready  (dec_ready[0]),
    .dec0_data   (dec_data[127:0]),
    .dec0_tag    (dec_tag[15:0]),
    .dec0_last   (dec_last[0]),
    .dec1_valid  (dec_valid[1]),
    .dec1_ready  (dec_ready[1]),
    .dec1_data   (dec_data[255:128]),
    .dec1_tag    (dec_tag[31:16]),
    .dec1_last   (dec_last[1]),
    .dec2_valid  (dec_valid[2]),
    .dec2_ready  (dec_ready[2]),
    .dec2_data   (dec_data[383:256]),
    .dec2_tag    (dec_tag[47:32]),
    .dec2_last   (dec_last[2]),
    .dec3_valid  (dec_valid[3]),
    .dec3_ready  (dec_ready[3]),
    .dec3_data   (dec_data[511:384]),
    .dec3_tag    (dec_tag[63:48]),
    .dec3_last   (dec_last[3]),
    .host_tvalid (host_tvalid),
    .host_tready (host_tready),
    .host_tdata  (host_tdata),
    .host_tkeep  (host_tkeep),
    .host_tlast  (host_tlast),
    .host_tid    (host_tid),
    .host_tuser  (host_tuser),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // MODELS
  logic [3:0]   issue_valid;
  logic [255:0] issue_command;
  logic [3:0]   stale_active;
  logic [31:0]  stale_tag;

  prx_tb_page_store store ();

  prx_tb_host host (
    .clk                 (clk),
    .rst_n               (model_rst_n),
    .reset_ending        (reset_ending),
    .req_valid           (model_req_valid),
    .req_ready           (req_ready),
    .req_data            (model_req_data),
    .host_tvalid         (host_tvalid),
    .host_tready         (model_host_tready),
    .host_tlast          (host_tlast),
    .host_tuser          (host_tuser),
    .ready_mode          (host_ready_mode),
    .stall_percent       (host_stall_percent),
    .request_gap_percent (request_gap_percent),
    .long_stall_request  (long_stall_request),
    .long_stall_done     ()
  );

  prx_tb_sequencer sequencer (
    .clk           (clk),
    .rst_n         (model_rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (model_cmd_ready),
    .cmd_data      (cmd_data),
    .stall_percent (cmd_stall_percent),
    .latency_min   (latency_min),
    .latency_max   (latency_max),
    .issue_valid   (issue_valid),
    .issue_command (issue_command)
  );

  for (genvar port = 0; port < 4; port++) begin : decoders
    prx_tb_decoder #(.PORT(port)) decoder (
      .clk           (clk),
      .rst_n         (model_rst_n),
      .reset_ending  (reset_ending),
      .issue_valid   (issue_valid[port]),
      .issue_command (issue_command[64*port +: 64]),
      .gap_percent   (gap_percent),
      .keep_stale    (keep_stale),
      .dec_valid     (model_dec_valid[port]),
      .dec_ready     (dec_ready[port]),
      .dec_data      (model_dec_data[128*port +: 128]),
      .dec_tag       (model_dec_tag[16*port +: 16]),
      .dec_last      (model_dec_last[port]),
      .stale_active  (stale_active[port]),
      .stale_tag     (stale_tag[8*port +: 8])
    );
  end

  prx_ref_model model (
    .clk         (clk),
    .rst_n       (rst_n | test_segment),
    .judge       (judge),
    .ready_watch (ready_watch),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_data    (req_data),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_data    (dec_data),
    .dec_tag     (dec_tag),
    .dec_last    (dec_last),
    .host_tvalid (host_tvalid),
    .host_tready (host_tready),
    .host_tdata  (host_tdata),
    .host_tkeep  (host_tkeep),
    .host_tlast  (host_tlast),
    .host_tid    (host_tid),
    .host_tuser  (host_tuser)
  );

  // DECODER BEAT POSITION
  int decoder_beat[4];

  always @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (!rst_n) begin
        decoder_beat[port] = 0;
      end else if (dec_valid[port] && dec_ready[port]) begin
        decoder_beat[port] = dec_last[port] ? 0 : decoder_beat[port] + 1;
      end
    end
  end

  // WATCHDOG
  localparam int IDLE_LIMIT = 8000;

  longint cycle_limit = 60000;

  always @(posedge clk) begin
    if (model.cycle > cycle_limit) begin
      model.fail($sformatf("watchdog, the run passed %0d cycles", cycle_limit));
      model.final_check();
      $display("BENCH FAIL: watchdog");
      $finish;
    end
    if (judge && rst_n && (!model.quiet() || host.queued() != 0) && model.cycle - model.last_activity > longint'(IDLE_LIMIT)) begin
      model.fail($sformatf("watchdog, no transfer on any port for %0d cycles with traffic outstanding", IDLE_LIMIT));
      model.final_check();
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // SHAPES
  localparam int SHAPE_ANY = 0;
  localparam int SHAPE_WORKLOAD = 1;
  localparam int SHAPE_SINGLE = 2;
  localparam int SHAPE_FULL = 3;

  localparam int WARM_SECTORS = 16;
  localparam int MEASURED_SECTORS = 96;

  int tag_pointer = 0;

  initial begin
    for (int port = 0; port < 4; port++) begin
      decoder_beat[port] = 0;
    end
  end

  task automatic shape_of(input int mode, output int first, output int count);
    case (mode)
      SHAPE_SINGLE: begin
        first = int'($urandom_range(3, 1));
        count = 1;
      end
      SHAPE_FULL: begin
        first = 0;
        count = 4;
      end
      default: begin
        if (mode == SHAPE_WORKLOAD && $urandom_range(1) == 0) begin
          first = 0;
          count = 4;
        end else begin
          first = int'($urandom_range(3));
          count = int'($urandom_range(4 - first, 1));
        end
      end
    endcase
  endtask

  task automatic illegal_shape(output int first, output int count);
    int choice;
    int firsts[6];
    int counts[6];
    firsts = '{1, 2, 2, 3, 3, 3};
    counts = '{4, 3, 4, 2, 3, 4};
    choice = int'($urandom_range(9));
    first = int'($urandom_range(3));
    if (choice < 6) begin
      first = firsts[choice];
      count = counts[choice];
    end else if (choice == 6) begin
      count = 0;
    end else begin
      count = int'($urandom_range(7, 5));
    end
  endtask

  // PACKETS
  function automatic logic [95:0] read_packet(input int tag, input logic [31:0] page, input int first, input int count,
                                               input int space, input logic [31:0] reference);
    logic [95:0] packet;
    packet = '0;
    packet[95:94] = KIND_READ;
    packet[31:0] = page;
    packet[63:32] = reference;
    packet[65:64] = 2'(first);
    packet[68:66] = 3'(count);
    packet[72:69] = 4'(space);
    packet[80:73] = 8'(tag);
    return packet;
  endfunction

  task automatic send_format(input int space, input logic [3:0] format);
    logic [95:0] packet;
    packet = '0;
    packet[95:94] = KIND_FORMAT;
    packet[3:0] = 4'(space);
    packet[7:4] = format;
    host.send(packet);
  endtask

  task automatic send_bist();
    logic [95:0] packet;
    packet = '0;
    packet[95:94] = KIND_BIST;
    host.send(packet);
  endtask

  task automatic send_readback(input int register);
    logic [95:0] packet;
    packet = '0;
    packet[95:94] = KIND_READBACK;
    packet[3:0] = 4'(register);
    packet[80:73] = 8'($urandom_range(254));
    host.send(packet);
  endtask

  // TAGS
  // Tag 0xFF is kept for stray codewords and never given to a read.
  function automatic bit tag_free(input int tag);
    if (tag == 255 || model.tag_held(tag) || host.holds_tag(8'(tag))) begin
      return 1'b0;
    end
    for (int port = 0; port < 4; port++) begin
      if (stale_active[port] && int'(stale_tag[8*port +: 8]) == tag) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic take_tag(output int tag);
    int candidate;
    tag = -1;
    while (tag < 0) begin
      for (int step = 0; step < 255 && tag < 0; step++) begin
        candidate = (tag_pointer + step) % 255;
        if (tag_free(candidate)) begin
          tag = candidate;
        end
      end
      if (tag < 0) begin
        @(posedge clk);
      end
    end
    tag_pointer = (tag + 1) % 255;
  endtask

  // READS
  function automatic logic [31:0] new_page(input int slice, input int fault, input int target);
    logic [30:0] number;
    number = 31'($urandom());
    number[1:0] = 2'(slice);
    return store.make_page(fault, target, number);
  endfunction

  task automatic send_read_page(input int tag, input logic [31:0] page, input int first, input int count, input int space,
                                input int reference_offset);
    host.send(read_packet(tag, page, first, count, space, store.reference_base(page) + 32'(first + reference_offset)));
  endtask

  task automatic send_read_tagged(input int tag, input int slice, input int first, input int count, input int space,
                                  input int fault, input int target, input int reference_offset);
    send_read_page(tag, new_page(slice, fault, target), first, count, space, reference_offset);
  endtask

  task automatic send_read(input int slice, input int first, input int count, input int space,
                           input int fault, input int target, input int reference_offset);
    int tag;
    take_tag(tag);
    send_read_tagged(tag, slice, first, count, space, fault, target, reference_offset);
  endtask

  function automatic bit room(input int slice, input int limit);
    return host.queued() < 2 && model.outstanding(slice) + host.queued_sectors(slice) < limit;
  endfunction

  task automatic wait_room(input int slice, input int limit);
    while (!room(slice, limit)) begin
      @(posedge clk);
    end
  endtask

  // A read that finds its slice idle, so its sectors are read as soon as
  // their codewords allow.
  task automatic lone_read(input int slice, input int first, input int count, input int space, input int fault, input int target);
    wait_room(slice, 1);
    send_read(slice, first, count, space, fault, target, 0);
  endtask

  // Reads to the slices in turn, as fast as the limit on sectors
  // outstanding in each slice allows.
  task automatic keep_busy(input int total, input int limit, input int mode, input int spaces);
    int issued;
    int slice;
    int first;
    int count;
    issued = 0;
    slice = 0;
    while (issued < total) begin
      if (room(slice, limit)) begin
        shape_of(mode, first, count);
        send_read(slice, first, count, int'($urandom_range(spaces - 1)), store.CLEAN, 0, 0);
        issued += count;
      end
      slice = (slice + 1) % 4;
      @(posedge clk);
    end
  endtask

  function automatic bit traffic_idle();
    return model.quiet() && host.queued() == 0 && !sequencer.busy() && !decoders[0].decoder.busy() && !decoders[1].decoder.busy()
           && !decoders[2].decoder.busy() && !decoders[3].decoder.busy();
  endfunction

  task automatic wait_quiet();
    while (!traffic_idle()) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // DECODER COUNTERS
  function automatic int junk_sent(input int port);
    case (port)
      0: return decoders[0].decoder.junk_sent;
      1: return decoders[1].decoder.junk_sent;
      2: return decoders[2].decoder.junk_sent;
      default: return decoders[3].decoder.junk_sent;
    endcase
  endfunction

  function automatic int holds_released();
    return decoders[0].decoder.holds_released + decoders[1].decoder.holds_released + decoders[2].decoder.holds_released
           + decoders[3].decoder.holds_released;
  endfunction

  function automatic int copies_queued();
    return decoders[0].decoder.copies_queued + decoders[1].decoder.copies_queued + decoders[2].decoder.copies_queued
           + decoders[3].decoder.copies_queued;
  endfunction

  task automatic plan_copy(input int port, input int tag, input int codeword, input logic [31:0] page);
    case (port)
      0: decoders[0].decoder.plan_copy(8'(tag), codeword, page);
      1: decoders[1].decoder.plan_copy(8'(tag), codeword, page);
      2: decoders[2].decoder.plan_copy(8'(tag), codeword, page);
      default: decoders[3].decoder.plan_copy(8'(tag), codeword, page);
    endcase
  endtask

  task automatic check_planned(input string name, input int count, input int planned);
    $display("prx_tb: %0d %s", count, name);
    if (count != planned) begin
      model.fail($sformatf("%0d %s, planned %0d", count, name, planned));
    end
  endtask

  // The counters are read back only with every port quiet, because a
  // codeword still in flight would move them.
  task automatic check_drops();
    wait_quiet();
    wait_cycles(100);
    for (int port = 0; port < 4; port++) begin
      if (model.dropped[port] != junk_sent(port)) begin
        model.fail($sformatf("slice %0d: model counts %0d dropped codewords, decoder sent %0d that no slot waits for", port,
                             model.dropped[port], junk_sent(port)));
      end
    end
    send_readback(2);
    wait_quiet();
    $display("prx_tb: dropped codewords 0x%016h", model.dropped_value[63:0]);
  endtask

  task automatic check_counts(input int seed, input int framing, input int guard, input int reference);
    if (model.status_counts[0] != seed || model.status_counts[1] != framing || model.status_counts[2] != guard
        || model.status_counts[3] != reference) begin
      model.fail($sformatf("sectors with seed, framing, guard, reference errors: %0d %0d %0d %0d, planned %0d %0d %0d %0d",
                           model.status_counts[0], model.status_counts[1], model.status_counts[2], model.status_counts[3],
                           seed, framing, guard, reference));
    end
  endtask

  // SLOT REUSE
  localparam int SLOT_USES = 3;

  task automatic check_slot_reuse();
    int fewest;
    fewest = model.slot_commands[0][0];
    for (int slice = 0; slice < 4; slice++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (model.slot_commands[slice][slot] < fewest) begin
          fewest = model.slot_commands[slice][slot];
        end
      end
    end
    $display("prx_tb: every slice slot was commanded at least %0d times", fewest);
    if (fewest < SLOT_USES) begin
      model.fail($sformatf("a slice slot was commanded only %0d times, fewer than %0d", fewest, SLOT_USES));
    end
  endtask

  // A header with dec_last, and in the next cycle the header of a second
  // copy under the same tag.
  int          back_to_back_copies = 0;
  logic [3:0]  at_header = 4'hF;
  logic [3:0]  one_beat_seen = 4'h0;
  logic [63:0] one_beat_tag = '0;

  always @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (!rst_n) begin
        at_header[port] <= 1'b1;
        one_beat_seen[port] <= 1'b0;
      end else if (dec_valid[port] && dec_ready[port]) begin
        if (one_beat_seen[port] && at_header[port] && dec_tag[16*port +: 16] == one_beat_tag[16*port +: 16]) begin
          back_to_back_copies++;
        end
        one_beat_seen[port] <= at_header[port] && dec_last[port];
        one_beat_tag[16*port +: 16] <= dec_tag[16*port +: 16];
        at_header[port] <= dec_last[port];
      end else begin
        one_beat_seen[port] <= 1'b0;
      end
    end
  end

  // RESET SEQUENCE
  // rst_n is low at exactly 16 rising edges. Reads outstanding at the
  // reset are sent again under their own tags and in their own order, the
  // first of them offered in the first cycle after reset. A tag whose
  // stale codeword is still to come back waits until that codeword has
  // been dropped.
  task automatic apply_reset(input bit resend);
    logic [95:0] again[$];
    logic [95:0] later[$];
    logic [95:0] packet;
    bit          stale;

    @(negedge clk);
    if (resend) begin
      for (int tag = 0; tag < 255; tag++) begin
        if (model.tag_live(tag)) begin
          again.push_back(model.live_packet(tag));
        end
      end
      for (int index = 0; index < model.pending_count(); index++) begin
        packet = model.pending_at(index);
        if (packet[95:94] == KIND_READ) begin
          again.push_back(packet);
        end
      end
      for (int index = 0; index < host.queued(); index++) begin
        packet = host.packet_at(index);
        if (packet[95:94] == KIND_READ) begin
          again.push_back(packet);
        end
      end
    end
    rst_n = 1'b0;
    @(posedge clk);
    @(negedge clk);

    if (resend) begin
      if (again.size() == 0) begin
        send_read(int'($urandom_range(3)), 0, 4, 0, store.CLEAN, 0, 0);
      end
      foreach (again[index]) begin
        stale = 1'b0;
        for (int port = 0; port < 4; port++) begin
          stale = stale || (stale_active[port] && stale_tag[8*port +: 8] == again[index][80:73]);
        end
        if (stale) begin
          later.push_back(again[index]);
        end else begin
          host.send(again[index]);
        end
      end
    end

    repeat (14) @(posedge clk);
    @(negedge clk);
    reset_ending = 1'b1;
    judge = 1'b1;
    @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    reset_ending = 1'b0;

    if (later.size() != 0) begin
      while (stale_active != 4'b0) begin
        @(posedge clk);
      end
      foreach (later[index]) begin
        host.send(later[index]);
      end
    end
  endtask

  // RESET TRIGGERS
  localparam int AT_TIME = 0;
  localparam int IN_BURST = 1;
  localparam int IN_CODEWORD = 2;
  localparam int IN_COMMAND = 3;

  task automatic traffic_until(input int trigger, input int cycles);
    int slice;
    int first;
    int count;
    bit hit;
    slice = 0;
    hit = 1'b0;
    for (int elapsed = 0; elapsed < cycles && !hit; elapsed++) begin
      if (room(slice, 8)) begin
        shape_of(SHAPE_ANY, first, count);
        send_read(slice, first, count, int'($urandom_range(2)), store.CLEAN, 0, 0);
      end
      slice = (slice + 1) % 4;
      @(posedge clk);
      case (trigger)
        IN_BURST: hit = host.burst_sector && host.beat_in_burst >= 20 && host.beat_in_burst <= 100;
        IN_CODEWORD: begin
          for (int port = 0; port < 4; port++) begin
            hit = hit || (decoder_beat[port] >= 10 && decoder_beat[port] <= 130);
          end
        end
        IN_COMMAND: hit = cmd_valid && !cmd_ready;
        default: hit = 1'b0;
      endcase
    end
    if (trigger != AT_TIME && !hit) begin
      model.fail($sformatf("reset trigger %0d not reached within %0d cycles", trigger, cycles));
    end
  endtask

  // WORKLOAD
  task automatic measure(input string name);
    real    cycles;
    int     counts[4];
    longint start;
    for (int slice = 0; slice < 4; slice++) begin
      counts[slice] = 0;
    end
    while (model.first_beats.size() <= WARM_SECTORS + MEASURED_SECTORS) begin
      @(posedge clk);
    end
    start = model.first_beats[WARM_SECTORS];
    cycles = real'(model.first_beats[WARM_SECTORS + MEASURED_SECTORS] - start) / real'(MEASURED_SECTORS);
    for (int index = WARM_SECTORS; index < WARM_SECTORS + MEASURED_SECTORS; index++) begin
      counts[model.first_beat_slices[index]]++;
    end
    $display("prx_tb: sectors by slice in the window %0d %0d %0d %0d", counts[0], counts[1], counts[2], counts[3]);
    $display("FIGURE %s %0.2f", name, cycles);
    if (cycles > 129.0) begin
      model.fail($sformatf("%s %0.2f is above 129.0", name, cycles));
    end
    for (int slice = 0; slice < 4; slice++) begin
      if (counts[slice] < MEASURED_SECTORS / 8) begin
        model.fail($sformatf("slice %0d sent only %0d of the %0d measured sectors", slice, counts[slice], MEASURED_SECTORS));
      end
    end
  endtask

  task automatic test_workload();
    send_format(0, 4'h7);
    send_format(1, 4'h3);
    send_format(2, 4'h5);
    send_format(3, 4'hF);
    latency_min = 200;
    latency_max = 600;
    fork
      keep_busy(176, 12, SHAPE_WORKLOAD, 4);
      measure("sector_cycles");
    join
    wait_quiet();
  endtask

  // Single-sector reads of sectors 1 to 3, three new codewords each, at a
  // fixed decoder latency of 600 cycles.
  task automatic test_single600();
    send_format(0, 4'h7);
    latency_min = 600;
    latency_max = 600;
    fork
      keep_busy(160, 8, SHAPE_SINGLE, 1);
      measure("single_sector_cycles");
    join
    wait_quiet();
  endtask

  // Every first sector and count, the illegal ones answered by error
  // records and no command.
  task automatic test_shapes();
    int firsts[$];
    int counts[$];
    int order[$];
    int slice;
    int first;
    int count;
    int queued;
    int peak;
    send_format(1, 4'h7);
    latency_min = 200;
    latency_max = 600;
    for (int round = 0; round < 2; round++) begin
      for (int first = 0; first < 4; first++) begin
        for (int count = 1; count <= 4; count++) begin
          firsts.push_back(first);
          counts.push_back(count);
        end
      end
      for (int count = 0; count < 8; count++) begin
        if (count == 0 || count >= 5) begin
          firsts.push_back(int'($urandom_range(3)));
          counts.push_back(count);
        end
      end
    end
    for (int index = 0; index < firsts.size(); index++) begin
      order.push_back(index);
    end
    order.shuffle();
    foreach (order[step]) begin
      slice = step % 4;
      wait_room(slice, 8);
      send_read(slice, firsts[order[step]], counts[order[step]], int'($urandom_range(1)), store.CLEAN, 0, 0);
      if (step % 8 == 7) begin
        send_readback(1);
      end
    end
    keep_busy(32, 8, SHAPE_FULL, 2);

    // SHARED CODEWORD FIRST
    // Codeword 1 fills while the other three are held back, and the reads
    // behind take the slots as soon as they are released.
    for (slice = 0; slice < 2; slice++) begin
      lone_read(slice, 0, 2, 1, store.SHARED_FIRST, 1);
      send_read(slice, 0, 4, 1, store.CLEAN, 0, 0);
      send_read(slice, 1, 3, 0, store.CLEAN, 0, 0);
    end
    wait_quiet();
    check_planned("held codewords", holds_released(), 6);

    // EVERY TRACKER ENTRY IN USE
    // More sectors wait on slice 2 than its entries and the merge slots can
    // hold, with checks and faults that differ from read to read.
    wait_room(2, 1);
    queued = 0;
    while (queued < TRACKER_ENTRIES + MERGE_SLOTS + 6) begin
      shape_of(SHAPE_ANY, first, count);
      send_read(2, first, count, int'($urandom_range(1)), ($urandom_range(2) == 0) ? store.PI_FAULT : store.CLEAN,
                int'($urandom_range(7)), ($urandom_range(3) == 0) ? 2 : 0);
      queued += count;
    end
    peak = 0;
    while (!traffic_idle()) begin
      if (model.outstanding(2) > peak) begin
        peak = model.outstanding(2);
      end
      @(posedge clk);
    end
    $display("prx_tb: at most %0d sectors outstanding on slice 2", peak);
    if (peak < TRACKER_ENTRIES + MERGE_SLOTS + 1) begin
      model.fail($sformatf("only %0d sectors were outstanding on slice 2, too few to fill %0d entries", peak, TRACKER_ENTRIES));
    end
  endtask

  // Random host stalls, and one long stall mid-sector while other sectors
  // complete behind it.
  task automatic test_stalls();
    host_ready_mode = host.RANDOM;
    host_stall_percent = 30;
    request_gap_percent = 20;
    gap_percent = 20;
    cmd_stall_percent = 30;
    latency_min = 100;
    latency_max = 600;
    fork
      keep_busy(96, 10, SHAPE_ANY, 2);
      begin
        while (model.sectors_sent < 8) begin
          @(posedge clk);
        end
        long_stall_request = 1'b1;
      end
    join
    wait_quiet();
    if (!host.long_stall_done) begin
      model.fail("the 1000-cycle host stall never started");
    end
  endtask

  // The host takes beats in runs of one to three cycles, so the merge
  // accepts sector beats only part of the time while the decoders keep
  // sending.
  task automatic test_mergetoggle();
    host_ready_mode = host.TOGGLE;
    latency_min = 60;
    latency_max = 160;
    ready_watch = 1'b1;
    keep_busy(80, 12, SHAPE_FULL, 1);
    wait_quiet();
    ready_watch = 1'b0;
  endtask

  // Header, length and tag errors, the application tag escape, and
  // codewords that no slot waits for.
  task automatic error_read(input int slice, input int first, input int count, input int space, input int fault, input int target,
                            input int reference_offset);
    wait_room(slice, 8);
    send_read(slice, first, count, space, fault, target, reference_offset);
  endtask

  // A read of sector 0, then once it has left a read of sectors 0 and 1
  // under the same tag, which is sent a copy of the first page's codeword
  // 1 ahead of its own.
  task automatic late_copy(input int slice, input bit same_page);
    int          tag;
    logic [31:0] page;
    logic [31:0] later_page;
    wait_room(slice, 8);
    take_tag(tag);
    page = new_page(slice, store.CLEAN, 0);
    send_read_page(tag, page, 0, 1, 0, 0);
    while (host.holds_tag(8'(tag)) || model.tag_held(tag)) begin
      @(posedge clk);
    end
    later_page = same_page ? page : new_page(slice, store.CLEAN, 0);
    plan_copy(slice, tag, 1, page);
    send_read_page(tag, later_page, 0, 2, 0, 0);
  endtask

  task automatic test_errors();
    send_format(0, 4'h0);
    send_format(1, 4'h7);
    send_format(2, 4'hF);
    send_format(3, 4'h3);
    send_format(4, 4'h5);
    send_format(5, 4'h6);
    latency_min = 200;
    latency_max = 500;

    // HEADER AND LENGTH
    error_read(0, 0, 4, 1, store.BAD_SEED, 3, 0);
    error_read(1, 0, 4, 0, store.BAD_SEED, 0, 0);
    error_read(2, 2, 1, 1, store.BAD_SEED, 4, 0);
    error_read(3, 0, 4, 1, store.SHORT_PARITY, 1, 0);
    error_read(0, 0, 4, 1, store.SHORT_PAYLOAD, 5, 0);
    error_read(1, 0, 4, 1, store.LONG, 7, 0);

    // GUARD AND REFERENCE TAGS
    error_read(2, 0, 4, 1, store.PI_FAULT, 2, 0);
    error_read(3, 0, 4, 0, store.PI_FAULT, 2, 0);
    error_read(0, 0, 4, 4, store.PI_FAULT, 2, 0);
    error_read(1, 0, 4, 5, store.PI_FAULT, 2, 0);
    error_read(2, 0, 4, 3, store.PI_FAULT, 2, 0);
    error_read(3, 0, 4, 1, store.CLEAN, 0, 5);
    error_read(0, 0, 4, 3, store.CLEAN, 0, 5);
    error_read(1, 1, 2, 4, store.CLEAN, 0, 5);

    // APPLICATION TAG ESCAPE
    error_read(2, 0, 4, 2, store.PI_FAULT, 5, 0);
    error_read(3, 0, 4, 1, store.PI_FAULT, 5, 0);
    error_read(0, 0, 4, 2, store.PI_FAULT, 6, 5);

    // DROPPED CODEWORDS
    error_read(1, 0, 4, 1, store.DUPLICATE, 2, 0);
    error_read(2, 0, 4, 1, store.SLOT_SEVEN, 4, 0);
    error_read(3, 0, 4, 1, store.STRAY, 6, 0);
    error_read(0, 0, 1, 1, store.DUPLICATE, 0, 0);

    // ONE-BEAT CODEWORD AND ITS COPY
    error_read(2, 1, 2, 1, store.ONE_BEAT, 3, 0);

    // LAST CODEWORD ENDED IN ITS PARITY OR OVERLONG
    // The codeword comes once its sector has started on the other two.
    lone_read(3, 1, 2, 1, store.LATE_SHORT_PARITY, 3);
    lone_read(0, 2, 2, 1, store.LATE_LONG, 5);

    // LATE COPY UNDER A REUSED TAG
    late_copy(1, 1'b0);
    late_copy(2, 1'b1);

    wait_quiet();
    check_counts(6, 11, 3, 10);
    check_planned("one-beat codewords followed at once by a copy", back_to_back_copies, 1);
    check_planned("held codewords", holds_released(), 2);
    check_planned("copies under a reused tag", copies_queued(), 2);
    check_drops();

    // TRAFFIC AFTER THE ERRORS
    keep_busy(24, 8, SHAPE_ANY, 2);
    wait_quiet();
    check_drops();
  endtask

  // Format changes right behind a queued read in both directions, and
  // reads that wait in the port behind one that reuses a live tag.
  task automatic test_config();
    int tag;
    send_format(3, 4'h7);
    send_format(5, 4'h1);
    send_readback(0);
    send_readback(7);
    send_readback(15);
    latency_min = 400;
    latency_max = 600;

    // CHECK TURNED OFF BEHIND A QUEUED READ
    for (int index = 0; index < 6; index++) begin
      send_read(0, 0, 4, 0, store.CLEAN, 0, 0);
    end
    send_read(0, 0, 4, 3, store.CLEAN, 0, 5);
    send_format(3, 4'h1);
    send_read(0, 0, 4, 3, store.CLEAN, 0, 5);
    send_readback(1);

    // CHECK TURNED ON BEHIND A QUEUED READ
    for (int index = 0; index < 4; index++) begin
      send_read(1, 0, 4, 0, store.CLEAN, 0, 0);
    end
    send_read(1, 0, 4, 5, store.PI_FAULT, 0, 5);
    send_format(5, 4'h7);
    send_read(1, 0, 4, 5, store.PI_FAULT, 0, 5);
    send_readback(1);

    // LIVE TAG
    // The second read waits in the port with a format change for its own
    // namespace right behind it, which must not reach it but must reach
    // the read after the change.
    send_format(7, 4'h0);
    take_tag(tag);
    send_read_tagged(tag, 2, 0, 4, 0, store.CLEAN, 0, 0);
    send_read_tagged(tag, 3, 0, 4, 7, store.PI_FAULT, 1, 0);
    send_format(7, 4'h3);
    send_read(3, 0, 4, 7, store.PI_FAULT, 1, 0);
    send_format(7, 4'h0);
    send_read(1, 0, 4, 7, store.PI_FAULT, 1, 0);
    send_readback(1);
    keep_busy(32, 8, SHAPE_FULL, 1);
    wait_quiet();

    check_counts(0, 0, 2, 8);
    if (model.live_wait_cycles == 0) begin
      model.fail("the read with a live tag never had to wait");
    end
    $display("prx_tb: the read with a live tag waited %0d cycles, with up to %0d packets taken behind a held one",
             model.live_wait_cycles, model.most_behind);
  endtask

  // BIST between reads, then BIST alone for its run time.
  task automatic test_bist();
    longint cycles;
    longint started;
    send_format(1, 4'h7);
    send_format(6, 4'h3);
    send_readback(0);
    latency_min = 400;
    latency_max = 600;

    // TAGS OF EVERY ROW
    // One read for each group of 16 tags ahead of the first BIST start, so a
    // live tag that is never freed holds the start and the run stops.
    for (int row = 0; row < 16; row++) begin
      wait_room(row % 4, 4);
      send_read_tagged(16 * row + (row % 16), row % 4, 3, 1, 1, store.CLEAN, 0, 0);
    end
    wait_quiet();

    // BIST BETWEEN READS
    // The stray codeword goes out once the reads ahead of the start have
    // left, so it meets the slices while BIST runs.
    for (int index = 0; index < 8; index++) begin
      send_read(index % 4, 0, 4, (index % 2 == 0) ? 1 : 6, store.CLEAN, 0, 0);
    end
    started = model.bist_start_cycle;
    send_bist();
    send_readback(0);
    for (int index = 0; index < 8; index++) begin
      send_read(index % 4, 0, 4, 1, store.CLEAN, 0, 0);
    end
    while (model.bist_start_cycle == started) begin
      @(posedge clk);
    end
    wait_cycles(100);
    decoders[2].decoder.send_stray(new_page(2, store.CLEAN, 0));
    while (model.status_cycle <= model.bist_start_cycle) begin
      @(posedge clk);
    end
    $display("prx_tb: BIST between reads reported done %0d cycles after the port drained, with up to %0d packets taken behind it",
             model.status_cycle - model.bist_start_cycle, model.most_behind);
    wait_quiet();
    check_drops();

    // BIST ALONE
    started = model.bist_start_cycle;
    send_bist();
    send_readback(0);
    while (model.bist_start_cycle == started || model.status_cycle <= model.bist_start_cycle) begin
      @(posedge clk);
    end
    cycles = model.status_cycle - model.bist_start_cycle;
    $display("FIGURE bist_cycles %0d", cycles);
    if (cycles >= 20000) begin
      model.fail($sformatf("BIST took %0d cycles", cycles));
    end
    send_readback(1);
    keep_busy(32, 8, SHAPE_FULL, 2);
    wait_quiet();
    check_drops();
  endtask

  task automatic wait_port_full(input int cycles);
    int elapsed;
    elapsed = 0;
    while (!(model.waiting_for_tag() && req_valid && !req_ready) && elapsed < cycles) begin
      @(posedge clk);
      elapsed++;
    end
    if (elapsed == cycles) begin
      model.fail($sformatf("the port did not fill behind a read with a live tag within %0d cycles", cycles));
    end
  endtask

  // Resets in mid-traffic, each followed at once by a request and a stale
  // codeword.
  // TEST-MODE RESET
  // With test_mode set and clk still running, the block runs on test_clk, so
  // the ready rises seven test_clk edges after rst_n rises, never within five.
  task automatic check_test_mode_reset();
    int edges;
    wait_quiet();
    test_segment = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(posedge test_clk);
    test_mode = 1'b1;
    repeat (16) @(posedge test_clk);
    @(negedge test_clk);
    rst_n = 1'b1;
    edges = 0;
    while (edges < 30) begin
      @(posedge test_clk);
      #0.1;
      edges++;
      if (req_ready) begin
        break;
      end
    end
    if (edges < 6 || !req_ready) begin
      model.fail($sformatf("in test mode req_ready rose %0d test_clk edges after rst_n rose (ready %0b), expected 7", edges, req_ready));
    end
    @(negedge test_clk);
    rst_n = 1'b0;
    repeat (3) @(posedge test_clk);
    test_mode = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    test_segment = 1'b0;
    apply_reset(1'b0);
  endtask

  task automatic test_reset();
    int tag;
    keep_stale = 1'b1;
    latency_min = 100;
    latency_max = 400;
    send_format(2, 4'h7);
    send_readback(1);

    // DURING A HOST BURST
    traffic_until(IN_BURST, 6000);
    apply_reset(1'b1);
    send_readback(1);
    send_readback(0);

    // DURING A CODEWORD
    traffic_until(IN_CODEWORD, 6000);
    apply_reset(1'b1);

    // DURING A HELD COMMAND
    cmd_stall_percent = 60;
    traffic_until(IN_COMMAND, 6000);
    apply_reset(1'b1);
    cmd_stall_percent = 0;

    // WHILE A READ WAITS FOR ITS TAG
    // The port is full behind the waiting read, with one more packet held
    // on req_*, when rst_n falls.
    take_tag(tag);
    send_read_tagged(tag, 2, 0, 4, 0, store.CLEAN, 0, 0);
    send_read_tagged(tag, 3, 0, 4, 0, store.CLEAN, 0, 0);
    send_readback(1);
    send_read(0, 1, 2, 2, store.CLEAN, 0, 0);
    send_read(1, 0, 1, 2, store.CLEAN, 0, 0);
    wait_port_full(6000);
    wait_cycles(int'($urandom_range(20, 3)));
    apply_reset(1'b1);

    // AT RANDOM POINTS
    for (int point = 0; point < 2; point++) begin
      traffic_until(AT_TIME, int'($urandom_range(3000, 200)));
      apply_reset(1'b1);
    end

    keep_busy(24, 8, SHAPE_ANY, 3);
    wait_quiet();
    check_drops();
    send_readback(1);
    wait_quiet();

    check_test_mode_reset();
    keep_busy(8, 8, SHAPE_ANY, 3);
    wait_quiet();
  endtask

  function automatic int live_tag();
    int start;
    int tag;
    start = int'($urandom_range(254));
    for (int step = 0; step < 255; step++) begin
      tag = (start + step) % 255;
      if (model.tag_live(tag) && !model.tag_pending(tag) && !host.holds_tag(8'(tag))) begin
        return tag;
      end
    end
    return -1;
  endfunction

  task automatic test_random();
    int choice;
    int issued;
    int slice;
    int first;
    int count;
    int tag;
    int fault;
    host_ready_mode = host.RANDOM;
    host_stall_percent = int'($urandom_range(40));
    request_gap_percent = int'($urandom_range(30));
    gap_percent = int'($urandom_range(30));
    cmd_stall_percent = int'($urandom_range(40));
    latency_min = int'($urandom_range(300, 20));
    latency_max = latency_min + int'($urandom_range(400));
    $display("prx_tb: host stalls %0d%%, request gaps %0d%%, decoder gaps %0d%%, command stalls %0d%%, latency %0d to %0d",
             host_stall_percent, request_gap_percent, gap_percent, cmd_stall_percent, latency_min, latency_max);
    for (int space = 0; space < 16; space++) begin
      send_format(space, 4'($urandom_range(15)));
    end

    issued = 0;
    while (issued < 100) begin
      choice = int'($urandom_range(99));
      slice = int'($urandom_range(3));
      if (choice < 5) begin
        send_format(int'($urandom_range(15)), 4'($urandom_range(15)));
      end else if (choice < 10) begin
        send_readback((choice == 5) ? 0 : ((choice == 6) ? 1 : int'($urandom_range(15, 3))));
      end else if (choice < 14) begin
        illegal_shape(first, count);
        send_read(slice, first, count, int'($urandom_range(15)), store.CLEAN, 0, 0);
      end else if (choice < 17) begin
        tag = live_tag();
        if (tag >= 0 && room(slice, 8)) begin
          shape_of(SHAPE_ANY, first, count);
          send_read_tagged(tag, slice, first, count, int'($urandom_range(15)), store.CLEAN, 0, 0);
          issued += count;
        end
      end else if (room(slice, 8)) begin
        shape_of(SHAPE_ANY, first, count);
        fault = store.CLEAN;
        if ($urandom_range(4) == 0) begin
          fault = int'($urandom_range(15, 8));
        end else if ($urandom_range(9) == 0) begin
          fault = int'($urandom_range(4, 1));
        end
        send_read(slice, first, count, int'($urandom_range(15)), fault, int'($urandom_range(7)),
                  ($urandom_range(9) == 0) ? 3 : 0);
        issued += count;
      end
      @(posedge clk);
    end
    wait_quiet();
    check_drops();
  endtask

  // RUN
  initial begin
    string test;
    int    seed;
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("prx_tb: test %s, seed %0d, clock period %0.4f ns", test, seed, period_ns);

    if (test == "reset") begin
      scramble = 1'b1;
      wait_cycles(int'($urandom_range(200, 20)));
      @(negedge clk);
      scramble = 1'b0;
    end
    apply_reset(1'b0);

    case (test)
      "workload": test_workload();
      "single600": test_single600();
      "shapes": test_shapes();
      "stalls": test_stalls();
      "mergetoggle": test_mergetoggle();
      "errors": test_errors();
      "config": test_config();
      "bist": test_bist();
      "reset": test_reset();
      "random": test_random();
      default: model.fail($sformatf("no test named %s", test));
    endcase

    model.final_check();
    check_slot_reuse();
    $display("prx_tb: %0d sectors checked", model.sectors_sent);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", model.errors);
    end
    $finish;
  end

endmodule
