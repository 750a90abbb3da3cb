Lane count
==========

The block takes ``LANES`` from 2 to 4, and the plan sizes it at about 85,000 cells. We synthesized
the full RTL at each lane count, with the same script and constraints (mode B, 678.168 ps, slow
corner, registers kept under their RTL names, no scan yet). Cells include registers and the
SRAMs, and so does the area.

First count
-----------

The RTL first had sixteen buffers and eight carriers whatever the lane count.

======== ======== ========= ============ ==========================
LANES    cells    registers area (um2)   slack by the estimate (ps)
======== ======== ========= ============ ==========================
4        105,856  23,793    70,373       -54
3        97,601   22,314    68,809       +3
2        88,905   20,835    67,175       -59
======== ======== ========= ============ ==========================

Two lanes came nearest 85,000, and runs R04 to R07 used them.

Second count
------------

The RTL then sized the carriers (2 x ``LANES``) and buffers (4 x ``LANES``) by the lane count,
so a lane now brings its two carriers' state and four buffers along.

======== ======== ========= ============ ======== ==========================
LANES    cells    registers area (um2)   buffers  slack by the estimate (ps)
======== ======== ========= ============ ======== ==========================
4        107,911  24,124    70,586       16       -30
3        87,539   20,285    54,050       12       -46
2        69,940   16,411    37,687       8        -36
======== ======== ========= ============ ======== ==========================

Three lanes come nearest 85,000, so the Makefile now sets ``LANES = 3``, which is also the RTL's
default and the lane count of the testbench cases. The estimate's slack moves by tens of
picoseconds between builds and is not a reason for the choice.

Consequence for the floorplan
-----------------------------

With twelve buffers the two rows stand 158 um wide, and the core shrinks with the area. At the
63% starting utilization and the 1.5 aspect ratio it is about 240 x 361 um, so the band between
the rows, whose height is the core less two buffers (333.2 um), is only about 28 um. The
twiddle SRAMs (42 um tall) no longer fit in it and stand in the strips beside the rows. The
plan's band of 68 to 72 um rests on sixteen buffers. The floorplan check reports the band and
where the twiddle SRAMs stand, and does not judge them, since both follow from the lane count
(run R08: a band of 31.8 um, all three twiddle SRAMs outside it).
