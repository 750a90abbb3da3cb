// Doppler precompensation of every carrier and the writes of its symbols to the buffer bank.
module precomp #(
  parameter LANES = 4
) (
  input  wire          clk,
  input  wire          rst,
  input  wire          restart,
  input  wire          in_valid,
  output wire          in_ready,
  input  wire [55:0]   in_data,
  input  wire          in_flush,
  input  wire [7:0]    carrier_enable,
  input  wire [7:0]    pend_valid,
  input  wire [7:0]    pend_gen,
  input  wire [95:0]   pend_slot,
  input  wire [63:0]   pend_delay,
  input  wire [2559:0] pend_coef,
  output reg  [7:0]    take_toggle,
  output reg  [7:0]    take_gen,
  output reg  [15:0]   poly_late_count,
  input  wire [63:0]   loop_timing,
  input  wire [255:0]  loop_fcorr,
  output reg           wr_valid,
  output reg  [2:0]    wr_carrier,
  output reg  [10:0]   wr_addr,
  output wire [35:0]   wr_data,
  output reg           wr_pair,
  output reg           wr_start,
  output reg           wr_end,
  output reg  [29:0]   wr_meta,
  output reg           wr_abort,
  output reg           abandon_all
);

  // Cycles from the state read to the write port
  localparam ROTATE_LATENCY = 18;
  localparam WRITE_DELAY = ROTATE_LATENCY + 1;

  localparam CARRIERS = 2 * LANES;
  localparam CARRIER_BITS = (CARRIERS > 4) ? 3 : 2;
  localparam ENTRIES = 1 << CARRIER_BITS;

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

  // INTAKE
  reg        flushing;
  reg  [1:0] intake_wait;
  reg  [4:0] drain_count;

  assign in_ready = flushing | (intake_wait == 2'd0);

  wire take = in_valid & in_ready & ~flushing;

  always @(posedge clk) begin
    if (rst) begin
      flushing    <= 1'b0;
      intake_wait <= 2'd0;
      drain_count <= 5'd0;
      abandon_all <= 1'b0;
    end else begin
      flushing <= restart | in_flush;
      if (take)
        intake_wait <= 2'd3;
      else if (flushing)
        intake_wait <= 2'd0;
      else if (intake_wait != 2'd0)
        intake_wait <= intake_wait - 2'd1;
      // Writes already past the state read drain while the bank ignores them
      if (flushing)
        drain_count <= WRITE_DELAY + 3;
      else if (drain_count != 5'd0)
        drain_count <= drain_count - 5'd1;
      abandon_all <= flushing | (drain_count != 5'd0);
    end
  end

  // ENTRY
  reg        entry_valid;
  reg  [2:0] entry_carrier;
  reg [14:0] entry_i;
  reg [14:0] entry_q;
  reg        entry_start;
  reg        entry_relock;   // first sample of the carrier after a lock
  reg  [7:0] entry_frame;
  reg  [3:0] entry_subframe;
  reg  [5:0] entry_slot;
  reg  [3:0] entry_symbol;

  always @(posedge clk) begin
    if (rst) begin
      entry_valid    <= 1'b0;
      entry_carrier  <= 3'd0;
      entry_i        <= 15'd0;
      entry_q        <= 15'd0;
      entry_start    <= 1'b0;
      entry_relock   <= 1'b0;
      entry_frame    <= 8'd0;
      entry_subframe <= 4'd0;
      entry_slot     <= 6'd0;
      entry_symbol   <= 4'd0;
    end else begin
      entry_valid <= take;
      if (take) begin
        entry_carrier  <= in_data[55:53];
        entry_i        <= in_data[52:38];
        entry_q        <= in_data[37:23];
        entry_start    <= in_data[22];
        entry_relock   <= in_data[9];
        entry_frame    <= in_data[21:14];
        entry_subframe <= in_data[13:10];
        entry_slot     <= {1'b0, in_data[8:4]};
        entry_symbol   <= in_data[3:0];
      end
    end
  end

  // SLOT DISTANCE AND PENDING SET
  reg         slot_valid;
  reg   [2:0] slot_carrier;
  reg  [14:0] slot_i;
  reg  [14:0] slot_q;
  reg         slot_start;
  reg         slot_relock;
  reg   [7:0] slot_frame;
  reg   [3:0] slot_subframe;
  reg   [5:0] slot_slot;
  reg   [3:0] slot_symbol;
  reg  [12:0] slot_distance;   // current slot minus the pending set's, -4095 to 2559
  reg         set_valid;
  reg         set_gen;
  reg   [7:0] set_delay;
  reg [319:0] set_coef;

  wire [12:0] current_slot = {2'b00, entry_frame, 3'b000} + {4'b0000, entry_frame, 1'b0} + {9'd0, entry_subframe};
  wire [11:0] named_slot = pend_slot[entry_carrier * 12 +: 12];
  wire        slot_begins = entry_valid & entry_start & (entry_symbol == 4'd0);

  // The pending set is copied whole in the cycle its slot is read, because the configuration
  // side may replace it at any time. The copy holds until the next entry, at least four cycles
  // later, so the coefficient read one stage on still sees it.
  always @(posedge clk) begin
    if (rst) begin
      set_valid <= 1'b0;
      set_gen   <= 1'b0;
      set_delay <= 8'd0;
      set_coef  <= 320'd0;
    end else if (slot_begins) begin
      set_valid <= pend_valid[entry_carrier];
      set_gen   <= pend_gen[entry_carrier];
      set_delay <= pend_delay[entry_carrier * 8 +: 8];
      set_coef  <= pend_coef[entry_carrier * 320 +: 320];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      slot_valid    <= 1'b0;
      slot_carrier  <= 3'd0;
      slot_i        <= 15'd0;
      slot_q        <= 15'd0;
      slot_start    <= 1'b0;
      slot_relock   <= 1'b0;
      slot_frame    <= 8'd0;
      slot_subframe <= 4'd0;
      slot_slot     <= 6'd0;
      slot_symbol   <= 4'd0;
      slot_distance <= 13'd0;
    end else begin
      slot_valid    <= entry_valid & ~flushing;
      slot_carrier  <= entry_carrier;
      slot_i        <= entry_i;
      slot_q        <= entry_q;
      slot_start    <= entry_start;
      slot_relock   <= entry_relock;
      slot_frame    <= entry_frame;
      slot_subframe <= entry_subframe;
      slot_slot     <= entry_slot;
      slot_symbol   <= entry_symbol;
      slot_distance <= current_slot - {1'b0, named_slot};
    end
  end

  // ACTIVATION AND WINDOW CHOICE
  reg  [7:0] delay_state [0:CARRIERS - 1];

  reg         pick_valid;
  reg   [2:0] pick_carrier;
  reg  [14:0] pick_i;
  reg  [14:0] pick_q;
  reg         pick_start;
  reg         pick_relock;
  reg   [7:0] pick_frame;
  reg   [3:0] pick_subframe;
  reg   [5:0] pick_slot;
  reg   [3:0] pick_symbol;
  reg         pick_activate;
  reg         pick_late;
  reg   [7:0] pick_window_kept;
  reg   [7:0] pick_window_loaded;
  reg  [31:0] pick_fcorr;

  // The distance modulo 2560 is below 1280 in exactly these ranges.
  wire signed [12:0] distance = slot_distance;
  wire in_time = ((distance >= 13'sd0) & (distance < 13'sd1280)) |
                 ((distance >= -13'sd2560) & (distance < -13'sd1280)) |
                 (distance < -13'sd3840);
  wire on_time = (distance == 13'sd0) | (distance == -13'sd2560);
  wire activate = slot_start & (slot_symbol == 4'd0) & set_valid & in_time;

  wire [CARRIER_BITS - 1:0] slot_index = slot_carrier[CARRIER_BITS - 1:0];
  wire signed [7:0] loop_t = loop_timing[slot_carrier * 8 +: 8];
  wire [7:0] delay_read [0:ENTRIES - 1];
  wire [7:0] kept_delay = delay_read[slot_index];
  wire [7:0] loaded_delay = set_delay;

  // Window start w = clamp(D + T, 8, 64) + 64
  function [7:0] window_start;
    input [7:0] delay;
    input [7:0] timing;
    reg   [9:0] sum;
    begin
      sum = {2'b00, delay} + {{2{timing[7]}}, timing};
      if (sum[9] | (sum < 10'd8))
        window_start = 8'd72;
      else if (sum > 10'd64)
        window_start = 8'd128;
      else
        window_start = sum[7:0] + 8'd64;
    end
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      pick_valid         <= 1'b0;
      pick_carrier       <= 3'd0;
      pick_i             <= 15'd0;
      pick_q             <= 15'd0;
      pick_start         <= 1'b0;
      pick_relock        <= 1'b0;
      pick_frame         <= 8'd0;
      pick_subframe      <= 4'd0;
      pick_slot          <= 6'd0;
      pick_symbol        <= 4'd0;
      pick_activate      <= 1'b0;
      pick_late          <= 1'b0;
      pick_window_kept   <= 8'd0;
      pick_window_loaded <= 8'd0;
      pick_fcorr         <= 32'd0;
    end else begin
      pick_valid         <= slot_valid & ~flushing;
      pick_carrier       <= slot_carrier;
      pick_i             <= slot_i;
      pick_q             <= slot_q;
      pick_start         <= slot_start;
      pick_relock        <= slot_relock;
      pick_frame         <= slot_frame;
      pick_subframe      <= slot_subframe;
      pick_slot          <= slot_slot;
      pick_symbol        <= slot_symbol;
      pick_activate      <= activate;
      pick_late          <= activate & ~on_time;
      pick_window_kept   <= window_start(kept_delay, loop_t);
      pick_window_loaded <= window_start(loaded_delay, loop_t);
      pick_fcorr         <= loop_fcorr[slot_carrier * 32 +: 32];
    end
  end

  // CARRIER STATE READ
  reg  [79:0] phase_state [0:CARRIERS - 1];
  reg  [79:0] first_state [0:CARRIERS - 1];
  reg  [79:0] second_state [0:CARRIERS - 1];
  reg  [79:0] third_state [0:CARRIERS - 1];
  reg  [31:0] theta_state [0:CARRIERS - 1];
  reg  [31:0] fcorr_state [0:CARRIERS - 1];

  wire [CARRIER_BITS - 1:0] pick_index = pick_carrier[CARRIER_BITS - 1:0];
  wire         read_valid = pick_valid & ~flushing;
  wire [319:0] loaded_coef = set_coef;
  wire [79:0]  phase_read [0:ENTRIES - 1];
  wire [79:0]  first_read [0:ENTRIES - 1];
  wire [79:0]  second_read [0:ENTRIES - 1];
  wire [79:0]  third_read [0:ENTRIES - 1];
  wire [31:0]  theta_read [0:ENTRIES - 1];
  wire [31:0]  fcorr_read [0:ENTRIES - 1];
  wire [79:0]  phase_old = pick_activate ? loaded_coef[79:0] : phase_read[pick_index];
  wire [79:0]  first_old = pick_activate ? loaded_coef[159:80] : first_read[pick_index];
  wire [79:0]  second_old = pick_activate ? loaded_coef[239:160] : second_read[pick_index];
  wire [79:0]  third_old = pick_activate ? loaded_coef[319:240] : third_read[pick_index];
  wire [31:0]  theta_old = theta_read[pick_index];
  wire [31:0]  fcorr_used = pick_start ? pick_fcorr : fcorr_read[pick_index];

  // Sums in 20-bit chunks with their carries out, which ripple in the next stage
  reg  [83:0] phase_partial;
  reg  [83:0] first_partial;
  reg  [83:0] second_partial;
  reg  [32:0] theta_partial;
  reg  [15:0] phase_top;
  reg  [15:0] theta_top;

  reg         update_valid;
  reg   [2:0] update_carrier;
  reg  [14:0] update_i;
  reg  [14:0] update_q;

  integer chunk;
  always @(posedge clk) begin
    if (rst) begin
      phase_partial  <= 84'd0;
      first_partial  <= 84'd0;
      second_partial <= 84'd0;
      theta_partial  <= 33'd0;
      phase_top      <= 16'd0;
      theta_top      <= 16'd0;
      update_valid   <= 1'b0;
      update_carrier <= 3'd0;
      update_i       <= 15'd0;
      update_q       <= 15'd0;
    end else begin
      for (chunk = 0; chunk < 4; chunk = chunk + 1) begin
        phase_partial[chunk * 21 +: 21]  <= {1'b0, phase_old[chunk * 20 +: 20]} + {1'b0, first_old[chunk * 20 +: 20]};
        first_partial[chunk * 21 +: 21]  <= {1'b0, first_old[chunk * 20 +: 20]} + {1'b0, second_old[chunk * 20 +: 20]};
        second_partial[chunk * 21 +: 21] <= {1'b0, second_old[chunk * 20 +: 20]} + {1'b0, third_old[chunk * 20 +: 20]};
      end
      theta_partial[16:0]  <= {1'b0, theta_old[15:0]} + {1'b0, fcorr_used[15:0]};
      theta_partial[32:17] <= theta_old[31:16] + fcorr_used[31:16];
      phase_top      <= phase_old[79:64];
      theta_top      <= theta_old[31:16];
      update_valid   <= read_valid;
      update_carrier <= pick_carrier;
      update_i       <= pick_i;
      update_q       <= pick_q;
    end
  end

  // CARRIER STATE UPDATE
  function [79:0] resolve;
    input [83:0] partial;
    reg   [3:0]  carry;
    integer      index;
    begin
      carry[0] = 1'b0;
      for (index = 1; index < 4; index = index + 1)
        carry[index] = partial[index * 21 - 1] | (carry[index - 1] & (&partial[(index - 1) * 21 +: 20]));
      for (index = 0; index < 4; index = index + 1)
        resolve[index * 20 +: 20] = partial[index * 21 +: 20] + {19'd0, carry[index]};
    end
  endfunction

  wire [31:0] theta_new = {theta_partial[32:17] + {15'd0, theta_partial[16]}, theta_partial[15:0]};

  integer carrier;
  always @(posedge clk) begin
    if (rst) begin
      for (carrier = 0; carrier < CARRIERS; carrier = carrier + 1) begin
        phase_state[carrier]  <= 80'd0;
        first_state[carrier]  <= 80'd0;
        second_state[carrier] <= 80'd0;
        third_state[carrier]  <= 80'd0;
        theta_state[carrier]  <= 32'd0;
        fcorr_state[carrier]  <= 32'd0;
        delay_state[carrier]  <= 8'd0;
      end
    end else begin
      for (carrier = 0; carrier < CARRIERS; carrier = carrier + 1) begin
        if (update_valid & (update_carrier == carrier[2:0])) begin
          phase_state[carrier]  <= resolve(phase_partial);
          first_state[carrier]  <= resolve(first_partial);
          second_state[carrier] <= resolve(second_partial);
          theta_state[carrier]  <= theta_new;
        end
        if (read_valid & pick_activate & (pick_carrier == carrier[2:0])) begin
          third_state[carrier] <= loaded_coef[319:240];
          delay_state[carrier] <= set_delay;
        end
        if (read_valid & pick_start & (pick_carrier == carrier[2:0]))
          fcorr_state[carrier] <= pick_fcorr;
      end
    end
  end

  // POLYNOMIAL SET HANDSHAKE
  // The generation returned is the one copied with the set, so a set written after the copy
  // stays pending.
  reg [CARRIERS - 1:0] take_flip;
  reg [CARRIERS - 1:0] take_read;

  always @(posedge clk) begin
    if (rst) begin
      take_flip       <= {CARRIERS{1'b0}};
      take_read       <= {CARRIERS{1'b0}};
      poly_late_count <= 16'd0;
    end else if (read_valid & pick_activate) begin
      for (carrier = 0; carrier < CARRIERS; carrier = carrier + 1) begin
        if (pick_carrier == carrier[2:0]) begin
          take_flip[carrier] <= ~take_flip[carrier];
          take_read[carrier] <= set_gen;
        end
      end
      if (pick_late & (poly_late_count != 16'hFFFF))
        poly_late_count <= poly_late_count + 16'd1;
    end
  end

  integer bit_index;
  always @(*) begin
    take_toggle = 8'd0;
    take_gen    = 8'd0;
    for (bit_index = 0; bit_index < CARRIERS; bit_index = bit_index + 1) begin
      take_toggle[bit_index] = take_flip[bit_index];
      take_gen[bit_index]    = take_read[bit_index];
    end
  end

  // SYMBOL POSITIONS
  reg  [CARRIERS - 1:0] filling;        // a symbol is being written
  reg  [11:0] position [0:CARRIERS - 1];  // position of the last sample written
  reg   [6:0] last_pair [0:CARRIERS - 1]; // w - 1
  reg  [29:0] start_meta;

  wire [ENTRIES - 1:0] filling_read;
  wire [11:0] position_read [0:ENTRIES - 1];
  wire  [6:0] last_pair_read [0:ENTRIES - 1];

  genvar read_entry;
  generate
    for (read_entry = 0; read_entry < ENTRIES; read_entry = read_entry + 1) begin : g_read
      localparam SOURCE = tree_entry(read_entry, CARRIERS, CARRIER_BITS);
      assign delay_read[read_entry]     = delay_state[SOURCE];
      assign phase_read[read_entry]     = phase_state[SOURCE];
      assign first_read[read_entry]     = first_state[SOURCE];
      assign second_read[read_entry]    = second_state[SOURCE];
      assign third_read[read_entry]     = third_state[SOURCE];
      assign theta_read[read_entry]     = theta_state[SOURCE];
      assign fcorr_read[read_entry]     = fcorr_state[SOURCE];
      assign filling_read[read_entry]   = filling[SOURCE];
      assign position_read[read_entry]  = position[SOURCE];
      assign last_pair_read[read_entry] = last_pair[SOURCE];
    end
  endgenerate

  wire [11:0] next_position = position_read[pick_index] + 12'd1;
  wire [7:0]  window_new = pick_activate ? pick_window_loaded : pick_window_kept;
  wire        enabled = carrier_enable[pick_carrier];
  wire        pick_filling = filling_read[pick_index];
  wire        continuing = read_valid & ~pick_start & ~pick_relock & pick_filling;

  // After a lock the samples continue no symbol, so a symbol still filling is dropped, as at a
  // start of a disabled carrier.
  wire        write_now = (read_valid & pick_start & enabled) | continuing;
  wire        abort_now = read_valid & pick_filling & (pick_start ? ~enabled : pick_relock);
  wire        write_pair = ~pick_start & next_position[11];
  wire        write_end = write_pair & (next_position[10:0] == {4'd0, last_pair_read[pick_index]});
  wire [10:0] write_addr = pick_start ? 11'd0 : next_position[10:0];

  always @(posedge clk) begin
    if (rst) begin
      filling    <= {CARRIERS{1'b0}};
      start_meta <= 30'd0;
      for (carrier = 0; carrier < CARRIERS; carrier = carrier + 1) begin
        position[carrier]   <= 12'd0;
        last_pair[carrier]  <= 7'd0;
      end
    end else if (flushing) begin
      filling <= {CARRIERS{1'b0}};
    end else if (read_valid) begin
      for (carrier = 0; carrier < CARRIERS; carrier = carrier + 1) begin
        if (pick_carrier == carrier[2:0]) begin
          if (pick_start) begin
            filling[carrier]   <= enabled;
            position[carrier]  <= 12'd0;
            last_pair[carrier] <= window_new[6:0] - 7'd1;
          end else if (pick_relock) begin
            filling[carrier] <= 1'b0;
          end else if (filling[carrier]) begin
            position[carrier] <= next_position;
            if (write_end)
              filling[carrier] <= 1'b0;
          end
        end
      end
      // One meta register is enough, because starts of two carriers are eight samples
      // (at least 32 cycles) apart and the write delay is shorter.
      if (pick_start & enabled)
        start_meta <= {pick_frame, pick_subframe, pick_slot, pick_symbol, window_new};
    end
  end

  // WRITE DELAY
  reg [WRITE_DELAY - 1:0] delay_write;
  reg [WRITE_DELAY - 1:0] delay_abort;
  reg [WRITE_DELAY - 1:0] delay_pair;
  reg [WRITE_DELAY - 1:0] delay_start;
  reg [WRITE_DELAY - 1:0] delay_end;
  reg [2:0]  delay_carrier [0:WRITE_DELAY - 1];
  reg [10:0] delay_addr [0:WRITE_DELAY - 1];

  integer step;
  always @(posedge clk) begin
    if (rst) begin
      delay_write <= {WRITE_DELAY{1'b0}};
      delay_abort <= {WRITE_DELAY{1'b0}};
      delay_pair  <= {WRITE_DELAY{1'b0}};
      delay_start <= {WRITE_DELAY{1'b0}};
      delay_end   <= {WRITE_DELAY{1'b0}};
      for (step = 0; step < WRITE_DELAY; step = step + 1) begin
        delay_carrier[step] <= 3'd0;
        delay_addr[step]    <= 11'd0;
      end
    end else begin
      delay_write <= {delay_write[WRITE_DELAY - 2:0], write_now & ~flushing};
      delay_abort <= {delay_abort[WRITE_DELAY - 2:0], abort_now & ~flushing};
      delay_pair  <= {delay_pair[WRITE_DELAY - 2:0], write_pair};
      delay_start <= {delay_start[WRITE_DELAY - 2:0], pick_start};
      delay_end   <= {delay_end[WRITE_DELAY - 2:0], write_end};
      delay_carrier[0] <= pick_carrier;
      delay_addr[0]    <= write_addr;
      for (step = 1; step < WRITE_DELAY; step = step + 1) begin
        delay_carrier[step] <= delay_carrier[step - 1];
        delay_addr[step]    <= delay_addr[step - 1];
      end
    end
  end

  // ROTATION
  reg [15:0] rotate_phase;
  reg [14:0] rotate_i;
  reg [14:0] rotate_q;

  always @(posedge clk) begin
    if (rst) begin
      rotate_phase <= 16'd0;
      rotate_i     <= 15'd0;
      rotate_q     <= 15'd0;
    end else begin
      rotate_phase <= phase_top + theta_top;
      rotate_i     <= update_i;
      rotate_q     <= update_q;
    end
  end

  wire [17:0] rotated_i;
  wire [17:0] rotated_q;

  cordic_rotate u_rotate (
    .clk      (clk),
    .rst      (rst),
    .in_i     (rotate_i),
    .in_q     (rotate_q),
    .in_phase (rotate_phase),
    .out_i    (rotated_i),
    .out_q    (rotated_q)
  );

  // WRITE PORT
  assign wr_data = {rotated_q, rotated_i};

  always @(posedge clk) begin
    if (rst) begin
      wr_valid   <= 1'b0;
      wr_carrier <= 3'd0;
      wr_addr    <= 11'd0;
      wr_pair    <= 1'b0;
      wr_start   <= 1'b0;
      wr_end     <= 1'b0;
      wr_meta    <= 30'd0;
      wr_abort   <= 1'b0;
    end else begin
      wr_valid   <= delay_write[WRITE_DELAY - 1];
      wr_carrier <= delay_carrier[WRITE_DELAY - 1];
      wr_addr    <= delay_addr[WRITE_DELAY - 1];
      wr_pair    <= delay_pair[WRITE_DELAY - 1] & delay_write[WRITE_DELAY - 1];
      wr_start   <= delay_start[WRITE_DELAY - 1] & delay_write[WRITE_DELAY - 1];
      wr_end     <= delay_end[WRITE_DELAY - 1] & delay_write[WRITE_DELAY - 1];
      wr_meta    <= start_meta;
      wr_abort   <= delay_abort[WRITE_DELAY - 1];
    end
  end

endmodule
