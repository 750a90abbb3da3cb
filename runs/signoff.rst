Sign-off of R33
===============

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of commit ``91715db`` (release 1.0.3),
with an empty build folder and the Makefile's defaults (8 threads for the layout, 8 sign-off jobs).
It rebuilt the layout of R33 byte for byte (the final DEF equals that of releases 1.0.2 and earlier,
sha256 ``0a5e8ea7...``), rebuilt the hand-off views, which matched the committed ones (12 of 12
rebuilt items), and ran the sign-off in release mode, which took 168 minutes. Its figures equal
those of ``runs/signoff.csv`` (record check 18 of 18), so the file was not renewed.

Verdict::

    SIGNOFF PASS privet_ulc: 30 passed; not applicable: frozen, antenna, levels, faults

The release run of ``08e51b8`` (release 1.0.2, 14 jobs, 171 minutes) gave the same verdict and
figures. The record run of ``f9c9034`` (``SIGNOFF_ARGS=--record``, 29 checks passed, the record
check not applicable while it wrote the file) gave the same figures. The figures below are those
of the run of ``91715db``.

Checks
------

============ ====== ===============================================================================
check        result figures
============ ====== ===============================================================================
bench        PASS   12 runs; lane 46,424 cycles, window latency 63.1 us, rate switch 9 ns
coverage     PASS   98.8% of lines, 97.2% of branches
mutants      PASS   29 of 30 and 19 of 20 caught
gatesim      PASS   96 runs: every test on both netlists, three random starts and all ones; longest
                    1,924 s (final ``reset_cpri``) of 4,800 s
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
record       PASS   18 of 18
============ ====== ===============================================================================

Worst paths
-----------

========== ====== ========= ========= ========================================================================
mode       corner setup ps  hold ps   worst endpoint
========== ====== ========= ========= ========================================================================
mode_b     SS     +9.5      +19.3     setup ``u_lane[2].u_fft.u_product.stage1[2][20]``
mode_b     FF     +172.2    +7.9      hold ``u_lane[1].u_fft.dif_im[9]`` (scan input)
mode_a     SS     +14.0     +19.3     setup ``u_cfg_port.skid_word[11]``
mode_a     FF     +172.2    +7.9      hold ``u_lane[1].u_fft.dif_im[9]`` (scan input)
scan_shift SS     +5,609    +19.3     setup ``u_lane[0].u_fft.lane_meta[22]`` (from ``scan_in[3]``)
scan_shift FF     +5,783    +7.9      setup ``u_clock_ctrl.u_rst_cpri.stage1`` (from ``scan_in[6]``)
========== ====== ========= ========= ========================================================================

Project checks
--------------

The ``make signoff`` call of the release run of ``91715db`` ran every project check after its
sign-off (``make -k checks checks-fail``, one at a time), on the layout and then on each check's bad
input, and ended with status 0, so the call's status was 0.

On the layout: the reset check (600 ``pll_clk`` cycles, no unknown control output), scan flush
(8 chains, 9,380 bits, 20,268 registers on chains), SLVT share (10.8%), clock report (30 rows, none
over its limit, on sign-off's SS and FF parasitics), clock gating check (84 rows), the timing model
check in every mode and corner and the abstract check (169 signal and 2 supply pins, 244 shapes,
equal in the LEF, the DEF and the GDS) passed::

    PASS model_slack mode_b SS: 292 port slacks within -12.0 to +4.0 ps, max worst +2.28 ps at
    up_tdata[22], min worst +1.77 ps at up_tdata[55]; 288 flat paths equal to sign-off's rows
    PASS model_slack scan_shift FF: 32 port slacks within -12.0 to +4.0 ps, max worst -1.82 ps at
    scan_in[6], min worst +2.73 ps at scan_in[0]; 32 flat paths equal to sign-off's rows

On the bad inputs every check failed, as it must: the register without reset (600 cycles with an
unknown output), the cut scan chain (682 wrong bits), the all-SLVT netlist (84.5%), the 1 ps skew
limit (18 rows over), the late lane enable and the missing FF parasitics, the model without
derates on its output arcs (150 of 294 port slacks off) and the moved ``pll_clk`` pin (3
differences).

The same checks ran also in the development checkout at ``e28df39`` (same R33 layout, its views and
this run's sign-off parasitics and timing facts copied in, ``make -k -j 3 THREADS=1``), with the
same results and status 0.

In the record run of ``f9c9034`` the model check had failed at SS on ``cfg_tdata[18]`` hold
(-14.14 ps), because the models were written with two inputs of one AO32x1 that share a net timed
as switching together (``runs/views.rst``); the release runs of ``08e51b8`` and ``91715db`` were
made after that was mended.
