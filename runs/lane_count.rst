Lane count
==========

The block takes ``LANES`` from 2 to 4, and the plan sizes it at about 85,000 cells. We synthesized
the full RTL once at each lane count, with the same script and constraints (mode B, 678.168 ps,
slow corner, registers kept under their RTL names, no scan yet). Cells include registers and the
SRAMs, and the area includes the SRAMs (54,900 um2 of them with two lanes).

======== ======== ========= ============ ==========================
LANES    cells    registers area (um2)   slack by the estimate (ps)
======== ======== ========= ============ ==========================
4        105,856  23,793    70,373       -54
3        97,601   22,314    68,809       +3
2        88,905   20,835    67,175       -59
======== ======== ========= ============ ==========================

Each lane costs about 8,500 cells. Two lanes come nearest 85,000, so the Makefile sets
``LANES = 2``. A slice then carries two carriers in mode A and four in mode B.

The estimate's slack moves by tens of picoseconds between builds and is not a reason for the
choice. Placement of the two-lane netlist met both modes (run R04).

Open points
-----------

- Registers are a fifth of the cells. The CDC FIFO (896 bits), the pending polynomial sets
  (8 x 320 bits) and the prefix sums make up much of that.
- The testbench and the RTL default keep ``LANES = 4``. Sign-off runs the testbench on the RTL
  and on ``build/privet_ulc/1_synth.v``, so the netlist and the bench must agree on the lane count
  before the gate-level runs mean anything. This was not run.
