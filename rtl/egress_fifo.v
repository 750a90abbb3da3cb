// Egress FIFO from core_clk to pll_clk, which share edges, so the binary pointers cross directly.
module egress_fifo #(
  parameter ADDR_WIDTH = 3
) (
  input  wire        wr_clk,
  input  wire        wr_rst,
  input  wire [72:0] wr_data,
  input  wire        wr_valid,
  output wire        wr_ready,
  input  wire        rd_clk,
  input  wire        rd_rst,
  output wire [72:0] rd_data,
  output wire        rd_valid,
  input  wire        rd_ready
);

  localparam DEPTH = 1 << ADDR_WIDTH;

  reg [72:0]         entries [0:DEPTH-1];
  reg [ADDR_WIDTH:0] wr_ptr;
  reg [ADDR_WIDTH:0] rd_ptr;

  integer i;

  // WRITE SIDE
  // The pointers are read in the other domain as synchronous paths. That holds only because
  // core_clk is pll_clk or pll_clk/2 with aligned edges.
  assign wr_ready = wr_ptr != {~rd_ptr[ADDR_WIDTH], rd_ptr[ADDR_WIDTH-1:0]};

  always @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_ptr <= {(ADDR_WIDTH + 1){1'b0}};
      for (i = 0; i < DEPTH; i = i + 1) begin
        entries[i] <= 73'd0;
      end
    end else if (wr_valid && wr_ready) begin
      entries[wr_ptr[ADDR_WIDTH-1:0]] <= wr_data;
      wr_ptr <= wr_ptr + 1'b1;
    end
  end

  // READ SIDE
  assign rd_valid = wr_ptr != rd_ptr;
  assign rd_data  = entries[rd_ptr[ADDR_WIDTH-1:0]];

  always @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_ptr <= {(ADDR_WIDTH + 1){1'b0}};
    end else if (rd_valid && rd_ready) begin
      rd_ptr <= rd_ptr + 1'b1;
    end
  end

endmodule
