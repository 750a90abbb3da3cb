// Sixteen-entry queue of ready buffers in the order their windows ended.
module ready_queue (
  input  wire       clk,
  input  wire       rst,
  input  wire       flush,
  input  wire       push,
  input  wire [3:0] push_buffer,
  input  wire       pop,
  output wire       head_valid,
  output wire [3:0] head_buffer
);

  reg [3:0] entry [0:15];
  reg [3:0] head;
  reg [3:0] tail;
  reg [4:0] count;
  integer   e;

  assign head_valid = count != 5'd0;
  assign head_buffer = entry[head];

  // Each buffer is queued at most once, so sixteen entries never overflow.
  always @(posedge clk) begin
    if (rst) begin
      for (e = 0; e < 16; e = e + 1) begin
        entry[e] <= 4'd0;
      end
      head <= 4'd0;
      tail <= 4'd0;
      count <= 5'd0;
    end else if (flush) begin
      head <= 4'd0;
      tail <= 4'd0;
      count <= 5'd0;
    end else begin
      if (push) begin
        entry[tail] <= push_buffer;
        tail <= tail + 4'd1;
      end
      if (pop & head_valid) begin
        head <= head + 4'd1;
      end
      count <= count + {4'd0, push} - {4'd0, pop & head_valid};
    end
  end

endmodule
