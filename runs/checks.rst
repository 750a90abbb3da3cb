Own checks
==========

Five short checks cover what sign-off does not measure. Each prints one PASS or FAIL line and exits
non-zero on failure, and each has a make target that builds a bad input and expects the check to
fail on it (``make checks`` and ``make checks-fail``).

=================== ==================================== ===================================================
target              script                               bad input (``-fails`` target)
=================== ==================================== ===================================================
``check-reset``     ``scripts/four_state_reset``         RTL copy without the reset of ``up_tvalid``
``check-scan``      ``scripts/scan_flush``               netlist copy whose chain 2 shifts from chain 5
``check-vt``        ``scripts/vt_share``                 netlist copy with every RVT cell swapped to SLVT
``check-clocks``    ``scripts/clock_report``             the same layout against a skew limit of 1 ps
``check-gating``    ``scripts/gating_report``            layout copy with six delay cells before the lane 1
                                                         gate enable, and a missing FF SPEF
=================== ==================================== ===================================================

The clock report and the gating check read each corner's extraction from its own file, named by
``SPEF_SS`` and ``SPEF_FF``. They default to ``parasitics/SS.spef`` and ``parasitics/FF.spef`` of
the sign-off run (``SIGNOFF_RUN``, by default ``build/signoff/privet_ulc``) where it exists, and
else to the final stage's ``6_final.spef`` for both. A file that is named but missing fails the
check. The clock report of a layout before the final stage names neither and is timed on
estimates from placement, while the gating check always needs both files. The run record "Clock
gating checks" gives the gating results on R24.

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

Clock report with each corner's extraction
------------------------------------------

Sign-off writes its extraction as ``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef`` in its run
folder, and no SPEF under ``timing/``. Before, the clock report read the first SPEF that a
wildcard found there, ``FF.spef``, for both corners. On ASAP7 the three files are the same file
byte for byte, since the kit has one set of extraction rules, so naming each corner changes no
figure on R24. We ran::

    make check-clocks BUILD=/var/cache/privet-rec/privet_ulc \
      SPEF_SS=/var/cache/privet-rec/signoff/privet_ulc/parasitics/SS.spef \
      SPEF_FF=/var/cache/privet-rec/signoff/privet_ulc/parasitics/FF.spef THREADS=2

and every one of the 30 rows passed with the same values as the record run. In ps:

=================================== ======== ======== ======== ======== ======
row                                 mode_b   mode_b   mode_a   mode_a   limit
                                    SS       FF       SS       FF
=================================== ======== ======== ======== ======== ======
fabric-port registers, max          371.7    217.1    371.7    217.1    380
core registers, max                 414.4    256.8    419.4    261.1    450
``cpri_clk`` registers, max         355.8    238.2    355.8    238.2    450
``pll_clk`` and ``core_clk`` skew   54.6     46.5     59.6     50.8     60
``core_clk`` sinks, skew            43.3     37.3     43.3     37.3     60
``pll_clk`` sinks, skew             12.7     9.9      12.7     9.9      60
``cpri_clk`` sinks, skew            8.8      9.0      8.8      9.0      60
=================================== ======== ======== ======== ======== ======

In ``scan_shift`` the ``scan_clk`` sinks spread over 54.7 ps at SS and 46.5 ps at FF. The tightest
rows::

    mode_a     ss     pll_clk and core_clk sinks  16777  359.8   419.4   59.6    skew <= 60   pass
    scan_shift ss     scan_clk sinks              20282  398.1   452.7   54.7    skew <= 60   pass
    mode_b     ss     pll_clk and core_clk sinks  16777  359.8   414.4   54.6    skew <= 60   pass

The 59.6 ps row
~~~~~~~~~~~~~~~

We read the arrival of every ``pll_clk`` and ``core_clk`` sink of R24 in the same way as the clock
report, on sign-off's extraction. Both ends of the row lie within 40 um of each other in the east
half of the die at mid-height, beside the clock root (test mux and core clock mux at about
x = 215, y = 185 um):

- The earliest sinks are ``pll_clk`` core registers of ``cfg_regs``, the twiddle write port
  (``tw_addr``, ``tw_data``, ``tw_req``), on one leaf buffer of the ``pll_clk`` trunk at
  x = 174 to 208, y = 165 to 188 um. ``tw_addr[5]`` arrives at 359.8 ps at SS and 210.3 ps at FF in
  both modes. The next leaves of the trunk start at 361.6 ps, and the fabric-port registers at
  362.1 ps.
- The latest sinks are the twiddle write registers of lane 1 (``u_lane[1].u_fft.tw_wdata``), on
  two leaves of the lane 1 gated tree at x = 177 to 213, y = 178 to 193 um. ``tw_wdata[13]``
  arrives at 419.4 ps at SS and 261.1 ps at FF in ``mode_a``, and at 414.4 ps at SS in ``mode_b``.
  The lane 1 gate is placed at x = 72 um, so their clock runs west from the root to the gate and
  back east to them. Lane 1's gated registers average 407.0 ps against 399.5 and 402.9 ps for
  lanes 0 and 2, and the next latest sinks off lane 1 are on a lane 2 leaf at 417.5 ps.
- The SRAM clock pins (376.1 to 399.5 ps) and the mode B delay cells set neither end.

Every ``core_clk`` sink arrives 5.0 ps later in ``mode_a`` than in ``mode_b`` at SS (4.3 ps at
FF), and the ``pll_clk`` sinks arrive at the same time in both. At SS the mode A input of the OR
of the core clock mux arrives at 158.3 ps, 6.5 ps after the mode B input, and its output 5.0 ps
later in ``mode_a``. That is all that separates the ``mode_a`` row from the ``mode_b`` row
(54.6 ps).

Pulling in the lane 1 branch alone is not enough, since the lane 2 leaf at 417.5 ps would leave
57.7 ps. Two tree changes bring every row at least 3 ps inside its limit:

- Speed up the mode A branch between the divider and the OR by about 5 ps, so that ``core_clk``
  arrives in ``mode_a`` when it does in ``mode_b``, and leave the mode B delay cells as they are.
  In the timer on R24 with sign-off's extraction, a BUFx6f_ASAP7_75t_L in place of the BUFx4 of
  ``u_half_buf`` moved the OR output in ``mode_a`` 9.6 ps earlier at SS (5.7 ps at FF), so the
  ``mode_a`` row would fall to about 50 ps. No other row moves, the tightest row is then
  ``scan_shift`` at 54.7 ps, and worst setup and hold in ``mode_a`` stayed at +42.7 and +20.5 ps
  at SS and +6.9 ps hold at FF.
- Reduce the ``pll_clk`` lead (``trunk_lead``) from 22 to about 18 ps, which moves every ``pll_clk``
  sink about 4 ps later. The ``mode_a`` row becomes about 55.6 ps and the fabric-port registers
  arrive at up to about 375.7 ps, 4.3 ps inside their 380 ps limit. The lead is set on the tree
  stage's estimate, which has come within a few ps of extraction, so the margin is thinner.

We recommend the first, because it leaves the fabric-port registers and the ``pll_clk`` tree as
they are. The swap was timed on the routed wires of R24 without legalizing the larger cell, and
neither change was built, routed or extracted.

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
