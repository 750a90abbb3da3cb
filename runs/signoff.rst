Sign-off of R58
===============

R58 is the layout of release 1.4 (final DEF sha256 ``fcef937c...``), built by ``make final`` with
the Makefile's defaults, and its views by ``make views``. The release run of release 1.4
(``runs/release.rst``), ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of ``14d2e23``
with an empty build folder, rebuilt it byte for byte and signed it off in one run of 133 minutes
(8 jobs, 13:51 to 16:04 UTC)::

    SIGNOFF PASS privet_ulc: 30 passed; not applicable: frozen, antenna, levels, faults

Release run
-----------

============ ====== ===============================================================================
check        result figures
============ ====== ===============================================================================
bench        PASS   17 items; lane 46,424 cycles, window latency 63.1 us, rate switch 9 ns
coverage     PASS   3 of 3 items; 99.1% of lines, 98.0% of branches
gatesim      PASS   24 of 24 items, 96 runs on both netlists; longest 1,344 s (final, ``reset_cpri``);
                    ``sweep_b`` passes on both netlists from seeds 1 to 3 and all ones
mutants      PASS   2 of 2 items; 29 of 30, 19 of 20 control; survivors 1 and 94 (``runs/mutants.rst``)
size         PASS   2 of 2 items; 92,231 cells after synthesis
equiv, rtl   PASS   6 of 6 and 7 of 7 items
structure    PASS   6 of 6 items
crossings    PASS   11 of 11 items
placement    PASS   4 of 4 items
macros, grid PASS   11 of 11 and 7 of 7 items
routing      PASS   6 of 6 items
power        PASS   5 of 5 items; 148.4 mW on the workload at TT
ir           PASS   2 of 2 items; 1.16% VDD (8.1 mV), 1.36% VSS (9.5 mV), limit 3%
drc          PASS   3 of 3 items; 185 of 925 windows
lvs          PASS   7 of 7 items
slack        PASS   54 of 54 items; setup +14.2 ps, hold +8.0 ps (equal to the development run)
clocks       PASS   21 of 21 items
electrical   PASS   28 of 28 items
others       PASS   sdc 31, constrained 26, exceptions 3, corners 14, parasitics 3, lock 3
rebuilt      PASS   12 of 12 items
goals        PASS   4 of 4; die 90,142 um2 (at most 90,700)
record       PASS   18 of 18 items, within 2% of ``runs/signoff.csv``
levels,      N/A    no hardened block inside, no fault listed
faults
============ ====== ===============================================================================

Among the notes of the run, the rtl check says that it is not a full proof: 44 of 63,750 compare
points (in ``u_prefix_loop.u_multiply.part_high``) rest on 20,000 random cycles, as in the release
run of release 1.3 (44 of 63,747).

Project checks of the release run
---------------------------------

The ``make signoff`` call of the release run then ran every project check (``make -k checks
checks-fail``) on R58, with sign-off's parasitics and timing of that run, and then on each check's
bad input, and ended with status 0 at 16:31 UTC (3 hours 14 minutes in all):

========================== ==================================================== =========================
check                      on R58                                               bad input
========================== ==================================================== =========================
four-state reset (RTL)     pass, 600 cycles, no unknown control output          fails (register without
                                                                                reset)
scan flush                 pass, 8 chains, 8,730 bits, 20,966 flops             fails (cut chain, 626
                                                                                wrong bits; divider tied
                                                                                the other way, 7,600
                                                                                wrong bits)
SLVT share                 pass, 10.1% of 110,736 cells                         fails (all SLVT, 79.5%)
clock report               pass, 30 rows (fabric-port 377.1 ps, skews 56.8,     fails (1 ps skew limit,
                           56.4 and 56.8 ps)                                    18 rows over)
clock gating               pass, 84 rows                                        fails (late lane enable;
                                                                                missing FF parasitics)
timing models              pass in every mode and corner: model minus flat at   fails (model without
                           most +3.01 ps (hold of ``up_tdata[17]``, SS),        output derates, 150 of
                           ``scan_in`` at most +1.11 ps                         294 port slacks off)
abstract                   pass, 169 signal and 2 supply pins, 244 shapes       fails (moved pin, 3
                                                                                differences)
static drop within 2%      pass, 1.16% VDD (8.1 mV), 1.36% VSS (9.5 mV)         fails (VSS at 2.05%)
========================== ==================================================== =========================

The same checks on the development build before the release (``make check-clocks``, ``check-vt``,
``check-scan`` and ``check-views`` with the development sign-off's parasitics and timing) read
the same figures.

Development sign-off
--------------------

On the development build of ``2469fb7`` (whose layout ``14d2e23`` rebuilds), one run of its own
with the record::

    signoff run signoff/privet_ulc.toml --only size,placement,macros,grid,routing,power,ir,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,equiv,structure,crossings --record -j 8

It ran from 12:49 to 13:17 UTC and ended::

    SIGNOFF FAIL privet_ulc (not signed off): 17 passed; failed: crossings; not applicable: record; not run: lock, design, bench, coverage, mutants, gatesim, rtl, frozen, antenna, drc, lvs, rebuilt, levels, goals, faults

The crossings check failed on the new synchronizer of the toggle mask, which the configuration did
not list yet (``u_cfg_regs.u_toggle_mask_sync.stage1 takes u_cdc_fifo.wr_reset_age with no select,
enable or clock gate that follows from a listed synchroniser``). With ``wr_reset_age`` listed among
the synchronized levels (``729635d``), ``signoff run --only crossings`` on R58 passed 11 of 11
items.

============ ====== ===============================================================================
check        result figures
============ ====== ===============================================================================
size         PASS   2 of 2 items; 92,231 cells after synthesis (R56: 92,141)
equiv        PASS   6 of 6 items
structure    PASS   6 of 6 items
crossings    FAIL   10 of 11 items (above); 11 of 11 with the configuration of ``729635d``
placement    PASS   4 of 4 items
macros, grid PASS   11 of 11 and 7 of 7 items
routing      PASS   6 of 6 items
power        PASS   5 of 5 items; 148.4 mW on the workload at TT
ir           PASS   2 of 2 items; 1.16% VDD (8.1 mV), 1.36% VSS (9.5 mV), limit 3%
slack        PASS   54 of 54 items
clocks       PASS   21 of 21 items
electrical   PASS   28 of 28 items
others       PASS   sdc 31, constrained 26, exceptions 3, corners 14, parasitics 3
============ ====== ===============================================================================

It wrote the record (``runs/signoff.csv``, 13 figures; the bench figures stay, as ``make test`` on
the mended RTL gives them again): cell area 16,588 um2, wire 752,140 um (R56: 777,276), power
148.4 mW, setup +14.2 ps, hold +8.0 ps.

Worst paths
-----------

========== ====== ========= ============================================= ========================================
mode       corner slack ps  startpoint                                    endpoint
========== ====== ========= ============================================= ========================================
mode_b     SS     +14.2     ``up_tready``                                 ``u_egress_port.up_tdata[34]``
mode_a     SS     +14.2     ``up_tready``                                 ``u_egress_port.up_tdata[34]``
scan_shift SS     +5,441.7  ``u_prefix_loop.size_a[3][9]``                ``scan_out[5]``
every mode SS     +22.6     ``u_lane[2].u_fft.magnitude_or[5]``           ``u_lane[2].u_fft.magnitude_or[0]`` (SI)
  (hold)
every mode FF     +8.0      ``u_lane[2].u_fft.magnitude_or[5]``           ``u_lane[2].u_fft.magnitude_or[0]`` (SI)
  (hold)
========== ====== ========= ============================================= ========================================

Sign-off of R56
===============

R56 is the layout of release 1.3 (final DEF sha256 ``ea4f1837...``), built by ``make final`` with
the Makefile's defaults, and its views by ``make views``. The release run of release 1.3
(``runs/release.rst``), ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of ``94f6f29``
with an empty build folder, rebuilt it byte for byte and signed it off in one run of 142 minutes
(8 jobs, 07:14 to 09:36 UTC)::

    SIGNOFF PASS privet_ulc: 30 passed; not applicable: frozen, antenna, levels, faults

Release run
-----------

============ ====== ===============================================================================
check        result figures
============ ====== ===============================================================================
bench        PASS   17 items; lane 46,424 cycles, window latency 63.1 us, rate switch 9 ns
coverage     PASS   3 of 3 items; 99.1% of lines, 98.0% of branches
gatesim      PASS   24 of 24 items, 96 runs on both netlists; longest 1,447 s (final, ``reset_cpri``);
                    ``reset_core`` and ``sweep_b`` pass on both netlists from seeds 1 to 3 and all ones
mutants      PASS   2 of 2 items; 29 of 30, 19 of 20 control; survivors 1 and 94 (``runs/mutants.rst``)
size         PASS   2 of 2 items; 92,141 cells after synthesis
equiv, rtl   PASS   6 of 6 and 7 of 7 items
structure    PASS   6 of 6 items
crossings    PASS   11 of 11 items
placement    PASS   4 of 4 items
macros, grid PASS   11 of 11 and 7 of 7 items
routing      PASS   6 of 6 items
power        PASS   5 of 5 items; 148.4 mW on the workload at TT
ir           PASS   2 of 2 items; 1.13% VDD (7.92 mV), 1.34% VSS (9.41 mV), limit 3%
drc          PASS   3 of 3 items; 185 of 925 windows
lvs          PASS   7 of 7 items
slack        PASS   54 of 54 items; setup +18.8 ps, hold +7.3 ps (equal to the development run)
clocks       PASS   21 of 21 items
electrical   PASS   28 of 28 items
others       PASS   sdc 31, constrained 26, exceptions 3, corners 14, parasitics 3, lock 3
rebuilt      PASS   12 of 12 items
goals        PASS   4 of 4; die 90,142 um2 (at most 90,700)
record       PASS   18 of 18 items, within 2% of ``runs/signoff.csv``
levels,      N/A    no hardened block inside, no fault listed
faults
============ ====== ===============================================================================

Project checks of the release run
---------------------------------

The ``make signoff`` call of the release run then ran every project check (``make -k checks
checks-fail``) on R56, with sign-off's parasitics and timing of that run, and then on each check's
bad input, and ended with status 0 at 10:07 UTC (3 hours 30 minutes in all):

========================== ==================================================== =========================
check                      on R56                                               bad input
========================== ==================================================== =========================
four-state reset (RTL)     pass, 600 cycles, no unknown control output          fails (register without
                                                                                reset)
scan flush                 pass, 8 chains, 8,731 bits, 20,965 flops             fails (cut chain, 626
                                                                                wrong bits; divider tied
                                                                                the other way, 7,599
                                                                                wrong bits)
SLVT share                 pass, 16.0% of 112,289 cells                         fails (all SLVT, 83.7%)
clock report               pass, 30 rows (fabric-port 378.2 ps, skews 59.5,     fails (1 ps skew limit,
                           58.7 and 59.4 ps)                                    18 rows over)
clock gating               pass, 84 rows                                        fails (late lane enable;
                                                                                missing FF parasitics)
timing models              pass in every mode and corner: model minus flat at   fails (model without
                           most +3.83 ps (``up_tdata[49]``, SS), ``scan_in`` at output derates, 150 of
                           most +1.28 ps                                        294 port slacks off)
abstract                   pass, 169 signal and 2 supply pins, 244 shapes       fails (moved pin, 3
                                                                                differences)
static drop within 2%      pass, 1.13% VDD (7.92 mV), 1.34% VSS (9.41 mV)       fails (VSS at 2.05%)
========================== ==================================================== =========================

Development sign-off
--------------------

On the development build of ``317a8c2`` (whose layout and views ``94f6f29`` rebuilds byte for byte),
one run of its own with the record::

    signoff run signoff/privet_ulc.toml --only size,placement,macros,grid,routing,power,ir,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,equiv,structure,crossings --record -j 8

It ran from 06:08 to 06:34 UTC and ended::

    SIGNOFF PARTIAL privet_ulc (not signed off): 18 passed; not applicable: record; not run: lock, design, bench, coverage, mutants, gatesim, rtl, frozen, antenna, drc, lvs, rebuilt, levels, goals, faults

============ ====== ===============================================================================
check        result figures
============ ====== ===============================================================================
size         PASS   2 of 2 items; 92,141 cells after synthesis (R52: 91,864)
equiv        PASS   6 of 6 items
structure    PASS   6 of 6 items
crossings    PASS   11 of 11 items
placement    PASS   4 of 4 items
macros, grid PASS   11 of 11 and 7 of 7 items
routing      PASS   6 of 6 items
power        PASS   5 of 5 items; 148.4 mW on the workload at TT
ir           PASS   2 of 2 items; 1.13% VDD (7.92 mV), 1.34% VSS (9.41 mV), limit 3%
slack        PASS   54 of 54 items
clocks       PASS   21 of 21 items
electrical   PASS   28 of 28 items
others       PASS   sdc 31, constrained 26, exceptions 3, corners 14, parasitics 3
============ ====== ===============================================================================

It wrote the record (``runs/signoff.csv``, 13 figures; the bench figures stay those of R52's
record, which ``make test`` on the mended RTL gives again): cell area 16,784 um2, wire 777,276 um
(R52: 736,910, 5.5% more; trial R53 with R52's RTL had 736,788, so the mended RTL's new placement
and not the ``scan_in`` buffers account for it), power 148.4 mW, setup +18.8 ps, hold +7.3 ps.

Worst paths
-----------

========== ====== ========= ============================================= ========================================
mode       corner slack ps  startpoint                                    endpoint
========== ====== ========= ============================================= ========================================
mode_b     SS     +18.8     ``u_lane[0].u_fft.twiddle_cos[11]``           ``u_lane[0].u_fft.u_product.stage1[0][25]``
mode_a     SS     +21.4     ``cfg_tvalid``                                ``u_cfg_port.skid_word[10]``
scan_shift SS     +5,396.5  ``u_cpri_rx.delay_line[54][23]``              ``scan_out[6]``
every mode SS     +21.4     ``u_clock_ctrl.u_rst_pll.stage2``             ``u_cfg_parser.stage_delay[1]`` (SI)
  (hold)
every mode FF     +7.3      ``u_clock_ctrl.u_rst_pll.stage2``             ``u_cfg_parser.stage_delay[1]`` (SI)
  (hold)
========== ====== ========= ============================================= ========================================

Project checks on the development build
---------------------------------------

``make -k check-reset check-scan check-vt check-clocks check-gating check-views`` and ``make
check-ir`` on R56 with the parasitics and timing of that run, which ended at 06:59 UTC:

========================== ====================================================================
check                      on R56
========================== ====================================================================
four-state reset (RTL)     pass, 600 cycles, no unknown control output
scan flush                 pass, 8 chains, 8,731 bits, 20,965 flops
SLVT share                 pass, 16.0% of 112,289 cells
clock report               pass, 30 rows (fabric-port 378.2 ps, skews 59.5, 58.7 and 59.4 ps)
clock gating               pass, 84 rows
timing models              pass in every mode and corner: model minus flat at most +3.83 ps
                           (mode_b and mode_a, SS), ``scan_in`` at most +1.28 ps
abstract                   pass, 169 signal and 2 supply pins, 244 shapes
static drop within 2%      pass, 1.13% VDD, 1.34% VSS
========================== ====================================================================

``make -k checks-fail`` on the same build then ran every check on its bad input, and each failed:
the four-state reset on a register without reset (600 cycles with an unknown control output), the
scan flush on a cut chain (626 wrong bits) and on the divider tied the other way (7,599 wrong
bits), the SLVT share on an all-SLVT netlist (83.7%), the clock report with a 1 ps skew limit (18
rows over), the gating report on a late lane enable and on missing FF parasitics, the timing model
check on a model without output derates (150 of 294 port slacks off in mode_b at SS), the abstract
check on a moved pin (3 differences) and the 2% drop check on a VSS drop of 2.05%.

Sign-off of R52
===============

R52 is the layout of release 1.2 (final DEF sha256 ``2e169103...``), built by ``make final`` with
the Makefile's defaults, and its views by ``make views``. The release run of release 1.2
(``runs/release.rst``), ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of ``e239651``
with an empty build folder, rebuilt it byte for byte and signed it off in one run of 130 minutes
(8 jobs, 23:52 to 02:02 UTC)::

    SIGNOFF PASS privet_ulc: 30 passed; not applicable: frozen, antenna, levels, faults

Before that, R52 was signed off in the development checkout at ``fab184a`` in two runs of its own,
since the whole run did not fit that session:

- ``signoff run signoff/privet_ulc.toml --only drc -j 6 --out build/signoff/r52_drc``, 16 minutes,
- ``signoff run signoff/privet_ulc.toml -j 8 --record --only`` every other check, from 20:11 UTC.

The drc run passed (3 of 3 items; no marker outside the 14 stock classes on the 185 windows read,
93,391 markers in those classes). The second run ended at 22:06 UTC after 115 minutes::

    SIGNOFF PARTIAL privet_ulc (not signed off): 28 passed; not applicable: frozen, antenna, levels, faults, record; not run: drc

It wrote the record (``runs/signoff.csv``, 16 figures): 91,864 cells after synthesis, die 90,142
um2, cell area 16,570 um2, wire 736,910 um, power 148.1 mW (R42: 147.3 mW), setup +9.5 ps and hold
+7.2 ps. The release run's record check held its figures to that record (18 of 18 within 2%); its
figures are equal to it.

Checks
------

The release run's checks:

============ ====== ===============================================================================
check        result figures
============ ====== ===============================================================================
bench        PASS   17 items; lane 46,424 cycles, window latency 63.1 us, rate switch 9 ns
coverage     PASS   3 of 3 items; 99.1% of lines, 98.0% of branches
gatesim      PASS   24 of 24 items, 96 runs on both netlists; longest 1,336 s (final, ``reset_cpri``)
mutants      PASS   2 of 2 items; 29 of 30, 19 of 20 control; survivors 1 and 94 (``runs/mutants.rst``)
size         PASS   2 of 2 items; 91,864 cells after synthesis
equiv, rtl   PASS   6 of 6 and 7 of 7 items
structure    PASS   6 of 6 items
crossings    PASS   11 of 11 items
placement    PASS   4 of 4 items
macros, grid PASS   11 of 11 and 7 of 7 items
routing      PASS   6 of 6 items
power        PASS   5 of 5 items; 148.1 mW on the workload at TT
ir           PASS   2 of 2 items; 1.11% VDD (7.77 mV), 1.29% VSS (9.02 mV), limit 3%
drc          PASS   3 of 3 items; 185 of 925 windows
lvs          PASS   7 of 7 items
slack        PASS   54 of 54 items
clocks       PASS   21 of 21 items
electrical   PASS   28 of 28 items
others       PASS   sdc 31, constrained 26, exceptions 3, corners 14, parasitics 3, lock 3
rebuilt      PASS   12 of 12 items
goals        PASS   4 of 4; die 90,142 um2 (at most 90,700)
record       PASS   18 of 18 items, within 2% of ``runs/signoff.csv``
levels,      N/A    no hardened block inside, no fault listed
faults
============ ====== ===============================================================================

Worst paths
-----------

From sign-off's slack check of the second development run (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``); the release run's slack figures are equal (setup 9.532 ps, hold 7.241 ps).

========== ====== ========= ======================================== ========================================
mode       corner slack ps  startpoint                               endpoint
========== ====== ========= ======================================== ========================================
mode_b     SS     +9.5      ``u_precomp.entry_carrier[1]``           ``u_precomp.set_coef[203]``
mode_a     SS     +20.2     ``cfg_tvalid``                           ``u_cfg_port.skid_word[19]``
scan_shift SS     +5,484.8  ``u_cpri_rx.delay_line[45][28]``         ``scan_out[6]``
every mode SS     +20.8     ``u_lane[1].u_fft.magnitude_or[1]``      ``u_lane[1].u_fft.magnitude_or[0]``
  (hold)
every mode FF     +7.2      ``u_clock_ctrl.u_rst_cpri.stage2``       ``u_cpri_rx.delay_line[2][15]``
  (hold)
========== ====== ========= ======================================== ========================================

Project checks of the release run
---------------------------------

The ``make signoff`` call of the release run ran every project check after its sign-off (``make -k
checks checks-fail``), on R52 with sign-off's parasitics of that run and then on each check's bad
input, from 02:02 to 02:30 UTC. The call ended with status 2, because the timing model check failed
in ``scan_shift``; every other check passed on R52, and every check failed on its bad input:

========================== ==================================================== =========================
check                      on R52                                               bad input
========================== ==================================================== =========================
four-state reset (RTL)     pass, 600 cycles, no unknown control output          fails (register without
                                                                                reset)
scan flush                 pass, 8 chains, 8,732 bits, 20,964 flops             fails (cut chain, 626
                                                                                wrong bits; divider tied
                                                                                the other way, 7,600
                                                                                wrong bits)
SLVT share                 pass, 12.6% of 110,860 cells                         fails (all SLVT, 80.0%)
clock report               pass, 30 rows (fabric-port 373.8 ps, skews 57.1,     fails (1 ps skew limit,
                           57.0 and 57.2 ps)                                    18 rows over)
clock gating               pass, 84 rows                                        fails (late lane enable;
                                                                                missing FF parasitics)
timing models              pass in mode_b and mode_a at SS and FF (+3.14 and    fails (model without
                           +1.51 ps at most); FAIL in scan_shift: hold of       output derates, 150 of
                           four ``scan_in`` ports 4.75 to 5.99 ps better than   294 port slacks off)
                           flat at SS, one 4.17 ps at FF, against +4
abstract                   pass, 169 signal and 2 supply pins, 244 shapes       fails (moved pin, 3
                                                                                differences)
static drop within 2%      pass, 1.11% VDD (7.77 mV), 1.29% VSS (9.02 mV)       fails (VSS at 2.05%)
========================== ==================================================== =========================

The timing model failure stands in ``signoff/pending`` (``model_scan_hold``), with its cause
(``runs/views.rst``, R52). The same checks gave the same results on the development build of R52
with the parasitics of its second development run.

Sign-off of R42
===============

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of commit ``6f538b4`` (release 1.1.0)
with the Makefile's defaults (8 threads for the layout, 8 sign-off jobs). A first call on the same
clone, with ``SIGNOFF_ARGS="--release --record"`` and an empty build folder, rebuilt the layout of
R42 byte for byte (final DEF sha256 ``2fc21645...``, equal to the development build) and its
hand-off views, and then stopped at sign-off's refusal ("CI and releases compare figures with the
record; write it in a run of your own"); its project checks were stopped unfinished. The second
call found every layout stage and view up to date by content and ran the sign-off in release mode,
which took 146 minutes::

    SIGNOFF PASS privet_ulc: 30 passed; not applicable: frozen, antenna, levels, faults

The record was renewed in a run of its own on the development build of the same layout
(``signoff run signoff/privet_ulc.toml --only size,placement,routing,power,slack,constrained,exceptions
--record``, 7 checks passed): cell area 16,154.1 um2 (R33: 16,042.6), wire 743,538 um (742,954),
power 147.3 mW (147.1), setup +9.2 ps (+9.5), hold +6.3 ps (+7.9); the other figures are unchanged.
The release run's record check compared its figures with the record of R33, committed at
``6f538b4``: 18 of 18 figures within 2%.

Checks
------

============ ====== ===============================================================================
check        result figures
============ ====== ===============================================================================
bench        PASS   17 items; lane 46,424 cycles, window latency 63.1 us, rate switch 9 ns
coverage     PASS   98.8% of lines, 97.2% of branches
mutants      PASS   29 of 30 and 19 of 20 caught
gatesim      PASS   24 of 24 items, 96 runs on both netlists; longest 3,352 s (final ``reset_cpri``
                    from all ones) of 4,800 s
size         PASS   87,908 cells after synthesis
equiv, rtl   PASS   final netlist against the synthesized one and the RTL
structure    PASS
crossings    PASS   11 of 11
placement    PASS   die 90,141.7 um2 (goal at most 90,700), 105,573 cells placed
macros, grid PASS
routing      PASS   wire 743,538 um, no router violation
power        PASS   147.3 mW on the workload, mode_b, TT (SRAMs 101.2 mW)
ir           PASS   0.97% VDD (6.77 mV), 1.28% VSS (8.94 mV), limit 3%; the project's 2% in its
                    own check
drc          PASS   no marker outside the stock classes on the 185 windows read
lvs          PASS
slack        PASS   54 of 54 items
clocks       PASS   21 of 21
electrical   PASS   28 of 28
others       PASS   sdc, constrained, exceptions, corners, parasitics, lock
rebuilt      PASS   12 of 12
goals        PASS   4 of 4
record       PASS   18 of 18 against the record of R33 (within 2%)
============ ====== ===============================================================================

Worst paths
-----------

From sign-off's slack check in the record run of R42 (the release run's slack check passed on the
same layout, 54 of 54 items).

========== ====== ========= ========= ========================================================================
mode       corner setup ps  hold ps   worst endpoint
========== ====== ========= ========= ========================================================================
mode_b     SS     +9.2      +19.2     setup ``u_precomp.u_rotate.x_stage[14][19]``
mode_b     FF     +166.6    +6.3      hold ``u_cpri_rx.next_data[8]`` (from ``cpri_rx_data[8]``)
mode_a     SS     +21.4     +19.2     setup ``u_egress_port.up_tdata[54]`` (from ``up_tready``)
mode_a     FF     +166.6    +6.3      hold ``u_cpri_rx.next_data[8]`` (from ``cpri_rx_data[8]``)
scan_shift SS     +5,502    +19.2     setup ``scan_out[5]`` (register inputs +5,605 from ``scan_in[3]``)
scan_shift FF     +5,732    +7.1      setup ``scan_out[5]`` (register inputs +5,781 from ``scan_in[2]``)
========== ====== ========= ========= ========================================================================

The scan_shift setup figures of the R33 table below are those of the register inputs; the
+5,506 and +5,735 ps of older tables were the output setup to ``scan_out[5]``, which sign-off
lists as an item of its own.

Drop per rail
-------------

========== ============ =============== ================================================
rail       drop         limit           worst point
========== ============ =============== ================================================
VDD        0.97%        3% (project 2%) ``core_clk`` leaf buffer at (212.5, 249.2) um
VSS        1.28%        3% (project 2%) ``pll_clk`` leaf buffer at (235.3, 173.9) um
========== ============ =============== ================================================

Clock rows
----------

The project's clock report in the release call, on sign-off's SS and FF parasitics: 30 rows, none over its limit.
The rows with the least room, mode B at SS: fabric-port registers 371.1 to 379.9 ps (limit 380),
``pll_clk`` with ``core_clk`` sinks 59.9 ps (limit 60; mode A 59.7), ``scan_clk`` sinks 60.0 ps
(limit 60); core registers at most 430.2 ps (limit 450).

Project checks
--------------

The ``make signoff`` call of the release run ran every project check after its sign-off (``make
-k checks checks-fail``), on the layout and then on each check's bad input, and ended at 07:43 UTC
with no failing target, so the call's status was 0. On R42 the reset check (600 ``pll_clk``
cycles, no unknown control output), scan flush (8 chains, 9,380 bits, 20,268 registers on
chains), SLVT share (18.1% of 105,573 cells), clock report (30 rows, none over its limit, on
sign-off's SS and FF parasitics), clock gating check (84 rows), the timing model check in every
mode and corner (model minus flat -1.64 to +3.33 ps), the abstract check and ``ir_limit`` (0.97%
and 1.28% against 2%) passed, and every check failed on its bad input as it must.

The same checks had run before on the development build of the same layout, with equal results (``make -k checks-fail`` and the
view checks against the timing of the record run of R42, ``make check-ir check-ir-fails`` against
the ``ir`` check of the trial run of R42): the timing model check passed in every mode and corner
(model minus flat timing -1.64 to +3.33 ps, tolerance -12 to +4 ps; 292 port slacks in the
functional modes and 32 in ``scan_shift``), the abstract check passed (169 signal and 2 supply
pins, 244 shapes, equal in the LEF, the DEF and the GDS), ``ir_limit`` passed (0.97% and 1.28%
against 2%), and every check failed on its bad input: the register without reset (600 of 600
cycles with an unknown control output), the cut chain (682 bits wrong), the all-SLVT netlist
(87.3%), the 1 ps skew limit (18 rows over), the late lane enable and missing FF parasitics, the
model without derates on its output arcs (150 of 294 port slacks off), the moved pin (3
differences) and the report whose VSS drop reads 2.05%.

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
