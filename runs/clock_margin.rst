Clock tree margin
=================

The record run on R24 left the clock report's tightest row at 59.6 ps against its 60 ps limit (skew
between the ``pll_clk`` and ``core_clk`` sinks, mode_a, sign-off's extraction). The target is every
row at least 3 ps inside its limit. Two limits pull against each other here: the fabric-port
registers, which are ``pll_clk`` sinks, may arrive at 380 ps at most, and the latest ``core_clk``
sink may come at most 60 ps after the earliest ``pll_clk`` sink. The ``pll_clk`` registers spread
over 8 to 9 ps among themselves, so the window left for them is the 60 ps of skew less the
distance from 380 ps to the latest core sink.

What set the row
----------------

On R24 the earliest sinks were the twiddle-write registers of ``cfg_regs`` on one ``pll_clk`` leaf,
and the latest were lane 1's gated registers (``u_lane[1].u_fft.tw_wdata``), whose clock runs west
to the lane's gate and back. Every ``core_clk`` sink arrived 5 ps later in mode_a than in mode_b,
because the routed mode A input of the core clock mux trailed the mode B input by 6.5 ps, while the
tree stage had matched the two on placement estimates (runs/checks.rst).

Attempts
--------

1. Mode match on extracted wires (R26). The ECO gives the divider's buffer the size that brings
   ``core_clk`` within 2 ps in both modes. It took BUFx10 and left 0.4 ps between the modes, so
   mode_a no longer reads worse than mode_b.
2. Trunk sizing in the ECO (R27, R31). The first two buffers of the ``pll_clk`` trunk take the
   sizes that leave the most margin to both limits. On the router's own extraction R31 met both
   with 0.7 ps to spare. On sign-off's extraction the same layout put the fabric-port registers at
   382.5 ps, past the limit, because the router's extractor gives the vias no resistance (adding
   it changed nothing, R32) and reads every path a few ps fast.
3. The ECO on sign-off's extraction (R33). The ECO and the final stage now read wires extracted
   as sign-off extracts them. The trunk search ended 2 ps short of its targets after three rounds,
   and every row passes its limit.

A trial that moved each lane's clock gate to the middle of its registers before the tree (R34)
made the latest ``core_clk`` sink later (424.7 against 420.6 ps on the router's extraction), and
was not kept. Denser M5 supply straps (R30) made the whole tree 16 ps later and are not kept
either (runs/grid.rst).

Results
-------

Clock report rows at SS on sign-off's extraction, in ps.

=================================== ============ ============ =========== =====
row                                 R24          R31          R33         limit
=================================== ============ ============ =========== =====
fabric-port registers, max          371.7        382.5        377.5       380
pll_clk with core_clk sinks, mode_b 54.6         56.1         59.0        60
pll_clk with core_clk sinks, mode_a 59.6         56.5         58.6        60
scan_clk sinks, scan_shift          54.7         56.2         59.0        60
core registers, max (mode_a)        419.4        429.9        427.1       450
=================================== ============ ============ =========== =====

R24's figures are from the clock report on its record run's extraction, R31's and R33's from the
clock report on the view SPEF of ``make views``, which is extracted as sign-off extracts. The rows
pass, but three of them are 1 to 2.5 ps inside their limits rather than 3, so the margin stays open
in ``signoff/pending``.

What limits it
--------------

On R33 lane 1's gated registers (``u_lane[1].u_fft.read_data``) arrive at 427.5 ps, so the earliest
``pll_clk`` sink may come no earlier than 370.5 ps for 3 ps of margin, and the fabric-port
registers, 7.9 ps apart, would then reach 378.4 ps against the 377 ps that 3 ps of margin allows.
The next step is a shorter ``core_clk`` tree to the lanes, which means reworking the gated
branches at the tree stage. It was not run.

R42 (release 1.1)
-----------------

The end straps of the supply grid (``runs/grid.rst``) left the tree stage as it was on R33 but moved
the routed tree: on R37 lane 1's twiddle port registers came 4.2 ps later (431.7 ps) and the
``pll_clk`` window closed (fabric-port registers up to 384.1 ps). Two ECO steps bring R42 back
within the limits: the latest ``core_clk`` leaf later than 428 ps takes a stronger buffer once a
round, and the best of up to seven routed states is kept, since each round's routing moves the
other tree wires by up to 7 ps. On R42 the three rows stand at 379.9 ps against 380 (fabric-port
registers), 59.9 ps (mode_b; mode_a 59.7) and 60.0 ps (scan_shift) against 60, on the view SPEF of
``make views``: within the limits with less margin than R33. Trimming both ends of the ``pll_clk``
leaves each round (R44, R45) did worse. The margin stays open in ``signoff/pending``; the next step
is still a shorter ``core_clk`` tree to the lanes.

R54 to R56 (release 1.3)
------------------------

R54 laid out the RTL of the lock counter mend (one more register and gate in the CDC FIFO and the
status registers) with the tree stage of trial R53. Synthesis gave 277 more cells than for R52,
the placement moved, and the routed wire grew from 736,910 to 777,276 um; trial R53, with R52's RTL
and the same flow, had 6.6 ps or more on every row. On R54 the ECO ended 7.6 ps short of its own
margins and the clock report failed three rows, on the final stage's extraction:

=================================== ============ ============ ============ =====
row (SS)                            R54          R55          R56          limit
=================================== ============ ============ ============ =====
fabric-port registers, max          378.3        375.9        378.2        380
pll_clk with core_clk sinks, mode_b 63.1         62.8         59.5         60
pll_clk with core_clk sinks, mode_a 62.4         62.1         58.7         60
scan_clk sinks (scan_shift)         63.1         62.8         59.4         60
=================================== ============ ============ ============ =====

Two causes were read from R54's paths (the clock path of the latest ``core_clk`` sink, and the
late leaves with their drivers' fanout and slew):

- The latest sink sat under ``clkbuf_leaf_167``, a BUFx8 fed by a BUFx12f that drove 21 leaves with
  69.6 ps of slew at SS. The leaf took 61 ps against about 42 ps for leaves fed at about 33 ps. The
  ECO's stronger leaf loaded that net more, and the latest sink moved from 434.2 to 435.2 ps. The
  ECO now speeds the driver of the latest leaf instead, when the slew into that leaf exceeds 55 ps
  (``core_parent_slew``). R55: that driver went to BUFx16f and then BUFx24 and the latest sink came
  to 432.8 ps, 2 to 3 ps earlier.
- The trunk match held every ``pll_clk`` register to the 377 ps bound of the fabric-port registers.
  The configuration and synchronizer registers come up to 6 ps later than the fabric-port
  registers, so the match pulled the whole trunk early (the earliest ``pll_clk`` sink from 372.4 to
  370.0 ps on R55) and widened the skew to ``core_clk``. The ECO now takes the fabric-port registers
  as the clock report does (the fanin of the fabric's output ports and the fanout of its input
  ports) for that bound, and leaves the skew term as it was. This is the trunk shortfall noted
  since R52.

R56 has both changes. Its ECO kept the state of round 5, 2.5 ps short of its margins, and every row
of the clock report passes, on the final stage's extraction and on sign-off's (development sign-off
of R56), with 1.8 ps (fabric-port registers), 0.5 ps (mode_b skew) and 0.6 ps (scan skew) to
spare, less than the 3 ps asked for. The 3 ps margin needs the latest ``core_clk`` sink at 428 ps or
earlier with the fabric-port registers as they are, 3.8 ps earlier than on R56. The latest sink of
R56 is in lane 1's gated branch (``u_lane[1].u_fft.collect[6]``, 431.8 ps in ``mode_b``), and on
R54 leaves of the ungated tree and of that branch stood within 4 ps of the latest, so no single
leaf or driver sets it; the shorter ``core_clk`` tree to the lanes named above is still the next
step. The margin stays open in ``signoff/pending``.

R57 and R58 (release 1.4)
-------------------------

R57 laid out the RTL of the second lock counter mend (``268129b``) with the flow of R56. Its ECO
ended 0.9 ps short of its own margins, and the functional rows passed, but the clock report failed
the ``scan_shift`` row at SS, on the final stage's extraction and on the views' alike: 72.9 ps
against 60, from the earliest ``pll_clk`` sink (``u_cfg_port.skid_word[27]``, 413.4 ps) to the
``cpri_clk`` register with the latest leaf (``u_cpri_rx.locked``, 486.3 ps). In shift every sink
takes ``scan_clk``; the ``pll_clk`` and ``core_clk`` sinks take it through the ``pll_clk`` test mux
and keep their functional spread, about 44 ps later, while the ``cpri_clk`` sinks take it through
the ``cpri_clk`` test mux, which the tree stage taps from the builder's delay chain on
``scan_clk``. The tap matched the register means of the two trees. On R57 the ``cpri_clk`` tree
spread over 17.6 ps (R56: 7.5 ps), with ``locked`` alone at its late end, and after routing its
latest sink stood 17 ps past the latest ``core_clk`` sink.

The row spans the earliest ``pll_clk`` sink to the latest sink of all. The ECO moves the
``pll_clk`` registers with the trunk match, but not the latest ``core_clk`` sinks, so the tap now
holds the ``cpri_clk`` sinks to that late end: the latest ``cpri_clk`` sink, counted through
buffers and clock gates as the clock report counts it, is aimed 12 ps (``shift_cpri_lead``, about
half of the 20 ps between taps) ahead of the latest ``core_clk`` sink (``2469fb7``). On R58 the
tree stage put it 16.9 ps ahead on placement estimates (core_clk sinks up to 471.3 ps,
``cpri_clk`` sinks 441.3 to 454.4 ps in shift).

=================================== ============ ============ =====
row (SS)                            R57          R58          limit
=================================== ============ ============ =====
fabric-port registers, max          377.9        377.1        380
pll_clk with core_clk sinks, mode_b 56.2         56.8         60
pll_clk with core_clk sinks, mode_a 56.0         56.4         60
scan_clk sinks (scan_shift)         72.9         56.8         60
=================================== ============ ============ =====

R57's figures are on the final stage's extraction (the views' read the same), R58's on sign-off's
extraction of its development sign-off (the final stage's and the views' read the same). Every row
of R58 passes, three of the four tightest with 3.2 ps or more to spare; the fabric-port registers
have 2.9 ps, 0.1 ps short of the 3 ps asked for, which is what the ECO's last rounds report as
their shortfall. The margin stays open in ``signoff/pending``.
