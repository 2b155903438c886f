// Test clock select built from named kit cells.
module prx_clock_mux (
  input  logic clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_select;

  // ASAP7 has no MUX2, so the select is an inverter and an AO22.
  INVx2_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_R u_select_ao (
    .A1 (test_clk),
    .A2 (test_mode),
    .B1 (clk),
    .B2 (functional_select),
    .Y  (clk_out)
  );

endmodule
