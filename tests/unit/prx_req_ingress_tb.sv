// Self-checking unit testbench of the request ingress.
`timescale 1ns/10ps

module prx_req_ingress_tb;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rst_early = 1'b1;
  logic scan_en = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [95:0]  req_data = '0;
  logic         rq_valid;
  logic         rq_ready = 1'b0;
  logic [7:0]   rq_tag;
  logic [31:0]  rq_page;
  logic [1:0]   rq_first;
  logic [2:0]   rq_count;
  logic [3:0]   rq_format;
  logic [31:0]  rq_reference;
  logic         rec_valid;
  logic         rec_ready = 1'b0;
  logic [255:0] rec_data;
  logic [7:0]   rec_tid;
  logic [7:0]   rec_tuser;
  logic         done_valid = 1'b0;
  logic [7:0]   done_tag = '0;
  logic [3:0]   drop = '0;
  logic         bist_start;
  logic [3:0]   slice_bist_done = '0;
  logic [31:0]  slice_bist_fail = '0;
  logic         mbist_done = 1'b0;
  logic [1:0]   context_bist_fail = '0;
  logic [1:0]   merge_bist_fail = '0;

  prx_req_ingress dut (
    .clk               (clk),
    .rst               (rst),
    .rst_early         (rst_early),
    .scan_en           (scan_en),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_data          (req_data),
    .rq_valid          (rq_valid),
    .rq_ready          (rq_ready),
    .rq_tag            (rq_tag),
    .rq_page           (rq_page),
    .rq_first          (rq_first),
    .rq_count          (rq_count),
    .rq_format         (rq_format),
    .rq_reference      (rq_reference),
    .rec_valid         (rec_valid),
    .rec_ready         (rec_ready),
    .rec_data          (rec_data),
    .rec_tid           (rec_tid),
    .rec_tuser         (rec_tuser),
    .done_valid        (done_valid),
    .done_tag          (done_tag),
    .drop              (drop),
    .bist_start        (bist_start),
    .slice_bist_done   (slice_bist_done),
    .slice_bist_fail   (slice_bist_fail),
    .mbist_done        (mbist_done),
    .context_bist_fail (context_bist_fail),
    .merge_bist_fail   (merge_bist_fail)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // PACKETS
  function automatic logic [95:0] read_packet(input logic [7:0] tag, input logic [3:0] namespace_id,
                                              input logic [1:0] first, input logic [2:0] count,
                                              input logic [31:0] page, input logic [31:0] reference_tag);
    read_packet = {2'd0, 13'd0, tag, namespace_id, count, first, reference_tag, page};
  endfunction

  function automatic logic [95:0] format_packet(input logic [3:0] namespace_id, input logic [3:0] format);
    format_packet = {2'd1, 86'd0, format, namespace_id};
  endfunction

  function automatic logic [95:0] bist_packet();
    bist_packet = {2'd2, 94'd0};
  endfunction

  function automatic logic [95:0] readback_packet(input logic [7:0] tag, input logic [3:0] register);
    readback_packet = {2'd3, 13'd0, tag, 69'd0, register};
  endfunction

  // REFERENCE MODEL
  // Expectations are formed when a packet is queued, in stream order, which
  // gives the same result as taking them at acceptance.
  typedef struct packed {
    logic [7:0]  tag;
    logic [31:0] page;
    logic [1:0]  first;
    logic [2:0]  count;
    logic [3:0]  format;
    logic [31:0] reference_tag;
  } span_t;

  typedef struct packed {
    logic [7:0]  tid;
    logic [7:0]  tuser;
    logic [95:0] payload;
  } record_t;

  logic [95:0]  packet_queue[$];
  logic [$bits(span_t)-1:0]   expected_span[$];
  logic [$bits(record_t)-1:0] expected_record[$];
  logic [3:0]   model_format[16];
  logic [15:0]  model_drop[4];
  logic [65:0]  model_status = '0;
  int           spans_queued = 0;
  int           records_queued = 0;
  int           spans_seen = 0;
  int           records_seen = 0;
  int           bist_spans_before = -1;
  int           bist_records_before = -1;

  // Planned result of the next BIST run.
  logic [31:0]  plan_slice_fail = '0;
  logic [1:0]   plan_context_fail = '0;
  logic [1:0]   plan_merge_fail = '0;
  int           plan_length[5] = '{300, 180, 420, 260, 350};

  task automatic model_reset();
    for (int n = 0; n < 16; n++) model_format[n] = 4'd0;
    for (int k = 0; k < 4; k++) model_drop[k] = 16'd0;
    model_status = '0;
  endtask

  function automatic logic legal_shape(input logic [1:0] first, input logic [2:0] count);
    legal_shape = (count >= 1) && (count <= 4) && (int'(first) + int'(count) <= 4);
  endfunction

  function automatic logic [95:0] readback_model(input logic [3:0] register);
    logic [95:0] value;
    value = '0;
    case (register)
      4'd0: value[65:0] = model_status;
      4'd1: for (int n = 0; n < 16; n++) value[4*n +: 4] = model_format[n];
      4'd2: for (int k = 0; k < 4; k++) value[16*k +: 16] = model_drop[k];
      default: value = '0;
    endcase
    readback_model = value;
  endfunction

  task automatic send(input logic [95:0] packet);
    span_t   span;
    record_t record;
    case (packet[95:94])
      2'd0: begin
        if (legal_shape(packet[65:64], packet[68:66])) begin
          span.tag = packet[80:73];
          span.page = packet[31:0];
          span.first = packet[65:64];
          span.count = packet[68:66];
          span.format = model_format[packet[72:69]];
          span.reference_tag = packet[63:32];
          expected_span.push_back(span);
          spans_queued++;
        end else begin
          record.tid = packet[80:73];
          record.tuser = 8'd1;
          record.payload = packet;
          expected_record.push_back(record);
          records_queued++;
        end
      end
      2'd1: model_format[packet[3:0]] = packet[7:4];
      2'd2: begin
        bist_spans_before = spans_queued;
        bist_records_before = records_queued;
        model_status = '0;
        model_status[31:0] = plan_slice_fail;
        model_status[33:32] = plan_context_fail;
        model_status[35:34] = plan_merge_fail;
        model_status[64] = 1'b1;
        model_status[65] = (plan_slice_fail == 0) && (plan_context_fail == 0) && (plan_merge_fail == 0);
      end
      default: begin
        record.tid = packet[80:73];
        record.tuser = 8'd2;
        record.payload = readback_model(packet[3:0]);
        expected_record.push_back(record);
        records_queued++;
      end
    endcase
    packet_queue.push_back(packet);
  endtask

  // REQUEST DRIVER
  int  packets_taken = 0;
  bit  request_fire;

  initial begin
    forever begin
      @(posedge clk);
      request_fire = req_valid && req_ready;
      @(negedge clk);
      if (request_fire) begin
        req_valid = 1'b0;
        packets_taken++;
      end
      if (rst) begin
        req_valid = 1'b0;
      end else if (!req_valid && packet_queue.size() > 0) begin
        req_data = packet_queue.pop_front();
        req_valid = 1'b1;
      end
    end
  end

  // SPAN CALCULATOR AND MERGE MODELS
  int  rq_ready_percent = 100;
  int  rec_ready_percent = 100;
  bit  auto_done = 1'b1;
  int  done_due[$];
  logic [7:0] done_queue[$];
  bit  live_model[256];
  int  live_count = 0;

  always @(negedge clk) begin
    rq_ready <= ($urandom_range(99) < rq_ready_percent);
    rec_ready <= ($urandom_range(99) < rec_ready_percent);
  end

  task automatic schedule_done(input logic [7:0] tag, input int delay);
    done_queue.push_back(tag);
    done_due.push_back(cycle + delay);
  endtask

  always @(posedge clk) begin
    span_t   span;
    record_t record;
    if (!rst && rq_valid && rq_ready) begin
      spans_seen++;
      if (expected_span.size() == 0) begin
        fail($sformatf("unexpected span request tag %0d", rq_tag));
      end else begin
        span = expected_span.pop_front();
        if ({rq_tag, rq_page, rq_first, rq_count, rq_format, rq_reference} !== span) begin
          fail($sformatf("span request tag %0d page %h first %0d count %0d format %h reference_tag %h, expected tag %0d page %h first %0d count %0d format %h reference_tag %h",
                         rq_tag, rq_page, rq_first, rq_count, rq_format, rq_reference,
                         span.tag, span.page, span.first, span.count, span.format, span.reference_tag));
        end
      end
      if (live_model[rq_tag]) begin
        fail($sformatf("tag %0d issued while live", rq_tag));
      end
      live_model[rq_tag] = 1'b1;
      live_count++;
      if (auto_done) begin
        schedule_done(rq_tag, 5 + $urandom_range(40));
      end
    end
    if (!rst && rec_valid && rec_ready) begin
      records_seen++;
      if (expected_record.size() == 0) begin
        fail($sformatf("unexpected record tid %0d", rec_tid));
      end else begin
        record = expected_record.pop_front();
        if (rec_tid !== record.tid || rec_tuser !== record.tuser || rec_data !== {160'd0, record.payload}) begin
          fail($sformatf("record tid %0d tuser %0d data %h, expected tid %0d tuser %0d data %h",
                         rec_tid, rec_tuser, rec_data[95:0], record.tid, record.tuser, record.payload));
        end
      end
    end
  end

  // Completions from the merge, at most one a cycle.
  always @(negedge clk) begin
    done_valid <= 1'b0;
    if (!rst && done_queue.size() > 0 && done_due[0] <= cycle) begin
      done_valid <= 1'b1;
      done_tag <= done_queue[0];
      live_model[done_queue[0]] = 1'b0;
      live_count--;
      void'(done_queue.pop_front());
      void'(done_due.pop_front());
    end
  end

  // BIST CONTROLLER MODELS
  // The slices hold done and drop it two cycles after a start. The top
  // controller pulses done for one cycle.
  int  bist_runs = 0;
  int  bist_start_cycle = -1;
  int  bist_last_done_cycle = -1;
  int  bist_counter[5];
  bit  bist_running = 1'b0;

  bit bist_start_last = 1'b0;

  always @(posedge clk) begin
    if (!rst && bist_start && bist_start_last) begin
      fail("bist_start longer than one cycle");
    end
    bist_start_last = bist_start;
    if (!rst && bist_start) begin
      $display("BIST start at cycle %0d", cycle);
      bist_runs++;
      bist_start_cycle = cycle;
      if (bist_running) begin
        fail("BIST start while a run is in progress");
      end
      if (spans_seen != bist_spans_before || records_seen != bist_records_before) begin
        fail($sformatf("BIST start with %0d of %0d earlier reads and %0d of %0d earlier records passed",
                       spans_seen, bist_spans_before, records_seen, bist_records_before));
      end
      if (live_count != 0 || rq_valid || rec_valid) begin
        fail($sformatf("BIST start with %0d live tags, rq_valid %0b, rec_valid %0b", live_count, rq_valid, rec_valid));
      end
      bist_running = 1'b1;
      for (int c = 0; c < 5; c++) bist_counter[c] = plan_length[c];
    end
  end

  always @(negedge clk) begin
    mbist_done <= 1'b0;
    if (bist_running && cycle == bist_start_cycle + 2) begin
      slice_bist_done <= 4'd0;
      slice_bist_fail <= '0;
    end
    if (bist_running && cycle > bist_start_cycle) begin
      for (int c = 0; c < 5; c++) begin
        if (bist_counter[c] > 0) begin
          bist_counter[c]--;
          if (bist_counter[c] == 0) begin
            bist_last_done_cycle = cycle;
            if (c == 4) $display("BIST controller done at cycle %0d", cycle);
            if (c < 4) begin
              slice_bist_done[c] <= 1'b1;
              slice_bist_fail[8*c +: 8] <= plan_slice_fail[8*c +: 8];
            end else begin
              mbist_done <= 1'b1;
              context_bist_fail <= plan_context_fail;
            end
          end
        end
      end
      if (bist_counter[0] == 0 && bist_counter[1] == 0 && bist_counter[2] == 0 &&
          bist_counter[3] == 0 && bist_counter[4] == 0) begin
        bist_running = 1'b0;
      end
    end
    // The top macros clear their fail bits shortly after a start and hold
    // them once set.
    if (bist_running && cycle == bist_start_cycle + 3) begin
      context_bist_fail <= '0;
      merge_bist_fail <= '0;
    end
    if (bist_running && cycle == bist_start_cycle + 100) begin
      merge_bist_fail <= plan_merge_fail;
    end
  end

  // Nothing may pass while BIST runs, and the port must hold ready low.
  always @(posedge clk) begin
    if (!rst && bist_start_cycle >= 0 && (bist_running || bist_last_done_cycle < bist_start_cycle)) begin
      if (rq_valid && rq_ready) fail("span request during BIST");
      if (rec_valid && rec_ready) fail("record during BIST");
      if (cycle > bist_start_cycle + 2 && req_ready) fail("req_ready high during BIST");
    end
  end

  // Control outputs must be known once the unit is out of reset.
  always @(posedge clk) begin
    if (!rst && ((^{req_ready, rq_valid, rec_valid, bist_start}) === 1'bx)) begin
      fail($sformatf("unknown control output %b", {req_ready, rq_valid, rec_valid, bist_start}));
    end
  end

  // HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(input int limit);
    int start;
    start = cycle;
    while ((packet_queue.size() > 0 || req_valid || expected_span.size() > 0 ||
            expected_record.size() > 0 || done_queue.size() > 0 || bist_running) && cycle - start < limit) begin
      @(posedge clk);
    end
    wait_cycles(8);
    $display("  %0d spans and %0d records so far", spans_seen, records_seen);
    if (packet_queue.size() > 0 || expected_span.size() > 0 || expected_record.size() > 0) begin
      fail($sformatf("drain timed out with %0d packets, %0d spans and %0d records outstanding",
                     packet_queue.size(), expected_span.size(), expected_record.size()));
    end
  endtask

  task automatic apply_reset();
    @(negedge clk);
    rst_early = 1'b1;
    @(negedge clk);
    rst = 1'b1;
    @(posedge clk);
    if (req_ready) fail("req_ready high one cycle into reset");
    wait_cycles(16);
    packet_queue.delete();
    expected_span.delete();
    expected_record.delete();
    done_queue.delete();
    done_due.delete();
    for (int t = 0; t < 256; t++) live_model[t] = 1'b0;
    live_count = 0;
    spans_queued = 0;
    records_queued = 0;
    spans_seen = 0;
    records_seen = 0;
    model_reset();
    @(negedge clk);
    rst_early = 1'b0;
    repeat (4) begin
      @(posedge clk);
      if (req_ready) fail("req_ready high before the unit left reset");
      @(negedge clk);
    end
    rst = 1'b0;
    @(posedge clk);
    if (req_ready) fail("req_ready high in the first cycle out of reset");
    wait_cycles(2);
    if (!req_ready) fail("req_ready low after reset");
  endtask

  // WATCHDOG
  initial begin
    #20ms;
    fail("watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

  // TESTS
  int tag_next = 0;

  function automatic logic [7:0] new_tag();
    new_tag = tag_next[7:0];
    tag_next = tag_next + 1;
  endfunction

  initial begin
    int blocked_spans;
    int blocked_records;
    int blocked_taken;
    model_reset();
    for (int t = 0; t < 256; t++) live_model[t] = 1'b0;
    wait_cycles(3);
    if (req_ready) fail("req_ready high in reset");
    apply_reset();

    // Every packet kind, with the status registers still at reset values.
    $display("TEST packet kinds");
    send(format_packet(4'd3, 4'd7));
    send(read_packet(new_tag(), 4'd3, 2'd0, 3'd4, 32'h1234_5671, 32'hA000_0000));
    send(readback_packet(8'd200, 4'd0));
    send(readback_packet(8'd201, 4'd1));
    send(readback_packet(8'd202, 4'd2));
    for (int r = 3; r < 16; r++) send(readback_packet(8'(210 + r), 4'(r)));
    send(read_packet(new_tag(), 4'd5, 2'd2, 3'd2, 32'h0000_0002, 32'h0000_0010));
    drain(2000);

    // All 32 shapes of first and count under back pressure.
    $display("TEST read shapes");
    rq_ready_percent = 60;
    rec_ready_percent = 40;
    for (int f = 0; f < 4; f++) begin
      for (int c = 0; c < 8; c++) begin
        send(read_packet(new_tag(), 4'(f + c), 2'(f), 3'(c), $urandom, $urandom));
      end
    end
    drain(5000);
    rq_ready_percent = 100;
    rec_ready_percent = 100;

    // A read on a live tag waits, and the stream waits behind it.
    $display("TEST live tag");
    auto_done = 1'b0;
    blocked_taken = packets_taken;
    send(read_packet(8'd77, 4'd1, 2'd0, 3'd1, 32'h0000_0100, 32'h1));
    send(read_packet(8'd77, 4'd1, 2'd1, 3'd1, 32'h0000_0200, 32'h2));
    send(readback_packet(8'd78, 4'd1));
    send(read_packet(8'd79, 4'd1, 2'd3, 3'd1, 32'h0000_0300, 32'h3));
    wait_cycles(60);
    blocked_spans = spans_seen;
    blocked_records = records_seen;
    if (expected_span.size() != 2) fail($sformatf("%0d spans outstanding behind a live tag, expected 2", expected_span.size()));
    if (expected_record.size() != 1) fail("readback passed a blocked read");
    if (req_ready) fail("req_ready high behind a blocked read");
    if (packets_taken != blocked_taken + 3) fail($sformatf("%0d packets taken behind a live tag, expected 3", packets_taken - blocked_taken));
    schedule_done(8'd77, 0);
    wait_cycles(20);
    if (spans_seen != blocked_spans + 2) fail("blocked read not released by its done");
    if (records_seen != blocked_records + 1) fail("readback not released");
    schedule_done(8'd77, 3);
    schedule_done(8'd79, 9);
    auto_done = 1'b1;
    drain(2000);

    // A format change behind a waiting read reaches only later reads.
    $display("TEST format copy");
    auto_done = 1'b0;
    send(format_packet(4'd9, 4'd5));
    send(read_packet(8'd90, 4'd9, 2'd0, 3'd2, 32'h0000_0900, 32'h90));
    send(read_packet(8'd90, 4'd9, 2'd2, 3'd2, 32'h0000_0904, 32'h92));
    send(format_packet(4'd9, 4'd0));
    send(read_packet(8'd91, 4'd9, 2'd1, 3'd1, 32'h0000_0908, 32'h93));
    send(read_packet(8'd91, 4'd9, 2'd1, 3'd1, 32'h0000_090C, 32'h94));
    send(format_packet(4'd9, 4'd13));
    send(read_packet(8'd92, 4'd9, 2'd3, 3'd1, 32'h0000_0910, 32'h95));
    wait_cycles(40);
    schedule_done(8'd90, 0);
    wait_cycles(40);
    schedule_done(8'd91, 0);
    wait_cycles(10);
    schedule_done(8'd90, 0);
    schedule_done(8'd91, 20);
    schedule_done(8'd92, 30);
    auto_done = 1'b1;
    drain(2000);
    send(readback_packet(8'd93, 4'd1));
    drain(500);

    // BIST waits for live reads and a pending record, then holds the stream.
    $display("TEST BIST");
    send(readback_packet(8'd94, 4'd0));
    plan_slice_fail = 32'h0020_0100;
    plan_context_fail = 2'b10;
    plan_merge_fail = 2'b01;
    rec_ready_percent = 0;
    for (int n = 0; n < 6; n++) send(read_packet(new_tag(), 4'd9, 2'(n % 4), 3'd1, $urandom, $urandom));
    send(bist_packet());
    send(readback_packet(8'd96, 4'd0));
    send(read_packet(new_tag(), 4'd9, 2'd0, 3'd1, 32'h5, 32'h6));
    send(format_packet(4'd2, 4'd3));
    wait_cycles(100);
    if (bist_runs != 0) fail("BIST started while a record was waiting");
    rec_ready_percent = 100;
    drain(5000);
    if (bist_runs != 1) fail($sformatf("%0d BIST runs, expected 1", bist_runs));

    // A second run with no fails, held by live reads, where every slice still
    // holds done from the first run.
    $display("TEST second BIST");
    plan_slice_fail = '0;
    plan_context_fail = '0;
    plan_merge_fail = '0;
    plan_length = '{150, 400, 120, 90, 60};
    auto_done = 1'b0;
    send(read_packet(8'd140, 4'd0, 2'd0, 3'd1, 32'h10, 32'h0));
    send(read_packet(8'd141, 4'd0, 2'd1, 3'd1, 32'h11, 32'h0));
    send(bist_packet());
    send(readback_packet(8'd97, 4'd0));
    wait_cycles(100);
    if (bist_runs != 1) fail("BIST started while reads were live");
    schedule_done(8'd140, 0);
    wait_cycles(30);
    if (bist_runs != 1) fail("BIST started while a read was live");
    schedule_done(8'd141, 0);
    auto_done = 1'b1;
    drain(5000);
    if (bist_runs != 2) fail($sformatf("%0d BIST runs, expected 2", bist_runs));

    // Dropped codewords, with slice 2 past saturation.
    $display("TEST drop counters");
    for (int n = 0; n < 65540; n++) begin
      @(negedge clk);
      drop = {n < 1, 1'b1, 1'b0, n < 3};
    end
    @(negedge clk);
    drop = '0;
    wait_cycles(2);
    model_drop[0] = 16'd3;
    model_drop[2] = 16'hFFFF;
    model_drop[3] = 16'd1;
    send(readback_packet(8'd98, 4'd2));
    drain(500);

    // Reset in mid traffic clears tags, formats, counters and BIST status.
    $display("TEST reset");
    auto_done = 1'b0;
    for (int n = 0; n < 4; n++) send(read_packet(8'(120 + n), 4'd4, 2'd0, 3'd1, $urandom, $urandom));
    wait_cycles(10);
    apply_reset();
    auto_done = 1'b1;
    for (int n = 0; n < 4; n++) send(read_packet(8'(120 + n), 4'd9, 2'd1, 3'd3, $urandom, $urandom));
    send(readback_packet(8'd130, 4'd0));
    send(readback_packet(8'd131, 4'd1));
    send(readback_packet(8'd132, 4'd2));
    drain(2000);

    if (bist_runs != 2) fail("BIST ran without a start packet");
    $display("spans %0d records %0d BIST runs %0d errors %0d", spans_seen, records_seen, bist_runs, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
