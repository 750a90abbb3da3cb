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

Third run
---------

We took the five survivors of the second run one at a time. For each we wrote the change into a
copy of its RTL file under ``build/mutcheck``, built the bench around the copy and ran the runs that
reach the changed logic. A second copy of the bench there printed the registers of every report,
the cycles that ``cfg_tready`` stays low and the fabric outputs shortly after ``rst_n``. Neither
copy is committed. The draw numbers are those of this run, in which the egress FIFO survivor is 19
(18 in the second run).

No test was added, and the bench and the cases are unchanged. Every survivor either changes
something that the interface note and the plan leave open, or changes nothing at the ports for any
input that they allow. A check written against the current RTL would only freeze its timing, so we
list the open questions below instead.

====== ===================================== ================================= =======================
number change                                seen at the ports                 outcome
====== ===================================== ================================= =======================
94     ``hold_after_word`` always 1          ``cfg_tready`` low for one cycle  open, the port's rate
                                             after every accepted word         is not specified
95     ``wr_busy`` falls at the first        nothing within the reset          equivalent for every
       ``cpri_clk`` edge after reset         lengths of the interface note     allowed reset
106    ``half_phase`` on the other phase     ``RATE_SWITCH`` and the           open, neither count is
                                             ``cfg_tready`` wait of a switch   tied to a port edge
                                             one cycle shorter
1      ``twiddle_active`` never falls        nothing, idle lanes stay clocked  equivalent at the ports
19     bit 0 of the storage's reset value    ``up_tdata[0]`` high while        open, data is not
                                             ``up_tvalid`` is low after reset  specified without valid
====== ===================================== ================================= =======================

94, the parser's early close
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the comparison stuck at 1, ``cfg_port`` drops ``cfg_tready`` for one cycle after every word it
takes, so the port moves at most one word every second cycle. Twiddle entries and the rate payload
already close the port, and they close it in the same way as before. Words still move in order and
none is lost. In ``mode_a`` the port fell after 257 of 320 accepted words on the RTL and after all
320 with the change, and in ``twiddle`` after 512 of 836 against 836. Both runs pass.

The interface note gives ``cfg_tready`` the valid/ready rule and names the waits of a twiddle load,
a rate change and ``rst_n``. It gives no rate for the port, and the 512-line margin of the cases is
an assumption of the generator, not a requirement. A check that ``cfg_tready`` stays high between
words would need that rule first.

95, the CDC FIFO's write-side handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the condition inverted, ``wr_busy`` is high during the write side's reset and falls at the
first ``cpri_clk`` edge after it, instead of waiting for ``rd_ack_at_wr`` and ``wr_clear_done``. The
change can matter only between that edge and the one where ``wr_busy`` falls in the RTL. We checked
the two cases that the minimum length of ``cpri_rst_n`` (16 ``cpri_clk`` cycles) leaves:

- The read side runs through the write side's reset. ``wr_reset_age[3]`` clears the write pointer
  after four cycles in reset, and the read side sees ``wr_busy`` within a few ``core_clk`` cycles,
  clears its own pointer and raises ``rd_ack``. At release ``rd_ack_at_wr`` is still 0 for one cycle,
  because its synchronizer was in reset, so the write side is open for that cycle. ``cpri_rx`` left
  reset in the same cycle and has no sample, so nothing is pushed. Once ``rd_ack_at_wr`` rises the
  write side stays shut until the read side has stopped clearing.
- The read side is in reset for the whole write-side reset. ``rd_busy_at_wr`` takes two cycles to
  rise after release, and in those the write side is open with no sample, as above. ``rd_busy`` then
  holds the write side shut and clears its pointer, and ``wr_ack`` releases the read side after it
  has cleared its own. ``rd_ack`` never rises, which the handshake does not need.

In both cases both pointers are 0 before the first sample, and each side opens only after the other
has stopped clearing, so every later sample takes the same path. The two designs differ only for a
write-side reset shorter than four cycles, where nothing clears the write pointer during reset. That
is below the interface note's minimum. We ran ``reset_cpri`` with pulses of two ``cpri_clk`` cycles
on both, and both passed, so the difference was not seen in simulation either. The sign-off's proof
did not decide it, so the mutant stays a survivor.

106, the divider phase copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``half_seen`` read as it is, ``open_a`` changes at the edges where ``pll_half_clk`` rises, and
``core_phase`` marks the ``pll_clk`` edges where the mode A ``core_clk`` falls instead of those where
it rises. The mode A enable flop then takes ``open_a`` on the edge that launches it. A zero-delay
simulation resolves that race in one way, and the hold hazard that the divider phase copy avoids
is not seen. What changes at the ports is one cycle in the rate switch:

======================= ================= ================= ==============================
switch                  ``RATE_SWITCH``   ``RATE_SWITCH``   ``cfg_tready`` low, RTL/change
                        RTL               change
======================= ================= ================= ==============================
B to A at start-up      10                9                 21 / 20
A to B                  9                 8                 16 / 15
B to A                  10                9                 21 / 20
======================= ================= ================= ==============================

The rows are the three switches of ``rate_switch``, and the report of ``mode_a`` reads 10 and 9.
``cfg_tready`` counts the cycles from the acceptance of the rate payload. The interface note defines
``RATE_SWITCH`` from the last rate request to the first ``core_clk`` edge at the new rate, but ties
the request to no port edge, and ``core_clk`` is not seen at the ports. The plan estimates about ten
cycles and the limit is 100 ns. Both designs meet that, and the wait of ``cfg_tready`` moves with
the count, so the shift cannot be judged from the ports.

1 and 19
~~~~~~~~

Survivor 1 keeps ``twiddle_active`` high after the first accepted load, so every lane's clock gate
stays open. ``tw_accept`` reads ``CARRIER_ENABLE`` and ``buffers_idle`` only, so later loads,
carrier enables and ``TWIDDLE_LOADS`` and ``TWIDDLE_REFUSED`` are as before. On a running clock an
idle lane loads only ``read_data`` from the buffer read select and the twiddle SRAM's read register,
which the memory model makes unknown while it is not enabled. Its other registers already hold the
values that more edges would give them, since the lane ran for its whole read-out. In both designs
the lane is clocked on the edge that sees ``start``, and that edge loads ``read_data`` before the
first butterfly reads it. The twiddle register is read only after a fetch. The change costs power
and nothing else. An assertion on ``twiddle_active`` would have to reach inside the design, which
the sign-off bars for the bench.

Survivor 19 sets bit 0 of every egress FIFO entry on reset. ``egress_port`` loads ``up_tdata`` from
the FIFO whenever the fabric side is ready, valid or not, so ``up_tdata[0]`` reads 1 with
``up_tvalid`` low from the third edge after ``rst_n`` until the first word. The bench read
``0000000000000001`` there with the change and 0 on the RTL. Every entry is written before it is
read as a valid word. The interface note gives ``up_tdata`` no value while ``up_tvalid`` is low, and
the RTL shows stale words of earlier packets there too.

Results
~~~~~~~

We ran ``--only lock,design,bench``, ``--only mutants`` and ``--only coverage`` once each on the RTL
and bench of commit 0279584, which this record leaves unchanged. All ten runs pass with
``BENCH PASS`` and took 26.8 s of simulation together (``rtl_simulation_s``), on a machine shared
with other runs. The mutant check took 19 minutes.

====================== ============= ============= ============= =====
draw                   first run     second run    third run     bar
====================== ============= ============= ============= =====
all modules            24 of 30      28 of 30      28 of 30      26
control logic          18 of 20      17 of 20      17 of 20      14
====================== ============= ============= ============= =====

The check proved 3 mutants of the first draw and 1 of the second equivalent and drew others in
their place. The survivors are 1, 19, 94, 95 and 106 as above. Coverage reached 98.6% of lines
(1,736 of 1,761) and 97.0% of branches (714 of 736).

Still open
~~~~~~~~~~

- The interface note should say whether the configuration port takes a word in every cycle outside
  the waits it names. If it does, a bench check on ``cfg_tready`` catches 94.
- ``RATE_SWITCH`` has no port edge to start from, so no bench can check its value to the cycle.
- 95 and 1 stay as survivors until a proof on a smaller part of the design shows them equivalent.
- The hand checks used RTL copies with the change written in, not the check's own mutated netlist.

Fourth run
----------

The open questions of the third run are now settled in the interface note, and each survivor that
changes something at the ports has a check aimed at it. The RTL is unchanged. The new checks run in
every run of the bench, so no run was added:

- 94: the configuration port takes a word in every cycle outside the waits of an accepted twiddle
  entry, a rate switch and ``rst_n``. The bench follows the packets in the words it sends and fails
  on ``cfg_tready`` low outside those waits.
- 106: ``RATE_SWITCH`` counts from the second edge after the payload word moves to the first
  ``core_clk`` rise at the new rate, and the interface note gives its value for each direction and
  divider phase. The bench reads that phase from the edges at which ``up_tvalid`` rises in mode A
  and compares every report that follows a switch.
- 19: ``up_tdata``, ``up_tkeep`` and ``up_tlast`` read 0 from the third edge into ``rst_n`` until
  the first word, and the bench checks it.

Before the mutant check we wrote each of the three changes into a copy of its RTL file outside the
repository, built the bench around it and ran the runs that reach it. Each failed on its new check:

.. code-block:: text

   BENCH FAIL mode_a: cfg_tready low outside the waits of a twiddle load, a rate change and rst_n (at 68.139 ns)
   BENCH FAIL rate_switch: RATE_SWITCH 8 after the switch to mode B, expected 9 (at 892809.673 ns)
   BENCH FAIL mode_a: RATE_SWITCH 9 after the switch to mode A, expected 10 (at 420051.799 ns)
   BENCH FAIL workload: up_tdata 0000000000000001, up_tkeep 00, up_tlast 0 with up_tvalid low before the first word after rst_n (at 67.461 ns)

We then ran ``--only lock,design,bench,mutants -j 3`` once on commit 0263d69, whose RTL, bench and
cases the later commits leave unchanged. All ten runs pass
(``rtl_simulation_s`` 27.6 s, rate_switch 893 us of simulated time against 915 us before). The mutant
check took 18 minutes and caught the three with the check's own mutated netlist:

.. code-block:: text

   94,control,caught,test=scan_mode,"rtl/cfg_parser.v:137: 'state_next == TW_DATA' stuck at 1, ..."
   106,control,caught,test=mode_a,"rtl/clock_ctrl.v:98: u_clock_ctrl.half_seen inverted in '~half_seen', ..."
   19,all,caught,test=scan_mode,"rtl/egress_fifo.v:31: bit 0 of a constant inverted in 'if (wr_rst) begin', ..."

====================== ============= ============= ============= ============= =====
draw                   first run     second run    third run     fourth run    bar
====================== ============= ============= ============= ============= =====
all modules            24 of 30      28 of 30      28 of 30      29 of 30      26
control logic          18 of 20      17 of 20      17 of 20      19 of 20      14
====================== ============= ============= ============= ============= =====

As before, the check proved 3 mutants of the first draw and 1 of the second equivalent and drew
others in their place.

Survivors
~~~~~~~~~

1, the twiddle-load flag that holds the lane clock gates open
  The gating is the specified behaviour, but nothing at the ports depends on it, as the third run
  found. An assertion on the lane gate would have to name a signal inside the design. Sign-off's
  bench rules fail any reference into ``dut``, and its gate-level simulation flattens the
  synthesized and final netlists into numbered nets, where only macro instances keep a name. Such a
  probe would therefore fail in both places, so the bench has none and the mutant stays a survivor.
  The gate can be seen only in power, which no bench run judges.

95, the CDC FIFO's write-side handshake
  No test within the interface note can see it. The change lets ``wr_busy`` fall at the first
  ``cpri_clk`` edge after the write side's reset. After a reset of at least four cycles the write
  pointer has been cleared, and the receiver delivers no sample until it has locked again (K28.5
  and frames 1 to 3, at least 128 lines), by which time both designs have both pointers at 0 and
  both sides open. With ``rst_n`` held well past ``cpri_rst_n`` both designs keep the write side
  shut through ``rd_busy``, and they open it a few cycles apart after ``rst_n``. The samples of
  those cycles lie in the time after a reset in which the interface note promises no sample, and
  the model counts them as lost. Only a write-side reset shorter than four cycles, below the
  minimum of 16, separates the two designs.

Still open
~~~~~~~~~~

- The placement of the two requests in ``rate_switch`` rests on the RTL's lane latency, which the
  model does not give. The bench fails if no packet was leaving at a request.
- The check on the divider phase was run on the RTL from zeros and, by hand, from random starts
  (``+verilator+rand+reset+2``, seeds 2 and 4, both phases). The gate-level simulation of sign-off
  was not run.

Release 1.2
~~~~~~~~~~~

``make test`` on the RTL of ``db1a821``, with the seven repairs: 28 of 30 and 19 of 20 control
mutants caught, coverage 99.1% of lines and 98.0% of branches. The draw moved with the changed
expressions, so the numbers differ from those above.

============ ====================================================== ================================
mutant       change                                                 verdict
============ ====================================================== ================================
1            ``u_cfg_parser.twiddle_done`` stuck at 0 as the         survivor, the twiddle-load flag
             condition of ``twiddle_active <= 1'b0``                 above
24           ``u_prefix_loop.u_multiply.sum_lower[5]`` stuck at 0    survivor, new; no run shows it
94 (control) ``wr_busy & rd_ack_at_wr & wr_clear_done`` inverted,    survivor, the write-side
             in the logic of ``u_cdc_fifo.wr_busy``                  handshake above (95 before)
============ ====================================================== ================================

Mutant 24 holds one bit of a low partial sum of the prefix loop's multiplier at 0, which takes 32
from a product whose bit 5 is set. No run's packets change with it. A trial case chose the crafted
B pairs of ``loop`` so that one product of each had bit 5 set, and with it the carry that the
mutant drops; the twelve runs still passed with the mutant written into the RTL by hand. A likely
reason, not settled, is that the repaired early test compares the B sum with B's magnitude sum,
and both fall alike when a positive re falls by one. The trial was not kept. The write-side
handshake stays out of reach for the reason given above, and samples now follow a lock only from
basic frame 128, which widens that gap.

Aimed case for mutant 24
^^^^^^^^^^^^^^^^^^^^^^^^

A change in a low bit of the pair sums moves a decision of the loop only when the decision sits on
its threshold, and both sides of the early and usable tests move together. F's angle moves with
any change of F's im, by about one part in |F|. The pairs that ``loop`` gave carrier 0 in symbol 0
kept F's pairs clear of any carry, so the mutant changed only the re of the two B pairs inside F;
and with |F| about 134,000 even a lost carry in the im of every F pair would have turned F by about
4 of the angle's 65,536 steps a turn.
The case generator now gives carrier 0's F pairs in symbol 0 a small size (re about 22, |F| about
1,200), and picks each so that bit 5 is set in the first product of its im and clear in the
second, with their difference less than 32 above a multiple of 4096: im then falls by one in
every F pair when the multiplier loses bit 5 of its products, and F turns by about 2.6 degrees.
The early test stays exactly one past its threshold, since the adjusting pair is chosen after F
(``threshold_pairs`` in ``tests/gen_cases.py``).

What was run:

- The reference model with its pair products cut as the mutant cuts them (a scratch patch of the
  model's prefix loop, not kept): on the case before the change every expected word equals the
  unpatched model's, as the survivor showed; on the new case carrier 0's symbol 4 differs.
- Sign-off's compiled benches of the ``make test`` run of the repaired RTL (the draw above), run
  by hand on the new ``loop`` case: the plain bench passes (``BENCH PASS``), and the mutated bench
  with ``+signoff_mutant=24``::

      BENCH FAIL loop: packet 25 differs in 372 of 374 words, first word 2: 0ff449f4b93fa060091 against 0ffd45e8b93fd060091 (at 454779.687 ns)
      BENCH FAIL loop: 1 failed checks

  Packet 25 is carrier 0 in symbol 4, the first after its quiet symbols; fcorr after symbol 0
  differs and the quiet symbols hold it.
- The same bench with an unrelated mutant (0) passes ``loop``.

The count of the whole draw on the new case comes from the next ``make test`` or sign-off run;
the records of that run give it (``runs/signoff.rst``).

