First placement of the full RTL
===============================

Run R04 took the two-lane RTL through synthesis, floorplan, scan swap, global placement, scan
stitching, design repair and timing repair (``make place``), with 6 threads. Timing is at the slow
corner with ideal clocks, 5% derates, the 10% SRAM derate and the specification's uncertainty.

The floorplan sized the core at 270.70 x 406.08 um from 14,344 um2 of cells (counted with their
scan twins) and 54,894 um2 of macros, which is 63.0% at the start. Placement and repair brought
the cells and macros to 65% of the core. All 20,835 flops became scan flops, and 20,834 of them
were stitched into eight chains (six on ``core_clk`` and one each on ``cpri_clk`` and
``pll_clk``). The divider flop and the mode A enable flop stay off the chains, since the tree
treats the first as a clock source and the second runs on the divided clock.

======== ================= ================= ============ ==========
mode     worst slack (ps)  total negative    area (um2)   cells
======== ================= ================= ============ ==========
mode_b   +15.6             0                 70,994       102,194
mode_a   +71.6             0
======== ================= ================= ============ ==========

Worst paths
-----------

All the worst ``core_clk`` paths in mode B are single-cycle logic of 15 to 18 levels, mostly SLVT
already, so the wires are not what limits them::

    u_prefix_loop.engine_x[21]    -> u_prefix_loop.engine_timing[4]   602.4 ps  +15.6
    u_precomp.phase_partial[35]   (phase update, 80-bit carry)         612.7 ps  +17.5
    u_precomp.first_partial[79]                                        597.1 ps  +19.6

The prefix loop path is the magnitude difference, its compare and the clamped timing update in
one cycle. The precompensator paths are the upper carries of the 80-bit phase sum. Both are the
first candidates for one more register stage if the clock tree and the wires take more than the
15 ps that is left. In mode A the worst paths run from ``pll_clk`` registers into
``u_precomp.pick_window_loaded`` at +86.7 ps, timed as single-cycle at the ``pll_clk`` period.

Constraint fault found on the way
---------------------------------

An earlier placement of a working copy of the RTL showed ``u_lane[*].u_fft.u_product.stage1``
endpoints in the ``path delay`` group. The crossing exception named ``*stage1*/D``, which also
matched the 720 indexed ``stage1`` registers of the multipliers, so those paths were bounded by a
plain 678 ps maximum delay without uncertainty or latency. The constraint now names only lone
registers called ``stage1`` (the first flop of each synchronizer), and the multiplier paths are
timed in ``core_clk`` again. The chain-end rule of the scan stitching had the same fault and was
fixed alike.

Early sign-off
--------------

``make early`` on this placement passes lock, placement (taps), exceptions and sdc. It fails
``constrained`` in scan_shift only::

    fail output_delay/scan_shift: 75 outputs have no set_output_delay: cfg_tready, up_tdata[0], ...
    fail clock/scan_shift: 1 register clock pins have no clock: u_clock_ctrl.u_core_mux.enable_a$_DFF_P_/CLK

Both need a decision outside the constraints. The locked limits give the fabric ports a budget
in mode_a and mode_b only, and any port delay without a budget fails the sdc check, so the
functional outputs can have no delay in scan_shift. Holding them low in test mode in the RTL, as
``scan_out`` is held low in functional mode, would settle it. The mode A enable flop runs on the
divided clock, which in shift mode would be a 20 ns clock that the limits do not list.

Not run here: clock tree, routing, extraction, and every sign-off check after ``constrained``.
