// Static clock select for test: scan_clk replaces the functional clock while test_mode is high.
module clock_mux_test (
  input  wire clk_func,
  input  wire clk_test,
  input  wire test_mode,
  output wire clk_out
);

  wire func_select = ~test_mode;

  // The kit has no 2:1 mux cell, so an AND-OR gate does the selection
  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk_func),
    .A2 (func_select),
    .B1 (clk_test),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
