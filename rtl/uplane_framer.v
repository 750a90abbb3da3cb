// U-plane packet and status report framer feeding the egress FIFO.
module uplane_framer #(
  parameter LANES = 4
) (
  input  wire               clk,
  input  wire               rst,
  input  wire [LANES-1:0]   prb_valid,
  output reg  [LANES-1:0]   prb_ready,
  input  wire [LANES*224-1:0] prb_data,
  input  wire [LANES*25-1:0]  lane_meta,
  input  wire [15:0]        eaxc_base,
  input  wire               status_req,
  output reg                status_ack,
  input  wire [1023:0]      status_words,
  output reg  [15:0]        packets_sent,
  output reg  [63:0]        out_data,
  output reg  [7:0]         out_keep,
  output reg                out_last,
  output reg                out_valid,
  input  wire               out_ready
);

  localparam IDLE   = 2'd0;
  localparam START  = 2'd1;
  localparam UPLANE = 2'd2;
  localparam STATUS = 2'd3;

  localparam CARRIERS = 2 * LANES;
  localparam [6:0] PRBS      = 7'd106;
  localparam [1:0] LAST_LANE  = LANES[1:0] - 2'd1;
  localparam [2:0] LANE_COUNT = LANES[2:0];

  reg [1:0]   state;
  reg [1:0]   lane_sel;
  reg [1:0]   last_lane;
  reg [271:0] hold;          // bytes waiting to leave, byte 0 first
  reg [5:0]   hold_count;
  reg [6:0]   taken;
  reg [CARRIERS*8-1:0] sequence_numbers;   // one byte a carrier
  reg [7:0]   report_sequence;
  reg [4:0]   status_index;

  // LANE CHOICE
  reg  [3:0] offered;
  reg  [1:0] next_lane;
  reg  [2:0] candidate;
  integer    offset;

  always @(*) begin
    offered = 4'd0;
    offered[LANES-1:0] = prb_valid;
    next_lane = last_lane;
    for (offset = LANES; offset >= 1; offset = offset - 1) begin
      candidate = {1'b0, last_lane} + offset[2:0];
      if (candidate >= LANE_COUNT) begin
        candidate = candidate - LANE_COUNT;
      end
      if (offered[candidate[1:0]]) begin
        next_lane = candidate[1:0];
      end
    end
  end

  // HEADER
  // Lane and carrier tables are widened to the largest counts with zeros, so that no select
  // reaches past the end of a bus when LANES is below 4.
  wire [99:0]  meta_table     = lane_meta;
  wire [895:0] record_table   = prb_data;
  wire [63:0]  sequence_table = sequence_numbers;

  wire [24:0]  meta     = meta_table[lane_sel*25 +: 25];
  wire [2:0]   carrier  = meta[24:22];
  wire [7:0]   frame    = meta[21:14];
  wire [3:0]   subframe = meta[13:10];
  wire [5:0]   slot     = meta[9:4];
  wire [3:0]   symbol   = meta[3:0];
  wire [15:0]  eaxc     = eaxc_base + {13'd0, carrier};
  wire [7:0]   carrier_sequence = sequence_table[carrier*8 +: 8];

  wire [143:0] header = {
    8'h00, 8'h91, 8'd106, 8'h00,                       // bytes 17 to 14
    8'h10, 8'h00, {slot[1:0], 2'b00, symbol},           // bytes 13 to 11
    {subframe, slot[5:2]}, frame, 8'h10,                // bytes 10 to 8
    8'h80, carrier_sequence, eaxc[7:0], eaxc[15:8],     // bytes 7 to 4
    8'hA6, 8'h0B, 8'h00, 8'h10                          // bytes 3 to 0
  };

  // RECORDS
  wire [223:0] record    = record_table[lane_sel*224 +: 224];
  wire         have_word = hold_count >= 6'd8;
  wire         want_prb  = state == UPLANE && !have_word && taken != PRBS;
  wire         take_prb  = want_prb && offered[lane_sel];

  integer k;
  integer sequence_index;

  always @(*) begin
    for (k = 0; k < LANES; k = k + 1) begin
      prb_ready[k] = want_prb && lane_sel == k[1:0];
    end
  end

  // STATUS WORDS
  wire [3:0]  pair_index = status_index[3:0] - 4'd1;
  wire [63:0] pair       = status_words[pair_index*64 +: 64];
  wire [63:0] pair_bytes = {
    pair[39:32], pair[47:40], pair[55:48], pair[63:56],
    pair[7:0], pair[15:8], pair[23:16], pair[31:24]
  };
  wire [63:0] report_header = {8'h80, report_sequence, 8'hFF, 8'hFF, 8'h84, 8'h00, 8'h80, 8'h10};

  // OUTPUT WORD
  always @(*) begin
    out_valid = 1'b0;
    out_data  = hold[63:0];
    out_keep  = 8'hFF;
    out_last  = 1'b0;
    if (state == UPLANE) begin
      if (have_word) begin
        out_valid = 1'b1;
      end else if (taken == PRBS) begin
        out_valid = 1'b1;
        out_data  = {48'd0, hold[15:0]};
        out_keep  = 8'h03;
        out_last  = 1'b1;
      end
    end else if (state == STATUS) begin
      out_valid = 1'b1;
      out_data  = status_index == 5'd0 ? report_header : pair_bytes;
      out_last  = status_index == 5'd16;
    end
  end

  wire word_out = out_valid & out_ready;

  // STATE
  always @(posedge clk) begin
    if (rst) begin
      state           <= IDLE;
      lane_sel        <= 2'd0;
      last_lane       <= LAST_LANE;
      hold            <= 272'd0;
      hold_count      <= 6'd0;
      taken           <= 7'd0;
      sequence_numbers <= {CARRIERS*8{1'b0}};
      report_sequence <= 8'd0;
      status_index    <= 5'd0;
      status_ack      <= 1'b0;
      packets_sent    <= 16'd0;
    end else begin
      case (state)
        IDLE: begin
          if (status_req != status_ack) begin
            status_ack   <= status_req;
            status_index <= 5'd0;
            state        <= STATUS;
          end else if (prb_valid != {LANES{1'b0}}) begin
            lane_sel <= next_lane;
            state    <= START;
          end
        end

        START: begin
          hold       <= {128'd0, header};
          hold_count <= 6'd18;
          taken      <= 7'd0;
          state      <= UPLANE;
          for (sequence_index = 0; sequence_index < CARRIERS; sequence_index = sequence_index + 1) begin
            if (carrier == sequence_index[2:0]) begin
              sequence_numbers[sequence_index*8 +: 8] <= carrier_sequence + 8'd1;
            end
          end
        end

        UPLANE: begin
          if (take_prb) begin
            taken      <= taken + 7'd1;
            hold_count <= hold_count + 6'd28;
            if (hold_count[2]) begin
              hold <= {record, hold[47:0]};
            end else begin
              hold <= {32'd0, record, hold[15:0]};
            end
          end else if (word_out && have_word) begin
            hold       <= {64'd0, hold[271:64]};
            hold_count <= hold_count - 6'd8;
          end else if (word_out) begin
            last_lane <= lane_sel;
            state     <= IDLE;
            if (packets_sent != 16'hFFFF) begin
              packets_sent <= packets_sent + 16'd1;
            end
          end
        end

        default: begin
          if (word_out) begin
            status_index <= status_index + 5'd1;
            if (status_index == 5'd16) begin
              report_sequence <= report_sequence + 8'd1;
              state           <= IDLE;
            end
          end
        end
      endcase
    end
  end

endmodule
