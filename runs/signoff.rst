Sign-off of R33
===============

``make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--release`` ran on a fresh clone of commit
``08e51b8``, with an empty build folder. It rebuilt the layout of R33 byte for byte (the final DEF
equals that of the record runs of ``05201c3`` and ``f9c9034``), rebuilt the hand-off views, which
matched the committed ones (12 of 12 rebuilt items, the timing models of ``07745c6`` included), and
ran the sign-off in release mode, which took 171 minutes at 14 jobs. Its figures equal those of
``runs/signoff.csv`` (record check 18 of 18), so the file was not renewed.

Verdict::

    SIGNOFF PASS privet_ulc: 30 passed; not applicable: frozen, antenna, levels, faults

The record run of ``f9c9034`` before it (``SIGNOFF_ARGS=--record``, 29 checks passed, the record
check not applicable while it wrote the file) gave the same figures, and its project checks failed
only on the timing model check at SS. The record run of ``05201c3`` had failed only on the coverage
build of the testbench, fixed in ``6ce633e``. The figures below are those of the run of ``08e51b8``.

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
record       PASS   18 of 18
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

``make -k -j 3 THREADS=1 checks checks-fail`` ran in the development checkout at ``9f8a77b``, whose
build holds the same layout (R33, the same final DEF, made by ``make final THREADS=8``) and the
models of ``07745c6``, on the layout and then on each check's bad input, and ended with status 0.

On the layout: the reset check (600 ``pll_clk`` cycles, no unknown control output), scan flush
(8 chains, 9,380 bits), SLVT share (10.8%), clock report (30 rows, none over its limit, on
sign-off's SS and FF parasitics), clock gating check (84 rows), the abstract check (169 signal and
2 supply pins, 244 shapes, equal in the LEF, the DEF and the GDS) and the timing model check in
every mode and corner passed::

    PASS model_slack mode_b SS: 292 port slacks within -12.0 to +4.0 ps, max worst +2.28 ps at
    up_tdata[22], min worst +1.77 ps at up_tdata[55]; 288 flat paths equal to sign-off's rows
    PASS model_slack scan_shift FF: 32 port slacks within -12.0 to +4.0 ps, max worst -1.82 ps at
    scan_in[6], min worst +2.73 ps at scan_in[0]; 32 flat paths equal to sign-off's rows

In the record run of ``f9c9034`` the model check had failed at SS on ``cfg_tdata[18]`` hold
(-14.14 ps), because the models were written with two inputs of one AO32x1 that share a net timed
as switching together (``runs/views.rst``).

On the bad inputs every check failed, as it must: the register without reset (600 cycles with an
unknown output), the cut scan chain (682 wrong bits), the all-SLVT netlist (84.5%), the 1 ps skew
limit (18 rows over), the late lane enable and the missing FF parasitics, the model without
derates on its output arcs (150 of 294 port slacks off) and the moved ``pll_clk`` pin (3
differences).

The ``make signoff`` call on the fresh clone ran the same checks after its sign-off, one at a
time. Its reset, scan flush, SLVT share, clock report and clock gating checks passed on the layout,
with the figures above. It was stopped while it timed the flat port slacks for the model check, so
that call's model, abstract and bad-input checks did not finish and are covered only by the run in
the development checkout above.
