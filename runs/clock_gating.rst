Clock gating checks
===================

The core clock mux is two integrated clock gates joined by an OR, one on ``pll_half_clk`` (mode A)
and one on the delayed ``pll_root`` (mode B). The ``pll_clk`` and ``cpri_clk`` roots each have a
test mux, an AND-OR cell whose selects are ``test_mode`` and its complement, and each lane has a
clock gate on ``core_clk`` with ``scan_en`` on its test enable. Sign-off has no item of its own for
clock gating checks, so ``make check-gating`` (``scripts/gating_report``) times these seven cells
on the routed layout in ``mode_b``, ``mode_a`` and ``scan_shift``, at SS on ``SPEF_SS`` and at FF
on ``SPEF_FF``.

How the checks are timed
------------------------

We time each clock gate by its cell's own Liberty setup and hold checks of ``ENA`` and ``SE``
against ``CLK``, because they carry the latch's requirement at each corner, whereas the timer
infers no clock gating check on R24 (``report_check_types -clock_gating_setup -clock_gating_hold``
finds none) and a ``set_clock_gating_check`` margin of 500 ps left the mode B gate's setup slack at
476.9 ps.

The test mux selects and the test enables are held by case analysis in every mode, so they have no
edge to time. The check holds them to the values below, and a select or test enable held at 1 must
pass a clock. Every other gating pin must have both a setup and a hold check against a clock at the
pin it gates.

===================== ======================== ====================
gating pin            ``mode_b``, ``mode_a``   ``scan_shift``
===================== ======================== ====================
test mux ``A2``       1 (functional clock)     0
test mux ``B2``       0                        1 (``scan_clk``)
mode A gate ``ENA``   timed                    0
mode A gate ``SE``    0 (tied)                 0 (tied)
mode B gate ``SE``    0                        1
lane gate ``SE``      0                        1
every other ``ENA``   timed                    timed
===================== ======================== ====================

The check fails on a negative slack, on a gating pin that is neither timed nor held at its value,
on a gate that it does not find (two mux gates, two test muxes and ``LANES`` lane gates), on a gate
input whose net has no extracted parasitics, and on a missing SPEF of either corner.

Results on R24
--------------

We ran the check on the routed layout of R24 with sign-off's extraction of the record run::

    make check-gating BUILD=/var/cache/privet-rec/privet_ulc \
      SPEF_SS=/var/cache/privet-rec/signoff/privet_ulc/parasitics/SS.spef \
      SPEF_FF=/var/cache/privet-rec/signoff/privet_ulc/parasitics/FF.spef THREADS=2

All 84 rows pass. Slacks of the timed enables in ps:

=============== ============== ======== ======= ======== =======
gate            mode           SS setup SS hold FF setup FF hold
=============== ============== ======== ======= ======== =======
mode A gate     ``mode_b``     1193.0   93.8    1267.4   39.5
mode A gate     ``mode_a``     1193.0   93.8    1267.4   39.5
mode B gate     ``mode_b``     476.9    109.8   574.5    49.4
mode B gate     ``mode_a``     476.9    109.8   574.5    49.4
mode B gate     ``scan_shift`` 9798.7   109.8   9896.3   49.4
lane 0 gate     ``mode_b``     117.8    345.0   365.0    180.6
lane 1 gate     ``mode_b``     107.8    354.9   357.3    184.0
lane 2 gate     ``mode_b``     129.6    300.3   368.3    165.1
lane 0 gate     ``mode_a``     153.4    341.5   393.1    176.7
lane 1 gate     ``mode_a``     143.4    354.9   386.1    180.0
lane 2 gate     ``mode_a``     165.2    300.3   396.4    163.3
lane 0 gate     ``scan_shift`` 9439.7   345.0   9688.4   180.7
lane 1 gate     ``scan_shift`` 9429.7   355.0   9679.1   184.1
lane 2 gate     ``scan_shift`` 9451.5   300.3   9692.2   165.1
=============== ============== ======== ======= ======== =======

The worst of each mode and corner:

============== ====================== =====================
mode           SS setup, hold         FF setup, hold
============== ====================== =====================
``mode_b``     107.8 (lane 1), 93.8   357.3 (lane 1), 39.5
               (mode A gate)          (mode A gate)
``mode_a``     143.4 (lane 1), 93.8   386.1 (lane 1), 39.5
               (mode A gate)          (mode A gate)
``scan_shift`` 9429.7 (lane 1), 109.8 9679.1 (lane 1), 49.4
               (mode B gate)          (mode B gate)
============== ====================== =====================

The mode A gate is timed in ``mode_b`` as well, although the constraints disable its clock arc
there, because its enable flop runs on ``pll_half_clk`` in both modes. Its setup slack is nearly a
whole ``pll_half_clk`` period, since the enable is launched and captured by that clock. In
``scan_shift`` the mode A gate is shut (``ENA`` and ``SE`` at 0, ``CLK`` held at 1), and the mode B
and lane gates are open. Their enables are still timed against ``scan_clk``, though they cannot
gate it there. The test muxes pass ``pll_clk`` and ``cpri_clk`` in the functional modes and
``scan_clk`` in shift.

Bad input
---------

``make check-gating-fails`` writes a copy of the layout with six HB4xp67 delay cells in front of the
enable of the lane 1 gate (``scripts/late_enable.tcl``), and runs the check on it with the same SPEF
files. It must fail on that enable at SS in both functional modes. It then runs the check on R24
with ``SPEF_FF`` naming a missing file, which must fail before the timer starts. The rows that
failed::

    -      -   -                      -   -         -        -      FAIL no parasitics on the net of u_lane[1].u_gate.u_icg/ENA
    mode_b ss  u_lane[1].u_gate.u_icg ENA core_clk  -355.07  679.37 FAIL
    mode_a ss  u_lane[1].u_gate.u_icg ENA core_clk  -312.38  675.86 FAIL
    FAIL gating_report: 85 rows, 3 failing (.../late_enable/late_enable.odb)
    FAIL gating_report: no FF parasitics (SPEF_FF=.../late_enable/missing.spef)

The delay cells and their nets are new, so the SPEF has no parasitics for them, and the check
reports that in a row of its own. At FF the same enable still passes with 127.1 ps (``mode_b``).
A run with ``LANES=4`` on R24 failed with ``3 cells match u_lane\[*\].u_gate.u_icg, 4 expected``.

Not checked
-----------

- No setup or hold is reported for the test mux selects or for any test enable, since each is
  static in every mode. A change of ``test_mode`` or ``scan_en`` while a clock runs is not timed.
  This includes ``scan_en`` at the lane gates between shift and capture, because the project has no
  capture mode.
- The OR that joins the two mux gates has no check at its inputs, as the timer infers none.
- The check uses the flow's timer, not sign-off's, and TT is not timed.
- Parasitic annotation is counted once, not for each scene. Sign-off's SS, TT and FF files are the
  same file on ASAP7 (one set of extraction rules), so this loses nothing on R24.
