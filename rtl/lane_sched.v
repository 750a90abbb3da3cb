// Lane scheduler: grants ready buffers to free lanes, gates lane clocks and broadcasts twiddle writes.
module lane_sched #(
  parameter LANES = 4,
  parameter BUFFER_BITS = (LANES > 2) ? 4 : 3
) (
  input  wire                   clk,
  input  wire                   rst,
  input  wire                   restart,
  input  wire                   ready_valid,
  input  wire [BUFFER_BITS-1:0] ready_buffer,
  output reg                    grant_valid,
  output reg  [1:0]             grant_lane,
  output reg  [BUFFER_BITS-1:0] grant_buffer,
  input  wire [LANES-1:0]       lane_done,
  output reg  [LANES-1:0]       lane_release,
  output wire [LANES-1:0]       lane_clock_enable,
  output reg  [15:0]            lane_cycles_max,
  input  wire                   twiddle_active,
  input  wire                   tw_req,
  input  wire [7:0]             tw_addr,
  input  wire [31:0]            tw_data,
  output reg                    tw_ack,
  output reg                    tw_write,
  output reg  [7:0]             tw_write_addr,
  output reg  [31:0]            tw_write_data
);

  localparam SPACING = 11'd1300;

  // READY QUEUE
  wire       head_valid;
  wire [BUFFER_BITS-1:0] head_buffer;
  wire       grant;

  ready_queue #(
    .LANES (LANES)
  ) u_queue (
    .clk         (clk),
    .rst         (rst),
    .flush       (restart),
    .push        (ready_valid),
    .push_buffer (ready_buffer),
    .pop         (grant),
    .head_valid  (head_valid),
    .head_buffer (head_buffer)
  );

  // GRANTS
  reg [LANES-1:0] busy;
  reg [10:0]      since_grant;
  reg [1:0]       free_lane;
  reg             lane_free;
  integer         k;

  always @(*) begin
    lane_free = 1'b0;
    free_lane = 2'd0;
    for (k = LANES - 1; k >= 0; k = k - 1) begin
      if (~busy[k]) begin
        lane_free = 1'b1;
        free_lane = k[1:0];
      end
    end
  end

  assign grant = head_valid & lane_free & ~restart & (since_grant >= SPACING - 11'd1);

  always @(posedge clk) begin
    if (rst) begin
      grant_valid <= 1'b0;
      grant_lane <= 2'd0;
      grant_buffer <= {BUFFER_BITS{1'b0}};
      busy <= {LANES{1'b0}};
      lane_release <= {LANES{1'b0}};
      since_grant <= SPACING;
    end else begin
      grant_valid <= grant;
      grant_lane <= free_lane;
      grant_buffer <= head_buffer;
      lane_release <= lane_done & busy;
      for (k = 0; k < LANES; k = k + 1) begin
        if (grant & (free_lane == k[1:0])) begin
          busy[k] <= 1'b1;
        end else if (lane_done[k]) begin
          busy[k] <= 1'b0;
        end
      end
      if (grant) begin
        since_grant <= 11'd0;
      end else if (since_grant != SPACING) begin
        since_grant <= since_grant + 11'd1;
      end
    end
  end

  // LANE HOLDING TIMES
  // Counts stop at release and stay until the next grant, so the max tree sees every final value.
  reg [15:0] held [0:3];
  reg [15:0] max_low;
  reg [15:0] max_high;
  reg [15:0] max_all;

  always @(posedge clk) begin
    if (rst) begin
      for (k = 0; k < 4; k = k + 1) begin
        held[k] <= 16'd0;
      end
      max_low <= 16'd0;
      max_high <= 16'd0;
      max_all <= 16'd0;
      lane_cycles_max <= 16'd0;
    end else begin
      for (k = 0; k < LANES; k = k + 1) begin
        if (grant & (free_lane == k[1:0])) begin
          held[k] <= 16'd0;
        end else if (busy[k] & (held[k] != 16'hFFFF)) begin
          held[k] <= held[k] + 16'd1;
        end
      end
      max_low <= (held[0] > held[1]) ? held[0] : held[1];
      max_high <= (held[2] > held[3]) ? held[2] : held[3];
      max_all <= (max_low > max_high) ? max_low : max_high;
      if (max_all > lane_cycles_max) begin
        lane_cycles_max <= max_all;
      end
    end
  end

  // TWIDDLE WRITES
  // Lane clocks stay on for a few cycles after each write so that it reaches every table.
  reg       tw_req_seen;
  reg [2:0] tw_hold;

  always @(posedge clk) begin
    if (rst) begin
      tw_req_seen <= 1'b0;
      tw_ack <= 1'b0;
      tw_write <= 1'b0;
      tw_write_addr <= 8'd0;
      tw_write_data <= 32'd0;
      tw_hold <= 3'd0;
    end else begin
      tw_req_seen <= tw_req;
      tw_write <= 1'b0;
      if (tw_req_seen != tw_ack) begin
        tw_ack <= ~tw_ack;
        tw_write <= 1'b1;
        tw_write_addr <= tw_addr;
        tw_write_data <= tw_data;
        tw_hold <= 3'd5;
      end else if (tw_hold != 3'd0) begin
        tw_hold <= tw_hold - 3'd1;
      end
    end
  end

  assign lane_clock_enable = busy | {LANES{rst | twiddle_active | (tw_hold != 3'd0)}};

endmodule
