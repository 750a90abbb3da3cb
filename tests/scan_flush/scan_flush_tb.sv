// Scan shift flush of every chain of the layout netlist.
`timescale 1ns/1ps

module scan_flush_tb;

  `include "chains.svh"

  localparam real SCAN_HALF_NS = 5.0;
  localparam int EXTRA_BITS = 200;       // compared after each chain has filled

  // The divider has no reset, so the core clock is unknown until the first scan_clk edge has
  // passed through it and the core flops miss that edge. The first bits in are not compared.
  localparam int SETTLE_EDGES = 4;

  // PORTS
  logic        scan_clk = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  wire  [7:0]  scan_out;
  wire  [63:0] up_tdata;
  wire  [7:0]  up_tkeep;
  wire         up_tlast;
  wire         up_tvalid;
  wire         cfg_tready;

  // Shift mode holds the functional clocks and inputs still, as the scan shift constraints do.
  privet_ulc dut (
    .pll_clk      (1'b0),
    .rst_n        (1'b1),
    .cpri_clk     (1'b0),
    .cpri_rst_n   (1'b1),
    .scan_clk     (scan_clk),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .cpri_rx_data (32'h0),
    .cpri_rx_k    (4'h0),
    .cpri_rx_lock (1'b0),
    .up_tdata     (up_tdata),
    .up_tkeep     (up_tkeep),
    .up_tlast     (up_tlast),
    .up_tvalid    (up_tvalid),
    .up_tready    (1'b0),
    .cfg_tdata    (32'h0),
    .cfg_tvalid   (1'b0),
    .cfg_tready   (cfg_tready)
  );

  always #(SCAN_HALF_NS) scan_clk = ~scan_clk;

  // PATTERN
  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) result = LENGTH[chain] > result ? LENGTH[chain] : result;
    return result;
  endfunction

  localparam int EDGES = longest() + SETTLE_EDGES + EXTRA_BITS;

  logic [30:0] lfsr [CHAINS];
  logic        sent [CHAINS][EDGES + 1];
  int          compared [CHAINS];
  int          wrong [CHAINS];

  function automatic logic step(int chain);
    lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
    return lfsr[chain][0];
  endfunction

  // FLUSH
  // Bit k is driven before rising edge k + 1, so after edge k the end of a chain of L flops shows
  // bit k - L, inverted where the chain inverts.
  int total_wrong = 0;
  int total_compared = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'h2545F491 + 31'd7919 * chain;
      sent[chain][0] = step(chain);
      scan_in[chain] = sent[chain][0];
      compared[chain] = 0;
      wrong[chain] = 0;
    end
    for (int edge_count = 1; edge_count <= EDGES; edge_count++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (LENGTH[chain] > 0 && edge_count >= LENGTH[chain] + SETTLE_EDGES) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][edge_count - LENGTH[chain]] ^ INVERT[chain])) begin
            if (wrong[chain] == 0) begin
              $display("chain %0d: first wrong bit after edge %0d, %b", chain, edge_count, scan_out[chain]);
            end
            wrong[chain]++;
          end
        end
        sent[chain][edge_count] = step(chain);
        scan_in[chain] = sent[chain][edge_count];
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, LENGTH[chain], compared[chain],
               wrong[chain]);
      total_wrong += wrong[chain];
      total_compared += compared[chain];
      if (LENGTH[chain] == 0) total_wrong++;
    end
    $display("scan_flush: %0d chains, %0d bits compared, %0d wrong", CHAINS, total_compared, total_wrong);
    if (total_wrong != 0) begin
      $error("scan chains do not flush");
    end
    $finish;
  end

endmodule
