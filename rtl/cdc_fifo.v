// Sixteen-entry asynchronous FIFO from the CPRI clock to the core clock with a reset handshake.
module cdc_fifo (
  input  wire        wr_clk,
  input  wire        wr_rst,
  input  wire        wr_valid,
  input  wire [55:0] wr_data,
  output reg         overflow_toggle,
  output wire        toggle_clear,
  output wire        toggle_mask,
  input  wire        rd_clk,
  input  wire        rd_rst,
  input  wire        rd_ready,
  output reg         rd_valid,
  output reg  [55:0] rd_data,
  output wire        rd_flush
);

  // WRITE SIDE STATE
  reg  [4:0]  wr_bin;
  reg  [4:0]  wr_gray;
  reg         wr_busy;        // write side in reset, seen by the read side
  reg         wr_ack;         // write side has seen the read side's reset
  reg         wr_clear_done;
  reg  [3:0]  wr_reset_age;   // a one for each write cycle spent in reset
  reg  [55:0] memory [0:15];

  // READ SIDE STATE
  reg  [4:0]  rd_bin;
  reg  [4:0]  rd_gray;
  reg         rd_busy;        // read side in reset, seen by the write side
  reg         rd_ack;         // read side has seen the write side's reset
  reg         rd_clear_done;
  reg  [23:0] rd_reset_age;   // a one for each read cycle spent in reset

  // CROSSINGS
  wire [4:0]  rd_gray_at_wr;
  wire [4:0]  wr_gray_at_rd;
  wire        rd_busy_at_wr;
  wire        rd_ack_at_wr;
  wire        wr_busy_at_rd;
  wire        wr_ack_at_rd;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : gray_sync
      sync_bit u_rd_gray (
        .clk (wr_clk),
        .rst (wr_rst),
        .d   (rd_gray[bit_index]),
        .q   (rd_gray_at_wr[bit_index])
      );
      sync_bit u_wr_gray (
        .clk (rd_clk),
        .rst (rd_rst),
        .d   (wr_gray[bit_index]),
        .q   (wr_gray_at_rd[bit_index])
      );
    end
  endgenerate

  sync_bit u_rd_busy (
    .clk (wr_clk),
    .rst (wr_rst),
    .d   (rd_busy),
    .q   (rd_busy_at_wr)
  );

  sync_bit u_rd_ack (
    .clk (wr_clk),
    .rst (wr_rst),
    .d   (rd_ack),
    .q   (rd_ack_at_wr)
  );

  sync_bit u_wr_busy (
    .clk (rd_clk),
    .rst (rd_rst),
    .d   (wr_busy),
    .q   (wr_busy_at_rd)
  );

  sync_bit u_wr_ack (
    .clk (rd_clk),
    .rst (rd_rst),
    .d   (wr_ack),
    .q   (wr_ack_at_rd)
  );

  // WRITE SIDE
  // A side clears its pointer only once the other side is masked: after the other side
  // acknowledged this side's reset, while the other side is itself in reset, or late
  // enough in its own reset. Four write cycles and 24 read cycles are each at least
  // three cycles of the other clock in both modes, so the pointers are also defined
  // at the end of a reset while the other clock is stopped.
  wire       wr_clear = (wr_busy & rd_ack_at_wr) | rd_busy_at_wr | wr_reset_age[3];
  wire       wr_open = ~wr_busy & ~wr_ack & ~rd_busy_at_wr & ~rd_ack_at_wr;

  wire       wr_full = (wr_gray == {~rd_gray_at_wr[4:3], rd_gray_at_wr[2:0]});
  wire       wr_push = wr_valid & wr_open & ~wr_full;
  wire [4:0] wr_bin_next = wr_bin + 5'd1;

  always @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin  <= 5'd0;
      wr_gray <= 5'd0;
    end else if (wr_push) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  integer entry;
  always @(posedge wr_clk) begin
    if (wr_clear) begin
      for (entry = 0; entry < 16; entry = entry + 1)
        memory[entry] <= 56'd0;
    end else if (wr_push) begin
      memory[wr_bin[3:0]] <= wr_data;
    end
  end

  always @(posedge wr_clk) begin
    if (wr_rst)
      wr_reset_age <= {wr_reset_age[2:0], 1'b1};
    else
      wr_reset_age <= 4'd0;
  end

  always @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_busy       <= 1'b1;
      wr_ack        <= 1'b0;
      wr_clear_done <= 1'b0;
    end else begin
      wr_clear_done <= wr_clear;
      wr_ack        <= rd_busy_at_wr & wr_clear_done;
      if (wr_busy & rd_ack_at_wr & wr_clear_done)
        wr_busy <= 1'b0;
    end
  end

  // EVENT TOGGLES
  // The toggles of this side are cleared only inside this side's reset, from its third cycle on,
  // and no event flips them while the reset is seen. toggle_mask is high from the first write
  // cycle of the reset to the first after it. The core synchronizes it beside the toggles and
  // counts no change of a toggle while it is high, so a write-side reset adds no count. The clear
  // lies two write cycles after the mask rises, and the receiver flips its toggle at the earliest
  // three write cycles after the mask falls, so the core counts every event that the receiver and
  // this side see outside the reset, whenever the reset handshake ends. A read-side reset neither
  // clears a toggle nor raises the mask.
  assign toggle_clear = wr_rst & wr_reset_age[1];
  assign toggle_mask = wr_reset_age[0];

  always @(posedge wr_clk) begin
    if (toggle_clear)
      overflow_toggle <= 1'b0;
    else if (wr_valid & wr_open & wr_full & ~wr_rst)
      overflow_toggle <= ~overflow_toggle;
  end

  // READ SIDE
  wire       rd_clear = (rd_busy & wr_ack_at_rd) | wr_busy_at_rd | rd_reset_age[23];
  wire       rd_open = ~rd_busy & ~rd_ack & ~wr_busy_at_rd & ~wr_ack_at_rd;
  wire       rd_empty = (rd_gray == wr_gray_at_rd);
  wire       rd_load = rd_open & ~rd_empty & (~rd_valid | rd_ready);
  wire [4:0] rd_bin_next = rd_bin + 5'd1;

  assign rd_flush = ~rd_open;

  always @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin  <= 5'd0;
      rd_gray <= 5'd0;
    end else if (rd_load) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  always @(posedge rd_clk) begin
    if (rd_rst)
      rd_reset_age <= {rd_reset_age[22:0], 1'b1};
    else
      rd_reset_age <= 24'd0;
  end

  always @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_busy       <= 1'b1;
      rd_ack        <= 1'b0;
      rd_clear_done <= 1'b0;
      rd_valid      <= 1'b0;
      rd_data       <= 56'd0;
    end else begin
      rd_clear_done <= rd_clear;
      rd_ack        <= wr_busy_at_rd & rd_clear_done;
      if (rd_busy & wr_ack_at_rd & rd_clear_done)
        rd_busy <= 1'b0;
      if (rd_load) begin
        rd_valid <= 1'b1;
        rd_data  <= memory[rd_bin[3:0]];
      end else if (~rd_open | rd_ready) begin
        rd_valid <= 1'b0;
      end
    end
  end

endmodule
