Mutants
=======

Sign-off draws 30 mutants over all modules and 20 more in control logic, and a mutant is caught
when some bench run fails or hangs. The bars are 26 of 30 and 14 of 20. We ran the check with
``signoff run signoff/privet_ulc.toml --only mutants -j 4``. It takes about 20 minutes.

First run
---------

The nine runs of the bench caught 24 of 30 over all modules and 18 of 20 in control logic, so the
first bar was missed. The survivors:

====== ===================================================================== =============================
number change                                                                effect at the ports
====== ===================================================================== =============================
1      ``cfg_regs.v:152``, ``twiddle_done`` stuck at 0 as the condition      none, ``twiddle_active``
       that clears ``twiddle_active``                                        only holds the lane clock
                                                                             gates open
5      ``precomp.v:149``, bit 3 of ``slot_distance`` stuck at 0              a set exactly 8 slots late
                                                                             reads as on time, so
                                                                             ``POLY_LATE`` is 1 short
18     ``egress_fifo.v:31``, bit 0 of the storage's reset value inverted     none, the storage is
                                                                             written before it is read
23     ``signed_multiply.v:50``, ``sum_lower[5]`` of the prefix loop's       bit 5 of every prefix pair
       multiplier stuck at 0                                                 product lost
25     ``clock_mux_test.v:12``, pin B2 (``test_mode``) of the ``cpri_clk``   ``cpri_root`` carries no
       test mux stuck at 0                                                   ``scan_clk`` in test mode
27     ``clock_delay.v:10``, the ``scan_clk`` input of the delay in front    the same
       of the ``cpri_clk`` test mux stuck at 1
94     ``cfg_parser.v:137``, ``state_next == TW_DATA`` stuck at 1 in         control draw
       ``hold_after_word``
95     ``cdc_fifo.v:136``, ``wr_busy & rd_ack_at_wr & wr_clear_done``        control draw
       inverted
====== ===================================================================== =============================

No run ever raised ``test_mode``, so nothing reached 25 and 27. The only late set in the cases was
one slot late, which leaves bit 3 of the distance at 0 with or without the mutant. Mutant 23 moves
a pair's ``pr`` or ``pi`` by one only when the low 12 bits of its sum lie just above a multiple of
4096, and the decisions of the loop hardly ever sit that close to their thresholds.

What was added
--------------

The RTL was not changed. We added tests instead:

- ``poly_swap`` sends carrier 4 its set again during symbol 13 of the first slot, naming the slot
  eight slots before the one where it is applied. ``POLY_LATE`` must read 2 in the final report.
- A tenth run, ``scan_mode``, resets the block in functional mode, stops ``pll_clk`` and
  ``cpri_clk``, raises ``test_mode`` with ``scan_en`` low and runs ``scan_clk`` at 10 ns. A mode B
  stream on ``scan_clk`` must give hyperframe lock, and a status report must leave the egress port
  with the right header, ``ID`` and ``LINK`` = 1. It takes 19 us of simulated time.
- In ``loop``, symbol 0 of carrier 0 now has 32 chosen prefix pairs. They put the timing error
  exactly one above its threshold, with ``re`` of each B pair less than 32 above a multiple of 4096,
  so T steps to 1 for the following symbols. A product that loses a low bit leaves T at 0, and
  every later window of the carrier starts one sample early.

Before the second run we checked 5, 23, 25 and 27 by hand, each with a copy of one RTL file under
``build/tests2/mutcheck`` that carried the change. Each failed its run:

.. code-block:: text

   BENCH FAIL poly_swap: status report 1 register 0000000a reads 00000001, expected 00000002
   BENCH FAIL loop: packet 8 differs in 372 of 374 words, first word 2: ...
   BENCH FAIL scan_mode: status report 1 register 00000004 reads 00000000, expected 00000001

Second run
----------

All ten runs pass (``--only lock,design,bench``, every run ``BENCH PASS``). The runs took 29.0 s
together, and scan_mode 0.03 s of them, while the machine ran at a load of about 13. The mutant
check then gave:

====================== ============= ============= =====
draw                   first run     second run    bar
====================== ============= ============= =====
all modules            24 of 30      28 of 30      26
control logic          18 of 20      17 of 20      14
====================== ============= ============= =====

Mutants 5, 23, 25 and 27 are caught, by ``poly_swap``, ``loop`` and ``scan_mode`` (twice). Over all
modules only 1 and 18 survive, and neither has any effect at the ports. The first changes a clock
gate enable, and the second the reset value of storage that is never read before it is written.
The control survivors are 94 and 95 as before and a new one:

.. code-block:: text

   survivor 106 (control): rtl/clock_ctrl.v:98: u_clock_ctrl.half_seen inverted in '~half_seen',
   in the logic of u_clock_ctrl.half_phase

The divider phase copy came into ``clock_ctrl.v`` between the two runs and moved draw 106, which
had been a caught mutant in ``fft_lane.v``. It is not looked into here.

Open points
-----------

- The sign-off report still lists the mutant check as pending, and its pending item fails because
  nothing fails under that row now. The row in ``signoff/pending`` must go.
- 94, 95 and 106 have no test aimed at them. The control bar holds without one.
- The hand checks used RTL copies with the change written in, not the check's own mutated netlist.
