// Cyclic prefix correlation of every carrier and the loop update of its timing and frequency corrections.
module prefix_loop #(
  parameter LANES = 4
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         wr_valid,
  input  wire [2:0]   wr_carrier,
  input  wire [10:0]  wr_addr,
  input  wire [35:0]  wr_data,
  input  wire         wr_pair,
  input  wire         wr_start,
  input  wire         wr_end,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [29:0]  wr_meta,          // only w is needed
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         wr_abort,
  input  wire         abandon_all,
  input  wire         park_valid,
  input  wire         park_ok,
  input  wire [35:0]  park_data,
  output wire [63:0]  loop_timing,
  output wire [255:0] loop_fcorr
);

  // Cycles after the write of a prefix pair
  localparam PARK_STEP = 3;
  localparam PRODUCT_STEP = 8;
  localparam ADD_STEP = 11;
  localparam LAST_STEP = 15;

  localparam CARRIERS = 2 * LANES;
  localparam CARRIER_BITS = (CARRIERS > 4) ? 3 : 2;
  localparam HALVES = 4 * CARRIERS;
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

  genvar read_entry;

  // SYMBOL STATE
  reg  [7:0] window [0:CARRIERS - 1];
  reg  [CARRIERS - 1:0] complete;
  reg  [CARRIERS - 1:0] update_request;

  wire [7:0] window_read [0:ENTRIES - 1];
  generate
    for (read_entry = 0; read_entry < ENTRIES; read_entry = read_entry + 1) begin : g_window_read
      assign window_read[read_entry] = window[tree_entry(read_entry, CARRIERS, CARRIER_BITS)];
    end
  endgenerate

  wire [CARRIER_BITS - 1:0] wr_index = wr_carrier[CARRIER_BITS - 1:0];
  wire [11:0] pair_offset = {1'b0, wr_addr} + 12'd72 - {4'd0, window_read[wr_index]};

  // PAIR STEPS
  reg  [LAST_STEP:1] step_valid;
  reg  [CARRIER_BITS - 1:0] step_carrier [1:LAST_STEP];
  reg  [LAST_STEP:1] step_in_a;
  reg  [LAST_STEP:1] step_in_b;
  reg  [LAST_STEP:1] step_in_f;
  reg  [LAST_STEP:1] step_last;
  reg  [35:0] tail_sample;

  wire pair_seen = wr_valid & wr_pair;

  integer step;
  always @(posedge clk) begin
    if (rst) begin
      step_valid  <= {LAST_STEP{1'b0}};
      step_in_a   <= {LAST_STEP{1'b0}};
      step_in_b   <= {LAST_STEP{1'b0}};
      step_in_f   <= {LAST_STEP{1'b0}};
      step_last   <= {LAST_STEP{1'b0}};
      tail_sample <= 36'd0;
      for (step = 1; step <= LAST_STEP; step = step + 1)
        step_carrier[step] <= {CARRIER_BITS{1'b0}};
    end else begin
      step_valid  <= {step_valid[LAST_STEP - 1:1], pair_seen};
      step_in_a   <= {step_in_a[LAST_STEP - 1:1], (pair_offset >= 12'd4) & (pair_offset < 12'd8)};
      step_in_b   <= {step_in_b[LAST_STEP - 1:1], (pair_offset >= 12'd10) & (pair_offset < 12'd18)};
      step_in_f   <= {step_in_f[LAST_STEP - 1:1], (pair_offset >= 12'd16) & (pair_offset < 12'd72)};
      step_last   <= {step_last[LAST_STEP - 1:1], wr_end};
      step_carrier[1] <= wr_index;
      for (step = 2; step <= LAST_STEP; step = step + 1)
        step_carrier[step] <= step_carrier[step - 1];
      if (pair_seen)
        tail_sample <= wr_data;
    end
  end

  // PRODUCTS
  // The four products of conj(a) * b pass one multiplier on successive cycles
  reg  [17:0] park_i;
  reg  [17:0] park_q;
  reg  [17:0] tail_i;
  reg  [17:0] tail_q;
  wire        parked = step_valid[PARK_STEP];

  always @(posedge clk) begin
    if (rst) begin
      park_i <= 18'd0;
      park_q <= 18'd0;
      tail_i <= 18'd0;
      tail_q <= 18'd0;
    end else if (parked) begin
      park_i <= park_data[17:0];
      park_q <= park_data[35:18];
      tail_i <= tail_sample[17:0];
      tail_q <= tail_sample[35:18];
    end
  end

  wire [17:0] factor_a = step_valid[PARK_STEP + 2] ? park_q :
                         step_valid[PARK_STEP + 4] ? park_q : park_i;
  wire [17:0] factor_b = step_valid[PARK_STEP + 2] ? tail_q :
                         step_valid[PARK_STEP + 3] ? tail_q : tail_i;
  wire [35:0] product;

  signed_multiply u_multiply (
    .clk     (clk),
    .rst     (rst),
    .a       (factor_a),
    .b       (factor_b),
    .product (product)
  );

  // PAIR SUMS
  // re = P0 + P1 and im = P2 - P3, shifted right by 12 after the carry of the low 12 bits
  reg  [35:0] product_held;
  reg  [23:0] upper_first;
  reg  [23:0] upper_second;
  reg         lower_carry;
  reg  [24:0] pair_value;

  wire        second_of_two = step_valid[PRODUCT_STEP + 1] | step_valid[PRODUCT_STEP + 3];
  wire        subtract = step_valid[PRODUCT_STEP + 3];
  wire [35:0] product_operand = subtract ? ~product : product;
  wire        lower_carry_out = ({1'b0, product_held[11:0]} + {1'b0, product_operand[11:0]} + {12'd0, subtract}) >= 13'd4096;

  always @(posedge clk) begin
    if (rst) begin
      product_held   <= 36'd0;
      upper_first    <= 24'd0;
      upper_second   <= 24'd0;
      lower_carry    <= 1'b0;
      pair_value     <= 25'd0;
    end else begin
      product_held <= product;
      if (second_of_two) begin
        upper_first    <= product_held[35:12];
        upper_second   <= product_operand[35:12];
        lower_carry    <= lower_carry_out;
      end
      pair_value <= {upper_first[23], upper_first} + {upper_second[23], upper_second} + {24'd0, lower_carry};
    end
  end

  // ACCUMULATION
  // Each 32-bit sum takes two cycles, low half first, and im follows re by two cycles.
  // The sums are kept as 16-bit halves indexed by {carrier, im, upper half}.
  reg  [15:0] half_a [0:HALVES - 1];
  reg  [15:0] half_b [0:HALVES - 1];
  reg  [15:0] half_f [0:HALVES - 1];
  wire [15:0] half_a_read [0:4 * ENTRIES - 1];
  wire [15:0] half_b_read [0:4 * ENTRIES - 1];
  wire [15:0] half_f_read [0:4 * ENTRIES - 1];
  generate
    for (read_entry = 0; read_entry < 4 * ENTRIES; read_entry = read_entry + 1) begin : g_half_read
      localparam SOURCE = tree_entry(read_entry, HALVES, CARRIER_BITS + 2);
      assign half_a_read[read_entry] = half_a[SOURCE];
      assign half_b_read[read_entry] = half_b[SOURCE];
      assign half_f_read[read_entry] = half_f[SOURCE];
    end
  endgenerate
  reg  [2:0]  add_carry;
  reg  [CARRIER_BITS + 1:0] add_index;
  reg         add_to_a;
  reg         add_to_b;
  reg         add_to_f;
  reg         add_active;

  wire        add_high = add_index[0];
  wire [15:0] add_value = add_high ? {{7{pair_value[24]}}, pair_value[24:16]} : pair_value[15:0];
  wire [16:0] new_a = {1'b0, half_a_read[add_index]} + {1'b0, add_value} + {16'd0, add_high & add_carry[0]};
  wire [16:0] new_b = {1'b0, half_b_read[add_index]} + {1'b0, add_value} + {16'd0, add_high & add_carry[1]};
  wire [16:0] new_f = {1'b0, half_f_read[add_index]} + {1'b0, add_value} + {16'd0, add_high & add_carry[2]};

  wire        start_seen = wr_valid & wr_start;
  wire        add_begins = step_valid[ADD_STEP - 1];

  always @(posedge clk) begin
    if (rst) begin
      add_carry  <= 3'd0;
      add_index  <= {(CARRIER_BITS + 2){1'b0}};
      add_to_a   <= 1'b0;
      add_to_b   <= 1'b0;
      add_to_f   <= 1'b0;
      add_active <= 1'b0;
    end else begin
      add_carry <= {new_f[16], new_b[16], new_a[16]};
      if (add_begins) begin
        add_index  <= {step_carrier[ADD_STEP - 1], 2'b00};
        add_to_a   <= step_in_a[ADD_STEP - 1];
        add_to_b   <= step_in_b[ADD_STEP - 1];
        add_to_f   <= step_in_f[ADD_STEP - 1];
        add_active <= 1'b1;
      end else if (add_active) begin
        add_index  <= add_index + 1'b1;
        add_active <= (add_index[1:0] != 2'd3);
      end
    end
  end

  // A start clears its carrier's sums even when an add to them lands in the same cycle.
  integer half;
  always @(posedge clk) begin
    if (rst) begin
      for (half = 0; half < HALVES; half = half + 1) begin
        half_a[half] <= 16'd0;
        half_b[half] <= 16'd0;
        half_f[half] <= 16'd0;
      end
    end else begin
      for (half = 0; half < HALVES; half = half + 1) begin
        if (start_seen & (wr_carrier == half[4:2])) begin
          half_a[half] <= 16'd0;
          half_b[half] <= 16'd0;
          half_f[half] <= 16'd0;
        end else if (add_active & ({{(4 - CARRIER_BITS){1'b0}}, add_index} == half[5:0])) begin
          if (add_to_a)
            half_a[half] <= new_a[15:0];
          if (add_to_b)
            half_b[half] <= new_b[15:0];
          if (add_to_f)
            half_f[half] <= new_f[15:0];
        end
      end
    end
  end

  // PAIR SIZES
  // mag(pr, pi) of each pair, ordered and summed over two cycles after its im, then added to the
  // size sums of its ranges as 16-bit halves indexed by {carrier, upper half}. A start clears
  // them one cycle late to keep wr_start's load down, which is safe because a carrier's first
  // pair comes 2048 samples after its start.
  reg  [24:0] size_re;
  reg  [24:0] size_im;
  reg  [24:0] size_large;
  reg  [23:0] size_small;
  reg  [25:0] size_value;
  reg  [4:1]  size_step;
  reg  [CARRIER_BITS - 1:0] size_carrier;
  reg         size_to_a;
  reg         size_to_b;
  reg         size_to_f;
  reg  [2:0]  size_carry;
  reg         size_clear;
  reg  [2:0]  size_clear_carrier;
  reg  [15:0] size_a [0:2 * CARRIERS - 1];
  reg  [15:0] size_b [0:2 * CARRIERS - 1];
  reg  [15:0] size_f [0:2 * CARRIERS - 1];
  wire [15:0] size_a_read [0:2 * ENTRIES - 1];
  wire [15:0] size_b_read [0:2 * ENTRIES - 1];
  wire [15:0] size_f_read [0:2 * ENTRIES - 1];
  generate
    for (read_entry = 0; read_entry < 2 * ENTRIES; read_entry = read_entry + 1) begin : g_size_read
      localparam SOURCE = tree_entry(read_entry, 2 * CARRIERS, CARRIER_BITS + 1);
      assign size_a_read[read_entry] = size_a[SOURCE];
      assign size_b_read[read_entry] = size_b[SOURCE];
      assign size_f_read[read_entry] = size_f[SOURCE];
    end
  endgenerate

  wire [24:0] pair_size = pair_value[24] ? 25'd0 - pair_value : pair_value;
  wire        size_high = size_step[4];
  wire [CARRIER_BITS:0] size_index = {size_carrier, size_high};
  wire [15:0] size_addend = size_high ? {6'd0, size_value[25:16]} : size_value[15:0];
  wire [16:0] new_size_a = {1'b0, size_a_read[size_index]} + {1'b0, size_addend} + {16'd0, size_high & size_carry[0]};
  wire [16:0] new_size_b = {1'b0, size_b_read[size_index]} + {1'b0, size_addend} + {16'd0, size_high & size_carry[1]};
  wire [16:0] new_size_f = {1'b0, size_f_read[size_index]} + {1'b0, size_addend} + {16'd0, size_high & size_carry[2]};

  always @(posedge clk) begin
    if (rst) begin
      size_re      <= 25'd0;
      size_im      <= 25'd0;
      size_large   <= 25'd0;
      size_small   <= 24'd0;
      size_value   <= 26'd0;
      size_step    <= 4'd0;
      size_carrier <= {CARRIER_BITS{1'b0}};
      size_to_a    <= 1'b0;
      size_to_b    <= 1'b0;
      size_to_f    <= 1'b0;
      size_carry   <= 3'd0;
      size_clear   <= 1'b0;
      size_clear_carrier <= 3'd0;
    end else begin
      size_step  <= {size_step[3:1], add_active & (add_index[1:0] == 2'd2)};
      size_carry <= {new_size_f[16], new_size_b[16], new_size_a[16]};
      size_clear <= start_seen;
      size_clear_carrier <= wr_carrier;
      if (add_active & (add_index[1:0] == 2'd0))
        size_re <= pair_size;
      if (add_active & (add_index[1:0] == 2'd2)) begin
        size_im      <= pair_size;
        size_carrier <= add_index[CARRIER_BITS + 1:2];
        size_to_a    <= add_to_a;
        size_to_b    <= add_to_b;
        size_to_f    <= add_to_f;
      end
      if (size_step[1]) begin
        size_large <= (size_re < size_im) ? size_im : size_re;
        size_small <= (size_re < size_im) ? size_re[24:1] : size_im[24:1];
      end
      if (size_step[2])
        size_value <= {1'b0, size_large} + {2'b00, size_small};
    end
  end

  integer entry;
  always @(posedge clk) begin
    if (rst) begin
      for (entry = 0; entry < 2 * CARRIERS; entry = entry + 1) begin
        size_a[entry] <= 16'd0;
        size_b[entry] <= 16'd0;
        size_f[entry] <= 16'd0;
      end
    end else begin
      for (entry = 0; entry < 2 * CARRIERS; entry = entry + 1) begin
        if (size_clear & (size_clear_carrier == entry[3:1])) begin
          size_a[entry] <= 16'd0;
          size_b[entry] <= 16'd0;
          size_f[entry] <= 16'd0;
        end else if ((size_step[3] | size_step[4]) & (size_index == entry[CARRIER_BITS:0])) begin
          if (size_to_a)
            size_a[entry] <= new_size_a[15:0];
          if (size_to_b)
            size_b[entry] <= new_size_b[15:0];
          if (size_to_f)
            size_f[entry] <= new_size_f[15:0];
        end
      end
    end
  end

  // Sums of one carrier for the loop engine, widened to 34 bits
  function [33:0] widened;
    input [15:0] upper;
    input [15:0] lower;
    begin
      widened = {{2{upper[15]}}, upper, lower};
    end
  endfunction

  // COMPLETION
  integer carrier;

  wire [CARRIER_BITS - 1:0] park_carrier = step_carrier[PARK_STEP];
  wire [CARRIER_BITS - 1:0] last_carrier = step_carrier[LAST_STEP];
  wire       last_done = step_valid[LAST_STEP] & step_last[LAST_STEP];

  reg        engine_take;
  reg  [CARRIER_BITS - 1:0] engine_carrier;
  reg  [CARRIER_BITS - 1:0] waiting_first;
  reg  [63:0] waiting_halves;
  wire [CARRIERS - 1:0] waiting = update_request;

  // Lowest waiting carrier first. Its halves are chosen by the same priority and not read at
  // waiting_first, which the equivalence reference takes as an index that can pass the last carrier.
  always @(*) begin
    waiting_first  = {CARRIER_BITS{1'b0}};
    waiting_halves = {half_f[3], half_f[2], half_f[1], half_f[0]};
    for (carrier = CARRIERS - 1; carrier >= 0; carrier = carrier - 1) begin
      if (waiting[carrier]) begin
        waiting_first  = carrier[CARRIER_BITS - 1:0];
        waiting_halves = {half_f[4 * carrier + 3], half_f[4 * carrier + 2], half_f[4 * carrier + 1],
                          half_f[4 * carrier]};
      end
    end
  end

  integer flag;
  always @(posedge clk) begin
    if (rst) begin
      complete       <= {CARRIERS{1'b0}};
      update_request <= {CARRIERS{1'b0}};
      for (flag = 0; flag < CARRIERS; flag = flag + 1)
        window[flag] <= 8'd0;
    end else begin
      for (flag = 0; flag < CARRIERS; flag = flag + 1) begin
        if (parked & ~(park_valid & park_ok) & (park_carrier == flag[CARRIER_BITS - 1:0]))
          complete[flag] <= 1'b0;
        if (last_done & complete[flag] & (last_carrier == flag[CARRIER_BITS - 1:0]))
          update_request[flag] <= 1'b1;
        if (engine_take & (waiting_first == flag[CARRIER_BITS - 1:0]))
          update_request[flag] <= 1'b0;
        if (wr_abort & (wr_carrier == flag[2:0]))
          complete[flag] <= 1'b0;
        if (start_seen & (wr_carrier == flag[2:0])) begin
          complete[flag]       <= 1'b1;
          update_request[flag] <= 1'b0;
          window[flag]         <= wr_meta[7:0];
        end
        if (abandon_all)
          complete[flag] <= 1'b0;
      end
    end
  end

  // LOOP ENGINE
  // One carrier at a time, on two 34-bit adders that take two cycles each, low half first
  localparam ENGINE_IDLE = 4'd0;
  localparam ENGINE_ABS = 4'd1;
  localparam ENGINE_ORDER = 4'd2;
  localparam ENGINE_MAG = 4'd3;
  localparam ENGINE_SPREAD = 4'd4;
  localparam ENGINE_SUM = 4'd5;
  localparam ENGINE_PROJECT = 4'd6;
  localparam ENGINE_LATE_MARGIN = 4'd7;
  localparam ENGINE_LATE = 4'd8;
  localparam ENGINE_EARLY_MARGIN = 4'd9;
  localparam ENGINE_EARLY = 4'd10;
  localparam ENGINE_VECTOR_LOAD = 4'd11;
  localparam ENGINE_VECTOR_SIGN = 4'd12;
  localparam ENGINE_VECTOR_STEP = 4'd13;
  localparam ENGINE_FCORR = 4'd14;
  localparam ENGINE_STORE = 4'd15;

  // Magnitude in progress
  localparam OF_F = 2'd0;
  localparam OF_A_AND_F = 2'd1;
  localparam OF_B = 2'd2;

  function [16:0] arctangent;
    input [3:0] index;
    begin
      case (index)
        4'd0:    arctangent = 17'd8192;
        4'd1:    arctangent = 17'd4836;
        4'd2:    arctangent = 17'd2555;
        4'd3:    arctangent = 17'd1297;
        4'd4:    arctangent = 17'd651;
        4'd5:    arctangent = 17'd326;
        4'd6:    arctangent = 17'd163;
        4'd7:    arctangent = 17'd81;
        4'd8:    arctangent = 17'd41;
        4'd9:    arctangent = 17'd20;
        4'd10:   arctangent = 17'd10;
        4'd11:   arctangent = 17'd5;
        4'd12:   arctangent = 17'd3;
        4'd13:   arctangent = 17'd1;
        4'd14:   arctangent = 17'd1;
        default: arctangent = 17'd0;
      endcase
    end
  endfunction

  reg  [3:0]  engine_state;
  reg  [1:0]  engine_of;
  reg         engine_high;     // second cycle of a 34-bit add
  reg         engine_hold;     // F too weak for an update
  reg         engine_late;
  reg  [3:0]  engine_index;
  reg  signed [33:0] engine_x;
  reg  signed [33:0] engine_y;
  reg  signed [16:0] engine_z;
  reg  signed [33:0] engine_mag_f;
  reg  signed [30:0] engine_spread;   // spread of F, shifted right by 3
  reg  [7:0]  engine_timing;
  reg  [7:0]  timing_state [0:CARRIERS - 1];
  reg  [20:0] fcorr_state [0:CARRIERS - 1];
  wire [7:0]  timing_read [0:ENTRIES - 1];
  wire [20:0] fcorr_read [0:ENTRIES - 1];
  generate
    for (read_entry = 0; read_entry < ENTRIES; read_entry = read_entry + 1) begin : g_state_read
      localparam SOURCE = tree_entry(read_entry, CARRIERS, CARRIER_BITS);
      assign timing_read[read_entry] = timing_state[SOURCE];
      assign fcorr_read[read_entry]  = fcorr_state[SOURCE];
    end
  endgenerate

  // Sums of the carrier in the engine
  wire [33:0] sum_a_re = widened(half_a_read[{engine_carrier, 2'b01}], half_a_read[{engine_carrier, 2'b00}]);
  wire [33:0] sum_a_im = widened(half_a_read[{engine_carrier, 2'b11}], half_a_read[{engine_carrier, 2'b10}]);
  wire [33:0] sum_b_re = widened(half_b_read[{engine_carrier, 2'b01}], half_b_read[{engine_carrier, 2'b00}]);
  wire [33:0] sum_b_im = widened(half_b_read[{engine_carrier, 2'b11}], half_b_read[{engine_carrier, 2'b10}]);
  wire [33:0] sum_f_re = widened(half_f_read[{engine_carrier, 2'b01}], half_f_read[{engine_carrier, 2'b00}]);
  wire [33:0] sum_f_im = widened(half_f_read[{engine_carrier, 2'b11}], half_f_read[{engine_carrier, 2'b10}]);
  wire [33:0] size_sum_a = {2'b00, size_a_read[{engine_carrier, 1'b1}], size_a_read[{engine_carrier, 1'b0}]};
  wire [33:0] size_sum_b = {2'b00, size_b_read[{engine_carrier, 1'b1}], size_b_read[{engine_carrier, 1'b0}]};
  wire [33:0] size_sum_f = {2'b00, size_f_read[{engine_carrier, 1'b1}], size_f_read[{engine_carrier, 1'b0}]};

  // Operands of the two adders
  reg  [33:0] x_left;
  reg  [33:0] x_right;
  reg         x_subtract;
  reg  [33:0] y_left;
  reg  [33:0] y_right;
  reg         y_subtract;

  wire signed [33:0] y_shifted = engine_y >>> engine_index;
  wire signed [33:0] x_shifted = engine_x >>> engine_index;
  wire        y_negative = engine_y[33];
  wire [15:0] angle = engine_z[15:0];
  wire [20:0] fcorr_old = fcorr_read[engine_carrier];

  always @(*) begin
    x_left     = engine_x;
    x_right    = 34'd0;
    x_subtract = 1'b0;
    y_left     = engine_y;
    y_right    = 34'd0;
    y_subtract = 1'b0;
    case (engine_state)
      ENGINE_ABS, ENGINE_VECTOR_SIGN: begin
        x_left     = 34'd0;
        x_right    = engine_x;
        x_subtract = 1'b1;
        y_left     = 34'd0;
        y_right    = engine_y;
        y_subtract = 1'b1;
      end
      ENGINE_ORDER: begin
        x_right    = engine_y;
        x_subtract = 1'b1;
      end
      ENGINE_MAG: begin
        x_right = {1'b0, engine_y[33:1]};
      end
      ENGINE_SPREAD: begin
        x_left     = size_sum_f;
        x_right    = engine_mag_f;
        x_subtract = 1'b1;
        y_left     = {1'b0, size_sum_f[33:1]};
        y_right    = engine_mag_f;
        y_subtract = 1'b1;
      end
      ENGINE_SUM: begin
        x_left  = sum_a_re;
        x_right = sum_f_re;
        y_left  = sum_a_im;
        y_right = sum_f_im;
      end
      ENGINE_PROJECT: begin
        x_right    = engine_mag_f;
        x_subtract = 1'b1;
        y_left     = size_sum_a;
        y_right    = {6'd0, size_sum_a[33:6]};
        y_subtract = 1'b1;
      end
      ENGINE_LATE_MARGIN: begin
        y_right    = {{4{engine_spread[30]}}, engine_spread[30:1]};
        y_subtract = 1'b1;
      end
      ENGINE_LATE: begin
        x_left     = engine_y;
        x_right    = engine_x;
        x_subtract = 1'b1;
      end
      ENGINE_EARLY: begin
        x_right    = engine_y;
        x_subtract = 1'b1;
      end
      ENGINE_EARLY_MARGIN: begin
        x_right    = {{3{engine_spread[30]}}, engine_spread};
        y_left     = size_sum_b;
        y_right    = {4'd0, size_sum_b[33:4]};
        y_subtract = 1'b1;
      end
      ENGINE_VECTOR_STEP: begin
        x_right    = y_shifted;
        x_subtract = y_negative;
        y_right    = x_shifted;
        y_subtract = ~y_negative;
      end
      ENGINE_FCORR: begin
        x_left  = {{13{fcorr_old[20]}}, fcorr_old};
        x_right = {{14{angle[15]}}, angle, 4'd0};
      end
      default: begin
      end
    endcase
  end

  // Two-cycle adders
  reg  [16:0] x_lower;
  reg         x_carry;
  reg  [16:0] y_lower;
  reg         y_carry;

  wire [33:0] x_operand = x_subtract ? ~x_right : x_right;
  wire [33:0] y_operand = y_subtract ? ~y_right : y_right;
  wire [17:0] x_low_sum = {1'b0, x_left[16:0]} + {1'b0, x_operand[16:0]} + {17'd0, x_subtract};
  wire [17:0] y_low_sum = {1'b0, y_left[16:0]} + {1'b0, y_operand[16:0]} + {17'd0, y_subtract};
  wire [16:0] x_high_sum = x_left[33:17] + x_operand[33:17] + {16'd0, x_carry};
  wire [16:0] y_high_sum = y_left[33:17] + y_operand[33:17] + {16'd0, y_carry};
  wire signed [33:0] x_result = {x_high_sum, x_lower};
  wire signed [33:0] y_result = {y_high_sum, y_lower};

  // Timing step and saturation
  wire [7:0]  timing_old = timing_read[engine_carrier];
  wire [7:0]  timing_up = (timing_old[7] | (timing_old < 8'd56)) ? timing_old + 8'd1 : 8'd56;
  wire [7:0]  timing_down = (~timing_old[7] | (timing_old > 8'hC8)) ? timing_old - 8'd1 : 8'hC8;
  wire        early = x_result[33];
  wire [20:0] fcorr_saturated = (x_result[33:20] == 14'd0) | (&x_result[33:20]) ? x_result[20:0] :
                                x_result[33] ? 21'h100000 : 21'h0FFFFF;

  always @(*) begin
    engine_take = (engine_state == ENGINE_IDLE) & (|waiting);
  end

  always @(posedge clk) begin
    if (rst) begin
      engine_state   <= ENGINE_IDLE;
      engine_of      <= OF_F;
      engine_high    <= 1'b0;
      engine_hold    <= 1'b0;
      engine_late    <= 1'b0;
      engine_index   <= 4'd0;
      engine_carrier <= {CARRIER_BITS{1'b0}};
      engine_x       <= 34'sd0;
      engine_y       <= 34'sd0;
      engine_z       <= 17'sd0;
      engine_mag_f   <= 34'sd0;
      engine_spread  <= 31'sd0;
      engine_timing  <= 8'd0;
      x_lower        <= 17'd0;
      x_carry        <= 1'b0;
      y_lower        <= 17'd0;
      y_carry        <= 1'b0;
      for (flag = 0; flag < CARRIERS; flag = flag + 1) begin
        timing_state[flag] <= 8'd0;
        fcorr_state[flag]  <= 21'd0;
      end
    end else begin
      x_lower     <= x_low_sum[16:0];
      x_carry     <= x_low_sum[17];
      y_lower     <= y_low_sum[16:0];
      y_carry     <= y_low_sum[17];
      engine_high <= ~engine_high & (engine_state != ENGINE_IDLE) & (engine_state != ENGINE_VECTOR_LOAD) &
                     (engine_state != ENGINE_STORE);
      case (engine_state)
        ENGINE_IDLE: begin
          if (engine_take) begin
            engine_carrier <= waiting_first;
            engine_of      <= OF_F;
            engine_x       <= widened(waiting_halves[31:16], waiting_halves[15:0]);
            engine_y       <= widened(waiting_halves[63:48], waiting_halves[47:32]);
            engine_state   <= ENGINE_ABS;
          end
        end
        ENGINE_ABS: begin
          if (engine_high) begin
            if (engine_x[33])
              engine_x <= x_result;
            if (engine_y[33])
              engine_y <= y_result;
            engine_state <= ENGINE_ORDER;
          end
        end
        ENGINE_ORDER: begin
          if (engine_high) begin
            if (x_result[33]) begin
              engine_x <= engine_y;
              engine_y <= engine_x;
            end
            engine_state <= ENGINE_MAG;
          end
        end
        ENGINE_MAG: begin
          if (engine_high) begin
            engine_x <= x_result;
            if (engine_of == OF_F) begin
              engine_mag_f <= x_result;
              engine_state <= ENGINE_SPREAD;
            end else if (engine_of == OF_A_AND_F) begin
              engine_state <= ENGINE_PROJECT;
            end else begin
              engine_state <= ENGINE_EARLY_MARGIN;
            end
          end
        end
        ENGINE_SPREAD: begin
          if (engine_high) begin
            engine_spread <= x_result[33:3];
            engine_hold   <= ~y_result[33];
            engine_state  <= ENGINE_SUM;
          end
        end
        ENGINE_SUM: begin
          if (engine_high) begin
            engine_x     <= x_result;
            engine_y     <= y_result;
            engine_of    <= OF_A_AND_F;
            engine_state <= ENGINE_ABS;
          end
        end
        ENGINE_PROJECT: begin
          if (engine_high) begin
            engine_x     <= x_result;
            engine_y     <= y_result;
            engine_state <= ENGINE_LATE_MARGIN;
          end
        end
        ENGINE_LATE_MARGIN: begin
          if (engine_high) begin
            engine_y     <= y_result;
            engine_state <= ENGINE_LATE;
          end
        end
        ENGINE_LATE: begin
          if (engine_high) begin
            engine_late  <= x_result[33];
            engine_x     <= sum_b_re;
            engine_y     <= sum_b_im;
            engine_of    <= OF_B;
            engine_state <= ENGINE_ABS;
          end
        end
        ENGINE_EARLY_MARGIN: begin
          if (engine_high) begin
            engine_x     <= x_result;
            engine_y     <= y_result;
            engine_state <= ENGINE_EARLY;
          end
        end
        ENGINE_EARLY: begin
          if (engine_high) begin
            if (engine_hold)
              engine_timing <= timing_old;
            else if (engine_late)
              engine_timing <= timing_down;
            else if (early)
              engine_timing <= timing_up;
            else
              engine_timing <= timing_old;
            engine_state <= ENGINE_VECTOR_LOAD;
          end
        end
        ENGINE_VECTOR_LOAD: begin
          engine_x     <= sum_f_re;
          engine_y     <= sum_f_im;
          engine_z     <= 17'sd0;
          engine_index <= 4'd0;
          engine_state <= ENGINE_VECTOR_SIGN;
        end
        ENGINE_VECTOR_SIGN: begin
          if (engine_high) begin
            if (engine_x[33]) begin
              engine_x <= x_result;
              engine_y <= y_result;
              engine_z <= 17'sd32768;
            end
            engine_state <= ENGINE_VECTOR_STEP;
          end
        end
        ENGINE_VECTOR_STEP: begin
          if (engine_high) begin
            engine_x     <= x_result;
            engine_y     <= y_result;
            engine_z     <= y_negative ? engine_z - arctangent(engine_index) : engine_z + arctangent(engine_index);
            engine_index <= engine_index + 4'd1;
            if (engine_index == 4'd15)
              engine_state <= ENGINE_FCORR;
          end
        end
        ENGINE_FCORR: begin
          if (engine_high) begin
            engine_x     <= engine_hold ? {{13{fcorr_old[20]}}, fcorr_old} : {{13{fcorr_saturated[20]}}, fcorr_saturated};
            engine_state <= ENGINE_STORE;
          end
        end
        default: begin
          for (flag = 0; flag < CARRIERS; flag = flag + 1) begin
            if (engine_carrier == flag[CARRIER_BITS - 1:0]) begin
              timing_state[flag] <= engine_timing;
              fcorr_state[flag]  <= engine_x[20:0];
            end
          end
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // OUTPUTS
  genvar output_carrier;
  generate
    for (output_carrier = 0; output_carrier < 8; output_carrier = output_carrier + 1) begin : outputs
      if (output_carrier < CARRIERS) begin : present
        assign loop_timing[output_carrier * 8 +: 8] = timing_state[output_carrier];
        assign loop_fcorr[output_carrier * 32 +: 32] = {{11{fcorr_state[output_carrier][20]}},
                                                         fcorr_state[output_carrier]};
      end else begin : absent
        assign loop_timing[output_carrier * 8 +: 8] = 8'd0;
        assign loop_fcorr[output_carrier * 32 +: 32] = 32'd0;
      end
    end
  endgenerate

endmodule
