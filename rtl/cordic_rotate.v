// Rotation of one IQ sample by minus a phase, sixteen CORDIC iterations one a pipeline stage.
module cordic_rotate (
  input  wire        clk,
  input  wire        rst,
  input  wire [14:0] in_i,
  input  wire [14:0] in_q,
  input  wire [15:0] in_phase,
  output wire [17:0] out_i,
  output wire [17:0] out_q
);

  // ARCTANGENT TABLE
  function [17:0] arctangent;
    input [3:0] index;
    begin
      case (index)
        4'd0:    arctangent = 18'd8192;
        4'd1:    arctangent = 18'd4836;
        4'd2:    arctangent = 18'd2555;
        4'd3:    arctangent = 18'd1297;
        4'd4:    arctangent = 18'd651;
        4'd5:    arctangent = 18'd326;
        4'd6:    arctangent = 18'd163;
        4'd7:    arctangent = 18'd81;
        4'd8:    arctangent = 18'd41;
        4'd9:    arctangent = 18'd20;
        4'd10:   arctangent = 18'd10;
        4'd11:   arctangent = 18'd5;
        4'd12:   arctangent = 18'd3;
        4'd13:   arctangent = 18'd1;
        4'd14:   arctangent = 18'd1;
        default: arctangent = 18'd0;
      endcase
    end
  endfunction

  // ANGLE NEGATION
  reg signed [19:0] x_start;
  reg signed [19:0] y_start;
  reg signed [17:0] z_start;

  wire [15:0] negated_phase = 16'd0 - in_phase;

  always @(posedge clk) begin
    if (rst) begin
      x_start <= 20'sd0;
      y_start <= 20'sd0;
      z_start <= 18'sd0;
    end else begin
      x_start <= {{3{in_i[14]}}, in_i, 2'b00};
      y_start <= {{3{in_q[14]}}, in_q, 2'b00};
      z_start <= {{2{negated_phase[15]}}, negated_phase};
    end
  end

  // QUADRANT
  reg signed [19:0] x_stage [0:16];
  reg signed [19:0] y_stage [0:16];
  reg signed [17:0] z_stage [0:16];

  always @(posedge clk) begin
    if (rst) begin
      x_stage[0] <= 20'sd0;
      y_stage[0] <= 20'sd0;
      z_stage[0] <= 18'sd0;
    end else if (z_start > 18'sd16384) begin
      x_stage[0] <= -y_start;
      y_stage[0] <= x_start;
      z_stage[0] <= z_start - 18'sd16384;
    end else if (z_start < -18'sd16384) begin
      x_stage[0] <= y_start;
      y_stage[0] <= -x_start;
      z_stage[0] <= z_start + 18'sd16384;
    end else begin
      x_stage[0] <= x_start;
      y_stage[0] <= y_start;
      z_stage[0] <= z_start;
    end
  end

  // ITERATIONS
  genvar stage;
  generate
    for (stage = 0; stage < 16; stage = stage + 1) begin : iteration
      always @(posedge clk) begin
        if (rst) begin
          x_stage[stage + 1] <= 20'sd0;
          y_stage[stage + 1] <= 20'sd0;
          z_stage[stage + 1] <= 18'sd0;
        end else if (z_stage[stage][17]) begin
          x_stage[stage + 1] <= x_stage[stage] + (y_stage[stage] >>> stage);
          y_stage[stage + 1] <= y_stage[stage] - (x_stage[stage] >>> stage);
          z_stage[stage + 1] <= z_stage[stage] + arctangent(stage);
        end else begin
          x_stage[stage + 1] <= x_stage[stage] - (y_stage[stage] >>> stage);
          y_stage[stage + 1] <= y_stage[stage] + (x_stage[stage] >>> stage);
          z_stage[stage + 1] <= z_stage[stage] - arctangent(stage);
        end
      end
    end
  endgenerate

  assign out_i = x_stage[16][19:2];
  assign out_q = y_stage[16][19:2];

endmodule
