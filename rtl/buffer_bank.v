// Symbol buffers, two a carrier, with their ownership table, the write port and the lane read selects.
module buffer_bank #(
  parameter LANES = 4,
  parameter BUFFER_BITS = (LANES > 2) ? 4 : 3
) (
  input  wire                   clk,
  input  wire                   rst,
  input  wire                   restart,
  input  wire                   wr_valid,
  input  wire [2:0]             wr_carrier,
  input  wire [10:0]            wr_addr,
  input  wire [35:0]            wr_data,
  input  wire                   wr_pair,
  input  wire                   wr_start,
  input  wire                   wr_end,
  input  wire [29:0]            wr_meta,
  input  wire                   wr_abort,
  input  wire                   abandon_all,
  output reg                    park_valid,
  output reg                    park_ok,
  output reg  [35:0]            park_data,
  output reg                    ready_valid,
  output reg  [BUFFER_BITS-1:0] ready_buffer,
  input  wire                   grant_valid,
  input  wire [1:0]             grant_lane,
  input  wire [BUFFER_BITS-1:0] grant_buffer,
  input  wire [LANES-1:0]       lane_release,
  output reg  [LANES-1:0]       lane_start,
  output reg  [LANES*33-1:0]    lane_info,
  input  wire [LANES-1:0]       lane_mem_ce,
  input  wire [LANES-1:0]       lane_mem_we,
  input  wire [LANES*11-1:0]    lane_mem_addr,
  input  wire [LANES*36-1:0]    lane_mem_wdata,
  output wire [LANES*36-1:0]    lane_mem_rdata,
  output reg  [15:0]            symbols_dropped,
  output reg                    buffers_idle
);

  localparam FREE    = 2'd0;
  localparam FILLING = 2'd1;
  localparam READY   = 2'd2;
  localparam OWNED   = 2'd3;

  localparam BUFFERS = 4 * LANES;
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

  genvar read_entry;

  // LANE PORTS, WIDENED TO FOUR
  wire [3:0]   release_wide;
  wire [3:0]   ce_wide;
  wire [3:0]   we_wide;
  wire [43:0]  addr_wide;
  wire [143:0] wdata_wide;

  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : g_wide
      if (m < LANES) begin : g_used
        assign release_wide[m] = lane_release[m];
        assign ce_wide[m] = lane_mem_ce[m];
        assign we_wide[m] = lane_mem_we[m];
        assign addr_wide[m*11 +: 11] = lane_mem_addr[m*11 +: 11];
        assign wdata_wide[m*36 +: 36] = lane_mem_wdata[m*36 +: 36];
      end else begin : g_unused
        assign release_wide[m] = 1'b0;
        assign ce_wide[m] = 1'b0;
        assign we_wide[m] = 1'b0;
        assign addr_wide[m*11 +: 11] = 11'd0;
        assign wdata_wide[m*36 +: 36] = 36'd0;
      end
    end
  endgenerate

  // OWNERSHIP TABLE
  reg [1:0]  state [0:BUFFERS-1];
  reg [1:0]  owner [0:BUFFERS-1];
  reg [29:0] meta  [0:BUFFERS-1];
  reg [BUFFER_BITS-1:0] lane_buffer [0:LANES-1];
  integer    b;
  integer    k;

  wire [1:0]  state_read [0:ENTRIES-1];
  wire [29:0] meta_read [0:ENTRIES-1];
  generate
    for (read_entry = 0; read_entry < ENTRIES; read_entry = read_entry + 1) begin : g_table_read
      localparam SOURCE = tree_entry(read_entry, BUFFERS, BUFFER_BITS);
      assign state_read[read_entry] = state[SOURCE];
      assign meta_read[read_entry] = meta[SOURCE];
    end
  endgenerate

  // WRITE DECODE
  wire [BUFFER_BITS-2:0] carrier = wr_carrier[BUFFER_BITS-2:0];
  wire [BUFFER_BITS-1:0] lower = {carrier, 1'b0};
  wire [BUFFER_BITS-1:0] upper = {carrier, 1'b1};
  wire       lower_open = (state_read[lower] == FREE) | (state_read[lower] == FILLING);
  wire       upper_open = (state_read[upper] == FREE) | (state_read[upper] == FILLING);
  wire       lower_filling = state_read[lower] == FILLING;
  wire       upper_filling = state_read[upper] == FILLING;
  wire       accept = wr_valid & ~abandon_all & ~restart;
  wire       found = wr_start ? (lower_open | upper_open) : (lower_filling | upper_filling);
  wire       target_valid = accept & found;
  wire       target_lower = wr_start ? lower_open : lower_filling;
  wire [BUFFER_BITS-1:0] target = target_lower ? lower : upper;
  wire       dropped = accept & wr_start & ~found;

  always @(posedge clk) begin
    if (rst) begin
      for (b = 0; b < BUFFERS; b = b + 1) begin
        state[b] <= FREE;
        owner[b] <= 2'd0;
        meta[b] <= 30'd0;
      end
    end else begin
      for (b = 0; b < BUFFERS; b = b + 1) begin
        if (grant_valid & (grant_buffer == b[BUFFER_BITS-1:0])) begin
          state[b] <= OWNED;
          owner[b] <= grant_lane;
        end else if (state[b] == OWNED) begin
          if (release_wide[owner[b]]) begin
            state[b] <= FREE;
          end
        end else if (restart & (state[b] != FREE)) begin
          state[b] <= FREE;
        end else if (abandon_all & (state[b] == FILLING)) begin
          state[b] <= FREE;
        end else if (accept & (wr_carrier == b[3:1])) begin
          if (target_valid & (target == b[BUFFER_BITS-1:0])) begin
            if (wr_start) begin
              state[b] <= FILLING;
              meta[b] <= wr_meta;
            end else if (wr_end) begin
              state[b] <= READY;
            end
          end else if (wr_start & (state[b] == FILLING)) begin
            state[b] <= FREE;
          end
        end else if (wr_abort & ~wr_valid & (wr_carrier == b[3:1]) & (state[b] == FILLING)) begin
          state[b] <= FREE;
        end
      end
    end
  end

  // EVENTS AND STATUS
  reg all_free;

  always @(*) begin
    all_free = 1'b1;
    for (b = 0; b < BUFFERS; b = b + 1) begin
      if (state[b] != FREE) begin
        all_free = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      ready_valid <= 1'b0;
      ready_buffer <= {BUFFER_BITS{1'b0}};
      symbols_dropped <= 16'd0;
      buffers_idle <= 1'b1;
    end else begin
      ready_valid <= target_valid & wr_end & ~wr_start;
      ready_buffer <= target;
      if (dropped & (symbols_dropped != 16'hFFFF)) begin
        symbols_dropped <= symbols_dropped + 16'd1;
      end
      buffers_idle <= all_free;
    end
  end

  // LANE GRANTS
  wire [2:0] grant_carrier = {{(4 - BUFFER_BITS){1'b0}}, grant_buffer[BUFFER_BITS-1:1]};

  always @(posedge clk) begin
    if (rst) begin
      lane_start <= {LANES{1'b0}};
      lane_info <= {LANES*33{1'b0}};
      for (k = 0; k < LANES; k = k + 1) begin
        lane_buffer[k] <= {BUFFER_BITS{1'b0}};
      end
    end else begin
      lane_start <= {LANES{1'b0}};
      for (k = 0; k < LANES; k = k + 1) begin
        if (grant_valid & (grant_lane == k[1:0])) begin
          lane_start[k] <= 1'b1;
          lane_info[k*33 +: 33] <= {grant_carrier, meta_read[grant_buffer]};
          lane_buffer[k] <= grant_buffer;
        end
      end
    end
  end

  // PAIR READS
  // The tail sample is written one cycle after the parked word is read, from these registers.
  reg        pending_valid;
  reg [BUFFER_BITS-1:0] pending_buffer;
  reg [10:0] pending_addr;
  reg [35:0] pending_data;
  reg [1:0]  pair_valid;
  reg [1:0]  pair_ok;
  reg [BUFFER_BITS-1:0] pair_buffer_1;
  reg [BUFFER_BITS-1:0] pair_buffer_2;

  always @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      pending_buffer <= {BUFFER_BITS{1'b0}};
      pending_addr <= 11'd0;
      pending_data <= 36'd0;
      pair_valid <= 2'd0;
      pair_ok <= 2'd0;
      pair_buffer_1 <= {BUFFER_BITS{1'b0}};
      pair_buffer_2 <= {BUFFER_BITS{1'b0}};
    end else begin
      pending_valid <= target_valid & wr_pair;
      pending_buffer <= target;
      pending_addr <= wr_addr;
      pending_data <= wr_data;
      pair_valid <= {pair_valid[0], wr_valid & wr_pair};
      pair_ok <= {pair_ok[0], target_valid & wr_pair};
      pair_buffer_1 <= target;
      pair_buffer_2 <= pair_buffer_1;
    end
  end

  // BUFFERS
  wire [38:0] ram_rdata [0:BUFFERS-1];

  genvar i;
  generate
    for (i = 0; i < BUFFERS; i = i + 1) begin : u_buf
      reg        front_ce;
      reg        front_we;
      reg [10:0] front_addr;
      reg [38:0] front_wdata;
      wire       writer_hit = target_valid & (target == i);
      wire       pending_hit = pending_valid & (pending_buffer == i);
      wire       lane_owned = state[i] == OWNED;
      wire [1:0] lane = owner[i];

      always @(posedge clk) begin
        if (rst) begin
          front_ce <= 1'b0;
          front_we <= 1'b0;
          front_addr <= 11'd0;
          front_wdata <= 39'd0;
        end else if (writer_hit) begin
          front_ce <= 1'b1;
          front_we <= ~wr_pair;
          front_addr <= wr_addr;
          front_wdata <= {3'b000, wr_data};
        end else if (pending_hit) begin
          front_ce <= 1'b1;
          front_we <= 1'b1;
          front_addr <= pending_addr;
          front_wdata <= {3'b000, pending_data};
        end else if (lane_owned) begin
          front_ce <= ce_wide[lane];
          front_we <= we_wide[lane];
          front_addr <= addr_wide[lane*11 +: 11];
          front_wdata <= {3'b000, wdata_wide[lane*36 +: 36]};
        end else begin
          front_ce <= 1'b0;
          front_we <= 1'b0;
        end
      end

      sram_2048x39 u_sram (
        .clk   (clk),
        .ce    (front_ce),
        .we    (front_we),
        .addr  (front_addr),
        .wdata (front_wdata),
        .rdata (ram_rdata[i])
      );
    end
  endgenerate

  // READ SELECTS
  wire [38:0] rdata_read [0:ENTRIES-1];
  generate
    for (read_entry = 0; read_entry < ENTRIES; read_entry = read_entry + 1) begin : g_rdata_read
      assign rdata_read[read_entry] = ram_rdata[tree_entry(read_entry, BUFFERS, BUFFER_BITS)];
    end
  endgenerate

  genvar j;
  generate
    for (j = 0; j < LANES; j = j + 1) begin : g_lane_read
      assign lane_mem_rdata[j*36 +: 36] = rdata_read[lane_buffer[j]][35:0];
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      park_valid <= 1'b0;
      park_ok <= 1'b0;
      park_data <= 36'd0;
    end else begin
      park_valid <= pair_valid[1];
      park_ok <= pair_ok[1];
      park_data <= pair_ok[1] ? rdata_read[pair_buffer_2][35:0] : 36'd0;
    end
  end

endmodule
