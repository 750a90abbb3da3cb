// CPRI receiver that aligns the bytes, holds hyperframe lock and tags every IQ sample.
module cpri_rx #(
  parameter LANES = 4
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        mode_b,
  input  wire [31:0] rx_data,
  input  wire [3:0]  rx_k,
  input  wire        rx_lock,
  input  wire        loss_clear,
  output reg         smp_valid,
  output reg  [55:0] smp_data,
  output reg         locked,
  output reg         lock_loss_toggle
);

  // RATE MODE
  wire mode_b_sync;

  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_mode_sync (
    .clk (clk),
    .rst (rst),
    .d   (mode_b),
    .q   (mode_b_sync)
  );

  wire [5:0] last_word = mode_b_sync ? 6'd63 : 6'd31;
  wire [5:0] control_words = mode_b_sync ? 6'd4 : 6'd2;

  // Containers above the last carrier are read and dropped.
  localparam MODE_B_CARRIERS = 2 * LANES;
  localparam MODE_A_CARRIERS = LANES;

  wire [3:0] carriers = mode_b_sync ? MODE_B_CARRIERS[3:0] : MODE_A_CARRIERS[3:0];

  // INPUT REGISTERS
  reg  [31:0] next_data;
  reg  [3:0]  next_k;
  reg         next_lock;
  reg  [31:0] this_data;
  reg  [3:0]  this_k;
  reg         this_lock;

  always @(posedge clk) begin
    if (rst) begin
      next_data <= 32'd0;
      next_k    <= 4'd0;
      next_lock <= 1'b0;
      this_data <= 32'd0;
      this_k    <= 4'd0;
      this_lock <= 1'b0;
    end else begin
      next_data <= rx_data;
      next_k    <= rx_k;
      next_lock <= rx_lock;
      this_data <= next_data;
      this_k    <= next_k;
      this_lock <= next_lock;
    end
  end

  // K28.5 SEARCH
  wire [3:0] comma_lanes;

  assign comma_lanes[0] = this_k[0] & (this_data[7:0] == 8'hBC);
  assign comma_lanes[1] = this_k[1] & (this_data[15:8] == 8'hBC);
  assign comma_lanes[2] = this_k[2] & (this_data[23:16] == 8'hBC);
  assign comma_lanes[3] = this_k[3] & (this_data[31:24] == 8'hBC);

  wire       comma_found = |comma_lanes;
  wire [1:0] comma_lane = comma_lanes[0] ? 2'd0 :
                          comma_lanes[1] ? 2'd1 :
                          comma_lanes[2] ? 2'd2 : 2'd3;

  // ALIGNED WORD
  reg  [1:0]  lane;
  wire [63:0] byte_pair = {next_data, this_data};
  wire [7:0]  k_pair = {next_k, this_k};
  wire [31:0] word_data = byte_pair[lane * 8 +: 32];
  wire        word_k0 = k_pair[{1'b0, lane}];
  wire        word_comma = word_k0 & (word_data[7:0] == 8'hBC);

  // LOCK AND FRAME COUNTING
  reg  [5:0] word;           // position of this word in its basic frame
  reg  [7:0] frame;          // basic frame in the hyperframe
  reg        numbered;       // HFN and BFN read since lock
  reg        fresh;          // no frame delivered since lock

  // A word counts only if every line it takes bytes from had lock, and after a missing
  // K28.5 the search may take a comma at the expected byte or later in the same line.
  wire word_locked = this_lock & (next_lock | (lane == 2'd0));
  wire frame_start = (word == 6'd0) & (frame == 8'd0);
  wire comma_missing = locked & word_locked & frame_start & ~word_comma;
  wire lose = (locked & ~word_locked) | comma_missing;
  wire [3:0] later_lanes = comma_lanes & ~((4'd1 << lane) - 4'd1);
  wire gain = this_lock & (locked ? comma_missing & (|later_lanes) : comma_found);
  wire [1:0] gain_lane = locked ? (later_lanes[1] ? 2'd1 : later_lanes[2] ? 2'd2 : 2'd3) : comma_lane;
  wire word_ok = locked & ~lose;
  wire word_wraps = (word >= last_word);
  wire frame_complete = word_ok & word_wraps & numbered;

  // HFN is control word Z.64.0 and the low byte of BFN Z.128.0. The high bits of BFN in Z.192.0
  // are not read, because packets carry BFN mod 256.
  wire capture_hfn = word_ok & fresh & (word == 6'd0) & (frame == 8'd64);
  wire capture_bfn = word_ok & fresh & (word == 6'd0) & (frame == 8'd128);

  always @(posedge clk) begin
    if (rst) begin
      locked           <= 1'b0;
      lane             <= 2'd0;
      word             <= 6'd0;
      frame            <= 8'd0;
      numbered         <= 1'b0;
      fresh            <= 1'b0;
    end else begin
      if (gain) begin
        locked        <= 1'b1;
        lane          <= gain_lane;
        word          <= 6'd1;
        frame         <= 8'd0;
        numbered      <= 1'b0;
        fresh         <= 1'b1;
      end else if (lose) begin
        locked <= 1'b0;
      end else if (locked) begin
        if (word_wraps) begin
          word  <= 6'd0;
          frame <= frame + 8'd1;
        end else begin
          word <= word + 6'd1;
        end
        if (capture_bfn)
          numbered <= 1'b1;
      end
      if (frame_complete)
        fresh <= 1'b0;
    end
  end

  // LOSS TOGGLE
  // The toggle is cleared only inside cpri_rst_n, under the CDC FIFO's toggle_mask, where the core
  // ignores its changes, so that the reset adds no loss whatever the count before it.
  always @(posedge clk) begin
    if (loss_clear)
      lock_loss_toggle <= 1'b0;
    else if (lose & ~rst)
      lock_loss_toggle <= ~lock_loss_toggle;
  end

  // HFN AND BFN CAPTURE
  reg  [7:0] hfn;
  reg  [7:0] bfn_low;

  always @(posedge clk) begin
    if (rst) begin
      hfn     <= 8'd0;
      bfn_low <= 8'd0;
    end else begin
      if (capture_hfn)
        hfn <= word_data[7:0];
      if (capture_bfn)
        bfn_low <= word_data[7:0];
    end
  end

  // FIRST FRAME TAGS
  // The tags of basic frame 128 come from HFN by repeated subtraction, which ends
  // well before that frame's first sample.
  localparam INIT_IDLE = 3'd0;
  localparam INIT_SUBFRAME = 3'd1;
  localparam INIT_HALF = 3'd2;
  localparam INIT_FIRST_SYMBOL = 3'd3;
  localparam INIT_SYMBOL = 3'd4;

  reg  [2:0]  init_state;
  reg  [15:0] init_rest;     // remaining sample index in units of 8 samples
  reg  [3:0]  init_subframe;
  reg  [3:0]  init_symbol;
  reg  [8:0]  init_position;

  always @(posedge clk) begin
    if (rst) begin
      init_state    <= INIT_IDLE;
      init_rest     <= 16'd0;
      init_subframe <= 4'd0;
      init_symbol   <= 4'd0;
      init_position <= 9'd0;
    end else begin
      case (init_state)
        INIT_IDLE: begin
          if (capture_bfn) begin
            init_state    <= INIT_SUBFRAME;
            init_rest     <= {hfn, 8'd128};
            init_subframe <= 4'd0;
            init_symbol   <= 4'd0;
          end
        end
        INIT_SUBFRAME: begin
          if (init_rest >= 16'd3840) begin
            init_rest     <= init_rest - 16'd3840;
            init_subframe <= init_subframe + 4'd1;
          end else begin
            init_state <= INIT_HALF;
          end
        end
        INIT_HALF: begin
          if (init_rest >= 16'd1920) begin
            init_rest   <= init_rest - 16'd1920;
            init_symbol <= 4'd7;
          end
          init_state <= INIT_FIRST_SYMBOL;
        end
        INIT_FIRST_SYMBOL: begin
          if (init_rest >= 16'd276) begin
            init_rest   <= init_rest - 16'd276;
            init_symbol <= init_symbol + 4'd1;
            init_state  <= INIT_SYMBOL;
          end else begin
            init_position <= init_rest[8:0];
            init_state    <= INIT_IDLE;
          end
        end
        default: begin
          if (init_rest >= 16'd274) begin
            init_rest   <= init_rest - 16'd274;
            init_symbol <= init_symbol + 4'd1;
          end else begin
            init_position <= init_rest[8:0];
            init_state    <= INIT_IDLE;
          end
        end
      endcase
    end
  end

  // ONE-FRAME DELAY
  // A basic frame is delivered only once its last word has arrived in lock, so every
  // frame is replayed from a delay of one frame length and its samples follow from there.
  reg  [31:0] delay_line [0:63];

  integer tap;
  always @(posedge clk) begin
    if (rst) begin
      for (tap = 0; tap < 64; tap = tap + 1)
        delay_line[tap] <= 32'd0;
    end else begin
      delay_line[0] <= word_data;
      for (tap = 1; tap < 64; tap = tap + 1)
        delay_line[tap] <= delay_line[tap - 1];
    end
  end

  wire [31:0] replay_data = mode_b_sync ? delay_line[63] : delay_line[31];

  reg        replay_active;
  reg        replay_first;
  reg  [5:0] replay_word;
  reg  [5:0] replay_control;   // control words of the replayed frame

  // The rate can change in the middle of a replayed frame, after rst_n in mode A, so the
  // control word count is held for the whole frame and its tags advance exactly once.
  always @(posedge clk) begin
    if (rst) begin
      replay_active  <= 1'b0;
      replay_first   <= 1'b0;
      replay_word    <= 6'd0;
      replay_control <= 6'd4;
    end else begin
      if (frame_complete) begin
        replay_active  <= 1'b1;
        replay_first   <= fresh;
        replay_word    <= 6'd0;
        replay_control <= control_words;
      end else if (replay_active) begin
        replay_word <= replay_word + 6'd1;
        if (replay_word >= last_word)
          replay_active <= 1'b0;
      end
    end
  end

  // IQ WORD RING
  reg  [31:0] ring [0:7];
  wire [2:0]  iq_slot = replay_word[2:0] - replay_control[2:0];
  wire        iq_write = replay_active & (replay_word >= replay_control);

  integer slot;
  always @(posedge clk) begin
    if (rst) begin
      for (slot = 0; slot < 8; slot = slot + 1)
        ring[slot] <= 32'd0;
    end else if (iq_write) begin
      ring[iq_slot] <= replay_data;
    end
  end

  // SAMPLE SCHEDULE
  // Sample j of a basic frame leaves in replayed word j + control + 1, or in the first
  // words of the next frame, so every bit it needs is in the ring one cycle before.
  reg        out_active;
  reg  [5:0] out_sample;
  reg  [7:0] tag_bfn;
  reg  [3:0] tag_subframe;
  reg  [3:0] tag_symbol;
  reg  [8:0] tag_position;   // position of sample 0 of the frame, in units of 8 samples

  wire frame_begins = replay_active & (replay_word == replay_control);

  wire       symbol_ends = (tag_position == ((tag_symbol == 4'd0) | (tag_symbol == 4'd7) ? 9'd275 : 9'd273));
  wire       subframe_ends = symbol_ends & (tag_symbol == 4'd13);
  wire       radio_frame_ends = subframe_ends & (tag_subframe == 4'd9);

  always @(posedge clk) begin
    if (rst) begin
      out_active   <= 1'b0;
      out_sample   <= 6'd0;
      tag_bfn      <= 8'd0;
      tag_subframe <= 4'd0;
      tag_symbol   <= 4'd0;
      tag_position <= 9'd0;
    end else begin
      if (frame_begins) begin
        out_active <= 1'b1;
        out_sample <= 6'd0;
        if (replay_first) begin
          tag_bfn      <= bfn_low;
          tag_subframe <= init_subframe;
          tag_symbol   <= init_symbol;
          tag_position <= init_position;
        end else begin
          if (radio_frame_ends)
            tag_bfn <= tag_bfn + 8'd1;
          if (subframe_ends)
            tag_subframe <= (tag_subframe == 4'd9) ? 4'd0 : tag_subframe + 4'd1;
          if (symbol_ends)
            tag_symbol <= (tag_symbol == 4'd13) ? 4'd0 : tag_symbol + 4'd1;
          tag_position <= symbol_ends ? 9'd0 : tag_position + 9'd1;
        end
      end else if (out_active) begin
        out_sample <= out_sample + 6'd1;
        if (out_sample >= last_word)
          out_active <= 1'b0;
      end
    end
  end

  // The first frame replayed after a lock marks sample 0 of every carrier, so that the core ends
  // the symbol that the loss of lock interrupted.
  reg tag_first;

  always @(posedge clk) begin
    if (rst)
      tag_first <= 1'b0;
    else if (frame_begins)
      tag_first <= replay_first;
  end

  // SAMPLE EXTRACTION
  reg        pick_valid;
  reg  [5:0] pick_sample;
  reg        pick_start;
  reg        pick_first;
  reg  [7:0] pick_bfn;
  reg  [3:0] pick_subframe;
  reg  [3:0] pick_symbol;

  always @(posedge clk) begin
    if (rst) begin
      pick_valid    <= 1'b0;
      pick_sample   <= 6'd0;
      pick_start    <= 1'b0;
      pick_first    <= 1'b0;
      pick_bfn      <= 8'd0;
      pick_subframe <= 4'd0;
      pick_symbol   <= 4'd0;
    end else begin
      pick_valid    <= out_active & ({1'b0, out_sample[5:3]} < carriers);
      pick_sample   <= out_sample;
      pick_start    <= (tag_position == 9'd0) & (out_sample[2:0] == 3'd0);
      pick_first    <= tag_first & (out_sample[2:0] == 3'd0);
      pick_bfn      <= tag_bfn;
      pick_subframe <= tag_subframe;
      pick_symbol   <= tag_symbol;
    end
  end

  wire [7:0]  bit_offset = {pick_sample[2:0], 5'd0} - {1'b0, pick_sample, 1'b0};
  wire [2:0]  low_slot = bit_offset[7:5];
  wire [2:0]  high_slot = low_slot + 3'd1;
  wire [63:0] word_window = {ring[high_slot], ring[low_slot]};
  wire [29:0] iq_bits = word_window[{1'b0, bit_offset[4:0]} +: 30];

  always @(posedge clk) begin
    if (rst) begin
      smp_valid <= 1'b0;
      smp_data  <= 56'd0;
    end else begin
      smp_valid <= pick_valid;
      smp_data  <= {pick_sample[5:3], iq_bits[14:0], iq_bits[29:15], pick_start,
                    pick_bfn, pick_subframe, pick_first, 5'd0, pick_symbol};
    end
  end

endmodule
