// Fixed clock delay that stands for a flop's clock-to-output and its buffer.
module clock_delay (
  input  wire clk_in,
  output wire clk_out
);

  wire clk_mid;

  // About 55 ps and 35 ps at the slow corner, against about 90 ps for the divider flop and its buffer
  HB4xp67_ASAP7_75t_L u_dly_long (
    .A (clk_in),
    .Y (clk_mid)
  );

  HB2xp67_ASAP7_75t_L u_dly_short (
    .A (clk_mid),
    .Y (clk_out)
  );

endmodule
