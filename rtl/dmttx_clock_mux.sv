// ============================================================================
// dmttx_clock_mux.sv    root clock multiplexer
// ============================================================================

module dmttx_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  // The kit has no MUX2, so the mux is an AND-OR cell with an inverted
  // select. Both cells are instantiated so that the constraints can name the
  // output pin u_cell/Y. The select is static within a mode.
  logic select_func;

  INVx2_ASAP7_75t_L u_select_inv (
    .A (select_test),
    .Y (select_func)
  );

  AO22x2_ASAP7_75t_L u_cell (
    .A1 (clk_func),
    .A2 (select_func),
    .B1 (clk_test),
    .B2 (select_test),
    .Y  (clk_out)
  );

endmodule
