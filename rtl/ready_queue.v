// Queue of ready buffers in the order their windows ended.
module ready_queue #(
  parameter LANES = 4,
  parameter BUFFER_BITS = (LANES > 2) ? 4 : 3
) (
  input  wire                   clk,
  input  wire                   rst,
  input  wire                   flush,
  input  wire                   push,
  input  wire [BUFFER_BITS-1:0] push_buffer,
  input  wire                   pop,
  output wire                   head_valid,
  output wire [BUFFER_BITS-1:0] head_buffer
);

  localparam BUFFERS = 4 * LANES;
  localparam LAST_ENTRY = BUFFERS - 1;
  localparam ENTRIES = 1 << BUFFER_BITS;

  // An index past the last entry reads the entry that a tree of 2:1 selects reaches when it skips
  // every index bit with no entry above it. The read is then defined and costs no logic.
  function integer tree_entry;
    input integer index;
    input integer entries;
    input integer bits;
    integer entry;
    integer level;
    begin
      entry = index;
      for (level = bits - 1; level >= 0; level = level - 1)
        if ((entry >> level) % 2 == 1 && ((entry >> level) << level) >= entries)
          entry = entry - (1 << level);
      tree_entry = entry;
    end
  endfunction

  reg [BUFFER_BITS-1:0] entry [0:BUFFERS-1];
  reg [BUFFER_BITS-1:0] head;
  reg [BUFFER_BITS-1:0] tail;
  reg [BUFFER_BITS:0]   count;
  integer e;

  wire [BUFFER_BITS-1:0] entry_read [0:ENTRIES-1];
  genvar read_entry;
  generate
    for (read_entry = 0; read_entry < ENTRIES; read_entry = read_entry + 1) begin : g_read
      assign entry_read[read_entry] = entry[tree_entry(read_entry, BUFFERS, BUFFER_BITS)];
    end
  endgenerate

  wire pop_head = pop & head_valid;

  assign head_valid = count != {(BUFFER_BITS + 1){1'b0}};
  assign head_buffer = entry_read[head];

  // Each buffer is queued at most once, so one entry a buffer never overflows.
  always @(posedge clk) begin
    if (rst) begin
      for (e = 0; e < BUFFERS; e = e + 1) begin
        entry[e] <= {BUFFER_BITS{1'b0}};
      end
      head <= {BUFFER_BITS{1'b0}};
      tail <= {BUFFER_BITS{1'b0}};
      count <= {(BUFFER_BITS + 1){1'b0}};
    end else if (flush) begin
      head <= {BUFFER_BITS{1'b0}};
      tail <= {BUFFER_BITS{1'b0}};
      count <= {(BUFFER_BITS + 1){1'b0}};
    end else begin
      if (push) begin
        for (e = 0; e < BUFFERS; e = e + 1) begin
          if (tail == e[BUFFER_BITS-1:0]) begin
            entry[e] <= push_buffer;
          end
        end
        tail <= (tail == LAST_ENTRY[BUFFER_BITS-1:0]) ? {BUFFER_BITS{1'b0}} : tail + 1'b1;
      end
      if (pop_head) begin
        head <= (head == LAST_ENTRY[BUFFER_BITS-1:0]) ? {BUFFER_BITS{1'b0}} : head + 1'b1;
      end
      count <= count + {{BUFFER_BITS{1'b0}}, push} - {{BUFFER_BITS{1'b0}}, pop_head};
    end
  end

endmodule
