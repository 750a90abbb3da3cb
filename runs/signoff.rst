Record sign-off on R24
======================

We ran ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit
``5713921`` with an empty build folder. The flow rebuilt R24 to the byte (the final DEF equals that
of ``build/r24``), and the whole sign-off then took 103 minutes on a machine that also ran the
continuous integration script. The verdict was::

    SIGNOFF FAIL privet_ulc (not signed off): 26 passed; failed: gatesim, drc; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

The record figures went into ``runs/signoff.csv``, which the sign-off command wrote. The project's
own checks ran after it, and all four passed. The clock report read sign-off's extracted SPEF and
came out a few ps above its reading of the flow's own extraction. Its tightest row is the skew of
the ``pll_clk`` and ``core_clk`` sinks in mode_a, 59.6 ps against 60::

    mode_a     ss     pll_clk and core_clk sinks  16777  359.8   419.4   59.6    skew <= 60   pass
    PASS clock_report: 30 rows, 0 over their limit, parasitics extracted, build/signoff/privet_ulc/parasitics/FF.spef

Checks
------

=============== ====== ========================================================================
check           result note
=============== ====== ========================================================================
lock, design    pass
bench           pass   15 of 15 items, the ten runs and their figures
coverage        pass   lines 98.6%, branches 97.0%
mutants         pass   28 of 30 and 17 of 20
gatesim         FAIL   13 of 20: every run on the synthesized netlist and three on the final
                       one passed; rate_switch on the final netlist reached the time-out
size, structure pass
equiv           pass   compared with ``scan_en`` at 0, scan outputs left out
crossings       pass   11 of 11
placement       pass
macros, grid    pass
routing         pass   no router marker, no open, short or wire outside the die
drc             FAIL   rule M6.W.2, 595 markers; 82,743 markers in 14 stock rules not judged
lvs             pass   7 of 7
electrical      pass   28 of 28, worst slew 126 ps at SS
parasitics      pass
slack           pass   54 of 54, setup, hold, port paths, minimum period and pulse width
corners         pass
clocks          pass   21 of 21, tree, port skew and clock slew in every mode
sdc             pass   31 of 31
constrained     pass   26 of 26
exceptions      pass   18 exceptions, each with its reason
power           pass   146.9 mW on the workload at TT
ir              pass   1.70% on VDD, 2.39% on VSS
goals           pass   3 of 3
=============== ====== ========================================================================

Figures from ``report.json``::

    bench_lane_symbol_cycles=46424 bench_window_latency_ns=63112 bench_rate_switch_ns=7
    synth_cells=88588 die_area_um2=90162 core_area_um2=88843 cell_area_um2=16126
    wire_length_um=7.4512e+05 power_mw=146.91 period_ns=0.67817 setup_slack_ns=0.03282
    hold_slack_ns=0.00685 timed_endpoints=1.2358e+05 exceptions=18

Worst paths
-----------

============================ ========= ===============================================================
mode and corner              slack     path
============================ ========= ===============================================================
mode_b, setup, SS            +32.8 ps  ``u_prefix_loop.engine_index[1]`` to ``engine_timing[1]``
mode_a, setup, SS            +39.4 ps  ``cfg_tvalid`` to ``u_cfg_port.skid_word[31]``
scan_shift, setup, SS        +5.41 ns  ``scan_in[0]`` to ``u_precomp.u_rotate.z_start[3]`` (SI)
every mode, hold, SS         +20.5 ps  ``u_lane[2].u_fft.dif_re_negated[1]`` to ``dif_im[9]`` (SI)
every mode, hold, FF         +6.9 ps   the same scan path
============================ ========= ===============================================================

The flow's final stage read +26.0 ps (mode_b) and +40.5 ps (mode_a) of setup and +6.9 ps of hold at
FF on its own extraction.

The two misses
--------------

The DRC markers of rule M6.W.2 (maximum vertical width of M6, 640 nm) stand 3.2 um apart in y, at
the crossings of the M5 straps with the M8 straps of both rails::

    rule/M6.W.2: 595 of 'Max. vertical width of M6 : 640nm' at (66.37, 188.48), (66.18, 191.68),
    (66.37, 194.88) and 592 more; stock blocks have none

The grid's via stacks from M5 to M8 put an M6 pad as tall as the 1.6 um M8 strap, and M6 runs
horizontally. The 20 um mesh of R13 had the same stacks, a third as many. A stack of fewer cut rows
(``add_pdn_connect -max_rows``) or M8 straps no taller than 640 nm would remove them, at some cost in
drop. Neither was run, and the rule stays open.

The gate-level runs on the final netlist of 106,000 cells are slow. All four rate_switch runs
(three seeds and the run with every register at one) ended without a verdict after the 20 minutes
that a simulation may take by default, and the check then started none of the later final-netlist
runs. The same runs passed on the synthesized netlist, and workload, mode_a and loop passed on the
final one. The configuration now gives simulations three times as long (``patience = 3``). A run of
the check with that setting was started after the record but had not finished when this was
written, so the row stays open.

Not checked
-----------

The DRC ran on the 185 windows that sign-off draws from the die's 925, as it does for a block of
this size. Antenna rules do not exist for the kit. The SRAM timing and power come from their
typical views only, as sign-off notes.
