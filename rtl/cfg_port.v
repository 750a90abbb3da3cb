// Configuration ingress with a registered cfg_tready and a one-word skid buffer.
module cfg_port (
  input  wire        clk,
  input  wire        rst,
  input  wire [31:0] cfg_tdata,
  input  wire        cfg_tvalid,
  output reg         cfg_tready,
  input  wire        hold,              // keep cfg_tready low in the next cycle
  input  wire        hold_after_word,   // a word accepted in this cycle closes the port
  output reg  [31:0] word,
  output reg         word_valid,
  input  wire        word_ready
);

  reg [31:0] skid_word;
  reg        skid_valid;

  wire take_in  = cfg_tvalid & cfg_tready;
  wire take_out = word_valid & word_ready;
  wire out_free = ~word_valid | take_out;

  // OUTPUT WORD AND SKID
  always @(posedge clk) begin
    if (rst) begin
      word       <= 32'd0;
      word_valid <= 1'b0;
      skid_word  <= 32'd0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      if (skid_valid) begin
        word       <= skid_word;
        word_valid <= 1'b1;
        skid_valid <= 1'b0;
      end else begin
        word       <= cfg_tdata;
        word_valid <= take_in;
      end
    end else if (take_in) begin
      skid_word  <= cfg_tdata;
      skid_valid <= 1'b1;
    end
  end

  // READY
  wire skid_full_next = skid_valid ? ~out_free : (take_in & ~out_free);

  always @(posedge clk) begin
    if (rst) begin
      cfg_tready <= 1'b0;
    end else begin
      cfg_tready <= ~skid_full_next & ~hold & ~(take_in & hold_after_word);
    end
  end

endmodule
