First sign-off on the routed layout
===================================

We ran ``make signoff THREADS=8 SIGNOFF_JOBS=6`` on a fresh build of commit ``0279584``, which
gave the layout of R13 again to the bit (setup +2.5 ps in mode_b, +8.5 ps in mode_a, hold +20.8 ps
at SS and +7.1 ps at FF). The run was stopped after 85 minutes, while the gate-level simulations were
still running, once its findings had been fixed in R14 to R16. DRC and the record were not reached.

Most checks failed only on rows of ``signoff/pending`` written before there was a layout, under which
nothing failed any more: antenna, size, placement, structure, grid, equiv, lvs, crossings, macros,
parasitics, corners, power, constrained, clocks, sdc and routing. Lock, design, coverage and bench
passed. Four findings were real:

- ``slack``: hold failed on 7 endpoints in mode_b and mode_a at every corner, worst -87 ps (SS,
  mode_b) and -156 ps (SS, mode_a), all into the first stage of the CDC FIFO's synchronizers::

      u_cdc_fifo.wr_ack$_DFF_P_/QN to u_cdc_fifo.u_wr_ack.stage1$_DFF_P_/D; 7 of 41156 endpoints miss

- ``electrical``: one clock pin over the transition limit in all three modes::

      worst clkbuf_leaf_248__020836_/A 0.1506 ns (at most 0.15)

- ``exceptions``: three of 18 exceptions had no reason of their own, since the hold false paths
  shared the comment above their max-delay bound.
- ``ir``: static drop of 5.6% on VDD and 8.5% on VSS against 3%, with 146 mW on the workload::

      drop/VDD: 5.5919 %, 39.1 mV at clkbuf_3_4__f_pll_trunk22330 (228.906, 169.83)
      drop/VSS: 8.4901 %, 59.4 mV at _103170_ (228.879, 170.1)

Causes and fixes
----------------

The synchronizer pins were found by one pattern with a top-level alternative. The layout tool
matched every branch, but the sign-off timer matched only the last one (the status synchronizers
of ``cfg_regs`` and the mode synchronizer of ``cpri_rx``). Its effective SDC showed the bound and
the hold false path on 3 and 1 pins instead of 10 and 8. Each pattern now keeps its alternatives
inside a group, and the sign-off timer finds all 18 pins. Synthesis reads the same constraints, so
its netlist changed too (88,603 cells).

The clock tree's slew target is judged on estimated wires, and repair leaves clock nets alone. The
ECO stage now upsizes each tree buffer whose load edge comes within 5 ps of the 150 ps limit on the
extracted wires. In R14 it took three BUFx8 to BUFx12f in one round.

The drop was spread over the whole die, 9 to 15 mV next to the bumps and 25 to 40 mV in the band on
VDD, with VSS 15 to 20 mV worse everywhere. It came from the M8 and M9 mesh more than from the lower
layers. Each bump fed one 1.6 um point, and the straps stood 20 um apart at 0.4 ohm a square. We
re-ran sign-off's own solver script on the R13 layout with one change at a time:

================================================ =========== ===========
case                                             VDD drop    VSS drop
================================================ =========== ===========
R13, one point a bump, mesh pitch 20 um          5.59%       8.49%
R13, 16 um pads                                  not run     5.50%
R16, 16 um pads, mesh pitch 6.4 um               1.88%       2.07%
================================================ =========== ===========

The pads alone left VSS at 5.5%, so the mesh pitch went from 20 to 6.4 um as well. The R16 figures
used the instance power of the R13 workload, so they are estimates until the record run.

Runs
----

========================================= ========= ========= ======== ======== ======= ===========
run                                       setup b   setup a   hold SS  hold FF  DRC     clock ECO
========================================= ========= ========= ======== ======== ======= ===========
R13 (``0279584``)                         +2.5      +8.5      +20.8    +7.1     0       none
R14, synchronizer patterns, clock ECO     +15.1     +16.4     +21.6    +5.1     0       3 buffers
R15, reasons on the hold false paths      +15.1     +16.4     +21.6    +5.1     0       3 buffers
R16, 16 um pads, 6.4 um mesh              +21.7     +23.0     +20.8    +8.3     0       none needed
========================================= ========= ========= ======== ======== ======= ===========

Slacks are in ps on the final stage's extraction, and R15 is the layout of R14 to the bit. The denser mesh takes more of M6 and M7 for its
via stacks. Global route in R16 put 457 gcell edges over the adjusted capacity (186 in R14), all
with free tracks, and detailed routing left no violation. The clock report on R16 still fails 14 of
30 rows (``runs/checks.rst``).
