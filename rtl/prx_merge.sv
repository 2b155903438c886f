// Merges the four slices' sector beats and the one-beat records into the host port.
module prx_merge (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [3:0]   sec_valid,
  input  logic [511:0] sec_data,
  input  logic [3:0]   sec_last,
  input  logic [31:0]  sec_tag,
  input  logic [7:0]   sec_sector,
  input  logic [19:0]  sec_status,
  output logic [3:0]   sec_ready,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [255:0] rec_data,
  input  logic [7:0]   rec_tid,
  input  logic [7:0]   rec_tuser,

  output logic         host_tvalid,
  input  logic         host_tready,
  output logic [255:0] host_tdata,
  output logic [31:0]  host_tkeep,
  output logic         host_tlast,
  output logic [7:0]   host_tid,
  output logic [7:0]   host_tuser,

  output logic         done_valid,
  output logic [7:0]   done_tag,

  input  logic         bist_active,
  input  logic         bist_clear,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_value,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic [1:0]   bist_fail
);

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_FILLING = 2'd1;
  localparam logic [1:0] SLOT_COMPLETE = 2'd2;

  // Round-robin pick of one request, searching upward from the pointer.
  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] pointer);
    logic [1:0] index;
    round_robin = '0;
    for (int i = 3; i >= 0; i--) begin
      index = pointer + 2'(i);
      if (request[index]) begin
        round_robin = '0;
        round_robin[index] = 1'b1;
      end
    end
  endfunction

  function automatic logic slot_flag(input logic [2:0] flags, input logic [1:0] slot);
    case (slot)
      2'd1: slot_flag = flags[1];
      2'd2: slot_flag = flags[2];
      default: slot_flag = flags[0];
    endcase
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] onehot);
    encode = {onehot[3] | onehot[2], onehot[3] | onehot[1]};
  endfunction

  // SLICE INPUTS
  logic [3:0]        slot_request;
  logic [3:0]        slot_grant;
  logic [1:0]        grant_index;
  logic [3:0][1:0]   word_full;
  logic [3:0]        word_pi;
  logic [3:0][15:0]  word_addr;
  logic [3:0][511:0] word_data;
  logic [3:0][1:0]   word_take;

  for (genvar k = 0; k < 4; k++) begin : g_input
    prx_merge_input u_input (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .sec_valid        (sec_valid[k]),
      .sec_data         (sec_data[128*k +: 128]),
      .sec_last         (sec_last[k]),
      .sec_tag          (sec_tag[8*k +: 8]),
      .sec_sector       (sec_sector[2*k +: 2]),
      .sec_status       (sec_status[5*k +: 5]),
      .sec_ready        (sec_ready[k]),
      .slot_request     (slot_request[k]),
      .slot_grant       (slot_grant[k]),
      .slot_grant_index (grant_index),
      .word_full        (word_full[k]),
      .word_pi          (word_pi[k]),
      .word_addr        (word_addr[k]),
      .word_data        (word_data[k]),
      .word_take        (word_take[k])
    );
  end

  // SLOT STATE
  logic [2:0][1:0] slot_state_q;
  logic [2:0]      pi_pending_q;     // a read has started and its PI beat has not yet left
  logic [2:0]      slot_free;
  logic            grant_any;
  logic [1:0]      grant_pointer_q;
  logic            pi_write;
  logic [1:0]      pi_slot;
  logic            burst_start;
  logic [1:0]      burst_head;
  logic            pi_sent_valid;
  logic [1:0]      pi_sent_slot;

  for (genvar s = 0; s < 3; s++) begin : g_free
    assign slot_free[s] = slot_state_q[s] == SLOT_FREE;
  end

  assign grant_index = slot_free[0] ? 2'd0 : (slot_free[1] ? 2'd1 : 2'd2);
  assign grant_any = |slot_free && |slot_request;
  assign slot_grant = grant_any ? round_robin(slot_request, grant_pointer_q) : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_state_q <= '0;
      pi_pending_q <= '0;
      grant_pointer_q <= '0;
    end else begin
      if (grant_any) begin
        slot_state_q[grant_index] <= SLOT_FILLING;
        grant_pointer_q <= encode(slot_grant) + 2'd1;
      end
      if (pi_write) begin
        slot_state_q[pi_slot] <= SLOT_COMPLETE;
      end
      if (pi_sent_valid) begin
        pi_pending_q[pi_sent_slot] <= 1'b0;
      end
      if (burst_start) begin
        slot_state_q[burst_head] <= SLOT_FREE;
        pi_pending_q[burst_head] <= 1'b1;
      end
    end
  end

  // COMPLETION ORDER
  logic [2:0][1:0] complete_q;
  logic [1:0]      complete_count_q;
  logic [1:0]      complete_read_q;
  logic [1:0]      complete_write_q;
  logic            complete_available;

  assign complete_available = complete_count_q != 2'd0;
  assign burst_head = complete_q[complete_read_q];

  function automatic logic [1:0] step_three(input logic [1:0] index);
    step_three = (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      complete_q <= '0;
      complete_count_q <= '0;
      complete_read_q <= '0;
      complete_write_q <= '0;
    end else begin
      if (pi_write) begin
        for (int entry = 0; entry < 3; entry++) begin
          if (complete_write_q == 2'(entry)) begin
            complete_q[entry] <= pi_slot;
          end
        end
        complete_write_q <= step_three(complete_write_q);
      end
      if (burst_start) begin
        complete_read_q <= step_three(complete_read_q);
      end
      complete_count_q <= complete_count_q + 2'(pi_write) - 2'(burst_start);
    end
  end

  // READ ISSUE
  // One item a cycle: rows 0 to 127 alternating between the macros, then
  // the PI beat, which needs no macro. Records go out between bursts, and
  // a burst and a record take turns when both wait.
  logic        active_q;
  logic [1:0]  burst_slot_q;
  logic [7:0]  row_count_q;
  logic        record_q;
  logic        prefer_record_q;
  logic        issue_room;
  logic        issue;
  logic        issue_row;
  logic        issue_pi;
  logic        read_macro;
  logic [7:0]  read_addr;
  logic        boundary;
  logic        record_start;
  logic        record_done;

  assign issue = active_q && issue_room;
  assign issue_row = issue && !row_count_q[7];
  assign issue_pi = issue && row_count_q[7];
  assign read_macro = row_count_q[0];
  assign read_addr = {burst_slot_q, row_count_q[6:1]};
  assign boundary = (!active_q && !record_q) || issue_pi;
  assign record_start = boundary && rec_valid && (prefer_record_q || !complete_available);
  assign burst_start = boundary && !record_start && complete_available;
  assign record_done = rec_valid && rec_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      burst_slot_q <= '0;
      row_count_q <= '0;
      record_q <= 1'b0;
      prefer_record_q <= 1'b0;
    end else begin
      if (burst_start) begin
        active_q <= 1'b1;
        burst_slot_q <= burst_head;
        row_count_q <= '0;
        prefer_record_q <= 1'b1;
      end else if (boundary) begin
        active_q <= 1'b0;
      end else if (issue_row) begin
        row_count_q <= row_count_q + 8'd1;
      end

      if (record_start) begin
        record_q <= 1'b1;
      end else if (record_done) begin
        record_q <= 1'b0;
        prefer_record_q <= 1'b0;
      end
    end
  end

  // WRITE PERMISSION
  // Row r of a reused slot is written only after the read of the old sector
  // has issued row r. The flag is registered, which only delays a write.
  logic [3:0][1:0] row_clear;
  logic [3:0][1:0] row_clear_q;

  for (genvar k = 0; k < 4; k++) begin : g_clear
    for (genvar m = 0; m < 2; m++) begin : g_word
      logic [7:0] addr;

      assign addr = word_addr[k][8*m +: 8];
      assign row_clear[k][m] = !(active_q && (burst_slot_q == addr[7:6])) || (row_count_q > {1'b0, addr[5:0], 1'(m)});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_clear_q <= '0;
    end else begin
      row_clear_q <= row_clear;
    end
  end

  // PI WRITE
  // The PI word goes to its slot registers once row 127 has been written
  // and the old sector's PI beat has left, and the slot is then complete.
  logic [3:0]  pi_request;
  logic [3:0]  pi_winner;
  logic [3:0][1:0]  pi_slot_term;
  logic [3:0][78:0] pi_info_term;
  logic [78:0] pi_info;

  assign pi_winner = pi_request & ~(pi_request - 4'd1);

  for (genvar k = 0; k < 4; k++) begin : g_pi_request
    assign pi_request[k] = word_full[k][0] && word_pi[k] && !word_full[k][1]
      && !slot_flag(pi_pending_q, word_addr[k][7:6]);
    assign pi_slot_term[k] = {2{pi_winner[k]}} & word_addr[k][7:6];
    assign pi_info_term[k] = {79{pi_winner[k]}} & word_data[k][78:0];
  end

  assign pi_write = |pi_request;
  assign pi_slot = pi_slot_term[0] | pi_slot_term[1] | pi_slot_term[2] | pi_slot_term[3];
  assign pi_info = pi_info_term[0] | pi_info_term[1] | pi_info_term[2] | pi_info_term[3];

  logic [236:0] slot_info;

  for (genvar s = 0; s < 3; s++) begin : g_slot_info
    logic        info_clk;
    logic [78:0] info_q;

    prx_clock_gate u_gate (
      .clk       (clk),
      .enable    ((pi_write && (pi_slot == 2'(s))) || rst),
      .scan_en   (scan_en),
      .gated_clk (info_clk)
    );

    always_ff @(posedge info_clk) begin
      if (rst) begin
        info_q <= '0;
      end else begin
        info_q <= pi_info;
      end
    end

    assign slot_info[79*s +: 79] = info_q;
  end

  // MACRO PORTS
  // The read wins its macro and writes go to the other one. The write
  // winner is picked without looking at the read, which only cancels it.
  logic [1:0][1:0] write_pointer_q;
  logic [1:0][3:0] write_winner;
  logic [1:0]      write;
  logic [511:0]    read_data;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic [3:0]   write_request;
    logic         read;
    logic [7:0]   write_addr;
    logic [255:0] write_data;
    logic [3:0][7:0]   addr_term;
    logic [3:0][255:0] data_term;
    logic [255:0] rdata;

    for (genvar k = 0; k < 4; k++) begin : g_request
      if (m == 0) begin : g_low
        assign write_request[k] = word_full[k][0] && !word_pi[k] && row_clear_q[k][0];
      end else begin : g_high
        assign write_request[k] = word_full[k][1] && row_clear_q[k][1];
      end
      assign addr_term[k] = {8{write_winner[m][k]}} & word_addr[k][8*m +: 8];
      assign data_term[k] = {256{write_winner[m][k]}} & word_data[k][256*m +: 256];
    end

    assign write_winner[m] = round_robin(write_request, write_pointer_q[m]);
    assign read = issue_row && (read_macro == 1'(m));
    assign write[m] = |write_request && !read;

    assign write_addr = addr_term[0] | addr_term[1] | addr_term[2] | addr_term[3];
    assign write_data = data_term[0] | data_term[1] | data_term[2] | data_term[3];

    prx_sram_256x256 u_sram (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .ce          (read || write[m]),
      .we          (write[m]),
      .addr        (read ? read_addr : write_addr),
      .wdata       (write_data),
      .rdata       (rdata),
      .bist_active (bist_active),
      .bist_clear  (bist_clear),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_value  (bist_value),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_fail   (bist_fail[m])
    );

    assign read_data[256*m +: 256] = rdata;

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer_q[m] <= '0;
      end else if (write[m]) begin
        write_pointer_q[m] <= encode(write_winner[m]) + 2'd1;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_take
    assign word_take[k][0] = (write[0] && write_winner[0][k]) || pi_winner[k];
    assign word_take[k][1] = write[1] && write_winner[1][k];
  end

  // HOST PORT
  prx_merge_host u_host (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .issue_valid    (issue),
    .issue_pi       (issue_pi),
    .issue_slot     (burst_slot_q),
    .issue_macro    (read_macro),
    .issue_room     (issue_room),
    .read_data      (read_data),
    .slot_info      (slot_info),
    .pi_sent_valid  (pi_sent_valid),
    .pi_sent_slot   (pi_sent_slot),
    .record_request (record_q),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .rec_tid        (rec_tid),
    .rec_tuser      (rec_tuser),
    .host_tvalid    (host_tvalid),
    .host_tready    (host_tready),
    .host_tdata     (host_tdata),
    .host_tkeep     (host_tkeep),
    .host_tlast     (host_tlast),
    .host_tid       (host_tid),
    .host_tuser     (host_tuser),
    .done_valid     (done_valid),
    .done_tag       (done_tag)
  );

endmodule
