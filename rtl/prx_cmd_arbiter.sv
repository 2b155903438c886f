// Round-robin choice among the slices' pending commands onto the command port.
module prx_cmd_arbiter (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [3:0]   request,
  input  logic [255:0] command,
  output logic [3:0]   taken,

  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [63:0]  cmd_data
);

  function automatic logic [1:0] round_robin(input logic [3:0] candidates, input logic [1:0] start);
    logic [7:0] doubled;
    logic [3:0] rotated;
    doubled = {candidates, candidates} >> start;
    rotated = doubled[3:0];
    if (rotated[0]) begin
      round_robin = start;
    end else if (rotated[1]) begin
      round_robin = start + 2'd1;
    end else if (rotated[2]) begin
      round_robin = start + 2'd2;
    end else begin
      round_robin = start + 2'd3;
    end
  endfunction

  // LAST CYCLE
  logic       ready_q;                    // cmd_ready as sampled
  logic       empty_q;                    // output register was empty
  logic       offer_valid_q;
  logic [1:0] offer_slice_q;
  logic [1:0] pointer;

  // OFFER
  // cmd_ready only loads the output register. Whether the last offer went out is known one
  // cycle later from the sampled copy, and that slice is masked while its pending flag clears.
  logic       moved;
  logic [3:0] remaining;
  logic [1:0] start;
  logic [1:0] pick;
  logic       offer_valid;
  logic       load;

  assign moved = offer_valid_q && (ready_q || empty_q);
  assign taken = moved ? (4'b0001 << offer_slice_q) : 4'b0000;
  assign remaining = request & ~taken;
  assign start = moved ? offer_slice_q + 2'd1 : pointer;
  assign pick = round_robin(remaining, start);
  assign offer_valid = remaining != 4'b0000;
  assign load = cmd_ready || !cmd_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      empty_q <= 1'b1;
      offer_valid_q <= 1'b0;
      offer_slice_q <= 2'd0;
      pointer <= 2'd0;
    end else begin
      ready_q <= cmd_ready;
      empty_q <= !cmd_valid;
      offer_valid_q <= offer_valid;
      offer_slice_q <= pick;
      pointer <= start;
    end
  end

  // OUTPUT REGISTER
  logic data_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
    end else if (load) begin
      cmd_valid <= offer_valid;
    end
  end

  prx_clock_gate u_data_gate (
    .clk       (clk),
    .enable    ((load && offer_valid) || rst),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (rst) begin
      cmd_data <= '0;
    end else begin
      cmd_data <= command[64 * pick +: 64];
    end
  end

endmodule
