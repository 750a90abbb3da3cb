First clock trees
=================

The clock tree stage builds one tree from ``pll_clk`` (it reaches the ``pll_clk`` registers, the
divider and, behind the glitch-free mux, every ``core_clk`` register) and one from ``cpri_clk``.
Clock wires are estimated on M5, the tree uses BUFx4 to BUFx12f LVT buffers with a skew limit of
30 ps, and after the tree the constraints are read again so that the fabric port delays count from
the mean clock arrival. Setup and hold are then repaired in mode_b, mode_a and scan_shift, at the
slow corner and, for hold, at the fast one.

Run R05
-------

The first tree met neither setup nor hold::

    4_cts mode_b: worst slack -12.9 ps, total negative slack -16.5 ps
    4_cts ss_mode_b: worst hold slack -408.6 ps, total -707.4 ps
    u_clock_ctrl.half_q$_DFF_P_/SI    setup  -12.90
    u_clock_ctrl.a_on$_DFF_P_/SI      hold  -254.15 (FF)

The tree puts the divider flop ``half_q`` at its root, about 60 ps after ``pll_clk``, since it
sources ``pll_half_clk``. Its neighbours on the scan chain sit near 350 to 650 ps, so the scan path
into and out of it missed setup and hold by hundreds of picoseconds. The divider, like the mode A
enable flop, now stays off the chains.

Run R07
-------

================ ======= =======
figure           R05     R07
================ ======= =======
setup mode_b     -12.9   +0.8
setup mode_a     -12.9   +3.3
hold SS (ps)     -408.6  -54.9
hold FF (ps)     -254.1  -71.5
pll_clk latency  355-646 348-581
================ ======= =======

Three endpoints still missed hold, all in ``u_clock_ctrl``: ``open_a``, ``core_phase`` and
``a_on`` read ``half_q`` as data, and ``half_q`` is clocked about 250 ps before them. Repair leaves
these paths, so the stage now puts a delay cell in front of each register that still misses hold.

The tree is far from the plan's clock targets. The ``pll_clk`` tree reaches its registers between
348 and 581 ps (skew 103.5 ps by the tree builder, with about 34 ps more expected from routing),
against 380 ps to the fabric-port registers, 450 ps to the core and 60 ps of skew. ``cpri_clk``
arrives at 392 to 395 ps. The SRAM clock pins were not placed early on purpose yet. None of this
was checked against sign-off's clock rules, which need the routed layout.
