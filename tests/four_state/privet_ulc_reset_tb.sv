// Four-state check that the control outputs of privet_ulc are known after the shortest resets.
`timescale 1ns/1ps

module privet_ulc_reset_tb #(
  parameter int LANES = 4
);

  localparam real PLL_HALF_NS = 0.678168 / 2.0;
  localparam real CPRI_HALF_NS = 4.069010 / 2.0;
  localparam real SCAN_HALF_NS = 5.0;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int CPRI_RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 4;
  localparam int WATCH_CYCLES = 600;

  // PORTS
  logic        pll_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cpri_clk = 1'b0;
  logic        cpri_rst_n = 1'b0;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  wire  [7:0]  scan_out;
  logic [31:0] cpri_rx_data = 32'h0;
  logic [3:0]  cpri_rx_k = 4'h0;
  logic        cpri_rx_lock = 1'b0;
  wire  [63:0] up_tdata;
  wire  [7:0]  up_tkeep;
  wire         up_tlast;
  wire         up_tvalid;
  logic        up_tready = 1'b0;          // a stalled fabric keeps any unknown word in place
  logic [31:0] cfg_tdata = 32'h0;
  logic        cfg_tvalid = 1'b0;
  wire         cfg_tready;

  privet_ulc #(.LANES(LANES)) dut (
    .pll_clk      (pll_clk),
    .rst_n        (rst_n),
    .cpri_clk     (cpri_clk),
    .cpri_rst_n   (cpri_rst_n),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .cpri_rx_data (cpri_rx_data),
    .cpri_rx_k    (cpri_rx_k),
    .cpri_rx_lock (cpri_rx_lock),
    .up_tdata     (up_tdata),
    .up_tkeep     (up_tkeep),
    .up_tlast     (up_tlast),
    .up_tvalid    (up_tvalid),
    .up_tready    (up_tready),
    .cfg_tdata    (cfg_tdata),
    .cfg_tvalid   (cfg_tvalid),
    .cfg_tready   (cfg_tready)
  );

  // CLOCKS
  always #(PLL_HALF_NS) pll_clk = ~pll_clk;
  always #(CPRI_HALF_NS) cpri_clk = ~cpri_clk;
  always #(SCAN_HALF_NS) scan_clk = ~scan_clk;

  // RESETS
  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge pll_clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (CPRI_RESET_CYCLES) @(posedge cpri_clk);
        cpri_rst_n <= 1'b1;
      end
    join
  end

  // CONTROL OUTPUTS
  wire [18:0] control = {cfg_tready, up_tvalid, up_tlast, up_tkeep, scan_out};
  int unknown_cycles = 0;

  initial begin
    wait (rst_n && cpri_rst_n);
    repeat (SETTLE_CYCLES) @(posedge pll_clk);
    repeat (WATCH_CYCLES) begin
      @(negedge pll_clk);
      if ($isunknown(control)) begin
        if (unknown_cycles == 0) begin
          $display("first unknown at %0.3f ns: cfg_tready %b up_tvalid %b up_tlast %b up_tkeep %b scan_out %b",
                   $realtime, cfg_tready, up_tvalid, up_tlast, up_tkeep, scan_out);
        end
        unknown_cycles++;
      end
    end
    $display("four_state_reset: %0d pll_clk cycles watched, %0d with an unknown control output",
             WATCH_CYCLES, unknown_cycles);
    if (unknown_cycles != 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
