// Two-flop synchronizer for one level from another clock domain.
module sync_bit #(
  parameter RESET_VALUE = 1'b0
) (
  input  wire clk,
  input  wire rst,
  input  wire d,
  output wire q
);

  (* keep *) reg stage1;
  (* keep *) reg stage2;

  always @(posedge clk) begin
    if (rst) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
