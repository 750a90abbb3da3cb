Extracted timing and the clock root
===================================

Run R12 took the three-lane RTL through the changed flow into ``build/ulc_run1`` with
``make final THREADS=8``, from synthesis to GDS in about 7 minutes. It is the first run in which
the route, ECO and final stages time the extracted wires, and the first with the clock root
built by hand around the tree. The RTL was the working tree's at the time, which already held a
change to the top level that keeps the fabric outputs quiet in test mode.

Why the final stage disagreed
-----------------------------

The router's ``extract_parasitics`` hands nothing to the timer. Its result reaches timing only
through ``write_spef`` and ``read_spef``. So the final stage timed the filled layout with no wire
parasitics at all, and the figures that the route stage printed after its extraction were still
the global-route estimates. Fill had nothing to do with it. We timed the routed database of the
previous three-lane run (R10, ``5_route.odb``) both ways in one session:

=============================== ============ ================= =================
parasitics                      setup mode_b hold SS (mode_b)  hold FF (mode_b)
=============================== ============ ================= =================
none, as the final stage had    -80.1        -62.6             -44.1
its own extraction, SPEF read   -0.4         +16.9             +6.1
=============================== ============ ================= =================

With the SPEF read, scan_shift still missed hold by 20.9 ps (SS) and 17.8 ps (FF), which the
route stage's hold pass had never seen. The flow now extracts, writes the SPEF and reads it for
every scene (``extract_wires`` in ``flow/setup.tcl``) in the route, ECO and final stages. The
final stage's SPEF is kept as ``6_final.spef``.

Clock root
----------

The tree builder took the whole pll_clk network as one tree of 16,800 sinks. It buffered the
root net behind the test mux through five levels (about 145 ps at SS) before the mode B delay
cells, balanced the enable flops of the clock mux as if they were registers, and hung the
pll_clk registers on a chain of a dozen buffers. ``flow/cts.tcl`` now does the following:

- Before the tree, the SRAM clock pins come off their nets, and the pll_clk registers go behind
  a buffer of their own, so that the root net keeps only the divider and the mode B delay.
- After the tree, the divider, the delay, both gates of the mux and their enable flops go back on
  the nets that drive them, and the buffers left without loads are removed.
- The divider becomes an LVT SDFHx4, and the faster branch of the mux gets buffers until both
  gates see the edge within 5 ps (estimated) of each other.
- The head of the pll_clk registers' chain is taken out, a buffer at a time, until these
  registers lead the core registers by about 20 ps.
- Each SRAM clock pin goes on the input net of a nearby tree buffer whose arrival lies about
  30 ps ahead of the registers of its own tree.
- Every clock net gets double width and spacing on M5 to M7.

The tree stage then inserted 2,032 hold buffers, against about 8,400 in R10. The hand
loop still puts seven delay cells in front of ``half_seen``, which samples the divider at the root.

Results
-------

====================================== ========= ========= ============= =============
stage (R12)                            mode_b    mode_a    hold SS       hold FF
====================================== ========= ========= ============= =============
placement (ideal clocks)               +18.1     +68.2
clock tree, estimated                  +6.3      +28.7     +13.7         +5.1
global route, estimated                +7.1      +15.0     +16.7         +5.2
route, first extraction                +1.9      +23.7     +5.8          -11.3
route, after its hold pass             +1.9      +2.2      +19.8         +6.9
ECO                                    no round: nothing failed
final, fill, extracted                 +1.7      +2.2      +19.8         +6.9
====================================== ========= ========= ============= =============

Hold is the worst of the three modes. Detailed routing left no violations (738,122 um of wire).
The clock report of the final layout on its own SPEF (``make check-clocks``) still fails
12 of 34 rows:

=================================== ============== ========== =================================
group, SS, mode_b                   insertion (ps) limit      note
=================================== ============== ========== =================================
fabric-port registers               477 to 484     380
core registers                      491 to 550     450        mode_a 21 ps later
cpri_clk registers                  346 to 361     450        passes
pll_clk and core_clk sinks          88 skew        60         latest is ``enable_b``
core_clk sinks                      71 skew        60         SRAMs 13 ps ahead of the earliest
scan_shift, every sink              110 skew       60         cpri_clk sinks late in shift
=================================== ============== ========== =================================

At FF every row but scan_shift passes. The routed path to a lane register shows where the time
goes::

     70.9 ^ u_clock_ctrl.u_pll_test_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
    168.8 ^ u_clock_ctrl.u_core_mux.u_delay.u_dly_long/Y (HB4xp67_ASAP7_75t_L)
    226.2 ^ u_clock_ctrl.u_core_mux.u_delay.u_dly_short/Y (HB2xp67_ASAP7_75t_L)
    276.3 ^ u_clock_ctrl.u_core_mux.u_or/Y (OR2x6_ASAP7_75t_SL)
    590.3 ^ u_lane_sched.since_grant[0]$_DFFE_PP_/CLK (seven buffer levels)

The root, at 276 ps, lies inside the plan's 255 to 320 ps, although the first delay cell takes
98 ps on the slow edge of the test mux. The tree below the OR takes 314 ps in seven levels, three
times the plan's 0.34 ps/um over 294 um, and the estimate at the tree stage (core registers at
about 448 ps) was about 70 ps short of extraction. The insertion limits therefore need a tree with
fewer levels, a buffer between the test mux and the root cells, and the margin of the estimate
taken into account. In scan shift the builder's own delay on the scan_clk branch to the cpri_clk
test mux no longer matches the shortened root, which makes the 110 ps.

What was not checked: sign-off was not run on this layout, nor DRC, LVS or equivalence. Whether a
single session with both corners reads the divided clocks' latency as sign-off does at FF was not
compared on this run.

Enable flops on their gates' clocks
-----------------------------------

Run R13 (``build/privet_ulc``) changed one thing: the enable flops of the clock mux now take
their gate's own clock instead of the builder's register latency, which had put ``enable_b`` at
563 ps. Its timing closes as R12's did, and the ECO stage again had nothing to repair:

====================================== ========= ========= ============= =============
stage (R13)                            mode_b    mode_a    hold SS       hold FF
====================================== ========= ========= ============= =============
route, first extraction                +3.1      +11.9     +19.8         +6.4
final, fill, extracted                 +2.5      +8.5      +20.8         +7.1
====================================== ========= ========= ============= =============

The clock report moved as follows (SS, mode_b, routed and extracted):

=================================== ============ ============ ==========
group                               R12          R13          limit
=================================== ============ ============ ==========
fabric-port registers, max          484          437          380
core registers, max                 550          503          450
core registers, mode_a max          570          570          450
cpri_clk registers, max             361          302          450
core_clk sinks, skew                71           88           60
pll_clk sinks, skew                 88           243          60
scan_shift, skew                    110          316          60
=================================== ============ ============ ==========

The report counts the two enable flops as pll_clk sinks, so they now stand about 240 ps ahead of
the other pll_clk registers and set the pll_clk and scan_shift rows. They belong with the mux
gates, as the divider does, and the report should leave them out in the same way. The mode
matching loop stopped after four rounds with the mode A gate still 13 ps early by its estimate,
while the extracted report puts mode_a core registers 68 ps after mode_b. We have not found out
which of the two is right. The loop now runs up to eight rounds.

The layout picture (``doc/images/placed.png``) is R13's final layout with only the clock nets
drawn. The stages were run a second time at ``THREADS=2`` by ``make picture``, since the thread
count is part of each stage's stamp, and gave the same final figures. Sign-off, DRC, LVS and
equivalence were not run on R13 either.
