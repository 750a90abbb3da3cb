Reset sweep and running sets
============================

We added two bench runs, ``sweep_b`` and ``sweep_a``, one for each rate mode. Each applies
``cpri_rst_n`` alone, both resets together and ``rst_n`` alone at minimum length, one reset at each
``pll_clk`` offset over three ``cpri_clk`` cycles after a FIFO write, in mid-traffic. A status report
follows every reset. After the sweep each run takes a polynomial set on every carrier at one slot
start and replaces it, still running, at the next, and compares symbols 0 and 1 of the second slot
with the model. The layout of the cases and what each report shows are in the verification note
(Privet-ULC verification, Reset sweep and What each run requires).

The bench is limited to twelve runs, and these two bring it to twelve. That is why each run holds
both tests in its mode instead of one run for the sweep and one for the sets.

Figures
-------

Simulated time is what Verilator printed at ``$finish``. Wall time is from the sign-off bench run
on the RTL (``--only lock,design,bench -j 3``, three runs at a time, ``nice -n 5``).

============== ======= ========== =================== =================== ======== ========
run            resets  offsets    stream (us)         simulated (us)      wall (s) reports
============== ======= ========== =================== =================== ======== ========
sweep_b        54      0 to 17    338.7               413                 2.20     55
sweep_a        108     0 to 35    397.4               472                 1.67     109
============== ======= ========== =================== =================== ======== ========

Both runs are about three times the 150 us that gate-level simulation can afford per run. Two slot
starts are needed for a set to be running when it is replaced, and the receiver reaches a slot start
at the earliest one hyperframe (66.7 us) after it locks, so the replacement alone takes two
hyperframes, two windows and the 74 us before the last report, about 355 us. The sweep adds 55 us in
mode B and 125 us in mode A. At the synthesized netlist's 2.2 us a wall second the two runs need
about 6.6 minutes for each of the four starts, and more on the final netlist.

The whole bench (12 runs) passed on the RTL in sign-off's bench check, 17 of 17 items, in 30.3 s of
summed run wall time against 25.8 s for the ten runs before. Both new runs also passed with
``+seed=2``, ``3`` and ``7`` (each with the same Verilator seed).

::

    CHECKS sweep_b seed 1: 67 of 67 required packets, 0 optional, 55 reports, 5423 words, 0 cut
    CHECKS sweep_b seed 1: 526 configuration words, 36 rst_n and 36 cpri_rst_n pulses after start-up, 36 first-cycle accesses
    CHECKS sweep_b seed 1: sweep of 18 cpri_rst_n, 18 rst_n and 18 joint resets
    CHECKS sweep_a seed 1: 115 of 115 required packets, 0 optional, 109 reports, 4097 words, 0 cut
    CHECKS sweep_a seed 1: 678 configuration words, 72 rst_n and 72 cpri_rst_n pulses after start-up, 72 first-cycle accesses
    CHECKS sweep_a seed 1: sweep of 36 cpri_rst_n, 36 rst_n and 36 joint resets

No RTL change was needed, and the runs found no RTL fault.

Bad inputs
----------

Each new run was seen to fail on RTL copies patched in a scratch folder, which were never committed.
The bench was built from each copy with the same Verilator options as sign-off and run from a folder
that links the committed cases.

=============================================== ============= ============= =========================
patch                                           sweep_b       sweep_a       older runs
=============================================== ============= ============= =========================
``rst_cpri`` held one more ``cpri_clk`` edge    FAIL, 54      FAIL, 108     ``reset_cpri`` and
(receiver misses the K28.5 in its first line)   checks        checks        ``reset_core`` pass
activation ORs the running set's first          FAIL, 13      FAIL, 7       ``poly_swap`` passes
difference into the loaded one                  checks        checks
write side no longer clears its pointer on the  FAIL, 11      FAIL, 8       ``reset_core`` fails,
read side's reset (``rd_busy_at_wr`` term)      checks        checks        ``reset_cpri`` passes
=============================================== ============= ============= =========================

The first lines of each failure::

    BENCH FAIL sweep_b: status report 1 register 00000004 reads 00000000, expected 00000001
    BENCH FAIL sweep_a: packet 108 differs in 372 of 374 words, first word 2: ...
    BENCH FAIL sweep_b: status report 55 register 0000000d reads 00000000, expected 0000000c
    BENCH FAIL sweep_b: required packet 54 did not arrive

A fourth copy, whose activation loads a third difference of 0, passed ``sweep_b`` and ``poly_swap``
and failed ``loop`` (one packet differs in 3 of 374 words).

Not checked
-----------

- Gate-level simulation of the new runs, coverage and mutants were not run here. Sign-off's whole
  runs made them later; in the release run of ``08e51b8`` (release 1.0.2, ``runs/signoff.rst``)
  both runs passed on both netlists, and coverage and mutants passed.
- The sweep runs reach no symbol start and no open window near a reset, so a FIFO fault that only
  repeats or drops a few entries just after a reset would not show at the ports.
- ``rst_n`` alone in mode A is placed 11 words into a basic frame. A scratch copy of ``sweep_a``
  with every such reset moved 19 cycles later (about 30 words into the frame) failed: the receiver,
  framing in mode B until the rate packet reaches it, lost lock and ``LINK`` read 0 in nine
  reports. Moved 17 cycles later it passed. The interface note did not say what the receiver does
  in this case, so it was listed in the design review and not tested. It now gives the rule, and
  ``sweep_a`` adds one ``rst_n`` alone 27 words into a frame that loses lock
  (``runs/late_reset_a.rst``).
- ``LOCK_LOSSES`` is not compared in either run, nor ``RATE_SWITCH`` in ``sweep_a``.
- The first-cycle rule for ``cpri_rst_n`` (the line at the third edge after the release is the first
  one sampled) is our reading of the two-flop synchronizer in the interface note, which gives no
  edge for it.
