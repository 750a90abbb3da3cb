// Clock buffer cell kept by name for the constraints.
module clock_buffer (
  input  wire clk_in,
  output wire clk_out
);

  BUFx4_ASAP7_75t_L u_buf (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
