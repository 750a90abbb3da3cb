Supply grid: M6 width and static drop
=====================================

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
