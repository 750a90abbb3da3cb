// Uplink CPRI to O-RAN 7.2 converter slice with Doppler precompensation.
module privet_ulc #(
  parameter LANES = 3
) (
  input  wire        pll_clk,
  input  wire        rst_n,
  input  wire        cpri_clk,
  input  wire        cpri_rst_n,
  input  wire        scan_clk,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out,
  input  wire [31:0] cpri_rx_data,
  input  wire [3:0]  cpri_rx_k,
  input  wire        cpri_rx_lock,
  output wire [63:0] up_tdata,
  output wire [7:0]  up_tkeep,
  output wire        up_tlast,
  output wire        up_tvalid,
  input  wire        up_tready,
  input  wire [31:0] cfg_tdata,
  input  wire        cfg_tvalid,
  output wire        cfg_tready
);

  // CLOCKS AND RESETS
  wire        pll_root;
  wire        core_clk;
  wire        cpri_root;
  wire        rst_pll;
  wire        rst_core;
  wire        rst_cpri;
  wire        core_phase;
  wire        mode_b;
  wire        switching;
  wire        restart;
  wire [15:0] rate_switch_cycles;
  wire        mode_b_request;

  clock_ctrl u_clock_ctrl (
    .pll_clk            (pll_clk),
    .scan_clk           (scan_clk),
    .cpri_clk           (cpri_clk),
    .test_mode          (test_mode),
    .rst_n              (rst_n),
    .cpri_rst_n         (cpri_rst_n),
    .mode_b_request     (mode_b_request),
    .pll_root           (pll_root),
    .core_clk           (core_clk),
    .cpri_root          (cpri_root),
    .rst_pll            (rst_pll),
    .rst_core           (rst_core),
    .rst_cpri           (rst_cpri),
    .core_phase         (core_phase),
    .mode_b             (mode_b),
    .switching          (switching),
    .restart            (restart),
    .rate_switch_cycles (rate_switch_cycles)
  );

  // CPRI RECEIVE
  wire        sample_valid;
  wire [55:0] sample_data;
  wire        cpri_locked;
  wire        lock_loss_toggle;
  wire        toggle_clear;

  cpri_rx #(
    .LANES (LANES)
  ) u_cpri_rx (
    .clk              (cpri_root),
    .rst              (rst_cpri),
    .mode_b           (mode_b),
    .rx_data          (cpri_rx_data),
    .rx_k             (cpri_rx_k),
    .rx_lock          (cpri_rx_lock),
    .loss_clear       (toggle_clear),
    .smp_valid        (sample_valid),
    .smp_data         (sample_data),
    .locked           (cpri_locked),
    .lock_loss_toggle (lock_loss_toggle)
  );

  wire        fifo_valid;
  wire        fifo_ready;
  wire [55:0] fifo_data;
  wire        fifo_flush;
  wire        toggle_mask;
  wire        overflow_toggle;

  cdc_fifo u_cdc_fifo (
    .wr_clk          (cpri_root),
    .wr_rst          (rst_cpri),
    .wr_valid        (sample_valid),
    .wr_data         (sample_data),
    .overflow_toggle (overflow_toggle),
    .toggle_clear    (toggle_clear),
    .rd_clk          (core_clk),
    .rd_rst          (rst_core),
    .rd_ready        (fifo_ready),
    .rd_valid        (fifo_valid),
    .rd_data         (fifo_data),
    .rd_flush        (fifo_flush),
    .toggle_mask     (toggle_mask)
  );

  // CONFIGURATION
  wire          port_cfg_tready;
  wire [31:0]   cfg_word;
  wire          cfg_word_valid;
  wire          cfg_word_ready;
  wire          cfg_hold;
  wire          cfg_hold_after_word;

  cfg_port u_cfg_port (
    .clk             (pll_root),
    .rst             (rst_pll),
    .cfg_tdata       (cfg_tdata),
    .cfg_tvalid      (cfg_tvalid),
    .cfg_tready      (port_cfg_tready),
    .hold            (cfg_hold),
    .hold_after_word (cfg_hold_after_word),
    .word            (cfg_word),
    .word_valid      (cfg_word_valid),
    .word_ready      (cfg_word_ready)
  );

  wire [7:0]    carrier_enable;
  wire [15:0]   eaxc_base;
  wire          buffers_idle;
  wire          tw_busy;
  wire          rate_busy;
  wire          reg_write;
  wire [4:0]    reg_address;
  wire [15:0]   reg_data;
  wire          poly_write;
  wire [2:0]    poly_carrier;
  wire [11:0]   poly_slot;
  wire [7:0]    poly_delay;
  wire [319:0]  poly_coef;
  wire          tw_write;
  wire [7:0]    tw_write_address;
  wire [31:0]   tw_write_data;
  wire          twiddle_start;
  wire          twiddle_done;
  wire          twiddle_refused;
  wire          rate_write;
  wire          rate_mode_b;
  wire          status_request;
  wire          malformed;
  wire          packet_valid;

  cfg_parser #(
    .LANES (LANES)
  ) u_cfg_parser (
    .clk              (pll_root),
    .rst              (rst_pll),
    .word             (cfg_word),
    .word_valid       (cfg_word_valid),
    .word_ready       (cfg_word_ready),
    .hold             (cfg_hold),
    .hold_after_word  (cfg_hold_after_word),
    .carrier_enable   (carrier_enable),
    .buffers_idle     (buffers_idle),
    .tw_busy          (tw_busy),
    .rate_busy        (rate_busy),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_data         (reg_data),
    .poly_write       (poly_write),
    .poly_carrier     (poly_carrier),
    .poly_slot        (poly_slot),
    .poly_delay       (poly_delay),
    .poly_coef        (poly_coef),
    .tw_write         (tw_write),
    .tw_write_address (tw_write_address),
    .tw_write_data    (tw_write_data),
    .twiddle_start    (twiddle_start),
    .twiddle_done     (twiddle_done),
    .twiddle_refused  (twiddle_refused),
    .rate_write       (rate_write),
    .rate_mode_b      (rate_mode_b),
    .status_request   (status_request),
    .malformed        (malformed),
    .packet_valid     (packet_valid)
  );

  wire [7:0]    pend_valid;
  wire [7:0]    pend_gen;
  wire [95:0]   pend_slot;
  wire [63:0]   pend_delay;
  wire [2559:0] pend_coef;
  wire [7:0]    take_toggle;
  wire [7:0]    take_gen;
  wire          tw_req;
  wire [7:0]    tw_addr;
  wire [31:0]   tw_data;
  wire          twiddle_active;
  wire          tw_ack;
  wire          status_req;
  wire          status_ack;
  wire [15:0]   poly_late;
  wire [15:0]   symbols_dropped;
  wire [15:0]   packets_sent;
  wire [15:0]   lane_cycles_max;
  wire [1023:0] status_words;

  cfg_regs #(
    .LANES (LANES)
  ) u_cfg_regs (
    .clk                (pll_root),
    .rst                (rst_pll),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_data           (reg_data),
    .poly_write         (poly_write),
    .poly_carrier       (poly_carrier),
    .poly_slot          (poly_slot),
    .poly_delay         (poly_delay),
    .poly_coef          (poly_coef),
    .tw_write           (tw_write),
    .tw_write_address   (tw_write_address),
    .tw_write_data      (tw_write_data),
    .twiddle_start      (twiddle_start),
    .twiddle_done       (twiddle_done),
    .twiddle_refused    (twiddle_refused),
    .rate_write         (rate_write),
    .rate_mode_b        (rate_mode_b),
    .status_request     (status_request),
    .malformed          (malformed),
    .packet_valid       (packet_valid),
    .tw_busy            (tw_busy),
    .rate_busy          (rate_busy),
    .carrier_enable     (carrier_enable),
    .eaxc_base          (eaxc_base),
    .pend_valid         (pend_valid),
    .pend_gen           (pend_gen),
    .pend_slot          (pend_slot),
    .pend_delay         (pend_delay),
    .pend_coef          (pend_coef),
    .take_toggle        (take_toggle),
    .take_gen           (take_gen),
    .tw_req             (tw_req),
    .tw_addr            (tw_addr),
    .tw_data            (tw_data),
    .twiddle_active     (twiddle_active),
    .tw_ack             (tw_ack),
    .status_req         (status_req),
    .status_ack         (status_ack),
    .lock_loss_toggle   (lock_loss_toggle),
    .overflow_toggle    (overflow_toggle),
    .toggle_mask        (toggle_mask),
    .locked             (cpri_locked),
    .poly_late          (poly_late),
    .symbols_dropped    (symbols_dropped),
    .packets_sent       (packets_sent),
    .lane_cycles_max    (lane_cycles_max),
    .mode_b             (mode_b),
    .switching          (switching),
    .rate_switch_cycles (rate_switch_cycles),
    .mode_b_request     (mode_b_request),
    .status_words       (status_words)
  );

  // PRECOMPENSATION AND PREFIX LOOP
  wire [63:0]  loop_timing;
  wire [255:0] loop_fcorr;
  wire         wr_valid;
  wire [2:0]   wr_carrier;
  wire [10:0]  wr_addr;
  wire [35:0]  wr_data;
  wire         wr_pair;
  wire         wr_start;
  wire         wr_end;
  wire [29:0]  wr_meta;
  wire         wr_abort;
  wire         abandon_all;
  wire         park_valid;
  wire         park_ok;
  wire [35:0]  park_data;

  precomp #(
    .LANES (LANES)
  ) u_precomp (
    .clk             (core_clk),
    .rst             (rst_core),
    .restart         (restart),
    .in_valid        (fifo_valid),
    .in_ready        (fifo_ready),
    .in_data         (fifo_data),
    .in_flush        (fifo_flush),
    .carrier_enable  (carrier_enable),
    .pend_valid      (pend_valid),
    .pend_gen        (pend_gen),
    .pend_slot       (pend_slot),
    .pend_delay      (pend_delay),
    .pend_coef       (pend_coef),
    .take_toggle     (take_toggle),
    .take_gen        (take_gen),
    .poly_late_count (poly_late),
    .loop_timing     (loop_timing),
    .loop_fcorr      (loop_fcorr),
    .wr_valid        (wr_valid),
    .wr_carrier      (wr_carrier),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_pair         (wr_pair),
    .wr_start        (wr_start),
    .wr_end          (wr_end),
    .wr_meta         (wr_meta),
    .wr_abort        (wr_abort),
    .abandon_all     (abandon_all)
  );

  prefix_loop #(
    .LANES (LANES)
  ) u_prefix_loop (
    .clk         (core_clk),
    .rst         (rst_core),
    .wr_valid    (wr_valid),
    .wr_carrier  (wr_carrier),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .wr_pair     (wr_pair),
    .wr_start    (wr_start),
    .wr_end      (wr_end),
    .wr_meta     (wr_meta),
    .wr_abort    (wr_abort),
    .abandon_all (abandon_all),
    .park_valid  (park_valid),
    .park_ok     (park_ok),
    .park_data   (park_data),
    .loop_timing (loop_timing),
    .loop_fcorr  (loop_fcorr)
  );

  // BUFFERS AND SCHEDULER
  localparam BUFFER_BITS = (LANES > 2) ? 4 : 3;

  wire                   ready_valid;
  wire [BUFFER_BITS-1:0] ready_buffer;
  wire                   grant_valid;
  wire [1:0]             grant_lane;
  wire [BUFFER_BITS-1:0] grant_buffer;
  wire [LANES-1:0]       lane_release;
  wire [LANES-1:0]       lane_start;
  wire [LANES*33-1:0]    lane_info;
  wire [LANES-1:0]       lane_mem_ce;
  wire [LANES-1:0]       lane_mem_we;
  wire [LANES*11-1:0]    lane_mem_addr;
  wire [LANES*36-1:0]    lane_mem_wdata;
  wire [LANES*36-1:0]    lane_mem_rdata;
  wire [LANES-1:0]       lane_done;
  wire [LANES-1:0]       lane_clock_enable;
  wire                   lane_tw_write;
  wire [7:0]             lane_tw_addr;
  wire [31:0]            lane_tw_data;

  buffer_bank #(
    .LANES (LANES)
  ) u_buffer_bank (
    .clk             (core_clk),
    .rst             (rst_core),
    .restart         (restart),
    .wr_valid        (wr_valid),
    .wr_carrier      (wr_carrier),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_pair         (wr_pair),
    .wr_start        (wr_start),
    .wr_end          (wr_end),
    .wr_meta         (wr_meta),
    .wr_abort        (wr_abort),
    .abandon_all     (abandon_all),
    .park_valid      (park_valid),
    .park_ok         (park_ok),
    .park_data       (park_data),
    .ready_valid     (ready_valid),
    .ready_buffer    (ready_buffer),
    .grant_valid     (grant_valid),
    .grant_lane      (grant_lane),
    .grant_buffer    (grant_buffer),
    .lane_release    (lane_release),
    .lane_start      (lane_start),
    .lane_info       (lane_info),
    .lane_mem_ce     (lane_mem_ce),
    .lane_mem_we     (lane_mem_we),
    .lane_mem_addr   (lane_mem_addr),
    .lane_mem_wdata  (lane_mem_wdata),
    .lane_mem_rdata  (lane_mem_rdata),
    .symbols_dropped (symbols_dropped),
    .buffers_idle    (buffers_idle)
  );

  lane_sched #(
    .LANES (LANES)
  ) u_lane_sched (
    .clk               (core_clk),
    .rst               (rst_core),
    .restart           (restart),
    .ready_valid       (ready_valid),
    .ready_buffer      (ready_buffer),
    .grant_valid       (grant_valid),
    .grant_lane        (grant_lane),
    .grant_buffer      (grant_buffer),
    .lane_done         (lane_done),
    .lane_release      (lane_release),
    .lane_clock_enable (lane_clock_enable),
    .lane_cycles_max   (lane_cycles_max),
    .twiddle_active    (twiddle_active),
    .tw_req            (tw_req),
    .tw_addr           (tw_addr),
    .tw_data           (tw_data),
    .tw_ack            (tw_ack),
    .tw_write          (lane_tw_write),
    .tw_write_addr     (lane_tw_addr),
    .tw_write_data     (lane_tw_data)
  );

  // TRANSFORM LANES
  wire [LANES-1:0]       prb_valid;
  wire [LANES-1:0]       prb_ready;
  wire [LANES*224-1:0]   prb_data;
  wire [LANES*25-1:0]    lane_meta;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : u_lane
      wire lane_clk;

      clock_gate u_gate (
        .clk         (core_clk),
        .enable      (lane_clock_enable[lane]),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      fft_lane u_fft (
        .clk           (lane_clk),
        .rst           (rst_core),
        .start         (lane_start[lane]),
        .info          (lane_info[lane*33 +: 33]),
        .mem_ce        (lane_mem_ce[lane]),
        .mem_we        (lane_mem_we[lane]),
        .mem_addr      (lane_mem_addr[lane*11 +: 11]),
        .mem_wdata     (lane_mem_wdata[lane*36 +: 36]),
        .mem_rdata     (lane_mem_rdata[lane*36 +: 36]),
        .tw_write      (lane_tw_write),
        .tw_write_addr (lane_tw_addr),
        .tw_write_data (lane_tw_data),
        .prb_valid     (prb_valid[lane]),
        .prb_ready     (prb_ready[lane]),
        .prb_data      (prb_data[lane*224 +: 224]),
        .lane_meta     (lane_meta[lane*25 +: 25]),
        .done          (lane_done[lane])
      );
    end
  endgenerate

  // U-PLANE EGRESS
  wire [63:0] frame_data;
  wire [7:0]  frame_keep;
  wire        frame_last;
  wire        frame_valid;
  wire        frame_ready;

  uplane_framer #(
    .LANES (LANES)
  ) u_uplane_framer (
    .clk          (core_clk),
    .rst          (rst_core),
    .prb_valid    (prb_valid),
    .prb_ready    (prb_ready),
    .prb_data     (prb_data),
    .lane_meta    (lane_meta),
    .eaxc_base    (eaxc_base),
    .status_req   (status_req),
    .status_ack   (status_ack),
    .status_words (status_words),
    .packets_sent (packets_sent),
    .out_data     (frame_data),
    .out_keep     (frame_keep),
    .out_last     (frame_last),
    .out_valid    (frame_valid),
    .out_ready    (frame_ready)
  );

  wire [63:0] port_tdata;
  wire [7:0]  port_tkeep;
  wire        port_tlast;
  wire        port_tvalid;
  wire [72:0] egress_data;
  wire        egress_valid;
  wire        egress_ready;

  egress_fifo u_egress_fifo (
    .wr_clk   (core_clk),
    .wr_rst   (rst_core),
    .wr_data  ({frame_last, frame_keep, frame_data}),
    .wr_valid (frame_valid),
    .wr_ready (frame_ready),
    .rd_clk   (pll_root),
    .rd_rst   (rst_pll),
    .rd_data  (egress_data),
    .rd_valid (egress_valid),
    .rd_ready (egress_ready)
  );

  egress_port u_egress_port (
    .clk        (pll_root),
    .rst        (rst_pll),
    .fifo_data  (egress_data),
    .fifo_valid (egress_valid),
    .fifo_ready (egress_ready),
    .up_tdata   (port_tdata),
    .up_tkeep   (port_tkeep),
    .up_tlast   (port_tlast),
    .up_tvalid  (port_tvalid),
    .up_tready  (up_tready)
  );

  // FABRIC OUTPUTS IN SHIFT
  // The port registers sit on the scan chains. Their outputs are held low while the chains shift,
  // so the fabric never takes a word or a ready from shift data.
  assign up_tdata   = port_tdata & {64{~scan_en}};
  assign up_tkeep   = port_tkeep & {8{~scan_en}};
  assign up_tlast   = port_tlast & ~scan_en;
  assign up_tvalid  = port_tvalid & ~scan_en;
  assign cfg_tready = port_cfg_tready & ~scan_en;

  // SCAN
  // Chains are stitched in the layout; the outputs stay low until then.
  assign scan_out = 8'b0;

endmodule
