`timescale 1ns/1ps

module prx_mbist_tb;
  import prx_pkg::*;

  localparam int HALF = 5;
  localparam int MARCH_OPERATIONS = 10 * 256;
  localparam int EXPECTED_CYCLES = MARCH_OPERATIONS + 4;
  localparam int TIMEOUT = 20000;

  logic       clk = 1'b0;
  logic       rst;
  logic       start;
  logic       done;
  logic       bist_active;
  logic       bist_clear;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_value;
  logic       bist_check;
  logic       bist_expect;
  logic [7:0] bank_fail;
  logic [1:0] merge_fail;
  int         cycle = 0;
  int         errors = 0;

  always #HALF clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  prx_mbist u_mbist (
    .clk         (clk),
    .rst         (rst),
    .start       (start),
    .done        (done),
    .bist_active (bist_active),
    .bist_clear  (bist_clear),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_value  (bist_value),
    .bist_check  (bist_check),
    .bist_expect (bist_expect)
  );

  // SLICE BANKS ON THE DIRECT BUS
  prx_bank_buffer u_banks (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .wr_valid       (1'b0),
    .wr_slot        (3'd0),
    .wr_beat        (8'd0),
    .wr_data        (128'd0),
    .wr_urgent      (1'b0),
    .wr_accept      (),
    .rd_request     (1'b0),
    .rd_slot_low    (3'd0),
    .rd_word_low    (9'd0),
    .rd_high_enable (1'b0),
    .rd_slot_high   (3'd0),
    .rd_word_high   (9'd0),
    .rd_grant       (),
    .rd_bank_data   (),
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

  // MERGE MACROS BEHIND ONE FAN-OUT STAGE
  // Merge macro 0 gets the whole bus through the stage. Merge macro 1 gets
  // bist_active straight from the controller and the rest through the stage.
  logic [14:0] staged_q;
  logic [1:0]  merge_active;

  assign merge_active = {bist_active, staged_q[14]};

  always_ff @(posedge clk) begin
    staged_q <= {bist_active, bist_clear, bist_ce, bist_we, bist_addr, bist_value, bist_check, bist_expect};
  end

  for (genvar m = 0; m < 2; m++) begin : g_merge
    prx_sram_256x256 u_sram (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (1'b0),
      .ce          (1'b0),
      .we          (1'b0),
      .addr        (8'd0),
      .wdata       (256'd0),
      .rdata       (),
      .bist_active (merge_active[m]),
      .bist_clear  (staged_q[13]),
      .bist_ce     (staged_q[12]),
      .bist_we     (staged_q[11]),
      .bist_addr   (staged_q[10:3]),
      .bist_value  (staged_q[2]),
      .bist_check  (staged_q[1]),
      .bist_expect (staged_q[0]),
      .bist_fail   (merge_fail[m])
    );
  end

  // EXPECTED MARCH C- SEQUENCE
  typedef struct {
    logic       we;
    logic [7:0] addr;
    logic       value;
  } operation_t;

  operation_t march [$];

  task automatic add_element(bit down, int count, bit first_write, bit first_value, bit second_value);
    for (int i = 0; i < 256; i++) begin
      logic [7:0] addr;
      addr = down ? 8'(255 - i) : 8'(i);
      march.push_back('{first_write, addr, first_value});
      if (count == 2) march.push_back('{1'b1, addr, second_value});
    end
  endtask

  task automatic fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // One run from a start pulse to done, checking the cycle count, the select
  // and the fail flags of every wrapper.
  task automatic run_march(string name, logic [7:0] bank_expect, logic [1:0] merge_expect);
    int start_cycle;
    int length;
    int operations;
    start = 1'b1;
    @(posedge clk);
    #1;
    start = 1'b0;
    start_cycle = cycle - 1;
    operations = 0;
    while (!done && cycle - start_cycle < TIMEOUT) begin
      if (!bist_active) fail($sformatf("%s: bist_active low before done", name));
      if (bist_ce) begin
        if (operations < march.size()) begin
          operation_t op;
          op = march[operations];
          if (bist_we !== op.we || bist_addr !== op.addr
              || (op.we && bist_value !== op.value)
              || (!op.we && (bist_check !== 1'b1 || bist_expect !== op.value))
              || (op.we && bist_check !== 1'b0)) begin
            fail($sformatf("%s: operation %0d is we %b addr %0d value %b check %b expect %b", name,
                           operations, bist_we, bist_addr, bist_value, bist_check, bist_expect));
          end
        end
        operations++;
      end else if (bist_check) begin
        fail($sformatf("%s: check without an operation", name));
      end
      @(posedge clk);
      #1;
    end
    length = cycle - start_cycle;
    if (bist_active) fail($sformatf("%s: bist_active still high with done", name));
    $display("%s: %0d operations, done %0d cycles after start, bank fail %b, merge fail %b",
             name, operations, length, bank_fail, merge_fail);
    if (operations != MARCH_OPERATIONS) fail($sformatf("%s: %0d operations", name, operations));
    if (length != EXPECTED_CYCLES) fail($sformatf("%s: done after %0d cycles", name, length));
    if (bank_fail !== bank_expect) fail($sformatf("%s: bank fail %b, expected %b", name, bank_fail, bank_expect));
    if (merge_fail !== merge_expect) fail($sformatf("%s: merge fail %b, expected %b", name, merge_fail, merge_expect));
    repeat (20) begin
      @(posedge clk);
      #1;
      if (!done || bank_fail !== bank_expect || merge_fail !== merge_expect) begin
        fail($sformatf("%s: done or fail flags not held", name));
      end
    end
  endtask

  initial begin
    add_element(1'b0, 1, 1'b1, 1'b0, 1'b0);
    add_element(1'b0, 2, 1'b0, 1'b0, 1'b1);
    add_element(1'b0, 2, 1'b0, 1'b1, 1'b0);
    add_element(1'b1, 2, 1'b0, 1'b0, 1'b1);
    add_element(1'b1, 2, 1'b0, 1'b1, 1'b0);
    add_element(1'b0, 1, 1'b0, 1'b0, 1'b0);
    start = 1'b0;
    rst = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    if (done || bist_active || bank_fail !== 8'd0 || merge_fail !== 2'd0) fail("outputs not idle after reset");

    run_march("good macros", 8'h00, 2'b00);

    // A data bit stuck at 0 in bank 5.
    force u_banks.g_bank[5].u_sram.macro_wdata[17] = 1'b0;
    run_march("bank 5 write bit 17 stuck at 0", 8'h20, 2'b00);
    release u_banks.g_bank[5].u_sram.macro_wdata[17];

    // An address bit stuck at 0 in bank 2, so that words alias.
    force u_banks.g_bank[2].u_sram.macro_addr[3] = 1'b0;
    run_march("bank 2 address bit 3 stuck at 0", 8'h04, 2'b00);
    release u_banks.g_bank[2].u_sram.macro_addr[3];

    // A write bit stuck at 0 in the first merge macro, whole bus staged.
    force g_merge[0].u_sram.macro_wdata[3] = 1'b0;
    run_march("merge 0 write bit 3 stuck at 0", 8'h00, 2'b01);
    release g_merge[0].u_sram.macro_wdata[3];

    // A read bit stuck at 1 in the second merge macro, select not staged.
    force g_merge[1].u_sram.u_macro.rd_out[200] = 1'b1;
    run_march("merge 1 read bit 200 stuck at 1", 8'h00, 2'b10);
    release g_merge[1].u_sram.u_macro.rd_out[200];

    // Flags from the runs before are cleared at start.
    run_march("good macros again", 8'h00, 2'b00);

    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
