// March C- controller for a group of SRAM wrappers tested in parallel.
module prx_mbist (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  output logic       done,
  output logic       bist_active,
  output logic       bist_clear,
  output logic       bist_ce,
  output logic       bist_we,
  output logic [7:0] bist_addr,
  output logic       bist_value,
  output logic       bist_check,
  output logic       bist_expect
);

  // Elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // A wrapper's fail flag shows a read three cycles after the read leaves
  // these outputs. done rises one cycle later still, so that a flop stage on
  // the bus between the controller and its wrappers leaves every flag settled.
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  logic       active_q;
  logic       clear_q;
  logic       ce_q;
  logic       we_q;
  logic [7:0] addr_q;
  logic       value_q;
  logic       check_q;
  logic       expect_q;
  logic       done_q;
  logic [2:0] element_q;
  logic       phase_q;              // second operation at this address
  logic [1:0] drain_q;

  logic       paired;
  logic       down;
  logic       address_end;
  logic       next_address;
  logic       next_element;
  logic       finished;
  logic [2:0] element_next;
  logic       phase_next;
  logic [7:0] addr_next;
  logic       down_next;

  // NEXT OPERATION
  assign paired = (element_q != 3'd0) && (element_q != LAST_ELEMENT);
  assign down = (element_q == 3'd3) || (element_q == 3'd4);
  assign address_end = down ? (addr_q == 8'd0) : (addr_q == 8'd255);
  assign next_address = !paired || phase_q;
  assign next_element = next_address && address_end;
  assign finished = next_element && (element_q == LAST_ELEMENT);

  assign element_next = next_element ? element_q + 3'd1 : element_q;
  assign phase_next = !next_address;
  assign down_next = (element_next == 3'd3) || (element_next == 3'd4);

  always_comb begin
    if (next_element) begin
      addr_next = down_next ? 8'd255 : 8'd0;
    end else if (next_address) begin
      addr_next = down ? addr_q - 8'd1 : addr_q + 8'd1;
    end else begin
      addr_next = addr_q;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      clear_q <= 1'b0;
      ce_q <= 1'b0;
      we_q <= 1'b0;
      addr_q <= '0;
      value_q <= 1'b0;
      check_q <= 1'b0;
      expect_q <= 1'b0;
      done_q <= 1'b0;
      element_q <= '0;
      phase_q <= 1'b0;
      drain_q <= '0;
    end else if (start) begin
      active_q <= 1'b1;
      clear_q <= 1'b1;
      ce_q <= 1'b1;
      we_q <= 1'b1;
      addr_q <= '0;
      value_q <= 1'b0;
      check_q <= 1'b0;
      expect_q <= 1'b0;
      done_q <= 1'b0;
      element_q <= '0;
      phase_q <= 1'b0;
      drain_q <= '0;
    end else if (ce_q) begin
      clear_q <= 1'b0;
      ce_q <= !finished;
      we_q <= !finished && (element_next == 3'd0 || phase_next);
      addr_q <= addr_next;
      value_q <= (element_next == 3'd1) || (element_next == 3'd3);
      check_q <= !finished && !(element_next == 3'd0 || phase_next);
      expect_q <= (element_next == 3'd2) || (element_next == 3'd4);
      element_q <= finished ? 3'd0 : element_next;
      phase_q <= phase_next;
      drain_q <= finished ? DRAIN_CYCLES : 2'd0;
    end else if (drain_q != 2'd0) begin
      drain_q <= drain_q - 2'd1;
      if (drain_q == 2'd1) begin
        active_q <= 1'b0;
        done_q <= 1'b1;
      end
    end
  end

  assign done = done_q;
  assign bist_active = active_q;
  assign bist_clear = clear_q;
  assign bist_ce = ce_q;
  assign bist_we = we_q;
  assign bist_addr = addr_q;
  assign bist_value = value_q;
  assign bist_check = check_q;
  assign bist_expect = expect_q;

endmodule
