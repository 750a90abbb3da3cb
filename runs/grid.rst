Supply grid and static drop
===========================

Release 1.1 asks for a static drop of at most 2.0% on each rail (14 mV at 0.7 V) at the same
outline, bumps and feed points, with every other figure held. The sections up to "Earlier grid
work" record that work; the rest is the record of the grids up to R33.

Why a denser M5 grid moved the clock tree
-----------------------------------------

R35 is R33 with the M5 straps at a 7.2 um pitch and nothing else changed (the trial R28 and R30
had). Sign-off's ir check on R35 read 1.20% on VDD and 1.74% on VSS, as R28 did, but the
clock report failed: fabric-port registers 392.8 to 403.6 ps against 380 on the final stage's
extraction. The two layouts were compared stage by stage.

Placement. The placer prices the routes of its placement with the grid's M5 tracks. With the
denser straps its routing estimate read the top 5% of vertical edges at 0.874 of capacity against
0.858 and it swelled cells in two more rounds, and 98,055 of the 113,464 cells that both layouts
share ended in other places, 4.0 um away on average (the registers 1.75 to 2.2 um). A second
trial with the end straps of this release in the floorplan (R39) moved 93,378 cells by 3.0 um on
average the same way.

Tree stage, on placement estimates (``scripts/tree_delay.tcl``: mean arrival at the outputs of
each level of buffers below ``pll_clk``, mode B at SS):

======  ===========  ===========  ================================================
level   R33 (ps)     R35 (ps)
======  ===========  ===========  ================================================
1-6     32 to 195    33 to 204    the root, the ``pll_clk`` trunk and the clock mux
7       220.1        238.4        one core trunk buffer: 34.6 ps against 24.7
8-10    265 to 356   284 to 369   the rest of the trunk, 13 to 19 ps later
leaves  402 to 418   422 to 432   core registers 18 ps later, fabric-port 21 ps
======  ===========  ===========  ================================================

The tree builder drew a tree of the same shape on the moved registers: 481 leaf nets in both,
root-to-register paths of 311.8 um against 315.4 um on average (``scripts/tree_levels.py``), and
a last hop of 3.5 um in both. What changed is the trunk that it built towards the new centres of
the register groups: its buffers and their spacing (level 4 of the tree holds 21 BUFx8 in R33 and
13 BUFx24 in R35), one stage of which lost 10 ps.

Routing. The tree's upper levels run on M6 and M7 and its leaves on M2 and M3 in both layouts; M5
carries 3 to 6% of the tree's wire in each (level 5: 466 um of 13,060 in R33, 472 of 12,867 in
R35), the ratio of routed length to the nets' HPWL is equal within 0.1 on every level but one
(level 4: 1.65 and 1.88), and on the final stage's extraction the trunk keeps the difference of the
tree stage (level 7: 212.2 and 228.6 ps). The denser straps and their via stacks did not push the
tree off M5 or round the stacks; the later tree comes from the placement that the grid's tracks
led the placer to.

Legalization. With the placement held and straps added after it (R37), the tree stage's nets came
out identical to R33's (the NETS section of the DEF equal); legalization after the tree moved 559
logic cells near the new straps by 1.3 um on average and no tree buffer.

So the grid may change only after placement, and a change must stay small enough for the routed
tree to keep within the clock report's limits, since R33 left them 2 to 3 ps.

Where the drop builds up
------------------------

``scripts/ir_breakdown`` solves R33 again with sign-off's instance powers and feed points (read
from its ir check of the release 1.0.3 run) in the router's supply analysis, once in full and once
with each group of layers made almost lossless. The router's solver reads R33 2.4 mV (VDD) and 4.3
mV (VSS) higher than sign-off's, so the figures below are used to rank causes, not as the drop:

===========================  =======  =======
made lossless                VDD mV   VSS mV
===========================  =======  =======
none (full solve)            21.1     22.5
M8/M9 mesh and their cuts    19.6     18.1
M5-to-M8 stacks              19.7     21.0
M5 straps                    18.5     19.2
M2-to-M5 stacks              19.1     20.6
M1 and M2 rails              8.0      10.8
===========================  =======  =======

The rails carry 13 of the 21 mV. Both rails drop most at (229.0, 166.1) um, on a clock buffer at
the west end of the rows east of lane 1's twiddle SRAM. Those rows start at x = 228.42 um; the
strap pair beside them (VSS 228.12-228.24, VDD 228.312-228.432) ends before the rails begin, so
the next pair, at 239 um, feeds them from their east end alone, over 10.75 um of M1 and M2 rail
(0.018 um wide, 28 ohm per um together). Other row segments end 6 to 9 um from their last strap
in the same way (west of buffer column 0, both halves of the three pin channels, east of the
west twiddle SRAMs):

======================  =========================  =========================
row segment (um)        R33: rail beyond the last  with the end straps
                        strap, VDD / VSS (um)
======================  =========================  =========================
1.08 to 17.12           4.75 / 4.94 (east end)     0.27 / 0.46
1.08 to 42.61           8.63 / 8.83 (east end)     0.20 / 0.40
27.65 to 42.61          6.32 / 6.13 (west end)     0.60 / 0.41
65.12 to 74.25          7.88 / 8.07 (east end)     2.70 / 2.89
118.21 to 127.33        6.96 / 7.15 (east end)     2.18 / 2.37
171.29 to 180.41        6.04 / 6.23 (east end)     1.86 / 2.05
228.42 to 244.40        10.75 / 10.56 (west end)   1.03 / 0.84
202.93 to 244.40        5.23 / 5.42 (east end)     0.30 / 0.49
======================  =========================  =========================

Between two straps 10.8 um apart a rail is fed from both sides, at most 5.4 um away; a rail fed
from one end over 10.75 um drops four times as much for the same load. The twiddle SRAMs draw
their current through the one or two M5 straps that cross them, which put them next (10.7 to 10.9
mV on VSS once the ends were fed).

Grids weighed
-------------

Each change was weighed in millivolts from the breakdown above and in what it takes:

- Denser M5 straps everywhere (7.2 um, R35): both rails well under 2% (1.20% and 1.74%), 11 more
  strap pairs (about 90 M5 tracks), and a new placement, whose tree missed the fabric-port limit
  by 24 ps. Rejected for the tree.
- End straps (this release): one strap pair where a row segment would otherwise end more than 2.5
  um from a strap of its rail, and two pairs across each twiddle SRAM; twelve pairs (about 100 M5
  tracks, the 0.12 um straps and via stacks that the deck has already passed, no new shape).
  Solved on R33's placement with the grid drawn again (``scripts/ir_breakdown.tcl`` on a copy of
  R33 with the new grid): 1.13% and 1.40% in the router's solver, against 3.01% and 3.21% for R33
  there; the ends alone gave 1.25% and 1.91%, the straps over the twiddles took VSS the rest of the
  way, and two more pairs at half pitch in the east strip gained 0.05% on VDD only and were left
  out.
- Wider M5 straps (0.216 um): the M5 straps carry 2.6 and 3.3 mV of R33's drop, and the width would
  change every M2-to-M5 via into shapes that the deck has not seen. Not tried.
- M8 and M9 pitch or width: the mesh carries 1.5 mV of VDD and 4.4 mV of VSS (VSS has 28 bumps to
  VDD's 35 on the die); a denser mesh takes no signal track but was not needed once the rails were
  fed. Not tried.
- More cuts in the M5-to-M8 stacks: 1.4 and 1.5 mV at most, held by the M6 width rules (eight
  rows). Not tried.
- Spreading the densest cells into the empty channels: the worst points were not where the cells
  are densest but where the rails end, so this would have moved the placement, and the tree, for
  little. Not tried.

The end straps must not reach the placer (see "Why a denser M5 grid moved the clock tree"), so the
floorplan keeps R33's grid and the placement stage draws the grid again whole, with the end straps
and the M9 pins, after its last legalization (``flow/place.tcl``). R38 put them in the floorplan
instead: the placement moved and the fabric-port registers came out at 396 to 401 ps.

The end straps still shake the routed tree by a few ps, since the router now routes round their via
stacks (R37: the latest core sinks, lane 1's twiddle port registers, came 4.2 ps later than in
R33, and the fabric-port window closed). Two ECO steps were added (``flow/eco.tcl``): the latest
``core_clk`` leaf with a sink later than 428 ps takes the next stronger buffer, one a round; and,
since routing a round's changes moves the other tree wires by up to 7 ps, every routed state is
judged and the best one is kept, over up to six rounds, instead of the last. Speeding every late
leaf at once (R39, 31 leaves) loaded their parents and made every ``core_clk`` sink 11 ps later on
the ECO's estimate; two leaves a round (R41, R43) and trimming both ends of the ``pll_clk`` leaves
(R44, R45, stopped) did worse than one.

Trials
------

Drop from sign-off's ``ir`` check on the trial's own final layout (``signoff run --only ir`` with
its own ``--out``, against the 3% of the configuration); the other figures from the final stage
(worst setup in modes B and A at SS, worst hold at FF) and from the project's clock report on the
final stage's extraction, mode B at SS unless named. Power is the workload's total of the ``ir``
check. The router left no DRC marker on any final layout but R36.

=====  ===============================  ===========  ===========  ===========  =========  ============  ========  =======
run    grid                             VDD / VSS    fabric-port  core max     pll/core   setup B / A   hold FF   power
                                        drop         max (380)    (450)        skew (60)  (ps)          (ps)      (mW)
=====  ===============================  ===========  ===========  ===========  =========  ============  ========  =======
R33    M5 at 10.8 um                    2.67 / 2.61  377.5        427.5        59.0       +8.5 / +16.8  +7.9      147.1
R35    M5 at 7.2 um                     1.20 / 1.74  403.6        437.2        47.2       +8.3 / +8.5   +7.1      146.8
R36    end straps after placement,      not run      not run      not run      not run    not run       not run   -
       M9 pins not drawn again (75
       "Port Not Drawn" markers)
R37    R36 with the pins                not run      384.1        431.7        57.2       +8.9 (ECO)    +6.3      -
R38    end straps in the floorplan      1.10 / 1.28  401.0        444.6        54.1       +8.4 / +8.4   +7.5      146.6
R39    R37, ECO speeds 31 late leaves   not run      -            443 (ECO)    -          -             -         -
R40    R37, one late leaf a round       not run      379.6        436.5        66.4       +9.0 / +23.4  +6.3      -
R41    R37, two late leaves a round     not run      379.7        434.5        64.3       +7.1 / +23.4  +6.3      -
R42    R40, best routed state kept      0.97 / 1.28  379.9        430.2        59.9       +8.9 / +23.6  +6.3      147.3
R43    R41, best routed state kept      not run      378.2        428.9        60.2       +9.0 / +23.8  +6.3      -
=====  ===============================  ===========  ===========  ===========  =========  ============  ========  =======

R37 to R45 share R42's grid and placement. R44 and R45 (R42 with one and with two ``pll_clk``
leaves trimmed at each end a round) were stopped in their sixth round, with their best states 5.2
and 5.4 ps short of the ECO's margins against R42's 3.1.

Result
------

R42 is the layout of record. Sign-off's ``ir`` check on it, with its own workload and the same bumps
and feed points, in the trial run and again in the release 1.1.0 run, read 0.97% on VDD (6.77 mV, at a ``core_clk`` leaf buffer at (212.5, 249.2) um)
and 1.28% on VSS (8.94 mV, at a ``pll_clk`` leaf buffer at (235.3, 173.9) um), against 2.67% and
2.61% on R33: both rails are within the 2.0% of this release with 0.7 to 1.0% to spare, and the
gateway is left 1.72% and 2.03% of the specification's 3% (integration notes, Supply and IR drop).
The clock report's rows stay within their limits, with less margin than R33 had (0.1 ps on the
fabric-port limit, 0.1 ps and 0.0 ps on the two skew limits; ``signoff/pending``,
``clock_report_margin``).

.. image:: ../doc/images/drop_R33.png

.. image:: ../doc/images/drop_R42.png

The drop of R33 (upper picture) and of R42 (lower), each with VDD on the left and VSS on the right
(``make drop-map``, ``scripts/drop_map.py``, from the ``ir`` checks of the release 1.0.3 run and of
the trial run of R42): 1.5 um a pixel, dark blue for no drop through green and yellow to red at 14
mV (2%), white above it, grey where there are no cell pins (the SRAMs and their halos); the ticks
under each panel mark every 2 mV. R33's red marks at the west ends of the rows east of the twiddle
SRAMs, and the yellow east ends of the pin channels, are gone in R42.

Earlier grid work
=================

The record run on R24 failed DRC on rule M6.W.2 (595 markers, maximum vertical width of M6 640
nm). The markers sat at the grid's M5-to-M8 via stacks. Each stack filled the crossing of a 0.12 um
M5 strap and a 1.6 um M8 strap with 20 rows of cuts, so its M6 pad stood 1.574 um tall.

Fix
---

``add_pdn_connect -max_rows 8`` on the M5-to-M8 connection keeps eight rows of cuts, and the M6
pads stand 614 nm tall. Seven rows were tried first: they leave the M6 pad of the V6 array 512 nm
tall, an even multiple of the 64 nm minimum width, which rule M6.W.3 of the deck refuses. The via
shapes were read back from the floorplan database before the layout was run.

Fewer cuts raised the drop. R25, the layout of R24 with the eight-row stacks, passed DRC with no
marker outside the stock classes, but dropped 3.12% on VSS. The drop varied with placement, as R26
(the same grid, after the RTL change of the array reads) read 2.61%. The M5 straps carry each
rail's current from the M2 rails to the stacks, and at 0.46 ohm a square a 0.12 um strap has 3.9
ohm per um, so we put the straps closer together rather than widening them. A width of 0.216 um,
the next one the kit allows, would have given two columns of cuts, but it also changed every via
of the M2-to-M5 stacks into shapes that no run had been through the deck with.

Results
-------

Drop from sign-off's ``ir`` check, with the feed points of the 16 um bump pads. Each trial was laid
out in full and the check ran on its own final layout.

========================================= ========== ========== ========================
layout                                    VDD        VSS        DRC (sign-off, 185 windows)
========================================= ========== ========== ========================
R24, 20-row stacks, M5 at 10.8 um         1.70%      2.39%      595 markers of M6.W.2
R25, 8-row stacks, M5 at 10.8 um          2.31%      3.12%      no marker outside the
                                                                stock classes
R26, as R25 after the RTL change          2.67%      2.61%      not run
R28, 8-row stacks, M5 at 7.2 um           1.20%      1.74%      not run
R29, 8-row stacks, M5 at 5.4 um           1.34%      1.91%      not run
========================================= ========== ========== ========================

The 7.2 um pitch was taken first. It leaves the via shapes as they were, so the deck sees only more
of the shapes that R25 passed with, and the 5.4 um pitch gave no further gain on these placements.
It did not hold. In R30, the 7.2 um grid with the ECO that sets the pll_clk trunk, the clock tree
came out 16 ps later than in R27 already at the tree stage (core registers at 409 ps on average
against 393), and on the routed layout the pll_clk registers sat at 398 to 411 ps against the
380 ps limit of the fabric-port registers, with the latest core_clk sink at 436 ps. No size of the
trunk's buffers can then keep both the fabric-port limit and the 60 ps skew between the pll_clk and
core_clk sinks. The 5.4 um trial (R29) had its fabric-port registers at 385 to 390 ps.

We went back to the 10.8 um pitch with the eight-row stacks, which R26 passed at 2.67% and 2.61%.
That leaves 0.3% of margin, and R25 shows that a placement can use it up, so the drop stays a risk
to watch in every new layout. DRC and the drop of the layout of record are in its sign-off record.

Not checked
-----------

- The drop is static, with the SRAMs' power from their Liberty alone, so it is an estimate.
- Sign-off's DRC reads 185 of the 925 windows. The other windows were not checked.
