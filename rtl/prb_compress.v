// Block floating point packing of one PRB into its 28-byte record.
module prb_compress (
  input  wire [431:0] words,        // subcarrier j as {Q, I} in bits 36j+35:36j
  input  wire [8:0]   magnitude_or, // OR of bits 16:8 of every magnitude in the PRB
  input  wire [3:0]   scaled_passes,
  output reg  [223:0] record
);

  reg [3:0]  width_excess;
  reg [4:0]  exponent_sum;
  reg [3:0]  shift;
  reg [3:0]  exponent;
  reg signed [17:0] value;
  reg signed [17:0] shifted;
  integer    j;
  integer    b;
  integer    position;

  // EXPONENT AND SHIFT
  always @(*) begin
    width_excess = 4'd0;
    for (j = 0; j < 9; j = j + 1) begin
      if (magnitude_or[j]) begin
        width_excess = j[3:0] + 4'd1;
      end
    end
    exponent_sum = {1'b0, width_excess} + {1'b0, scaled_passes};
    if (exponent_sum >= 5'd5) begin
      shift = width_excess;
      exponent = exponent_sum[3:0] - 4'd5;
    end else begin
      shift = 4'd5 - scaled_passes;
      exponent = 4'd0;
    end
  end

  // MANTISSAS, MOST SIGNIFICANT BIT FIRST FROM BYTE 1
  always @(*) begin
    record = 224'd0;
    record[3:0] = exponent;
    for (j = 0; j < 24; j = j + 1) begin
      value = words[18*j +: 18];
      shifted = value >>> shift;
      for (b = 0; b < 9; b = b + 1) begin
        position = 9*j + 8 - b;
        record[8 + 8*(position / 8) + 7 - (position % 8)] = shifted[b];
      end
    end
  end

endmodule
