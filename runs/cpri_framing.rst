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

HFN and BFN control words
-------------------------

The receiver read HFN from control word Z.1.0 and BFN from Z.2.0 and Z.3.0, which CPRI gives to the
slow C&M, L1 in-band and reserved subchannels. On a line laid out as CPRI lays it out, the HDLC
flag 0x7E in Z.1.0 became HFN 126, so every sample index, and with it every symbol boundary,
window and slot, followed the wrong numbers. The model's line had carried HFN and BFN in the same
wrong words, so the bench could not see it.

The receiver now reads HFN at Z.64.0 and the low byte of BFN at Z.128.0, both counted from the
K28.5 of the lock, and starts the tags of basic frame 128 from them. It does not read Z.192.0,
because packets carry BFN mod 256. Samples are delivered from basic frame 128 after lock instead of
frame 4, 32.3 us later. The model puts HFN and BFN where CPRI puts them, 0x7E in Z.1.0 of every
subchannel row and other bytes in the remaining control words, and receives as the RTL does. The
``loop`` run now locks in HFN 149 of BFN 2025, so its slot is subframe 0 of BFN 2026 and the tags
cross a radio frame before the first symbol.

==================== ========================================== ==============================
run                  RTL of 1.1.0, new cases                    mended RTL
==================== ========================================== ==============================
``loop``             packets carry frame 0xE3, subframe 8,      BENCH PASS, 31 of 31 required
                     1 of 31 required, 41 BENCH FAIL lines
ten others, traffic  BENCH FAIL                                 BENCH PASS
``scan_mode``        BENCH PASS, no samples reach the core      BENCH PASS
==================== ========================================== ==============================

The 1.1.0 log of ``loop`` reads::

    BENCH FAIL loop: unexpected U-plane packet eAxC 0100 frame e3 bytes 10-11 8006 (at 129875.307 ns)

No run changed its simulated length: every stream already locked at least a hyperframe ahead of
its first symbol. Each run was checked for what it is meant to show. ``cpri_faults`` lost symbols 3
and 5 to the later delivery, so its lock now falls after the window of symbol 0 instead of symbol
1, and symbols 0, 3 and 6 show the stream before the fall, after the new lock and after the slip.
The early ``rst_n`` of ``sweep_a`` moved to basic frame 129 after lock, so that it meets samples.
The packets of ``reset_cpri``, ``reset_core``, ``poly_swap`` and ``rate_switch`` cover the same
symbols as before. With the new RTL but without the mend for the early ``rst_n``, ``sweep_a`` still
fails on packets 109 to 117 and the other eleven runs pass.

Not kept and not checked:

- The ``cpri_rst_n`` and joint resets of ``sweep_b`` and ``sweep_a`` fall five to eight basic frames
  after lock, which is now before samples flow, so they meet an idle CDC FIFO. Keeping traffic at
  each reset needs 124 more basic frames a reset, which takes the stream of ``sweep_b`` from 338.7
  us to 1,501.2 us and that of ``sweep_a`` up by about 2,300 us, past the bench's 40 s.
- The ``rst_n`` alone resets in the hyperframe ahead of the first slot now start at basic frame
  129 in ``sweep_b`` and at frame 104 in ``sweep_a``, so that all 18 and 30 of 36 meet samples as
  before, at no cost in length. The first six of ``sweep_a`` fall before samples flow, because 36
  resets 4 frames apart do not fit after frame 128 ahead of the late ``rst_n``.
- ``scan_mode`` ends before samples flow. It still locks and reports on ``scan_clk``.
- Gate-level runs were not made.

With both repairs, ``make test`` passed: the twelve runs, coverage at 98.8% of lines and 97.3% of
branches, and 29 of 30 mutants and 19 of 20 control mutants caught, with no survivor in the
receiver. Window latency peaked at 66,458 ns, lane time at 46,424 cycles and the rate switch at
9 ns.
