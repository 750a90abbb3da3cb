Sign-off of R33
===============

``make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
``f9c9034``, with an empty build folder. It rebuilt the layout of R33 byte for byte (the final DEF
equals that of the earlier record run of ``05201c3``, and the hand-off views and their manifest
matched the committed ones, 12 of 12 rebuilt items), and the sign-off itself took 88 minutes at
14 jobs. ``runs/signoff.csv`` as written by that run equals the committed one.

Verdict::

    SIGNOFF PASS privet_ulc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record run of ``05201c3`` before it had failed only on the coverage build of the testbench
(a fork at start-up that the simulator's coverage build did not compile), fixed in ``6ce633e``.
The figures below are those of the run of ``f9c9034``; they equal those of the run of ``05201c3``.

Checks
------

============ ====== ===============================================================================
check        result figures
============ ====== ===============================================================================
bench        PASS   12 runs; lane 46,424 cycles, window latency 63.1 us, rate switch 9 ns
coverage     PASS   98.8% of lines, 97.2% of branches
mutants      PASS   29 of 30 and 19 of 20 caught
gatesim      PASS   every run on the synthesized and final netlists, three random starts and all ones
size         PASS   87,908 cells after synthesis
equiv, rtl   PASS   final netlist against the synthesized one and the RTL
structure    PASS
crossings    PASS   11 of 11
placement    PASS   die 90,141.7 um2 (goal at most 90,700)
macros, grid PASS
routing      PASS   wire 742,954 um
power        PASS   147.1 mW on the workload, mode_b, TT
ir           PASS   2.67% VDD, 2.61% VSS (limit 3%), both at (229.0, 166.1)
drc          PASS   no marker outside the stock classes on the 185 windows read
lvs          PASS
slack        PASS   54 of 54 items
clocks       PASS   21 of 21
electrical   PASS   28 of 28
others       PASS   sdc, constrained, exceptions, corners, parasitics, lock
rebuilt      PASS   12 of 12
goals        PASS   4 of 4
============ ====== ===============================================================================

Worst paths
-----------

========== ====== ========= ========= ==================================================
mode       corner setup ps  hold ps   worst endpoint
========== ====== ========= ========= ==================================================
mode_b     SS     +9.5      +19.3     setup ``u_lane[2].u_fft.u_product.stage1[2][20]``
mode_b     FF     +172.2    +7.9      hold ``u_lane[1].u_fft.dif_im[9]`` (scan input)
mode_a     SS     +14.0     +19.3     setup ``u_cfg_port.skid_word[11]``
mode_a     FF     +172.2    +7.9      hold ``u_lane[1].u_fft.dif_im[9]`` (scan input)
scan_shift SS     +5,506    +19.3     setup at a ``scan_out`` port
scan_shift FF     +5,735    +7.9
========== ====== ========= ========= ==================================================

Project checks
--------------

``make -k checks checks-fail`` ran after the sign-off in the same call, on the layout and then on
each check's bad input. The whole call took 155 minutes and ended with exit status 2, from the
timing model check alone.

On the layout: the reset check (600 ``pll_clk`` cycles, no unknown control output), scan flush
(8 chains, 9,380 bits), SLVT share (10.8%), clock report (30 rows, none over its limit, on
sign-off's SS and FF parasitics), clock gating check (84 rows) and the abstract check (169 signal
and 2 supply pins, 244 shapes, equal in the LEF, the DEF and the GDS) passed. The timing model
check passed at FF in every mode and at SS in scan_shift, and failed at SS in mode_b and mode_a
on one port::

    FAIL model_slack mode_b SS: 1 of 294 port slacks off: cfg_tdata[18] (min) differs by -14.14 ps
    PASS model_slack mode_b FF: 292 port slacks within -12.0 to +4.0 ps, max worst +0.76 ps at
    up_tdata[62], min worst -6.94 ps at cfg_tdata[18]; 291 flat paths equal to sign-off's rows
    PASS model_slack scan_shift SS: 32 port slacks within -12.0 to +4.0 ps, max worst -1.52 ps at
    scan_in[1], min worst +3.44 ps at scan_in[6]; 32 flat paths equal to sign-off's rows

The model reads that hold slack worse than flat timing because the router's timer, which writes
the models, times one AO32x1 on the path 15 ps faster than the timer sign-off runs
(``runs/views.rst``); it stays open in ``signoff/pending`` (``model_slack``).

On the bad inputs every check failed, as it must: the register without reset (600 cycles with an
unknown output), the cut scan chain (682 wrong bits), the all-SLVT netlist (84.5%), the 1 ps skew
limit (18 rows over), the late lane enable and the missing FF parasitics, the model without
derates on its output arcs (151 of 294 port slacks off) and the moved ``pll_clk`` pin (3
differences).
