// Reset synchronizer, asynchronous assertion and synchronous release.
module prx_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic [1:0] sync_q;

  // These two flops stay out of the scan chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_q <= 2'b11;
    end else begin
      sync_q <= {sync_q[0], 1'b0};
    end
  end

  assign rst = sync_q[1];

endmodule
