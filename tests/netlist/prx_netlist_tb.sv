// Four-state reset check and scan flush of the placed prx_top netlist.
`timescale 1ns/1ps
module prx_netlist_tb;

  localparam int CHAINS = 40;
  localparam int PATTERN = 64;
  localparam int LIMIT = 1000;

  logic          clk = 1'b0;
  logic          test_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [39:0]   scan_in = '0;
  wire  [39:0]   scan_out;
  wire           req_ready;
  wire           cmd_valid;
  wire  [63:0]   cmd_data;
  wire  [3:0]    dec_ready;
  wire           host_tvalid;
  wire  [255:0]  host_tdata;
  wire  [31:0]   host_tkeep;
  wire           host_tlast;
  wire  [7:0]    host_tid;
  wire  [7:0]    host_tuser;
  int            errors = 0;

  always #0.41665 clk = ~clk;
  always #5.0 test_clk = ~test_clk;

  prx_top dut (
    .clk (clk), .test_clk (test_clk), .rst_n (rst_n), .test_mode (test_mode),
    .req_valid (1'b0), .req_ready (req_ready), .req_data (96'd0),
    .cmd_valid (cmd_valid), .cmd_ready (1'b1), .cmd_data (cmd_data),
    .dec0_valid (1'b0), .dec0_ready (dec_ready[0]), .dec0_data (128'd0), .dec0_tag (16'd0), .dec0_last (1'b0),
    .dec1_valid (1'b0), .dec1_ready (dec_ready[1]), .dec1_data (128'd0), .dec1_tag (16'd0), .dec1_last (1'b0),
    .dec2_valid (1'b0), .dec2_ready (dec_ready[2]), .dec2_data (128'd0), .dec2_tag (16'd0), .dec2_last (1'b0),
    .dec3_valid (1'b0), .dec3_ready (dec_ready[3]), .dec3_data (128'd0), .dec3_tag (16'd0), .dec3_last (1'b0),
    .host_tvalid (host_tvalid), .host_tready (1'b1), .host_tdata (host_tdata), .host_tkeep (host_tkeep),
    .host_tlast (host_tlast), .host_tid (host_tid), .host_tuser (host_tuser),
    .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out)
  );

  // FOUR-STATE RESET
  // Every flop starts unknown. After 16 cycles of reset every control output
  // must be known and idle.
  task automatic check_reset();
    logic [7:0] control;
    repeat (16) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (20) @(posedge clk);
    #0.1;
    control = {req_ready, cmd_valid, dec_ready, host_tvalid, host_tlast};
    $display("reset: req_ready %b cmd_valid %b dec_ready %b host_tvalid %b host_tlast %b",
             req_ready, cmd_valid, dec_ready, host_tvalid, host_tlast);
    if ($isunknown(control)) begin
      $display("FAIL reset: a control output is unknown after reset");
      errors++;
    end else if (control != {1'b1, 1'b0, 4'hf, 1'b0, 1'b0}) begin
      $display("FAIL reset: control outputs %b after reset, expected 10111100", control);
      errors++;
    end
  endtask

  // SCAN FLUSH
  // Each chain is first filled with unknowns and then with a known pattern. The first
  // known bit at scan_out gives the chain's length, and the pattern must then
  // come out whole, as sent or inverted, since the scan flops have inverting
  // outputs.
  logic [PATTERN-1:0] pattern [CHAINS];
  int                 length [CHAINS];
  logic [PATTERN-1:0] seen [CHAINS];
  int                 count [CHAINS];

  task automatic check_scan();
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = {$urandom, $urandom};
      length[chain] = -1;
      count[chain] = 0;
    end
    repeat (LIMIT + 8) begin
      @(negedge test_clk);
      scan_in = 'x;
    end
    for (int cycle = 0; cycle < LIMIT + PATTERN + 8; cycle++) begin
      @(negedge test_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle < PATTERN) ? pattern[chain][cycle] : 1'b0;
        if (length[chain] < 0 && !$isunknown(scan_out[chain])) begin
          length[chain] = cycle;
        end
        if (length[chain] >= 0 && count[chain] < PATTERN) begin
          seen[chain][count[chain]] = scan_out[chain];
          count[chain]++;
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d", chain, length[chain]);
      if (length[chain] < 1 || length[chain] > LIMIT) begin
        $display("FAIL chain %0d: length %0d", chain, length[chain]);
        errors++;
      end else if (seen[chain] !== pattern[chain] && seen[chain] !== ~pattern[chain]) begin
        $display("FAIL chain %0d: pattern %h came out as %h", chain, pattern[chain], seen[chain]);
        errors++;
      end
    end
  endtask

  initial begin
    check_reset();
    check_scan();
    if (errors == 0) begin
      $display("NETLIST PASS");
    end else begin
      $display("NETLIST FAIL %0d", errors);
    end
    $finish;
  end

endmodule
