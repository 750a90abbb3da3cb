// Clock roots, the mode A and B core clock, rate switching and the reset synchronizers.
module clock_ctrl (
  input  wire        pll_clk,
  input  wire        scan_clk,
  input  wire        cpri_clk,
  input  wire        test_mode,
  input  wire        rst_n,
  input  wire        cpri_rst_n,
  input  wire        mode_b_request,
  output wire        pll_root,
  output wire        core_clk,
  output wire        cpri_root,
  output wire        rst_pll,
  output wire        rst_core,
  output wire        rst_cpri,
  output reg         core_phase,
  output reg         mode_b,
  output reg         switching,
  output reg         restart,
  output reg  [15:0] rate_switch_cycles
);

  localparam QUIET_CYCLES  = 3'd4;    // pll_clk cycles with both gates shut, two of the slower source
  localparam RESTART_EDGES = 3'd4;    // core_clk edges at the new rate before restart falls

  localparam RUN    = 2'd0;
  localparam CLOSE  = 2'd1;
  localparam OPEN   = 2'd2;
  localparam SETTLE = 2'd3;

  // ROOT TEST MUXES
  wire scan_clk_delayed;

  clock_mux_test u_pll_test_mux (
    .clk_func  (pll_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (pll_root)
  );

  clock_delay u_scan_delay (
    .clk_in  (scan_clk),
    .clk_out (scan_clk_delayed)
  );

  clock_mux_test u_cpri_test_mux (
    .clk_func  (cpri_clk),
    .clk_test  (scan_clk_delayed),
    .test_mode (test_mode),
    .clk_out   (cpri_root)
  );

  // RESET SYNCHRONIZERS
  reset_sync u_rst_pll (
    .clk         (pll_root),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst         (rst_pll)
  );

  reset_sync u_rst_core (
    .clk         (core_clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst         (rst_core)
  );

  reset_sync u_rst_cpri (
    .clk         (cpri_root),
    .rst_n_async (cpri_rst_n),
    .test_mode   (test_mode),
    .rst         (rst_cpri)
  );

  // HALF-RATE DIVIDER
  reg  half_q;
  wire pll_half_clk;

  // Never reset, so the mode A gate keeps its clock in reset. Written as an if so that simulation
  // leaves X after the first edge.
  always @(posedge pll_root) begin
    if (half_q) begin
      half_q <= 1'b0;
    end else begin
      half_q <= 1'b1;
    end
  end

  clock_buffer u_half_buf (
    .clk_in  (half_q),
    .clk_out (pll_half_clk)
  );

  // DIVIDER PHASE
  // half_q sits near the root of the clock tree, about 250 ps ahead of the registers that read its
  // phase. They read a copy clocked among them instead, so only the copy's input needs hold delay.
  reg  half_seen;   // half_q before the last edge, so always its complement
  wire half_phase = ~half_seen;

  always @(posedge pll_root) begin
    half_seen <= half_q;
  end

  // RESET HOLD FOR THE B GATE
  // A reset pipeline without a reset of its own. In reset the B gate opens only after four cycles,
  // by which time a running A gate has delivered its last pulse.
  reg [3:0] rst_hold;

  always @(posedge pll_root) begin
    rst_hold <= {rst_hold[2:0], rst_pll};
  end

  wire b_release = rst_hold[3];

  // CORE CLOCK MUX
  reg want_a;
  reg open_a;
  reg open_b;

  // open_a changes only where pll_half_clk falls, so the mode A enable flop never samples it on
  // the edge that launches it. That edge is also where the divided clock would race it in
  // simulation.
  always @(posedge pll_root) begin
    if (rst_pll) begin
      open_a <= 1'b0;
    end else if (half_phase) begin
      open_a <= want_a;
    end
  end

  clock_mux_glitch_free u_core_mux (
    .clk_a     (pll_half_clk),
    .clk_b     (pll_root),
    .rst       (rst_pll),
    .open_a    (open_a),
    .open_b    (open_b),
    .b_release (b_release),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  // GATE MIRRORS AND CORE PHASE
  // a_on and b_on copy the enable flops inside the mux. core_phase is high in the cycle that ends
  // with a pll_clk edge at which core_clk also rises.
  reg a_on;
  reg b_on;

  wire a_on_next = half_phase ? a_on : open_a;

  always @(posedge pll_root) begin
    if (rst_pll) begin
      a_on       <= 1'b0;
      b_on       <= b_release;
      core_phase <= b_release;
    end else begin
      a_on       <= a_on_next;
      b_on       <= open_b;
      core_phase <= open_b | (a_on_next & half_phase);
    end
  end

  // RATE SWITCH
  reg [1:0]  state;
  reg        target_b;
  reg [2:0]  quiet_count;
  reg [2:0]  edge_count;
  reg [15:0] elapsed;

  always @(posedge pll_root) begin
    if (rst_pll) begin
      state              <= RUN;
      target_b           <= 1'b1;
      mode_b             <= 1'b1;
      want_a             <= 1'b0;
      open_b             <= 1'b1;
      switching          <= 1'b0;
      restart            <= 1'b0;
      quiet_count        <= 3'd0;
      edge_count         <= 3'd0;
      elapsed            <= 16'd0;
      rate_switch_cycles <= 16'd0;
    end else begin
      case (state)
        RUN: begin
          if (mode_b_request != mode_b) begin
            target_b    <= mode_b_request;
            want_a      <= 1'b0;
            open_b      <= 1'b0;
            switching   <= 1'b1;
            restart     <= 1'b1;
            quiet_count <= 3'd0;
            elapsed     <= 16'd1;
            state       <= CLOSE;
          end
        end

        CLOSE: begin
          elapsed <= elapsed + 16'd1;
          if (a_on | b_on) begin
            quiet_count <= 3'd0;
          end else if (quiet_count == QUIET_CYCLES - 3'd1) begin
            want_a <= ~target_b;
            open_b <= target_b;
            mode_b <= target_b;
            state  <= OPEN;
          end else begin
            quiet_count <= quiet_count + 3'd1;
          end
        end

        OPEN: begin
          if (core_phase) begin
            rate_switch_cycles <= elapsed;
            edge_count         <= 3'd0;
            state              <= SETTLE;
          end else begin
            elapsed <= elapsed + 16'd1;
          end
        end

        default: begin
          if (core_phase) begin
            if (edge_count == RESTART_EDGES - 3'd1) begin
              restart   <= 1'b0;
              switching <= 1'b0;
              state     <= RUN;
            end else begin
              edge_count <= edge_count + 3'd1;
            end
          end
        end
      endcase
    end
  end

endmodule
