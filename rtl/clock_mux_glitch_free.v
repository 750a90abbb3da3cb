// Glitch-free select between the halved clock (mode A) and the full-rate clock (mode B).
module clock_mux_glitch_free (
  input  wire clk_a,          // pll_half_clk
  input  wire clk_b,          // pll_root
  input  wire rst,
  input  wire open_a,
  input  wire open_b,
  input  wire b_release,      // in reset, opens the B gate once the A gate has stopped
  input  wire test_mode,
  output wire clk_out
);

  wire clk_b_delayed;
  wire gated_a;
  wire gated_b;
  reg  enable_a;
  reg  enable_b;

  // MODE B SOURCE
  clock_delay u_delay (
    .clk_in  (clk_b),
    .clk_out (clk_b_delayed)
  );

  // This flop's clock lags the pll_root flops that drive it by the delay cell, so its inputs rely
  // on hold repair.
  always @(posedge clk_b_delayed) begin
    if (rst) begin
      enable_b <= b_release;
    end else begin
      enable_b <= open_b;
    end
  end

  clock_gate u_gate_b (
    .clk         (clk_b_delayed),
    .enable      (enable_b),
    .test_enable (test_mode),
    .gated_clk   (gated_b)
  );

  // MODE A SOURCE
  always @(posedge clk_a) begin
    if (rst) begin
      enable_a <= 1'b0;
    end else begin
      enable_a <= open_a;
    end
  end

  clock_gate u_gate_a (
    .clk         (clk_a),
    .enable      (enable_a & ~test_mode),
    .test_enable (1'b0),
    .gated_clk   (gated_a)
  );

  // JOIN
  OR2x2_ASAP7_75t_L u_or (
    .A (gated_a),
    .B (gated_b),
    .Y (clk_out)
  );

endmodule
