// Signed 18 by 18 bit product in three pipeline stages after the input registers.
module signed_multiply (
  input  wire        clk,
  input  wire        rst,
  input  wire [17:0] a,
  input  wire [17:0] b,
  output wire [35:0] product
);

  // INPUTS
  reg signed [17:0] a_held;
  reg        [17:0] b_held;

  always @(posedge clk) begin
    if (rst) begin
      a_held <= 18'sd0;
      b_held <= 18'd0;
    end else begin
      a_held <= a;
      b_held <= b;
    end
  end

  // SIX-BIT DIGITS OF B
  wire signed [6:0]  digit_low = {1'b0, b_held[5:0]};
  wire signed [6:0]  digit_mid = {1'b0, b_held[11:6]};
  wire signed [5:0]  digit_high = b_held[17:12];

  reg signed [23:0] part_low;
  reg signed [23:0] part_mid;
  reg signed [23:0] part_high;

  always @(posedge clk) begin
    if (rst) begin
      part_low  <= 24'sd0;
      part_mid  <= 24'sd0;
      part_high <= 24'sd0;
    end else begin
      part_low  <= a_held * digit_low;
      part_mid  <= a_held * digit_mid;
      part_high <= a_held * digit_high;
    end
  end

  // LOW TWO DIGITS
  reg signed [23:0] sum_upper;
  reg        [5:0]  sum_lower;
  reg signed [23:0] high_held;

  always @(posedge clk) begin
    if (rst) begin
      sum_upper <= 24'sd0;
      sum_lower <= 6'd0;
      high_held <= 24'sd0;
    end else begin
      sum_upper <= (part_low >>> 6) + part_mid;
      sum_lower <= part_low[5:0];
      high_held <= part_high;
    end
  end

  // HIGH DIGIT
  reg signed [23:0] product_upper;
  reg        [11:0] product_lower;

  always @(posedge clk) begin
    if (rst) begin
      product_upper <= 24'sd0;
      product_lower <= 12'd0;
    end else begin
      product_upper <= (sum_upper >>> 6) + high_held;
      product_lower <= {sum_upper[5:0], sum_lower};
    end
  end

  assign product = {product_upper, product_lower};

endmodule
