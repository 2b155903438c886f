// One slice: codeword ingress, bank buffer, sector tracker, realigner and BIST.
module prx_slice
  import prx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dec_valid,
  output logic         dec_ready,
  input  logic [127:0] dec_data,
  input  logic [15:0]  dec_tag,
  input  logic         dec_last,
  input  logic         iss_valid,
  input  logic         iss_kind,
  input  logic [63:0]  iss_data,
  output logic         rel_entry,
  output logic         rel_slot_valid,
  output logic [2:0]   rel_slot,
  output logic         rel_drop,
  output logic         sec_valid,
  input  logic         sec_ready,
  output logic [127:0] sec_data,
  output logic         sec_last,
  output logic [7:0]   sec_tag,
  output logic [1:0]   sec_sector,
  output logic [4:0]   sec_status,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [7:0]   bist_fail,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESET
  // rst_n at the pin reaches every unit two cycles later. The decoder port is
  // held from the cycle after the pin, so dec_ready is already low in the
  // first cycle of unit reset and rises only after every unit has left it.
  logic rst_port_q;
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_port_q <= ~rst_n;
    rst_q <= rst_port_q;
  end

  // PORT REGISTERS
  // iss_data[63:54] is reserved and not captured. The captured bits carry
  // no reset, because they are used only with iss_valid.
  logic        iss_valid_q;
  logic        iss_kind_q;
  logic [53:0] iss_data_q;
  logic        sec_ready_q;
  logic        bist_start_q;
  logic        rel_drop_q;
  logic        bist_done_q;
  logic [7:0]  bist_fail_q;
  logic        drop;
  logic        mbist_done;
  logic [7:0]  bank_fail;

  always_ff @(posedge clk) begin
    iss_data_q <= iss_data[53:0];
    if (rst_q) begin
      iss_valid_q <= 1'b0;
      iss_kind_q <= 1'b0;
      sec_ready_q <= 1'b0;
      bist_start_q <= 1'b0;
      rel_drop_q <= 1'b0;
      bist_done_q <= 1'b0;
      bist_fail_q <= '0;
    end else begin
      iss_valid_q <= iss_valid;
      iss_kind_q <= iss_kind;
      sec_ready_q <= sec_ready;
      bist_start_q <= bist_start;
      rel_drop_q <= drop;
      bist_done_q <= mbist_done;
      bist_fail_q <= bank_fail;
    end
  end

  assign rel_drop = rel_drop_q;
  assign bist_done = bist_done_q;
  assign bist_fail = bist_fail_q;
  assign scan_out = 8'd0;

  // INGRESS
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
  logic         wr_valid;
  logic [2:0]   wr_slot;
  logic [7:0]   wr_beat;
  logic [127:0] wr_data;
  logic         wr_urgent;
  logic         wr_accept;

  prx_ingress u_ingress (
    .clk                (clk),
    .rst                (rst_q),
    .hold               (rst_port_q | rst_q),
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
    .scan_en            (scan_en)
  );

  // BANK BUFFER
  logic         rd_request;
  logic [2:0]   rd_slot_low;
  logic [8:0]   rd_word_low;
  logic         rd_high_enable;
  logic [2:0]   rd_slot_high;
  logic [8:0]   rd_word_high;
  logic         rd_grant;
  logic [511:0] rd_bank_data;
  logic         bist_active;
  logic         bist_clear;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_value;
  logic         bist_check;
  logic         bist_expect;

  prx_bank_buffer u_bank_buffer (
    .clk            (clk),
    .rst            (rst_q),
    .scan_en        (scan_en),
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
    .bist_active    (bist_active),
    .bist_clear     (bist_clear),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_value     (bist_value),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_fail      (bank_fail)
  );

  // SECTOR TRACKER
  logic        head_ready;
  logic [1:0]  head_sector;
  logic [8:0]  head_slots;
  logic [2:0]  head_position_ready;
  logic [5:0]  head_position_errors;
  logic        read_finish;
  logic        slot_done_valid;
  logic [2:0]  slot_done_slot;
  logic [7:0]  out_tag;
  logic [1:0]  out_sector;
  logic [3:0]  out_format;
  logic [31:0] out_reference;
  logic        out_last_sector;
  logic        out_finish;

  prx_tracker u_tracker (
    .clk                  (clk),
    .rst                  (rst_q),
    .scan_en              (scan_en),
    .iss_valid            (iss_valid_q),
    .iss_kind             (iss_kind_q),
    .iss_data             (iss_data_q),
    .slot_waiting         (slot_waiting),
    .slot_tag             (slot_tag),
    .slot_codeword        (slot_codeword),
    .slot_seed            (slot_seed),
    .fill_accept          (fill_accept),
    .fill_accept_slot     (fill_accept_slot),
    .fill_done            (fill_done),
    .fill_done_slot       (fill_done_slot),
    .fill_seed_error      (fill_seed_error),
    .fill_framing_error   (fill_framing_error),
    .head_ready           (head_ready),
    .head_sector          (head_sector),
    .head_slots           (head_slots),
    .head_position_ready  (head_position_ready),
    .head_position_errors (head_position_errors),
    .read_finish          (read_finish),
    .slot_done_valid      (slot_done_valid),
    .slot_done_slot       (slot_done_slot),
    .out_tag              (out_tag),
    .out_sector           (out_sector),
    .out_format           (out_format),
    .out_reference        (out_reference),
    .out_last_sector      (out_last_sector),
    .out_finish           (out_finish),
    .rel_entry            (rel_entry),
    .rel_slot_valid       (rel_slot_valid),
    .rel_slot             (rel_slot)
  );

  // REALIGNER
  prx_realigner u_realigner (
    .clk                  (clk),
    .rst                  (rst_q),
    .scan_en              (scan_en),
    .head_ready           (head_ready),
    .head_sector          (head_sector),
    .head_slots           (head_slots),
    .head_position_ready  (head_position_ready),
    .head_position_errors (head_position_errors),
    .read_finish          (read_finish),
    .slot_done_valid      (slot_done_valid),
    .slot_done_slot       (slot_done_slot),
    .rd_request           (rd_request),
    .rd_slot_low          (rd_slot_low),
    .rd_word_low          (rd_word_low),
    .rd_high_enable       (rd_high_enable),
    .rd_slot_high         (rd_slot_high),
    .rd_word_high         (rd_word_high),
    .rd_grant             (rd_grant),
    .rd_bank_data         (rd_bank_data),
    .out_tag              (out_tag),
    .out_sector           (out_sector),
    .out_format           (out_format),
    .out_reference        (out_reference),
    .out_last_sector      (out_last_sector),
    .out_finish           (out_finish),
    .sec_ready            (sec_ready_q),
    .sec_valid            (sec_valid),
    .sec_data             (sec_data),
    .sec_last             (sec_last),
    .sec_tag              (sec_tag),
    .sec_sector           (sec_sector),
    .sec_status           (sec_status)
  );

  // MEMORY BIST
  prx_mbist u_mbist (
    .clk         (clk),
    .rst         (rst_q),
    .start       (bist_start_q),
    .done        (mbist_done),
    .bist_active (bist_active),
    .bist_clear  (bist_clear),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_value  (bist_value),
    .bist_check  (bist_check),
    .bist_expect (bist_expect)
  );

endmodule
