// Saturating 16-bit event counter.
module event_counter (
  input  wire        clk,
  input  wire        rst,
  input  wire        event_in,
  output reg  [15:0] count
);

  always @(posedge clk) begin
    if (rst) begin
      count <= 16'd0;
    end else if (event_in && count != 16'hFFFF) begin
      count <= count + 16'd1;
    end
  end

endmodule
