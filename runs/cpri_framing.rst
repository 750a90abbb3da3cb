CPRI receiver framing
=====================

rst_n in mode A early in a basic frame
--------------------------------------

In mode A, ``rst_n`` alone returns the rate to mode B for a few words while the receiver keeps its
lock (Privet-ULC interface, Resets). The receiver replays each basic frame one frame late, and it
advanced the sample tags at the replayed word whose index equalled the control word count of the
rate then in force (2 in mode A, 4 in mode B). When ``rst_n`` fell in word 3 or 4 of a frame, the
count changed from 2 to 4 after the replay had passed word 2 and before it reached word 4, so the
tags advanced twice in one frame. Every later sample was then numbered one basic frame (8 samples)
ahead of the line until lock was next lost, and every window lay 8 samples early. A change in the
other direction could skip an advance.

The receiver now holds the control word count of each replayed frame from the frame's start, for
the tags, the IQ word ring and its write slots. The end of a frame's sample output is taken at or
past the last word, so that a return to mode A while the output stands past word 31 no longer
runs it on to the next frame.

The case is in ``sweep_a``. After the late ``rst_n`` and its lock loss, the stream locks again at the
K28.5 of the hyperframe ahead of the first slot, one more ``rst_n`` alone falls 3 words into a basic
frame (offset 5), the rate packet and the start-up configuration follow, and ``CARRIER_ENABLE``
enables the three carriers 2 us after the fall, for symbol 0 of the first slot only. The run grows
from 472 us to 611 us of simulated time.

=============================== ================================== ==================================
``sweep_a``                     RTL of 1.1.0                       mended RTL
=============================== ================================== ==================================
packets of symbol 0, first slot 3 of 3 differ (packets 109 to 111)  match
packets of the second slot      6 of 6 differ (packets 112 to 117)  match
run                             BENCH FAIL, 10 failed checks        BENCH PASS
=============================== ================================== ==================================

The 1.1.0 log reads::

    BENCH FAIL sweep_a: packet 109 differs in 372 of 374 words, first word 2: 0fffb5ffdfdf1060091 against 0ff73c0c1030a060091 (at 385748.439 ns)
    CHECKS sweep_a seed 1: 901468 pll_clk edges judged, 10 failed

The second slot's packets differ on 1.1.0 too, although lock was lost and taken again before it,
because the loop carries the result of the misplaced symbol 0 into them. The other eleven runs pass
on both. Falls in word 2, where the failure depends on the phase of ``pll_clk``, were not run on
their own, and the mend was not run at gate level.
