Third clock tree
================

Runs R17, R18 and R20 rebuilt the clock tree stage of the three-lane layout and took it through
routing to the final layout with ``make final THREADS=8``, and R19 was stopped in the tree stage.
They branched from commit ``0279584``, before the sign-off fixes of R14 to R16 (run record "First
sign-off on the routed layout"). R21 to R24 bring both together.
Floorplan and placement were run again because the flow settings are an input of every stage, and
the placed DEF came out byte for byte as R13's.
Each final layout was judged with ``make check-clocks`` on its own SPEF. The R13 figures below come
from the flow at the commit before these changes, rebuilt on the same machine, and its final timing
equals the recorded one.

Causes
------

We read the clock paths of the R13 final layout on its SPEF and the tree-stage database with the
clock report's own estimates. Four faults made almost all of the excess:

- The tree stage judged arrivals by the pin properties ``arrival_min_rise`` and
  ``arrival_max_rise``. With slow and fast scenes loaded, these mix the two corners. At the gates
  of the clock mux the properties read 228 and 224 ps while the slow scene read 283 and 211 ps, so
  the matching loop put four buffers in front of the mode A gate that it did not need. That is the
  68 ps by which mode_a core registers trailed mode_b. The trunk and SRAM targets, and the 70 ps
  "shortfall" of the estimate against extraction in the R12 record, came from the same mix. The
  clock report's own placement estimate of the R13 tree stage (core registers at most 531 ps) was
  in fact 29 ps above the extracted figure.
- Each SRAM clock pin was hung directly on a tree net near it. The pin and up to 80 um of wire then
  loaded a BUFx8 whose other loads are leaf buffers, and every register below it arrived up to
  130 ps late. The core registers' spread of 79 ps and the latest core register (503 ps) came from
  these nets.
- The mode B delay cells took 118 ps behind a slow edge from the test mux, and the mode A branch
  went through a buffer that the builder had put on the divider output for its data loads. The
  root to the OR output took 259 ps (tree-stage estimate).
- The builder delays scan_clk to the cpri_clk test mux as if that mux were a register, through
  nine BUFx4. In shift the cpri_clk registers arrived about 70 ps after the core registers.

The tree below the OR itself was not the problem once the SRAM loads were gone: with the same
builder settings the core registers spread over 21 ps.

Fix
---

``flow/clock_tree.tcl`` reads every arrival from ``report_arrival`` in the slow scene of a named
mode, midway between early and late, as the clock report does. ``flow/cts.tcl`` then does the
following after the tree:

- The mode A branch takes the divider output ahead of the builder's buffer, and the pll test mux is
  placed beside the divider and the mode B delay that it drives.
- The two mode B delay cells take the pair of masters (BUFx2 or HB1 to HB4) that brings core_clk
  closest in both modes, judged at the OR output in the slow scenes of mode_a and mode_b. The
  buffer loop stays as a fallback and was not needed. The pair chosen was HB1xp67 and HB3xp67.
- The pll_clk registers lead the core register mean by ``trunk_lead`` (35 ps in R17 and R18,
  30 ps in R20). After whole buffers of the chain are removed, the head takes the master that
  comes closest, a buffer or, from R20, an HB1xp67 or HB2xp67 delay cell.
- Each SRAM clock pin gets a buffer of its own on a tap net picked for an arrival 30 ps ahead of
  the registers of its tree. From R18 the buffer stands halfway between tap and pin and takes the
  size (BUFx2 to BUFx16f) that comes closest.
- The cpri_clk mux input moves up the builder's scan_clk chain until the cpri_clk registers meet
  the core registers in shift. Inverters end that walk.
- Nets made after the tree get the double-width clock rule too.

Tree buffers may now also be BUFx16f and BUFx24, with a BUFx16f root. ``scripts/checks.mk`` now
gives the clock report the final stage's SPEF when no sign-off SPEF exists. Before, the report on
a fresh ``make final`` timed placement estimates.

Lines from the tree stage of R18::

    Mode B delay cells: HB1xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L
    core_clk -0.1 ps later in mode A than in mode B
    Trunk head BUFx4_ASAP7_75t_L: core registers at 387.1 ps, pll_clk registers at 350.0 ps
    SRAM u_lane\[1\].u_fft.u_twiddle.u_ram at 375.4 ps, wanted at 362.7 ps
    Shift: cpri_clk registers -0.0 ps after the core registers

and from that of R20::

    Trunk head HB2xp67_ASAP7_75t_L: core registers at 386.8 ps, pll_clk registers at 359.8 ps

Results
-------

Clock report of the final layout on its SPEF, SS, in ps:

=================================== ======== ======== ======== ======== ==========
row                                 R13      R17      R18      R20      limit
=================================== ======== ======== ======== ======== ==========
fabric-port registers, max          437.2    369.6    363.8    377.0    380
core registers, max, mode_b         502.5    416.1    414.1    414.4    450
core registers, max, mode_a         570.3    417.4    413.8    415.7    450
core_clk sinks, skew                87.9     63.0     54.5     54.7     60
pll_clk and core_clk sinks, skew    87.9     63.0     60.6     54.7     60
same, mode_a                        149.8    63.0     60.3     54.7     60
same, mode_a, FF                    79.1     41.6     43.0     42.8     60
scan_shift, skew                    95.9     63.0     60.7     54.7     60
scan_shift, skew, FF                64.9     41.6     42.6     42.8     60
rows over their limit (of 30)       11       5        3        0
=================================== ======== ======== ======== ======== ==========

Timing and routing of the final layouts (extracted, worst slack in ps):

=============================== ======== ======== ======== ========
figure                          R13      R17      R18      R20
=============================== ======== ======== ======== ========
setup mode_b                    +2.5     +12.6    +4.2     +0.6
setup mode_a                    +8.5     +15.2    +28.4    +0.6
hold SS (every mode)            +20.8    +21.0    +18.5    +18.4
hold FF (every mode)            +7.1     +7.0     +7.0     +6.9
router violations               0        0        0        0
gcell edges over adjusted cap.  121      119      130      159
design area (um2)               58,271   58,029   58,083   58,074
=============================== ======== ======== ======== ========

Every over-capacity gcell edge had free tracks, as in R13. Mode A and mode B agree within 1.3 ps
in every run. In R17 and R18 the ECO stage had nothing to repair. R20 came out of routing at
-6.7 ps (mode_b) and -0.1 ps (mode_a) on its first extraction, and the ECO stage closed it in two
rounds by resizing eight cells, so its final setup margin is thinner than R13's.

R18 failed three rows at SS, by less than 1 ps::

    mode_b     ss     pll_clk and core_clk sinks  16777  353.5   414.1   60.6    skew <= 60   FAIL
    mode_a     ss     pll_clk and core_clk sinks  16777  353.5   413.8   60.3    skew <= 60   FAIL
    scan_shift ss     scan_clk sinks              20282  462.3   523.0   60.7    skew <= 60   FAIL

Their earliest sinks are pll_clk registers, which lead the core mean by 35 ps while the core
registers spread over 35 ps after extraction (25 ps in the tree-stage estimate of R17). By the
estimate, a lead of about 30 ps would pass them and leave the fabric-port registers below 380 ps.
The chain moves in steps of about 24 ps. Run R19 tried a sized buffer in front of the chain head,
but no buffer size landed closer than the R18 state, so R19 was stopped in the tree stage and that
change was not kept. R20 let the head be a delay cell instead. HB2xp67 gave a lead of 27 ps by the
estimate, and every row passes::

    mode_b     ss     fabric-port registers       145    365.2   377.0   11.8    max <= 380   pass
    mode_b     ss     pll_clk and core_clk sinks  16777  359.7   414.4   54.7    skew <= 60   pass
    scan_shift ss     scan_clk sinks              20282  467.4   522.1   54.7    skew <= 60   pass
    PASS clock_report: 30 rows, 0 over their limit, parasitics extracted, build/privet_ulc/6_final.spef

What was not checked
--------------------

Sign-off, DRC beyond the router's own, LVS and equivalence were not run on these layouts. The
mode B delay cells and the SRAM clock buffers change masters by hand, which leaves the function
unchanged but was not proved by the equivalence check. The SRAM read and write paths were timed
by the stage reports only. The plan's early edge for the SRAMs was kept at 30 ps, and two buffer
SRAMs (10 and 11) came out about 24 ps later than that target in the tree-stage estimate. An own
trunk along the band with taps at the channel ends was not built, since the builder's tree met the
insertion limits once its loads were mended. The clock report's estimate of the R17 tree stage
came within 5 ps of extraction in insertion (fabric-port registers 374 against 370 ps, core
registers 418 against 416 ps), against 19 to 29 ps in R13, but read the skew rows 13 ps high. The
tree stage of R18 was not measured by the report.

With the sign-off fixes
-----------------------

R21 joined the tree of R20 with the fixes of R14 to R16 (grouped synchronizer patterns, the clock
slew ECO and the 6.4 um mesh). Synthesis then reads the CDC exceptions too, so placement and the
tree came out differently. R21 closed at +3.9 ps (mode_b) and +24.5 ps (mode_a), and the clock
report failed five skew rows by 1 to 5 ps. The latest sinks were the gated registers of lane 1
(about 416 ps, 26 ps after the core mean), and the earliest were the ``pll_clk`` registers of
``cfg_regs`` (354 ps, 30 ps lead) and the buffer SRAMs (355 ps, 30 ps lead). With the latest
registers that far behind the mean, a 30 ps lead leaves no room in 60 ps. R22 took the
``pll_clk`` lead to 22 ps and the SRAM lead to 24 ps, and every row passed with 9 to 13 ps to
spare.

A sign-off run of R21's electrical checks found 556 pins over the 150 ps transition limit at SS,
nearly all on the scan enable tree and at the scan ports, and nine scan ports with no buffer. The
functional modes hold ``test_mode``, ``scan_en`` and ``scan_in`` by case analysis, so port
buffering and repair had passed over those nets, and only the timing repair of earlier trees had
happened to rebuffer them. R23 buffered and repaired them at placement with the case analysis
lifted. That changed the placement under the tree, and seven clock report rows failed again (core
registers up to 441 ps). R24 does the same after the tree instead, in the tree stage, so the
placement of R22 stays.

=============================== ======== ======== ======== ========
figure                          R21      R22      R23      R24
=============================== ======== ======== ======== ========
setup mode_b                    +3.9     +28.9    +5.8     +26.0
setup mode_a                    +24.5    +34.4    +10.9    +40.5
hold SS (every mode)            +20.6    +20.7    +20.3    +20.6
hold FF (every mode)            +6.9     +6.9     +5.1     +6.9
clock report rows over (of 30)  5        0        7        0
=============================== ======== ======== ======== ========

Slacks are in ps on the final stage's extraction, and every layout routed with no violation.
