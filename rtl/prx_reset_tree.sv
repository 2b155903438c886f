// Pipelined reset distribution from the synchronizer to every unit.
module prx_reset_tree #(
  parameter int SLICE_RESET_DELAY = 2   // cycles from a slice's rst_n pin to its own units
) (
  input  logic       clk,
  input  logic       rst_sync,
  output logic       ingress_rst,
  output logic       calc_rst,
  output logic       merge_rst,
  output logic       mbist_rst,
  output logic [3:0] pipe_rst,
  output logic [3:0] slice_rst_n
);

  // Every stage also takes the synchronizer output, so assertion reaches every
  // unit one cycle after the synchronizer and only the release is pipelined.
  // The synchronizer asserts asynchronously, so a stage may follow one cycle
  // late, which the 16-cycle minimum of rst_n covers.
  //
  // The slices tap the trunk SLICE_RESET_DELAY stages ahead of the top units,
  // which makes both sides leave reset in the same cycle.
  //
  // Each flop has its own keep so that synthesis cannot merge the branches,
  // and each branch can be placed near its unit.

  // TRUNK
  logic [SLICE_RESET_DELAY:0] trunk_q;

  (* keep *) always_ff @(posedge clk) begin
    trunk_q <= {trunk_q[SLICE_RESET_DELAY-1:0], rst_sync} | {(SLICE_RESET_DELAY+1){rst_sync}};
  end

  // SLICE PINS
  logic [3:0] slice_rst_n_q;

  for (genvar k = 0; k < 4; k++) begin : g_slice
    (* keep *) always_ff @(posedge clk) slice_rst_n_q[k] <= ~(trunk_q[0] | rst_sync);
  end

  // TOP UNITS
  logic top_reset;

  assign top_reset = trunk_q[SLICE_RESET_DELAY] | rst_sync;

  logic       ingress_rst_q;
  logic       calc_rst_q;
  logic       merge_rst_q;
  logic       mbist_rst_q;
  logic [3:0] pipe_rst_q;

  (* keep *) always_ff @(posedge clk) ingress_rst_q <= top_reset;
  (* keep *) always_ff @(posedge clk) calc_rst_q <= top_reset;
  (* keep *) always_ff @(posedge clk) merge_rst_q <= top_reset;
  (* keep *) always_ff @(posedge clk) mbist_rst_q <= top_reset;

  for (genvar k = 0; k < 4; k++) begin : g_pipe
    (* keep *) always_ff @(posedge clk) pipe_rst_q[k] <= top_reset;
  end

  assign ingress_rst = ingress_rst_q;
  assign calc_rst = calc_rst_q;
  assign merge_rst = merge_rst_q;
  assign mbist_rst = mbist_rst_q;
  assign pipe_rst = pipe_rst_q;
  assign slice_rst_n = slice_rst_n_q;

endmodule
