// One repeater flop stage on a long bus.
module prx_pipe #(
  parameter int WIDTH = 1,
  parameter int RESET_WIDTH = 0   // low bits cleared in reset, for valids and strobes
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (RESET_WIDTH > 0) begin : g_reset
    always_ff @(posedge clk) begin
      if (rst) begin
        q[RESET_WIDTH-1:0] <= '0;
      end else begin
        q[RESET_WIDTH-1:0] <= d[RESET_WIDTH-1:0];
      end
    end
  end

  if (RESET_WIDTH < WIDTH) begin : g_plain
    always_ff @(posedge clk) begin
      q[WIDTH-1:RESET_WIDTH] <= d[WIDTH-1:RESET_WIDTH];
    end
  end

endmodule
