Sign-off of R33
===============

``make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
``05201c3``. It rebuilt the layout of R33 byte for byte (the hand-off views and their manifest
matched the committed ones, 12 of 12 rebuilt items) and ran the whole sign-off in 67 minutes.
``runs/signoff.csv`` was written by that run.

Verdict::

    SIGNOFF FAIL privet_ulc (not signed off): 28 passed; failed: coverage; not applicable: frozen,
    antenna, levels, faults, record

The one failure was the coverage build of the testbench, which did not compile::

    error run: make exited with 2: Vbench___024root__0.cpp:1867:14: error: '__Vfork_2__sync' was
    not declared in this scope

The simulator's coverage build fails on the start-up fork of the testbench once the sweep runs'
fork follows it. Commit ``6ce633e`` starts the two start-up resets as separate processes, and
``signoff run --only lock,design,bench,coverage`` then passed: 98.8% of lines and 97.2% of
branches. No whole run has been made since, so the design is not signed off.

Checks
------

============ ====== ===============================================================================
check        result figures
============ ====== ===============================================================================
bench        PASS   12 runs; lane 46,424 cycles, window latency 63.1 us, rate switch 9 ns
coverage     ERROR  coverage build did not compile (passes after ``6ce633e``, see above)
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
sdc, constrained, exceptions, corners, parasitics  PASS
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

``make checks`` ran after the sign-off in the same call. The reset, scan flush (8 chains, 9,380 bits),
SLVT share (10.8%), clock report (30 rows, none over its limit, on sign-off's SS and FF parasitics)
and clock gating check (84 rows) passed. The timing model check failed at SS in every mode: five
``cfg_tdata`` port slacks of mode_b and mode_a differ from flat timing by 13 to 24 ps, past the
-12 ps tolerance, and seven ``scan_in`` hold slacks in scan_shift by 4.9 to 6.1 ps, past +4 ps. The
models are therefore not yet fit for hold at those ports, and this stands open in
``signoff/pending``.
