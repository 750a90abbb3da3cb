// U-plane egress register stage towards the fabric.
module egress_port (
  input  wire        clk,
  input  wire        rst,
  input  wire [72:0] fifo_data,
  input  wire        fifo_valid,
  output wire        fifo_ready,
  output reg  [63:0] up_tdata,
  output reg  [7:0]  up_tkeep,
  output reg         up_tlast,
  output reg         up_tvalid,
  input  wire        up_tready
);

  assign fifo_ready = ~up_tvalid | up_tready;

  always @(posedge clk) begin
    if (rst) begin
      up_tdata  <= 64'd0;
      up_tkeep  <= 8'd0;
      up_tlast  <= 1'b0;
      up_tvalid <= 1'b0;
    end else if (fifo_ready) begin
      up_tdata  <= fifo_data[63:0];
      up_tkeep  <= fifo_data[71:64];
      up_tlast  <= fifo_data[72];
      up_tvalid <= fifo_valid;
    end
  end

endmodule
