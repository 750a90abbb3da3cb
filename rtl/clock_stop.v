// Clock AND cell, kept by name for the constraints, that holds its output low while stop is high.
module clock_stop (
  input  wire clk_in,
  input  wire stop,
  output wire clk_out
);

  wire run = ~stop;

  AND2x4_ASAP7_75t_L u_and (
    .A (clk_in),
    .B (run),
    .Y (clk_out)
  );

endmodule
