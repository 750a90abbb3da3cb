// Configuration packet parser: header checks, register writes, polynomial sets, twiddle loads and rate changes.
module cfg_parser #(
  parameter LANES = 4
) (
  input  wire         clk,
  input  wire         rst,
  input  wire [31:0]  word,
  input  wire         word_valid,
  output wire         word_ready,
  output wire         hold,
  output wire         hold_after_word,
  input  wire [7:0]   carrier_enable,
  input  wire         buffers_idle,
  input  wire         tw_busy,
  input  wire         rate_busy,
  output wire         reg_write,
  output wire [4:0]   reg_address,
  output wire [15:0]  reg_data,
  output wire         poly_write,
  output wire [2:0]   poly_carrier,
  output wire [11:0]  poly_slot,
  output wire [7:0]   poly_delay,
  output wire [319:0] poly_coef,
  output wire         tw_write,
  output wire [7:0]   tw_write_address,
  output wire [31:0]  tw_write_data,
  output wire         twiddle_start,
  output wire         twiddle_done,
  output wire         twiddle_refused,
  output wire         rate_write,
  output wire         rate_mode_b,
  output wire         status_request,
  output wire         malformed,
  output wire         packet_valid
);

  localparam IDLE      = 3'd0;
  localparam REG       = 3'd1;
  localparam POLY      = 3'd2;
  localparam TW_DATA   = 3'd3;
  localparam TW_WAIT   = 3'd4;
  localparam TW_SKIP   = 3'd5;
  localparam RATE_DATA = 3'd6;
  localparam RATE_WAIT = 3'd7;

  localparam CARRIERS = 2 * LANES;

  reg [2:0] state;
  reg [2:0] state_next;
  reg [8:0] count;          // payload words taken
  reg [4:0] address;
  reg [4:0] remaining;
  reg [2:0] carrier;

  // HEADER CHECKS
  wire [3:0]  header_type   = word[23:20];
  wire [7:0]  header_param  = word[19:12];
  wire [11:0] header_length = word[11:0];

  wire marker_ok   = word[31:24] == 8'hA5;
  wire param_zero  = header_param == 8'd0;
  wire [5:0] reg_end = {1'b0, header_param[4:0]} + {1'b0, header_length[4:0]};

  wire reg_ok    = header_type == 4'd1 && header_param[7:5] == 3'd0 && header_length != 12'd0 &&
                   header_length <= 12'd16 && reg_end <= 6'd32;
  wire poly_ok   = header_type == 4'd2 && header_param < CARRIERS[7:0] && header_length == 12'd13;
  wire tw_ok     = header_type == 4'd3 && param_zero && header_length == 12'd256;
  wire rate_ok   = header_type == 4'd4 && param_zero && header_length == 12'd1;
  wire status_ok = header_type == 4'd5 && param_zero && header_length == 12'd0;

  wire header_ok = marker_ok & (reg_ok | poly_ok | tw_ok | rate_ok | status_ok);
  wire tw_accept = carrier_enable == 8'd0 && buffers_idle;

  // NEXT STATE
  assign word_ready = state != TW_WAIT && state != RATE_WAIT;

  wire take   = word_valid & word_ready;
  wire header = take && state == IDLE;

  always @(*) begin
    state_next = state;
    case (state)
      IDLE: begin
        if (take && header_ok) begin
          if (reg_ok) begin
            state_next = REG;
          end else if (poly_ok) begin
            state_next = POLY;
          end else if (tw_ok) begin
            state_next = tw_accept ? TW_DATA : TW_SKIP;
          end else if (rate_ok) begin
            state_next = RATE_DATA;
          end
        end
      end
      REG: begin
        if (take && remaining == 5'd1) begin
          state_next = IDLE;
        end
      end
      POLY: begin
        if (take && count == 9'd12) begin
          state_next = IDLE;
        end
      end
      TW_DATA: begin
        if (take) begin
          state_next = TW_WAIT;
        end
      end
      TW_WAIT: begin
        if (!tw_busy) begin
          state_next = count[8] ? IDLE : TW_DATA;
        end
      end
      TW_SKIP: begin
        if (take && count == 9'd255) begin
          state_next = IDLE;
        end
      end
      RATE_DATA: begin
        if (take) begin
          state_next = RATE_WAIT;
        end
      end
      default: begin
        if (!rate_busy) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // The port must close right after a twiddle entry or the rate word is accepted, because the
  // parser then waits and the rate change must see no word accepted until the switch is over.
  assign hold            = state_next == TW_WAIT || state_next == RATE_WAIT;
  assign hold_after_word = state_next == TW_DATA || state_next == RATE_DATA;

  // STATE REGISTERS
  always @(posedge clk) begin
    if (rst) begin
      state     <= IDLE;
      count     <= 9'd0;
      address   <= 5'd0;
      remaining <= 5'd0;
      carrier   <= 3'd0;
    end else begin
      state <= state_next;
      if (header) begin
        count     <= 9'd0;
        address   <= header_param[4:0];
        remaining <= header_length[4:0];
        carrier   <= header_param[2:0];
      end else if (take) begin
        count     <= count + 9'd1;
        address   <= address + 5'd1;
        remaining <= remaining - 5'd1;
      end
    end
  end

  // POLYNOMIAL STAGING
  reg [11:0] stage_slot;
  reg [7:0]  stage_delay;
  reg [79:0] stage_p;
  reg [79:0] stage_d1;
  reg [79:0] stage_d2;
  reg [63:0] stage_d3;

  wire poly_take = take && state == POLY;

  always @(posedge clk) begin
    if (rst) begin
      stage_slot  <= 12'd0;
      stage_delay <= 8'd0;
      stage_p     <= 80'd0;
      stage_d1    <= 80'd0;
      stage_d2    <= 80'd0;
      stage_d3    <= 64'd0;
    end else if (poly_take) begin
      case (count[3:0])
        4'd0: begin
          stage_slot  <= word[11:0];
          stage_delay <= word[23:16];
        end
        4'd1:    stage_p[31:0]   <= word;
        4'd2:    stage_p[63:32]  <= word;
        4'd3:    stage_p[79:64]  <= word[15:0];
        4'd4:    stage_d1[31:0]  <= word;
        4'd5:    stage_d1[63:32] <= word;
        4'd6:    stage_d1[79:64] <= word[15:0];
        4'd7:    stage_d2[31:0]  <= word;
        4'd8:    stage_d2[63:32] <= word;
        4'd9:    stage_d2[79:64] <= word[15:0];
        4'd10:   stage_d3[31:0]  <= word;
        4'd11:   stage_d3[63:32] <= word;
        default: begin
        end
      endcase
    end
  end

  assign poly_write   = poly_take && count == 9'd12;
  assign poly_carrier = carrier;
  assign poly_slot    = stage_slot;
  assign poly_delay   = stage_delay;
  assign poly_coef    = {word[15:0], stage_d3, stage_d2, stage_d1, stage_p};

  // REGISTER WRITES
  assign reg_write   = take && state == REG;
  assign reg_address = address;
  assign reg_data    = word[15:0];

  // TWIDDLE LOAD
  assign tw_write         = take && state == TW_DATA;
  assign tw_write_address = count[7:0];
  assign tw_write_data    = word;
  assign twiddle_start    = header && header_ok && tw_ok && tw_accept;
  assign twiddle_refused  = header && header_ok && tw_ok && !tw_accept;
  assign twiddle_done     = state == TW_WAIT && !tw_busy && count[8];

  // RATE AND STATUS
  assign rate_write     = take && state == RATE_DATA;
  assign rate_mode_b    = word[0];
  assign status_request = header && header_ok && status_ok;

  // EVENTS
  assign packet_valid = header && header_ok;
  assign malformed    = header && !header_ok;

endmodule
