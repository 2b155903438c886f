// Eight-bank slot buffer with one-cycle arbitration between ingress writes and realigner reads.
module prx_bank_buffer
  import prx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [2:0]   wr_slot,
  input  logic [7:0]   wr_beat,
  input  logic [127:0] wr_data,
  input  logic         wr_urgent,
  output logic         wr_accept,
  input  logic         rd_request,
  input  logic [2:0]   rd_slot_low,
  input  logic [8:0]   rd_word_low,
  input  logic         rd_high_enable,
  input  logic [2:0]   rd_slot_high,
  input  logic [8:0]   rd_word_high,
  output logic         rd_grant,
  output logic [511:0] rd_bank_data,
  input  logic         bist_active,
  input  logic         bist_clear,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_value,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic [7:0]   bist_fail
);

  // Row of a slot's word group, 33 * slot + group. The group is at most 32,
  // so slot + group fits in six bits and only its carry reaches the top bits.
  function automatic logic [7:0] slot_row(input logic [2:0] slot, input logic [5:0] group);
    logic [5:0] low;
    low = {3'd0, slot} + group;
    slot_row = {slot + {2'd0, low[5]}, low[4:0]};
  endfunction

  logic [7:0] write_row;
  logic [7:0] low_row;
  logic [7:0] high_row;
  logic [7:0] write_banks;
  logic [7:0] low_banks;
  logic [7:0] high_banks;
  logic [7:0] read_banks;
  logic       conflict;

  // BANK DEMAND
  // A beat holds words 2*wr_beat and 2*wr_beat+1, which share one row of an
  // even bank and the odd bank above it.
  assign write_row = slot_row(wr_slot, wr_beat[7:2]);
  assign low_row = slot_row(rd_slot_low, rd_word_low[8:3]);
  assign high_row = slot_row(rd_slot_high, rd_word_high[8:3]);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_banks[b] = wr_valid && (wr_beat[1:0] == 2'(b / 2));
      low_banks[b] = rd_request && (rd_word_low[2:0] == 3'(b));
      high_banks[b] = rd_request && rd_high_enable && (rd_word_high[2:0] == 3'(b));
    end
  end

  assign read_banks = low_banks | high_banks;

  // ARBITRATION
  assign conflict = |(write_banks & read_banks);
  assign wr_accept = wr_valid && (!conflict || wr_urgent);
  assign rd_grant = rd_request && (!conflict || !wr_urgent);

  // BANKS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic       write_owns;
    logic       bank_ce;
    logic [7:0] bank_addr;

    // The write owns a shared bank only when urgent. Address and write enable
    // follow that local choice, and ce carries the grant of the whole request.
    assign write_owns = write_banks[b] && (wr_urgent || !read_banks[b]);
    assign bank_ce = (write_banks[b] && wr_accept) || (read_banks[b] && rd_grant);

    always_comb begin
      if (write_owns) begin
        bank_addr = write_row;
      end else if (high_banks[b]) begin
        bank_addr = high_row;
      end else begin
        bank_addr = low_row;
      end
    end

    prx_sram_256x64 u_sram (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .ce          (bank_ce),
      .we          (write_owns),
      .addr        (bank_addr),
      .wdata       (wr_data[64 * (b % 2) +: 64]),
      .rdata       (rd_bank_data[64 * b +: 64]),
      .bist_active (bist_active),
      .bist_clear  (bist_clear),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_value  (bist_value),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_fail   (bist_fail[b])
    );
  end

endmodule
