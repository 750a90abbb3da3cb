// Sum of two signed products, shifted down by 15, in three pipeline stages.
module product_pair (
  input  wire               clk,
  input  wire               rst,
  input  wire signed [18:0] a1,
  input  wire signed [16:0] b1,
  input  wire signed [18:0] a2,
  input  wire signed [16:0] b2,
  output reg  signed [20:0] product   // (a1*b1 + a2*b2) >>> 15
);

  // Rows are kept modulo 2^36, which holds every sum of two such products.
  function [35:0] booth_row;
    input [18:0] a;
    input [2:0]  digit;
    reg          one;
    reg          two;
    reg [19:0]   magnitude;
    reg [19:0]   row;
    begin
      one = digit[0] ^ digit[1];
      two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
      magnitude = one ? {a[18], a} : (two ? {a, 1'b0} : 20'd0);
      row = digit[2] ? ~magnitude : magnitude;
      booth_row = {{16{row[19]}}, row};
    end
  endfunction

  function [35:0] csa_sum;
    input [35:0] x;
    input [35:0] y;
    input [35:0] z;
    begin
      csa_sum = x ^ y ^ z;
    end
  endfunction

  function [35:0] csa_carry;
    input [35:0] x;
    input [35:0] y;
    input [35:0] z;
    begin
      csa_carry = ((x & y) | (x & z) | (y & z)) << 1;
    end
  endfunction

  // PARTIAL PRODUCTS
  wire [17:0] b1_wide = {b1[16], b1};
  wire [17:0] b2_wide = {b2[16], b2};
  wire [18:0] b1_digits = {b1_wide, 1'b0};
  wire [18:0] b2_digits = {b2_wide, 1'b0};

  reg [35:0] level0 [0:19];
  reg [35:0] level1 [0:13];
  reg [35:0] level2 [0:9];
  reg [35:0] level3 [0:6];
  reg [35:0] level4 [0:4];
  reg [35:0] negate1;
  reg [35:0] negate2;
  integer k;

  always @(*) begin
    negate1 = 36'd0;
    negate2 = 36'd0;
    for (k = 0; k < 9; k = k + 1) begin
      level0[k] = booth_row(a1, b1_digits[2*k +: 3]) << (2 * k);
      level0[k + 9] = booth_row(a2, b2_digits[2*k +: 3]) << (2 * k);
      negate1[2 * k] = b1_digits[2*k + 2];
      negate2[2 * k] = b2_digits[2*k + 2];
    end
    level0[18] = negate1;
    level0[19] = negate2;
  end

  // FIRST REDUCTION, 20 ROWS TO 5
  always @(*) begin
    for (k = 0; k < 6; k = k + 1) begin
      level1[2 * k] = csa_sum(level0[3 * k], level0[3*k + 1], level0[3*k + 2]);
      level1[2*k + 1] = csa_carry(level0[3 * k], level0[3*k + 1], level0[3*k + 2]);
    end
    level1[12] = level0[18];
    level1[13] = level0[19];

    for (k = 0; k < 4; k = k + 1) begin
      level2[2 * k] = csa_sum(level1[3 * k], level1[3*k + 1], level1[3*k + 2]);
      level2[2*k + 1] = csa_carry(level1[3 * k], level1[3*k + 1], level1[3*k + 2]);
    end
    level2[8] = level1[12];
    level2[9] = level1[13];

    for (k = 0; k < 3; k = k + 1) begin
      level3[2 * k] = csa_sum(level2[3 * k], level2[3*k + 1], level2[3*k + 2]);
      level3[2*k + 1] = csa_carry(level2[3 * k], level2[3*k + 1], level2[3*k + 2]);
    end
    level3[6] = level2[9];

    for (k = 0; k < 2; k = k + 1) begin
      level4[2 * k] = csa_sum(level3[3 * k], level3[3*k + 1], level3[3*k + 2]);
      level4[2*k + 1] = csa_carry(level3[3 * k], level3[3*k + 1], level3[3*k + 2]);
    end
    level4[4] = level3[6];
  end

  reg [35:0] stage1 [0:4];

  always @(posedge clk) begin
    if (rst) begin
      for (k = 0; k < 5; k = k + 1) begin
        stage1[k] <= 36'd0;
      end
    end else begin
      for (k = 0; k < 5; k = k + 1) begin
        stage1[k] <= level4[k];
      end
    end
  end

  // SECOND REDUCTION AND LOW CARRY
  wire [35:0] sum_a = csa_sum(stage1[0], stage1[1], stage1[2]);
  wire [35:0] carry_a = csa_carry(stage1[0], stage1[1], stage1[2]);
  wire [35:0] sum_b = csa_sum(sum_a, carry_a, stage1[3]);
  wire [35:0] carry_b = csa_carry(sum_a, carry_a, stage1[3]);
  wire [35:0] sum_c = csa_sum(sum_b, carry_b, stage1[4]);
  wire [35:0] carry_c = csa_carry(sum_b, carry_b, stage1[4]);
  // Carry out of the low 15 bits, written as a compare
  wire low_carry_next = sum_c[14:0] > ~carry_c[14:0];

  reg [20:0] high_sum;
  reg [20:0] high_carry;
  reg        low_carry;

  always @(posedge clk) begin
    if (rst) begin
      high_sum <= 21'd0;
      high_carry <= 21'd0;
      low_carry <= 1'b0;
    end else begin
      high_sum <= sum_c[35:15];
      high_carry <= carry_c[35:15];
      low_carry <= low_carry_next;
    end
  end

  // FINAL ADD
  always @(posedge clk) begin
    if (rst) begin
      product <= 21'sd0;
    end else begin
      product <= high_sum + high_carry + {20'd0, low_carry};
    end
  end

endmodule
