// Register map, pending polynomial sets, twiddle write handshake and event counters.
module cfg_regs #(
  parameter LANES = 4
) (
  input  wire          clk,
  input  wire          rst,
  input  wire          reg_write,
  input  wire [4:0]    reg_address,
  input  wire [15:0]   reg_data,
  input  wire          poly_write,
  input  wire [2:0]    poly_carrier,
  input  wire [11:0]   poly_slot,
  input  wire [7:0]    poly_delay,
  input  wire [319:0]  poly_coef,
  input  wire          tw_write,
  input  wire [7:0]    tw_write_address,
  input  wire [31:0]   tw_write_data,
  input  wire          twiddle_start,
  input  wire          twiddle_done,
  input  wire          twiddle_refused,
  input  wire          rate_write,
  input  wire          rate_mode_b,
  input  wire          status_request,
  input  wire          malformed,
  input  wire          packet_valid,
  output wire          tw_busy,
  output wire          rate_busy,
  output wire [7:0]    carrier_enable,
  output reg  [15:0]   eaxc_base,
  output wire [7:0]    pend_valid,
  output wire [7:0]    pend_gen,
  output wire [95:0]   pend_slot,
  output wire [63:0]   pend_delay,
  output wire [2559:0] pend_coef,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]    take_toggle,     // bits of absent carriers are 0
  input  wire [7:0]    take_gen,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg           tw_req,
  output reg  [7:0]    tw_addr,
  output reg  [31:0]   tw_data,
  output reg           twiddle_active,
  input  wire          tw_ack,
  output reg           status_req,
  input  wire          status_ack,
  input  wire          lock_loss_toggle,
  input  wire          overflow_toggle,
  input  wire          toggle_mask,       // CDC FIFO write side in reset, from cpri_clk
  input  wire          locked,
  input  wire [15:0]   poly_late,
  input  wire [15:0]   symbols_dropped,
  input  wire [15:0]   packets_sent,
  input  wire [15:0]   lane_cycles_max,
  input  wire          mode_b,
  input  wire          switching,
  input  wire [15:0]   rate_switch_cycles,
  output reg           mode_b_request,
  output wire [1023:0] status_words
);

  localparam [31:0] ID_VALUE = 32'h50550001 | (LANES << 8);
  localparam CARRIERS = 2 * LANES;

  // WRITABLE REGISTERS
  // Enable bits of absent carriers are dropped on write and read back as 0.
  reg [CARRIERS-1:0] enable_bits;

  always @(posedge clk) begin
    if (rst) begin
      enable_bits <= {CARRIERS{1'b0}};
      eaxc_base   <= 16'd0;
    end else if (reg_write) begin
      if (reg_address == 5'h01) begin
        enable_bits <= reg_data[CARRIERS-1:0];
      end
      if (reg_address == 5'h02) begin
        eaxc_base <= reg_data[15:0];
      end
    end
  end

  // PENDING POLYNOMIAL SETS
  // A take clears a set only when the core read its current generation, and a set written in the
  // same cycle wins over the take.
  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : g_set
      if (c < CARRIERS) begin : present
        reg         take_seen;
        reg         valid;
        reg         generation;
        reg [11:0]  slot;
        reg [7:0]   delay;
        reg [319:0] coef;

        always @(posedge clk) begin
          if (rst) begin
            take_seen  <= 1'b0;
            valid      <= 1'b0;
            generation <= 1'b0;
            slot       <= 12'd0;
            delay      <= 8'd0;
            coef       <= 320'd0;
          end else begin
            take_seen <= take_toggle[c];
            if (poly_write && poly_carrier == c) begin
              valid      <= 1'b1;
              generation <= ~generation;
              slot       <= poly_slot;
              delay      <= poly_delay;
              coef       <= poly_coef;
            end else if (take_toggle[c] != take_seen && take_gen[c] == generation) begin
              valid <= 1'b0;
            end
          end
        end

        assign carrier_enable[c]       = enable_bits[c];
        assign pend_valid[c]           = valid;
        assign pend_gen[c]             = generation;
        assign pend_slot[12*c +: 12]   = slot;
        assign pend_delay[8*c +: 8]    = delay;
        assign pend_coef[320*c +: 320] = coef;
      end else begin : absent
        assign carrier_enable[c]       = 1'b0;
        assign pend_valid[c]           = 1'b0;
        assign pend_gen[c]             = 1'b0;
        assign pend_slot[12*c +: 12]   = 12'd0;
        assign pend_delay[8*c +: 8]    = 8'd0;
        assign pend_coef[320*c +: 320] = 320'd0;
      end
    end
  endgenerate

  // TWIDDLE WRITES
  assign tw_busy = tw_req ^ tw_ack;

  always @(posedge clk) begin
    if (rst) begin
      tw_req         <= 1'b0;
      tw_addr        <= 8'd0;
      tw_data        <= 32'd0;
      twiddle_active <= 1'b0;
    end else begin
      if (tw_write) begin
        tw_req  <= ~tw_req;
        tw_addr <= tw_write_address;
        tw_data <= tw_write_data;
      end
      if (twiddle_start) begin
        twiddle_active <= 1'b1;
      end else if (twiddle_done) begin
        twiddle_active <= 1'b0;
      end
    end
  end

  // RATE REQUEST
  assign rate_busy = (mode_b_request != mode_b) | switching;

  always @(posedge clk) begin
    if (rst) begin
      mode_b_request <= 1'b1;
    end else if (rate_write) begin
      mode_b_request <= rate_mode_b;
    end
  end

  // STATUS REQUEST
  // The toggle flips only while no request is pending, so requests that meet one report merge.
  always @(posedge clk) begin
    if (rst) begin
      status_req <= 1'b0;
    end else if (status_request && status_req == status_ack) begin
      status_req <= ~status_req;
    end
  end

  // CPRI SIDE EVENTS
  wire lock_loss_sync;
  wire overflow_sync;
  wire link_sync;
  wire mask_sync;
  reg  lock_loss_seen;
  reg  overflow_seen;

  // The toggle synchronizers run through reset and the seen copies follow them, so a toggle left
  // high by the CPRI side does not count when the reset ends.
  sync_bit u_lock_loss_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (lock_loss_toggle),
    .q   (lock_loss_sync)
  );

  sync_bit u_overflow_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (overflow_toggle),
    .q   (overflow_sync)
  );

  sync_bit u_toggle_mask_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (toggle_mask),
    .q   (mask_sync)
  );

  sync_bit u_link_sync (
    .clk (clk),
    .rst (rst),
    .d   (locked),
    .q   (link_sync)
  );

  // toggle_mask passes a synchronizer like the toggles' and covers the clear of a toggle inside
  // cpri_rst_n, so that change is not counted; any other change counts, whenever the CDC FIFO's
  // handshake ends and whatever rst_n does. Like the seen copies, the mask follows its
  // synchronizer through reset. It is registered to keep it off the counters' enable path.
  reg  mask_held;

  always @(posedge clk) begin
    if (rst) begin
      lock_loss_seen <= lock_loss_sync;
      overflow_seen  <= overflow_sync;
      mask_held      <= mask_sync;
    end else begin
      lock_loss_seen <= lock_loss_sync;
      overflow_seen  <= overflow_sync;
      mask_held      <= mask_sync;
    end
  end

  wire lock_loss_event = (lock_loss_sync != lock_loss_seen) & ~mask_held;
  wire overflow_event  = (overflow_sync != overflow_seen) & ~mask_held;

  // COUNTERS
  wire [15:0] malformed_count;
  wire [15:0] refused_count;
  wire [15:0] lock_loss_count;
  wire [15:0] overflow_count;
  wire [15:0] loads_count;
  wire [15:0] packets_count;

  event_counter u_malformed (
    .clk      (clk),
    .rst      (rst),
    .event_in (malformed),
    .count    (malformed_count)
  );

  event_counter u_twiddle_refused (
    .clk      (clk),
    .rst      (rst),
    .event_in (twiddle_refused),
    .count    (refused_count)
  );

  event_counter u_lock_losses (
    .clk      (clk),
    .rst      (rst),
    .event_in (lock_loss_event),
    .count    (lock_loss_count)
  );

  event_counter u_cdc_overflow (
    .clk      (clk),
    .rst      (rst),
    .event_in (overflow_event),
    .count    (overflow_count)
  );

  event_counter u_twiddle_loads (
    .clk      (clk),
    .rst      (rst),
    .event_in (twiddle_start),
    .count    (loads_count)
  );

  event_counter u_config_packets (
    .clk      (clk),
    .rst      (rst),
    .event_in (packet_valid),
    .count    (packets_count)
  );

  // STATUS WORDS
  assign status_words[32*0  +: 32] = ID_VALUE;
  assign status_words[32*1  +: 32] = {24'd0, carrier_enable};
  assign status_words[32*2  +: 32] = {16'd0, eaxc_base};
  assign status_words[32*3  +: 32] = {30'd0, switching, mode_b};
  assign status_words[32*4  +: 32] = {31'd0, link_sync};
  assign status_words[32*5  +: 96] = 96'd0;
  assign status_words[32*8  +: 32] = {16'd0, malformed_count};
  assign status_words[32*9  +: 32] = {16'd0, refused_count};
  assign status_words[32*10 +: 32] = {16'd0, poly_late};
  assign status_words[32*11 +: 32] = {16'd0, symbols_dropped};
  assign status_words[32*12 +: 32] = {16'd0, lock_loss_count};
  assign status_words[32*13 +: 32] = {16'd0, packets_sent};
  assign status_words[32*14 +: 32] = {16'd0, lane_cycles_max};
  assign status_words[32*15 +: 32] = {16'd0, rate_switch_cycles};
  assign status_words[32*16 +: 32] = {16'd0, overflow_count};
  assign status_words[32*17 +: 32] = {16'd0, loads_count};
  assign status_words[32*18 +: 32] = {16'd0, packets_count};
  assign status_words[1023:608]    = 416'd0;

endmodule
