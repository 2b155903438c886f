// Self-checking unit testbench of the merge and host port.
`timescale 1ns/10ps

module prx_merge_tb;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  longint cycle = 0;
  int   errors = 0;

  always #5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // DUT
  logic [3:0]   sec_valid = '0;
  logic [511:0] sec_data = '0;
  logic [3:0]   sec_last = '0;
  logic [31:0]  sec_tag = '0;
  logic [7:0]   sec_sector = '0;
  logic [19:0]  sec_status = '0;
  logic [3:0]   sec_ready;
  logic         rec_valid = 1'b0;
  logic         rec_ready;
  logic [255:0] rec_data = '0;
  logic [7:0]   rec_tid = '0;
  logic [7:0]   rec_tuser = '0;
  logic         host_tvalid;
  logic         host_tready = 1'b0;
  logic [255:0] host_tdata;
  logic [31:0]  host_tkeep;
  logic         host_tlast;
  logic [7:0]   host_tid;
  logic [7:0]   host_tuser;
  logic         done_valid;
  logic [7:0]   done_tag;
  logic [1:0]   bist_fail;

  prx_merge dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .sec_valid   (sec_valid),
    .sec_data    (sec_data),
    .sec_last    (sec_last),
    .sec_tag     (sec_tag),
    .sec_sector  (sec_sector),
    .sec_status  (sec_status),
    .sec_ready   (sec_ready),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .rec_tid     (rec_tid),
    .rec_tuser   (rec_tuser),
    .host_tvalid (host_tvalid),
    .host_tready (host_tready),
    .host_tdata  (host_tdata),
    .host_tkeep  (host_tkeep),
    .host_tlast  (host_tlast),
    .host_tid    (host_tid),
    .host_tuser  (host_tuser),
    .done_valid  (done_valid),
    .done_tag    (done_tag),
    .bist_active (1'b0),
    .bist_clear  (1'b0),
    .bist_ce     (1'b0),
    .bist_we     (1'b0),
    .bist_addr   (8'd0),
    .bist_value  (1'b0),
    .bist_check  (1'b0),
    .bist_expect (1'b0),
    .bist_fail   (bist_fail)
  );

  // SECTORS
  class Sector;
    logic [7:0]   tag;
    logic [1:0]   index;
    logic [4:0]   status;
    logic [127:0] beats [257];

    function new(input logic [7:0] tag_value);
      tag = tag_value;
      index = 2'($urandom_range(0, 3));
      status = 5'($urandom);
      for (int j = 0; j < 256; j++) begin
        beats[j] = {$urandom, $urandom, $urandom, $urandom};
      end
      beats[256] = {64'd0, $urandom, $urandom};
    endfunction
  endclass

  Sector send_queue [4][$];
  Sector expect_queue [4][$];
  int    tag_count [4];
  int    sent_sectors [4];
  int    checked_sectors [4];

  task automatic add_sectors(input int slice, input int count);
    Sector sector;
    for (int i = 0; i < count; i++) begin
      sector = new({2'(slice), 6'(tag_count[slice])});
      tag_count[slice]++;
      send_queue[slice].push_back(sector);
      expect_queue[slice].push_back(sector);
    end
  endtask

  // SLICE MODELS
  // One top flop carries sec_ready to the slice, which sends a beat only if
  // its pin was high two cycles earlier, and one top flop carries sec_* back.
  logic [3:0]   ready_pin_q = '0;
  logic [3:0]   ready_old_q = '0;
  logic [3:0]   slice_valid = '0;
  logic [511:0] slice_data = '0;
  logic [3:0]   slice_last = '0;
  logic [31:0]  slice_tag = '0;
  logic [7:0]   slice_sector = '0;
  logic [19:0]  slice_status = '0;
  int           beat_index [4];
  int           send_percent = 100;
  int           sector_gap = 0;
  int           gap_left [4];

  always @(posedge clk) begin
    Sector sector;
    if (rst) begin
      ready_pin_q <= '0;
      ready_old_q <= '0;
      slice_valid <= '0;
      sec_valid <= '0;
    end else begin
      ready_pin_q <= sec_ready;
      ready_old_q <= ready_pin_q;
      for (int k = 0; k < 4; k++) begin
        slice_valid[k] <= 1'b0;
        slice_last[k] <= 1'b0;
        if (gap_left[k] > 0) begin
          gap_left[k]--;
        end else if (ready_old_q[k] && (send_queue[k].size() != 0) && ($urandom_range(0, 99) < send_percent)) begin
          sector = send_queue[k][0];
          slice_valid[k] <= 1'b1;
          slice_data[128*k +: 128] <= sector.beats[beat_index[k]];
          slice_last[k] <= beat_index[k] == 256;
          slice_tag[8*k +: 8] <= sector.tag;
          slice_sector[2*k +: 2] <= sector.index;
          slice_status[5*k +: 5] <= (beat_index[k] == 256) ? sector.status : 5'($urandom);
          if (beat_index[k] == 256) begin
            beat_index[k] = 0;
            void'(send_queue[k].pop_front());
            sent_sectors[k]++;
            gap_left[k] = (sector_gap > 0) ? $urandom_range(0, sector_gap) : 0;
          end else begin
            beat_index[k]++;
          end
        end
      end
      sec_valid <= slice_valid;
      sec_data <= slice_data;
      sec_last <= slice_last;
      sec_tag <= slice_tag;
      sec_sector <= slice_sector;
      sec_status <= slice_status;
    end
  end

  // RECORDS
  logic [255:0] record_expect_data [$];
  logic [15:0]  record_expect_id [$];
  int           record_percent = 0;
  int           records_left = 0;
  longint       record_wait_start = 0;
  longint       record_wait_max = 0;

  always @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
    end else if (rec_valid && rec_ready) begin
      record_expect_data.push_back(rec_data);
      record_expect_id.push_back({rec_tid, rec_tuser});
      if (cycle - record_wait_start > record_wait_max) begin
        record_wait_max = cycle - record_wait_start;
      end
      rec_valid <= 1'b0;
    end else if (!rec_valid && (records_left > 0) && ($urandom_range(0, 999) < record_percent)) begin
      rec_valid <= 1'b1;
      rec_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      rec_tid <= 8'($urandom);
      rec_tuser <= {6'($urandom), ($urandom_range(0, 1) != 0) ? 2'd1 : 2'd2};
      records_left--;
      record_wait_start = cycle;
    end
  end

  // HOST MODEL
  int     ready_percent = 100;
  int     stall_at_row = -1;        // stall once when this beat of a burst leaves
  int     stall_length = 0;
  int     stall_left = 0;
  logic   stall_done = 1'b0;

  always @(posedge clk) begin
    if (stall_left > 0) begin
      stall_left--;
      host_tready <= 1'b0;
    end else begin
      host_tready <= $urandom_range(0, 99) < ready_percent;
    end
  end

  // HOST CHECKER
  logic         in_burst = 1'b0;
  int           burst_beat = 0;
  int           burst_slice = 0;
  Sector        burst_sector;
  logic         hold_q = 1'b0;
  logic [304:0] hold_value;
  logic         rst_q = 1'b1;
  logic         done_expect_q = 1'b0;
  logic [7:0]   done_expect_tag;
  longint       burst_starts [$];
  int           burst_slices [$];
  int           bursts = 0;
  int           records_seen = 0;

  always @(posedge clk) begin
    logic [255:0] expect_data;
    logic [7:0]   expect_tuser;
    logic         done_expect;

    done_expect = 1'b0;
    rst_q <= rst;
    if (rst) begin
      in_burst <= 1'b0;
      hold_q <= 1'b0;
      done_expect_q <= 1'b0;
      if (rst_q && (host_tvalid || rec_ready || (sec_ready != 4'd0) || done_valid)) begin
        fail("host_tvalid, rec_ready, sec_ready or done_valid high in reset");
      end
    end else begin
      if (hold_q && !host_tvalid) begin
        fail("host_tvalid fell before host_tready");
      end
      if (hold_q && host_tvalid && (hold_value != {host_tdata, host_tkeep, host_tlast, host_tid, host_tuser})) begin
        fail("host outputs changed while stalled");
      end
      hold_q <= host_tvalid && !host_tready;
      hold_value <= {host_tdata, host_tkeep, host_tlast, host_tid, host_tuser};

      if (done_expect_q && !(done_valid && (done_tag == done_expect_tag))) begin
        fail($sformatf("missing done pulse for tag %0h", done_expect_tag));
      end
      if (done_valid && !done_expect_q) begin
        fail($sformatf("unexpected done pulse for tag %0h", done_tag));
      end

      if (host_tvalid && host_tready) begin
        if (host_tuser[1:0] != 2'd0) begin
          if (in_burst) begin
            fail("record inside a sector burst");
          end
          if (record_expect_data.size() == 0) begin
            fail("record that was never sent");
          end else begin
            if ((host_tdata != record_expect_data[0]) || ({host_tid, host_tuser} != record_expect_id[0])) begin
              fail("record content");
            end
            if (!host_tlast || (host_tkeep != 32'hFFFFFFFF)) begin
              fail("record tlast or tkeep");
            end
            void'(record_expect_data.pop_front());
            void'(record_expect_id.pop_front());
          end
          records_seen++;
        end else begin
          if (!in_burst) begin
            burst_slice = int'(host_tid[7:6]);
            if (expect_queue[burst_slice].size() == 0) begin
              fail($sformatf("sector from slice %0d that was never sent", burst_slice));
              burst_sector = null;
            end else begin
              burst_sector = expect_queue[burst_slice].pop_front();
            end
            burst_beat = 0;
            burst_starts.push_back(cycle);
            burst_slices.push_back(burst_slice);
            bursts++;
            in_burst = 1'b1;
          end
          if (burst_sector != null) begin
            expect_tuser = {burst_sector.status[3:0], burst_sector.index, 2'b00};
            if ((host_tid != burst_sector.tag) || (host_tuser != expect_tuser)) begin
              fail($sformatf("beat %0d tid %0h tuser %0h, expected %0h %0h", burst_beat, host_tid, host_tuser, burst_sector.tag, expect_tuser));
            end
            if (burst_beat < 128) begin
              expect_data = {burst_sector.beats[2*burst_beat+1], burst_sector.beats[2*burst_beat]};
              if ((host_tdata != expect_data) || (host_tkeep != 32'hFFFFFFFF) || host_tlast) begin
                fail($sformatf("tag %0h beat %0d data, tkeep or tlast", host_tid, burst_beat));
              end
            end else begin
              expect_data = {128'd0, burst_sector.beats[256]};
              if ((host_tdata != expect_data) || (host_tkeep != 32'h000000FF) || !host_tlast) begin
                fail($sformatf("tag %0h PI beat data, tkeep or tlast", host_tid));
              end
              done_expect = burst_sector.status[4];
              done_expect_tag <= burst_sector.tag;
            end
          end
          if (burst_beat == stall_at_row && !stall_done) begin
            stall_left = stall_length;
            stall_done = 1'b1;
          end
          if (host_tlast) begin
            if (burst_beat != 128) begin
              fail($sformatf("tlast on beat %0d", burst_beat));
            end
            in_burst = 1'b0;
            checked_sectors[burst_slice]++;
          end
          burst_beat++;
        end
      end
      done_expect_q <= done_expect;
    end
  end

  // PHASES
  task automatic clear_models();
    for (int k = 0; k < 4; k++) begin
      send_queue[k].delete();
      expect_queue[k].delete();
      beat_index[k] = 0;
      gap_left[k] = 0;
    end
    record_expect_data.delete();
    record_expect_id.delete();
    records_left = 0;
    burst_starts.delete();
    burst_slices.delete();
    bursts = 0;
    records_seen = 0;
  endtask

  task automatic apply_reset(input int length);
    rst <= 1'b1;
    repeat (length) @(posedge clk);
    clear_models();
    rst <= 1'b0;
    @(posedge clk);
  endtask

  function automatic int pending();
    int total;
    total = record_expect_data.size() + records_left + int'(rec_valid);
    for (int k = 0; k < 4; k++) begin
      total += expect_queue[k].size();
    end
    return total;
  endfunction

  task automatic run_until_empty(input string phase, input int limit);
    int waited;
    waited = 0;
    while (((pending() != 0) || in_burst) && (waited < limit)) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s did not drain, %0d items left", phase, pending()));
    end
    repeat (20) @(posedge clk);
  endtask

  initial begin
    int   seed;
    real  rate;
    int   first;
    int   last;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Random traffic with host stalls, lazy slices and records.
    apply_reset(16);
    send_percent = 80;
    sector_gap = 40;
    ready_percent = 70;
    record_percent = 20;
    records_left = 40;
    for (int k = 0; k < 4; k++) begin
      add_sectors(k, 12);
    end
    run_until_empty("random traffic", 200000);
    $display("random traffic: %0d bursts, %0d records, longest record wait %0d cycles", bursts, records_seen, record_wait_max);

    // Host stalls for 1,000 cycles after row 11 of a burst while the other
    // slices fill the slot that the burst reads.
    apply_reset(16);
    send_percent = 100;
    sector_gap = 0;
    ready_percent = 100;
    record_percent = 0;
    stall_at_row = 11;
    stall_length = 1000;
    stall_done = 1'b0;
    for (int k = 0; k < 4; k++) begin
      add_sectors(k, 4);
    end
    run_until_empty("long stall", 100000);
    $display("long stall at row 11: %0d bursts", bursts);

    // The same at beat 125, while the PI beat of the burst waits to leave
    // and the slot's new sector completes its rows.
    apply_reset(16);
    stall_at_row = 125;
    stall_done = 1'b0;
    for (int k = 0; k < 4; k++) begin
      add_sectors(k, 4);
    end
    run_until_empty("stall before PI", 100000);
    stall_at_row = -1;
    $display("long stall at beat 125: %0d bursts", bursts);

    // Reset in mid-traffic, then traffic again from the first cycle.
    apply_reset(16);
    ready_percent = 60;
    for (int k = 0; k < 4; k++) begin
      add_sectors(k, 3);
    end
    repeat (700) @(posedge clk);
    rst <= 1'b1;
    @(posedge clk);
    if (host_tvalid) begin
      fail("host_tvalid high one cycle into reset");
    end
    apply_reset(15);
    ready_percent = 90;
    record_percent = 50;
    records_left = 10;
    for (int k = 0; k < 4; k++) begin
      add_sectors(k, 3);
    end
    run_until_empty("after reset", 100000);
    $display("after reset in traffic: %0d bursts, %0d records", bursts, records_seen);

    // Sustained rate with all four slices busy and the host always ready.
    apply_reset(16);
    ready_percent = 100;
    send_percent = 100;
    sector_gap = 0;
    record_percent = 0;
    for (int k = 0; k < 4; k++) begin
      add_sectors(k, 24);
    end
    run_until_empty("sustained rate", 100000);
    first = 8;
    last = burst_starts.size() - 8;
    if (last - first < 64) begin
      fail("too few sectors for the rate");
      rate = 0.0;
    end else begin
      rate = real'(burst_starts[last] - burst_starts[first]) / real'(last - first);
    end
    $display("sustained rate: %0.2f cycles per sector over %0d sectors", rate, last - first);
    for (int k = 0; k < 4; k++) begin
      int count;
      count = 0;
      for (int i = first; i < last; i++) begin
        count += int'(burst_slices[i] == k);
      end
      if (count < (last - first) / 4 - 2) begin
        fail($sformatf("slice %0d had only %0d of %0d sectors at the sustained rate", k, count, last - first));
      end
    end
    if (rate > 129.0) begin
      fail("sustained rate above 129 cycles per sector");
    end

    // Records and sectors together with the host always ready.
    apply_reset(16);
    record_percent = 200;
    records_left = 60;
    record_wait_max = 0;
    for (int k = 0; k < 4; k++) begin
      add_sectors(k, 8);
    end
    run_until_empty("records with sectors", 100000);
    $display("records with sectors: %0d bursts, %0d records, longest record wait %0d cycles", bursts, records_seen, record_wait_max);

    for (int k = 0; k < 4; k++) begin
      $display("slice %0d: %0d sectors sent, %0d checked", k, sent_sectors[k], checked_sectors[k]);
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #50000000;
    $display("timeout");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
