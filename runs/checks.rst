Own checks
==========

Four short checks cover what sign-off does not measure. Each prints one PASS or FAIL line and exits
non-zero on failure, and each has a make target that builds a bad input and expects the check to
fail on it (``make checks`` and ``make checks-fail``).

=================== ==================================== ===================================================
target              script                               bad input (``-fails`` target)
=================== ==================================== ===================================================
``check-reset``     ``scripts/four_state_reset``         RTL copy without the reset of ``up_tvalid``
``check-scan``      ``scripts/scan_flush``               netlist copy whose chain 2 shifts from chain 5
``check-vt``        ``scripts/vt_share``                 netlist copy with every RVT cell swapped to SLVT
``check-clocks``    ``scripts/clock_report``             the same layout against a skew limit of 1 ps
=================== ==================================== ===================================================

Results on R24
--------------

We ran ``make checks`` and ``make checks-fail`` with ``BUILD=build/r24`` on the routed layout of run
R24, the layout of record, with the clock report on the final stage's own SPEF. The netlist checks
read a netlist written from the layout without taps, fillers and decaps, and the reset check
simulated the RTL.

=================== ========================================================= ========================
check               R24                                                       bad input
=================== ========================================================= ========================
four_state_reset    PASS, 600 ``pll_clk`` cycles, no control output unknown   FAIL, ``up_tvalid`` x in
                                                                              all 600 cycles
scan_flush          PASS, 8 chains, 20,268 flops on chains, 9,380 bits        FAIL, 682 wrong bits and
                    compared                                                  chain 2 starts at
                                                                              ``scan_in[5]``
vt_share            PASS, SLVT 17.8%, LVT 12.8%, RVT 69.4% of 106,417 cells   FAIL, SLVT 87.2%
clock_report        PASS, 30 rows, none over its limit                        FAIL, 18 of 30 rows
=================== ========================================================= ========================

The main rows of the clock report at SS in ``mode_b``::

    fabric-port registers       145    363.1   372.7   9.7     max <= 380   pass
    core registers              13983  371.7   411.8   40.2    max <= 450   pass
    pll_clk and core_clk sinks  16777  361.3   411.8   50.5    skew <= 60   pass
    core_clk sinks              13998  369.4   411.8   42.4    skew <= 60   pass
    scan_clk sinks (scan_shift) 20282  400.6   451.2   50.5    skew <= 60   pass

In ``mode_a`` the core registers arrive 4.6 ps later than in ``mode_b``, and the ``pll_clk`` and
``core_clk`` sinks spread over 55.1 ps.

Results on the two-lane build
-----------------------------

The layout was ``build/privet_ulc/6_final.odb``, the routed layout of the two-lane build, and the
netlist checks read a netlist written from it without taps, fillers and decaps. The reset check
simulated the RTL.

=================== ========================================================= ========================
check               current build                                             bad input
=================== ========================================================= ========================
four_state_reset    PASS, 600 ``pll_clk`` cycles, no control output unknown   FAIL, ``up_tvalid`` x in
                    (RTL with ``LANES`` = 2, 3 and 4)                         all 600 cycles
scan_flush          PASS, 8 chains, 21,164 flops, 8,484 bits compared         FAIL, 661 wrong bits and
                                                                              chain 2 starts at
                                                                              ``scan_in[5]``
vt_share            PASS, SLVT 12.7%, LVT 16.9%, RVT 70.4% of 111,155 cells   FAIL, SLVT 83.1%
clock_report        FAIL, 12 of 34 rows over their limit                      FAIL, 22 of 34 rows
=================== ========================================================= ========================

The clock report fails on the current layout, which is a real result and not a fault of the check.
The same run with limits of 700 ps and 200 ps passes all 34 rows, so the check can pass. At the slow
corner in ``mode_b``::

    fabric-port registers       145    520.4   527.1   6.7     max <= 380   FAIL
    core registers              14192  610.4   624.5   14.1    max <= 450   FAIL
    pll_clk and core_clk sinks  17677  520.0   624.5   104.5   skew <= 60   FAIL
    core_clk sinks              14210  606.1   624.5   18.4    skew <= 60   pass
    pll_clk sinks               3467   520.0   602.8   82.8    skew <= 60   FAIL

At SS the fabric-port registers arrive 147 ps and the core registers 175 ps later than the plan
allows, and ``u_clock_ctrl.u_core_mux.enable_b``
sits about 75 ps after the other ``pll_clk`` sinks. In ``mode_a`` the core registers arrive about
95 ps earlier than in ``mode_b`` (516 to 530 ps against 610 to 625 ps at SS), although the matched
delay should hold the two modes within 10 ps. Scan shift misses the skew limit by 45 ps at SS. The
``cpri_clk`` tree meets its limits at both corners.

Notes
-----

- The clock report times the routed layout with parasitics estimated from placement, since no
  extracted parasitics existed. It reads a SPEF from sign-off only with the final layout, and that
  path has not been run yet.
- Arrival is taken midway between early and late, so the 5% derate widens neither insertion nor
  skew. The divider and the clock gates are part of the tree and are not counted as sinks. The
  limits are applied at the fast corner as well as at the slow one.
- The divider has no reset, so in the four-state flush the core clock is unknown until the first
  ``scan_clk`` edge has passed it. The first four bits of each chain are not compared.
- Every flop of the netlist simulation gets a 10 ps clock-to-output delay in its model wrapper,
  because zero-delay flops would race the clock through the tree's buffers.
- The chains of the earlier placed layout all inverted, and those of the routed one do not, so both
  polarities have been seen to pass.
- The reset check holds ``up_tready`` low throughout, so an output word that is unknown at reset
  stays in place. The flush runs with the functional clocks held low.
