`timescale 1ns/1ps
// Host model: sends request packets in order and takes bursts with a chosen stall pattern.
module prx_tb_host (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_ending,
  output logic        req_valid = 1'b0,
  input  logic        req_ready,
  output logic [95:0] req_data = '0,
  input  logic        host_tvalid,
  output logic        host_tready = 1'b0,
  input  logic        host_tlast,
  input  logic [7:0]  host_tuser,
  input  int          ready_mode,
  input  int          stall_percent,
  input  int          request_gap_percent,
  input  logic        long_stall_request,
  output logic        long_stall_done = 1'b0
);

  // READY MODES
  // Mode 0 keeps host_tready high.
  localparam int RANDOM = 1;
  localparam int TOGGLE = 2;

  localparam int LONG_STALL_BEAT = 11;
  localparam int LONG_STALL_CYCLES = 1000;

  logic [95:0] packets[$];
  bit          in_reset = 1'b0;
  bit          burst_sector = 1'b0;
  int          stall_left = 0;
  int          run_left = 0;
  bit          long_stall_active = 1'b0;
  int          beat_in_burst = 0;       // beats of the current burst taken so far

  task automatic send(input logic [95:0] packet);
    packets.push_back(packet);
  endtask

  function automatic int queued();
    return packets.size();
  endfunction

  function automatic logic [95:0] packet_at(input int index);
    return packets[index];
  endfunction

  function automatic int queued_sectors(input int slice);
    int sectors;
    sectors = 0;
    foreach (packets[index]) begin
      if (packets[index][95:94] == 2'd0 && int'(packets[index][1:0]) == slice) begin
        sectors += int'(packets[index][68:66]);
      end
    end
    return sectors;
  endfunction

  function automatic bit holds_tag(input logic [7:0] tag);
    foreach (packets[index]) begin
      if (packets[index][95:94] == 2'd0 && packets[index][80:73] == tag) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // REQUEST STREAM
  // Packets that were not taken before a reset are dropped with it, but
  // packets queued during the reset are offered as it ends.
  always @(posedge clk) begin
    if (!rst_n) begin
      if (!in_reset) begin
        packets.delete();
      end
      in_reset = 1'b1;
      req_valid <= 1'b0;
      if (reset_ending && packets.size() != 0) begin
        req_valid <= 1'b1;
        req_data <= packets[0];
      end
    end else begin
      in_reset = 1'b0;
      if (req_valid && req_ready) begin
        void'(packets.pop_front());
      end
      if (!req_valid || req_ready) begin
        if (packets.size() != 0 && int'($urandom_range(99)) >= request_gap_percent) begin
          req_valid <= 1'b1;
          req_data <= packets[0];
        end else begin
          req_valid <= 1'b0;
        end
      end
    end
  end

  // HOST READY
  always @(posedge clk) begin
    if (rst_n && host_tvalid && host_tready) begin
      if (beat_in_burst == 0) begin
        burst_sector = (host_tuser[1:0] == 2'd0);
      end
      beat_in_burst = host_tlast ? 0 : beat_in_burst + 1;
    end
    if (!rst_n) begin
      beat_in_burst = 0;
    end

    // One long stall mid-sector, started once the sector has sent its
    // first rows, so the merge slot behind it is given away meanwhile.
    if (long_stall_request && !long_stall_active && !long_stall_done && burst_sector && beat_in_burst == LONG_STALL_BEAT) begin
      long_stall_active = 1'b1;
      stall_left = LONG_STALL_CYCLES;
    end

    if (long_stall_active) begin
      host_tready <= 1'b0;
      stall_left--;
      if (stall_left == 0) begin
        long_stall_active = 1'b0;
        long_stall_done <= 1'b1;
      end
    end else begin
      case (ready_mode)
        RANDOM: host_tready <= (int'($urandom_range(99)) >= stall_percent);
        TOGGLE: begin
          if (run_left == 0) begin
            host_tready <= !host_tready;
            run_left = int'($urandom_range(3, 1));
          end
          run_left--;
        end
        default: host_tready <= 1'b1;
      endcase
    end
  end

endmodule
