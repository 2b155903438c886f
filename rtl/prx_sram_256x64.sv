// Wrapper for one fakeram_256x64 macro with its BIST input mux and comparator.
module prx_sram_256x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_active,
  input  logic        bist_clear,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_value,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        bist_fail
);

  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic        wdata_clk;
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;
  logic        read_q;               // macro read in the previous cycle
  logic        rdata_clk;
  logic [63:0] rdata_q;
  logic [1:0]  check_q;
  logic [1:0]  expect_q;
  logic        fail_q;

  // FUNCTIONAL REQUEST
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
      addr_q <= '0;
    end else begin
      ce_q <= ce;
      we_q <= we;
      addr_q <= addr;
    end
  end

  prx_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (we | rst),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (rst) begin
      wdata_q <= '0;
    end else begin
      wdata_q <= wdata;
    end
  end

  // TEST-MODE INPUT MUX
  assign macro_ce = bist_active ? bist_ce : ce_q;
  assign macro_we = bist_active ? bist_we : we_q;
  assign macro_addr = bist_active ? bist_addr : addr_q;
  assign macro_wdata = bist_active ? {64{bist_value}} : wdata_q;

  // MACRO
  fakeram_256x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // READ DATA
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= macro_ce & ~macro_we;
    end
  end

  prx_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (read_q),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  // The read-data register has no reset, so that rd_out reaches its D pins
  // with no gate in between. It loads only in the cycle after a macro read.
  always_ff @(posedge rdata_clk) begin
    rdata_q <= macro_rdata;
  end

  assign rdata = rdata_q;

  // BIST COMPARE
  // bist_check and bist_expect arrive with the read that they check and are
  // delayed two cycles here to meet that read's word in the read-data register.
  always_ff @(posedge clk) begin
    if (rst) begin
      check_q <= '0;
      expect_q <= '0;
    end else begin
      check_q <= {check_q[0], bist_check};
      expect_q <= {expect_q[0], bist_expect};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      fail_q <= 1'b0;
    end else if (check_q[1] && (rdata_q != {64{expect_q[1]}})) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

endmodule
