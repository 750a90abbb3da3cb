// Transform lane: in-place FFT of one symbol buffer, then its block floating point read-out.
module fft_lane (
  input  wire         clk,
  input  wire         rst,
  input  wire         start,
  input  wire [32:0]  info,           // carrier, frame, subframe, slot, symbol, w
  output reg          mem_ce,
  output reg          mem_we,
  output reg  [10:0]  mem_addr,
  output reg  [35:0]  mem_wdata,
  input  wire [35:0]  mem_rdata,
  input  wire         tw_write,
  input  wire [7:0]   tw_write_addr,
  input  wire [31:0]  tw_write_data,
  output reg          prb_valid,
  input  wire         prb_ready,
  output reg  [223:0] prb_data,
  output reg  [24:0]  lane_meta,
  output wire         done
);

  localparam IDLE      = 2'd0;
  localparam TRANSFORM = 2'd1;
  localparam READOUT   = 2'd2;

  function [17:0] scale_sum;
    input [18:0] x;
    input        halve;
    reg   [18:0] y;
    begin
      y = halve ? {x[18], x[18:1]} : x;
      scale_sum = (y[18] == y[17]) ? y[17:0] : {y[18], {17{~y[18]}}};
    end
  endfunction

  function [17:0] scale_product;
    input [20:0] x;
    input        halve;
    reg   [20:0] y;
    begin
      y = halve ? {x[20], x[20:1]} : x;
      scale_product = (y[20:17] == {4{y[20]}}) ? y[17:0] : {y[20], {17{~y[20]}}};
    end
  endfunction

  function is_large;
    input [2:0] v;
    begin
      is_large = (v[1] ^ v[2]) | (v[0] ^ v[2]);
    end
  endfunction

  function [8:0] magnitude_bits;
    input [9:0] v;
    begin
      magnitude_bits = v[8:0] ^ {9{v[9]}};
    end
  endfunction

  // CONTROL STATE
  reg [1:0]  mode;
  reg [7:0]  offset;          // window start w
  reg [3:0]  pass;
  reg [10:0] slot;            // butterfly slot of four cycles, two of them drain
  reg [1:0]  phase;
  reg [10:0] half;
  reg [10:0] low_mask;
  reg        scale;
  reg [3:0]  scaled_passes;
  reg        large_seen;

  wire [10:0] slot_index = {1'b0, slot[9:0]};
  wire [10:0] index = ((slot_index & ~low_mask) << 1) | (slot_index & low_mask);
  wire [10:0] address_a = index + {3'd0, offset};
  wire        reading = ~slot[10];
  wire        writing = slot >= 11'd2;
  wire        last_slot = slot == 11'd1025;
  wire        pass_end = (mode == TRANSFORM) & (phase == 2'd3) & last_slot;

  // ADDRESS HISTORY
  reg [10:0] address_current;
  reg [10:0] address_previous;
  reg [10:0] address_write;

  // BUTTERFLY DATA
  reg  [35:0]        read_data;
  reg  [35:0]        first_word;
  reg  signed [18:0] sum_re;
  reg  signed [18:0] sum_im;
  reg  signed [18:0] dif_re;
  reg  signed [18:0] dif_im;
  reg  signed [18:0] dif_re_negated;
  reg  signed [16:0] twiddle_cos;
  reg  signed [16:0] twiddle_sin;
  reg  [35:0]        upper_out;
  reg  [17:0]        lower_re;
  reg  [17:0]        lower_im;
  wire signed [20:0] product;

  wire signed [17:0] first_re  = first_word[17:0];
  wire signed [17:0] first_im  = first_word[35:18];
  wire signed [17:0] second_re = read_data[17:0];
  wire signed [17:0] second_im = read_data[35:18];

  wire large_now = (phase == 2'd2) ? (is_large(upper_out[17:15]) | is_large(upper_out[35:33])) : (is_large(lower_re[17:15]) | is_large(lower_im[17:15]));
  wire large_next = large_seen | (writing & phase[1] & large_now);

  // READ-OUT STATE
  reg [10:0]  bin;
  reg [3:0]   subcarrier;
  reg [6:0]   prbs_started;
  reg [1:0]   in_flight;
  reg [6:0]   records_sent;
  reg [3:0]   tag_valid;
  reg [3:0]   tag_first;
  reg [3:0]   tag_last;
  reg [431:0] collect;
  reg [8:0]   magnitude_or;
  reg         collect_full;
  wire [223:0] record;

  wire [10:0] bin_reversed;
  genvar r;
  generate
    for (r = 0; r < 11; r = r + 1) begin : g_reverse
      assign bin_reversed[r] = bin[10 - r];
    end
  endgenerate

  wire handshake = prb_valid & prb_ready;
  wire reads_left = (subcarrier != 4'd0) | (prbs_started != 7'd106);
  wire issue = (mode == READOUT) & reads_left & ((subcarrier != 4'd0) | (in_flight != 2'd2));
  wire transfer = collect_full & (~prb_valid | prb_ready);

  assign done = handshake & (records_sent == 7'd105);

  // SEQUENCE
  always @(posedge clk) begin
    if (rst) begin
      mode <= IDLE;
      offset <= 8'd0;
      lane_meta <= 25'd0;
      pass <= 4'd0;
      slot <= 11'd0;
      phase <= 2'd0;
      half <= 11'd1024;
      low_mask <= 11'd1023;
      scale <= 1'b1;
      scaled_passes <= 4'd1;
      large_seen <= 1'b0;
    end else begin
      case (mode)
        IDLE: begin
          if (start) begin
            mode <= TRANSFORM;
            offset <= info[7:0];
            lane_meta <= info[32:8];
            pass <= 4'd0;
            slot <= 11'd0;
            phase <= 2'd0;
            half <= 11'd1024;
            low_mask <= 11'd1023;
            scale <= 1'b1;
            scaled_passes <= 4'd1;
            large_seen <= 1'b0;
          end
        end
        TRANSFORM: begin
          phase <= phase + 2'd1;
          if (writing & phase[1]) begin
            large_seen <= large_seen | large_now;
          end
          if (phase == 2'd3) begin
            slot <= slot + 11'd1;
          end
          if (pass_end) begin
            slot <= 11'd0;
            large_seen <= 1'b0;
            half <= {1'b0, half[10:1]};
            low_mask <= {1'b0, low_mask[10:1]};
            if (pass == 4'd10) begin
              mode <= READOUT;
            end else begin
              pass <= pass + 4'd1;
              scale <= large_next;
              scaled_passes <= scaled_passes + {3'd0, large_next};
            end
          end
        end
        default: begin
          if (done) begin
            mode <= IDLE;
          end
        end
      endcase
    end
  end

  // BUFFER PORT
  always @(posedge clk) begin
    if (rst) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= 11'd0;
      mem_wdata <= 36'd0;
      address_current <= 11'd0;
      address_previous <= 11'd0;
      address_write <= 11'd0;
    end else begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      if (mode == TRANSFORM) begin
        case (phase)
          2'd0: begin
            address_current <= address_a;
            if (reading) begin
              mem_ce <= 1'b1;
              mem_addr <= address_a;
            end
          end
          2'd1: begin
            if (reading) begin
              mem_ce <= 1'b1;
              mem_addr <= address_current + half;
            end
          end
          2'd2: begin
            if (writing) begin
              mem_ce <= 1'b1;
              mem_we <= 1'b1;
              mem_addr <= address_write;
              mem_wdata <= upper_out;
            end
          end
          default: begin
            if (writing) begin
              mem_ce <= 1'b1;
              mem_we <= 1'b1;
              mem_addr <= address_write + half;
              mem_wdata <= {lower_im, lower_re};
            end
            address_previous <= address_current;
            address_write <= address_previous;
          end
        endcase
      end
      if (issue) begin
        mem_ce <= 1'b1;
        mem_addr <= bin_reversed + {3'd0, offset};
      end
    end
  end

  // BUTTERFLY
  always @(posedge clk) begin
    if (rst) begin
      read_data <= 36'd0;
      first_word <= 36'd0;
      sum_re <= 19'sd0;
      sum_im <= 19'sd0;
      dif_re <= 19'sd0;
      dif_im <= 19'sd0;
      dif_re_negated <= 19'sd0;
      upper_out <= 36'd0;
      lower_re <= 18'd0;
      lower_im <= 18'd0;
    end else begin
      read_data <= mem_rdata;
      if (mode == TRANSFORM) begin
        if (phase == 2'd0) begin
          first_word <= read_data;
        end
        if (phase == 2'd1) begin
          sum_re <= first_re + second_re;
          sum_im <= first_im + second_im;
          dif_re <= first_re - second_re;
          dif_im <= first_im - second_im;
          dif_re_negated <= second_re - first_re;
          upper_out <= {scale_sum(sum_im, scale), scale_sum(sum_re, scale)};
          lower_re <= scale_product(product, scale);
        end
        if (phase == 2'd2) begin
          lower_im <= scale_product(product, scale);
        end
      end
    end
  end

  // Real part enters in phase 2, imaginary part in phase 3
  wire imaginary = phase == 2'd3;

  product_pair u_product (
    .clk     (clk),
    .rst     (rst),
    .a1      (imaginary ? dif_im : dif_re),
    .b1      (twiddle_cos),
    .a2      (imaginary ? dif_re_negated : dif_im),
    .b2      (twiddle_sin),
    .product (product)
  );

  // TWIDDLE TABLE
  wire [9:0] twiddle_m = slot[9:0] << pass;
  wire       twiddle_lower = ~twiddle_m[8] | (twiddle_m[7:0] == 8'd0);
  wire [7:0] twiddle_entry = twiddle_lower ? twiddle_m[7:0] - 8'd1 : ~twiddle_m[7:0];
  wire       twiddle_zero = twiddle_m == 10'd0;
  wire       twiddle_quarter = twiddle_m == 10'd512;

  reg        tw_ce;
  reg        tw_we;
  reg [7:0]  tw_addr;
  reg [31:0] tw_wdata;
  reg [3:0]  kind_fetch;      // zero, quarter, swap, negate
  reg [3:0]  kind_data;
  wire [31:0] tw_rdata;

  sram_256x32 u_twiddle (
    .clk   (clk),
    .ce    (tw_ce),
    .we    (tw_we),
    .addr  (tw_addr),
    .wdata (tw_wdata),
    .rdata (tw_rdata)
  );

  always @(posedge clk) begin
    if (rst) begin
      tw_ce <= 1'b0;
      tw_we <= 1'b0;
      tw_addr <= 8'd0;
      tw_wdata <= 32'd0;
      kind_fetch <= 4'd0;
      kind_data <= 4'd0;
    end else begin
      tw_ce <= 1'b0;
      tw_we <= 1'b0;
      if (tw_write) begin
        tw_ce <= 1'b1;
        tw_we <= 1'b1;
        tw_addr <= tw_write_addr;
        tw_wdata <= tw_write_data;
      end else if ((mode == TRANSFORM) & (phase == 2'd3) & reading) begin
        tw_ce <= ~twiddle_zero & ~twiddle_quarter;
        tw_addr <= twiddle_entry;
        kind_fetch <= {twiddle_zero, twiddle_quarter, twiddle_m[9] ^ ~twiddle_lower, twiddle_m[9]};
      end
      kind_data <= kind_fetch;
    end
  end

  wire signed [16:0] table_cos = {tw_rdata[15], tw_rdata[15:0]};
  wire signed [16:0] table_sin = {tw_rdata[31], tw_rdata[31:16]};
  wire signed [16:0] first_term = kind_data[1] ? table_sin : table_cos;
  wire signed [16:0] second_term = kind_data[1] ? table_cos : table_sin;

  always @(posedge clk) begin
    if (rst) begin
      twiddle_cos <= 17'sd0;
      twiddle_sin <= 17'sd0;
    end else if ((mode == TRANSFORM) & (phase == 2'd1)) begin
      if (kind_data[3]) begin
        twiddle_cos <= 17'sd32768;
        twiddle_sin <= 17'sd0;
      end else if (kind_data[2]) begin
        twiddle_cos <= 17'sd0;
        twiddle_sin <= 17'sd32768;
      end else begin
        twiddle_cos <= kind_data[0] ? -first_term : first_term;
        twiddle_sin <= second_term;
      end
    end
  end

  // READ-OUT
  always @(posedge clk) begin
    if (rst) begin
      bin <= 11'd1412;
      subcarrier <= 4'd0;
      prbs_started <= 7'd0;
      in_flight <= 2'd0;
      records_sent <= 7'd0;
      tag_valid <= 4'd0;
      tag_first <= 4'd0;
      tag_last <= 4'd0;
    end else begin
      if (start & (mode == IDLE)) begin
        bin <= 11'd1412;
        subcarrier <= 4'd0;
        prbs_started <= 7'd0;
        in_flight <= 2'd0;
        records_sent <= 7'd0;
      end else begin
        if (issue) begin
          bin <= bin + 11'd1;
          subcarrier <= (subcarrier == 4'd11) ? 4'd0 : subcarrier + 4'd1;
        end
        if (issue & (subcarrier == 4'd0)) begin
          prbs_started <= prbs_started + 7'd1;
        end
        in_flight <= in_flight + {1'b0, issue & (subcarrier == 4'd0)} - {1'b0, handshake};
        if (handshake) begin
          records_sent <= records_sent + 7'd1;
        end
      end
      tag_valid <= {tag_valid[2:0], issue};
      tag_first <= {tag_first[2:0], subcarrier == 4'd0};
      tag_last <= {tag_last[2:0], subcarrier == 4'd11};
    end
  end

  // A PRB waits in collect only while the record ahead of it is offered.
  always @(posedge clk) begin
    if (rst) begin
      collect <= 432'd0;
      magnitude_or <= 9'd0;
      collect_full <= 1'b0;
      prb_valid <= 1'b0;
      prb_data <= 224'd0;
    end else begin
      if (tag_valid[3]) begin
        collect <= {read_data, collect[431:36]};
        magnitude_or <= (tag_first[3] ? 9'd0 : magnitude_or) | magnitude_bits(read_data[17:8]) | magnitude_bits(read_data[35:26]);
      end
      if (tag_valid[3] & tag_last[3]) begin
        collect_full <= 1'b1;
      end else if (transfer) begin
        collect_full <= 1'b0;
      end
      if (transfer) begin
        prb_valid <= 1'b1;
        prb_data <= record;
      end else if (prb_ready) begin
        prb_valid <= 1'b0;
      end
    end
  end

  prb_compress u_compress (
    .words         (collect),
    .magnitude_or  (magnitude_or),
    .scaled_passes (scaled_passes),
    .record        (record)
  );

endmodule
