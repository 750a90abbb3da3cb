rst_n alone late in a mode A basic frame
========================================

In mode A, ``rst_n`` alone returns the core's rate to mode B while the receiver keeps its lock, so
the receiver counts 64-word basic frames until the rate packet back to mode A reaches it. The
interface note did not say what the receiver does when that time holds the end of a basic frame,
and ``sweep_a`` kept every ``rst_n`` alone 11 to 13 words into a frame, where it does not. This
record gives the runs behind the rule now written in Privet-ULC interface, Resets, and the test
that ``sweep_a`` now makes of it.

Reading the RTL
---------------

The receiver's word count wraps at word 63 in mode B and at word 31 in mode A, and each edge takes
the synchronized rate as it then stands. If the count reaches word 31 while it still frames in
mode B, it counts on, and the first edge in mode A with a count of 31 or more wraps it. The frame
has then lasted as many words longer as were counted past word 31 (a whole frame once the count
reaches 63 in mode B), the receiver's frame count lags the line, and its next basic frame 0 falls
that many words after the line's K28.5. There the comma check fails, ``LOCK_LOSSES`` counts a
loss, and the search takes the next K28.5, one hyperframe later.

Probe runs
----------

These runs used a scratch build of the bench with a bound probe in the receiver that printed each
change of its synchronized rate with the word and frame count, and each loss and gain of lock.
They were not committed. In scratch copies of ``sweep_a`` every ``rst_n`` alone was moved by whole
``cpri_clk`` cycles (12 ``pll_clk`` cycles each) on top of its offset.

======= ========================== ======================================== ===========================
moved   fall, word of the frame    mode B framing, receiver words           lock
======= ========================== ======================================== ===========================
0       11                         12 to 17, mode A again at 18             kept
8       19                         20 to 25, again at 26                    kept
12      23                         24 to 29, again at 30                    kept
16      27                         28 to 33, again at 34 (3 words past 31)  lost at the receiver's
                                                                            frame 0, 182.777 us
18      29                         30 to 35, again at 36 (5 words past 31)  lost, 182.793 us
======= ========================== ======================================== ===========================

In the runs that lost lock only the first reset moved the count: the later ones, 3 or 5 words
earlier in the receiver's count, ended before its word 31. The mode B framing covered the six
words after the one in which ``rst_n`` fell in every run, which the model takes with one word of
margin at each end (``FRAMING_B_START`` and ``FRAMING_B_END`` in the model's receiver).

The model
---------

The model's receiver now follows the rule: for each ``rst_n`` alone on a mode A line with the rate
at mode A, it counts the words from the fall at both ends of each range, and where the count falls
behind the line it ends the lock at the receiver's own basic frame 0 and counts a loss. If the four
corners of the ranges disagree on whether lock is lost, or a second such reset comes before the
loss, the generator refuses the case instead of guessing. ``test_mode_b_framing_rule`` in
``tests/test_model.py`` checks the rule on five cases. With the rule in the model, the scratch
copies moved by 12, 15, 16 and 18 cycles passed the bench, the loss predicted for the one moved by 16
at line 22,425, 508 lines before the planned fall of lock; the copies moved by 19 and 20 cycles
(fall at words 30 and 31) were refused by the generator.

The test in sweep_a
-------------------

``sweep_a`` keeps its 36 resets and adds one ``rst_n`` alone 27 words into a basic frame after
them, with its rate packet at once, and a status request 107 lines after the first slot's K28.5,
between the predicted loss and the planned fall of lock 16 frames into that slot. On the RTL
(scratch bench build of the committed RTL and bench, seed 1)::

    CHECKS sweep_a seed 1: 116 of 116 required packets, 0 optional, 110 reports, 4114 words, 0 cut
    CHECKS sweep_a seed 1: 681 configuration words, 73 rst_n and 72 cpri_rst_n pulses after start-up, 73 first-cycle accesses
    CHECKS sweep_a seed 1: sweep of 36 cpri_rst_n, 37 rst_n and 36 joint resets
    BENCH PASS

The probe showed mode B framing from receiver word 28 to 33 and the loss at 182.769 us. The same
case written with the model's rule taken out fails on that report::

    BENCH FAIL sweep_a: status report 109 register 00000004 reads 00000000, expected 00000001 (at 183617.655 ns)

A first version put the case in a run of its own, ``relock_a``, which also compared
``LOCK_LOSSES`` and the packets after the new lock, and passed on the RTL. Sign-off takes twelve
bench runs at most and the bench has twelve, so the case went into ``sweep_a`` instead.

Not checked
-----------

- Falls at words 24, 25, 30 and 31, where the outcome depends on the phase of the clocks, are not
  run; the generator refuses them.
- ``LOCK_LOSSES`` is not compared in ``sweep_a``, since its ``cpri_rst_n`` pulses leave it open in
  the model, so only ``LINK`` = 0 shows the loss.
- The regain of lock after such a loss is not seen on its own: in ``sweep_a`` the planned fall of
  lock follows 16 frames later and its new segment brings the next K28.5.
- The misframed samples between the fall and the loss are not compared; the carriers are disabled
  by the reset then.
