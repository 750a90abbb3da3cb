// Reset synchronizer: an asynchronous active-low reset in, a synchronous active-high reset out.
module reset_sync (
  input  wire clk,
  input  wire rst_n_async,
  input  wire test_mode,
  output wire rst
);

  (* keep *) reg stage1;
  (* keep *) reg stage2;

  // Both edges of the input pass two flops, so assertion and release are synchronous
  always @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  assign rst = ~stage2 & ~test_mode;

endmodule
