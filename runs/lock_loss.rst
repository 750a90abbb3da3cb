Lock loss and the CPRI-side counters
====================================

A symbol cut by a loss of lock
------------------------------

In release 1.1.0 the core kept its own position counter for each carrier and ended a filling
symbol only at its window end, at a position 0, or on a flush. Nothing told it that the receiver
had lost lock, so after a new lock every sample at a position other than 0 went on filling the
interrupted symbol at the counter's address. Two cases in ``cpri_faults`` show it:

- Lock falls 160 samples before the latest window end of symbol 7 and the line starts again 8 words
  later at a later hyperframe. The new samples completed the window of symbol 7, and the packet
  carried its header (subframe 2, symbol 7) with PRBs partly from the new line.
- A K28.5 one byte late, inside the window of the symbol after that, realigns the line in that
  word. Basic frames 0 to 3 of the new alignment are not delivered, so the samples after it were
  written 32 addresses early and the symbol (subframe 2, symbol 10) was sent.

The receiver now marks sample 0 of every carrier in the first frame that it delivers after a lock,
in bit 9 of the sample word, which was a zero bit of the slot field, so the CDC FIFO keeps its
width. Precompensation drops a symbol still filling when such a sample is not a symbol start, with
the abort that a start of a disabled carrier already uses, and writes no sample until the next
position 0. The rule follows ``cpri_rst_n``: the symbol gives no packet and no count in
``SYMBOLS_DROPPED``, which counts only symbols that find no free buffer at their start. The model
ends each symbol at every new lock, so a window that does not arrive whole gives no packet.
``test_relock_ends_symbol`` in ``tests/test_model.py`` checks that rule alone.

The failing lines on 1.1.0 (``cpri_faults`` with the new cases, RTL of d990034)::

  BENCH FAIL cpri_faults: unexpected U-plane packet eAxC 0801 frame 00 bytes 10-11 2007
  BENCH FAIL cpri_faults: unexpected U-plane packet eAxC 0803 frame 00 bytes 10-11 2007
  BENCH FAIL cpri_faults: unexpected U-plane packet eAxC 0804 frame 00 bytes 10-11 2007
  BENCH FAIL cpri_faults: unexpected U-plane packet eAxC 0801 frame 00 bytes 10-11 200a
  BENCH FAIL cpri_faults: unexpected U-plane packet eAxC 0803 frame 00 bytes 10-11 200a
  BENCH FAIL cpri_faults: unexpected U-plane packet eAxC 0804 frame 00 bytes 10-11 200a
  BENCH FAIL cpri_faults: status report 1 register 0000000d reads 00000015, expected 0000000f

============== ============== ===================== ==================== ==================
run            length         RTL of 1.1.0          RTL now              ``LOCK_LOSSES``
============== ============== ===================== ==================== ==================
cpri_faults    643 to 831 us  6 unexpected packets  15 packets, pass     5 (3 before)
============== ============== ===================== ==================== ==================

The realignment case fills the cut window on 1.1.0 only because the receiver delivers from basic
frame 4 of the new alignment. With a later first frame the new samples could not complete that
window before the next symbol start, and the case would check only that the cut symbol gives no
packet. The loss in symbol 7 does not depend on it as much, since the new line leaves 1,200 samples
of its first symbol after its K28.5.

Counters under cpri_rst_n
-------------------------

``LOCK_LOSSES`` and ``CDC_OVERFLOW`` count changes of two toggles from the ``cpri_clk`` side, the
receiver's ``lock_loss_toggle`` and the CDC FIFO's ``overflow_toggle``. In release 1.1.0 both were
cleared by ``cpri_rst_n``, so a reset after an odd number of events changed its toggle and counted
once more. The model marked both registers unknown after any ``cpri_rst_n``, and no run compared
them there.

The toggles are now cleared only once the FIFO's read side has acknowledged the write side's reset
(``toggle_clear`` in the CDC FIFO). The read side holds ``rd_flush`` high from the start of that
reset until at least one ``cpri_clk`` cycle after the clear, and the status registers count no
toggle change while ``rd_flush`` is high. ``rst_n`` is handled as before: the synchronizers of the
toggles run through it and the seen copies follow them, so the two sides agree when it ends. The
toggles are still cleared at power-up, where both resets are asserted.

The model now compares both registers after ``cpri_rst_n``. The sweep runs drop ``cpri_rx_lock``
for 8 words three times between the ``cpri_rst_n`` offsets and the joint resets, with reports
after each fall and each reset, and ``reset_cpri``, ``reset_core`` and the sweep runs no longer
leave the two registers out.

======================================== ===================== =====================
run, new cases                           RTL of 1.1.0          RTL now
======================================== ===================== =====================
sweep_b                                  5 reports fail        pass
sweep_a                                  5 reports fail        pass
reset_cpri, reset_core                   pass                  pass
======================================== ===================== =====================

The failing lines on 1.1.0 in ``sweep_b`` (``sweep_a`` fails in reports 38 to 42 alike)::

  BENCH FAIL sweep_b: status report 20 register 0000000c reads 00000002, expected 00000001
  BENCH FAIL sweep_b: status report 21 register 0000000c reads 00000002, expected 00000001
  BENCH FAIL sweep_b: status report 22 register 0000000c reads 00000003, expected 00000002
  BENCH FAIL sweep_b: status report 23 register 0000000c reads 00000004, expected 00000002
  BENCH FAIL sweep_b: status report 24 register 0000000c reads 00000005, expected 00000003

Reports 21 and 23 follow a reset after one and after two losses. The first adds a count on
1.1.0, the second does not, and every later report carries the extra counts.

No run makes the FIFO overflow together with a reset. Outside test mode the FIFO does not fill with
``LANES`` = 3, and the scan run takes no reset events, so a reset after an odd number of overflows
is not simulated. The overflow toggle takes the same clear and the same masking as the loss toggle.

Checks
------

``make bench`` passes all twelve runs in 36.5 s of simulation. ``make test`` passes with 99.0% of
lines and 97.5% of branches covered and 29 of 30 mutants caught (19 of 20 in control logic). The
two survivors are the ones the design review lists, the twiddle-load flag and a term of the CDC
FIFO's write-side handshake. ``make check-reset`` passes on the RTL.

Not run: gate-level simulation, synthesis and timing of the new ``rd_flush`` path into the
``pll_clk`` domain (one register, then the counters' enable), and sign-off's crossing check, which
needs the final netlist. A reset after an odd number of CDC FIFO overflows is not simulated, as
said above.

With the framing repair
-----------------------

Joined with the repair that reads HFN and BFN from Z.64.0 and Z.128.0, the receiver delivers from
basic frame 128 after a lock, and ``cpri_faults`` has 9 packets with ``LOCK_LOSSES`` = 5. We ran
the twelve runs on the joined RTL of ``db1a821`` with precompensation's relock handling taken out
(the three changed lines of ``precomp.v`` restored). Only ``cpri_faults`` failed, on the cut
symbol 7, and the realignment case no longer fills its window, as expected above::

  BENCH FAIL cpri_faults: unexpected U-plane packet eAxC 0801 frame 00 bytes 10-11 2007
  BENCH FAIL cpri_faults: unexpected U-plane packet eAxC 0803 frame 00 bytes 10-11 2007
  BENCH FAIL cpri_faults: unexpected U-plane packet eAxC 0804 frame 00 bytes 10-11 2007
  BENCH FAIL cpri_faults: status report 1 register 0000000d reads 0000000c, expected 00000009

A loss after rst_n alone
------------------------

The lock counter repair above masked every toggle change while the CDC FIFO's registered
``rd_flush`` was high, and the seen copies followed the toggles meanwhile. ``rd_flush`` is also
high in the read side's own reset handshake after ``rst_n``, from the reset until the write side's
acknowledgement has returned and the FIFO opens, and no toggle is cleared there. With ``cpri_clk``
stopped through ``rst_n`` it stays high until ``cpri_clk`` runs again, so a loss that the receiver
sees at its first edge was never counted; with ``cpri_clk`` running, a loss in the first few ns
after ``rst_n`` rose was lost as well. In release 1.2 ``LOCK_LOSSES`` read 0 in both cases, and
``CDC_OVERFLOW`` takes the same mask.

The mask now follows the write side's reset only: the read side raises ``toggle_mask`` when it sees
``wr_busy`` through its synchronizer, before the write side can clear a toggle, and holds it until
the FIFO opens; ``cfg_regs`` registers it in the ``pll_clk`` domain (reset value 0) and counts no
change while it is high. After a write-side reset the mask ends one ``core_clk`` cycle later than
the old one, and after ``rst_n`` alone there is none.

Two cases were added (``tests/gen_cases.py``; the locked testbench needed no change):

- ``reset_core``: the line locks, and five basic frames later ``rst_n`` falls with ``cpri_clk``
  stopped on the last line with ``cpri_rx_lock`` high. The receiver sees lock low at its first
  edge after the restart, for 4 words, before the K28.5 that starts the run's traffic. A report
  5 us after that K28.5 expects ``LOCK_LOSSES`` = 1 and ``LINK`` = 1.
- ``sweep_b``: 30 ``rst_n`` alone, each followed by 4 words of lock low from 0.2 to 80 ns after
  ``rst_n`` rises, in single ``pll_clk`` cycles to about 8 ns and in lines beyond; a report after
  each new lock expects ``LOCK_LOSSES`` = 1. Thirty losses leave the loss toggle as they found it,
  so the later steps of the sweep meet the same toggle values as before.

The locked testbench was compiled by hand against the RTL of release 1.2 (``e239651``) and against
the mended RTL (``ebcf093``), and run from seed 1 on the new cases:

======================================== ===================== =====================
run, new cases                           RTL of release 1.2    RTL now
======================================== ===================== =====================
reset_core                               report 1 fails        pass
sweep_b                                  reports 19 to 27 fail pass
======================================== ===================== =====================

The failing lines on release 1.2::

  BENCH FAIL reset_core: status report 1 register 0000000c reads 00000000, expected 00000001 (at 9659.805 ns)
  BENCH FAIL sweep_b: status report 19 register 0000000c reads 00000000, expected 00000001 (at 31134.099 ns)
  ...
  BENCH FAIL sweep_b: status report 27 register 0000000c reads 00000000, expected 00000001 (at 43634.385 ns)

Reports 19 to 27 follow the nine earliest losses, up to about 6 ns after ``rst_n`` rises; the
later 21 steps pass on release 1.2 too.

``make test`` on ``ebcf093`` (6 jobs): the model's tests, among them a new one that a loss one line
after ``rst_n`` counts and one a line before it does not, the cases regenerated equal to the
committed ones, bench 17 of 17 items, coverage 99.1% of lines and 98.0% of branches, mutants 29 of
30 and 19 of 20 (survivors 1 and 94, as before). The mended RTL's bench also passes both runs from
seeds 2 and 3 (by hand). With ``LANES`` = 4, in a scratch copy of the RTL of each side with that
default and the two runs' cases written for 4 (``tests/gen_cases.py --lanes 4``, not committed),
the picture is the same: release 1.2 fails ``reset_core`` once and ``sweep_b`` nine times on
``LOCK_LOSSES``, the mended RTL passes both. Not simulated: a CDC FIFO overflow together with a
reset (as before).

A loss after an rst_n that outlasts cpri_rst_n
----------------------------------------------

The mend above still cleared the toggles when the CDC FIFO's read side acknowledged a write-side
reset (``toggle_clear`` = ``wr_busy`` and ``rd_ack`` through its synchronizer), and masked them from
the read side's first sight of ``wr_busy`` until the FIFO opened. When ``rst_n`` outlasts the write
side's reset of a ``cpri_rst_n``, that acknowledgement can come only after ``rst_n`` rises, about
12 ns later in mode B, while the receiver, released and locked again during ``rst_n``, is running.
The clear took precedence over a loss in its own cycle and set back a toggle that a loss had flipped
a few cycles before, under the mask, so a loss within about 6 ns of ``rst_n``'s rise left no count.
The overflow toggle had the same clear.

Now the toggles are cleared only inside the write side's reset, from its third ``cpri_clk`` cycle
(``wr_reset_age[1]``), and neither flips while that reset is seen. ``toggle_mask`` is
``wr_reset_age[0]``: it rises at the first write cycle of the reset and falls at the first after
it, two cycles ahead of the clear and three ahead of the earliest loss after the release. The core
synchronizes it with a synchronizer beside the toggles' (``u_toggle_mask_sync`` in ``cfg_regs``)
and registers it once more, so it covers the clear and nothing else, whatever ``rst_n`` and the
FIFO's handshake do. The read side's ``rd_wr_reset`` is gone (commit ``268129b``).

The locked testbench holds each ``rst_n`` for 64 ``pll_clk`` cycles, 43 ns, shorter than a
``cpri_rst_n`` of 16 ``cpri_clk`` cycles, so no case can keep ``rst_n`` low for the microsecond of
the fault's first description. What the fault needs is that the write side's reset handshake ends
after ``rst_n`` and that the receiver has locked again before ``rst_n`` rises. Two kinds of step in
``sweep_b`` give that (``tests/gen_cases.py``, ``joint_drops`` and ``joint_event_drops``; the locked
testbench needed no change):

- 30 JOINT_DROP steps: the sweep's ``cpri_rst_n``, then ``rst_n`` from 0.5 to 3.5 ``pll_clk``
  cycles after ``cpri_rst_n`` rises, while the write side is still in its reset; the receiver locks
  at the first line it samples, and 4 lock-low words start 0.5 to 86 ns after ``rst_n`` rises, in
  single ``pll_clk`` cycles to about 10 ns and in lines beyond.
- 7 JOINT_EVENT steps: a reset event of the case drops ``cpri_rst_n`` 13 lines ahead of the sweep's
  ``rst_n``, so both are low together at the ports; the lock-low words start 0.17 to 4.9 ns after
  ``rst_n`` rises.
- Each report after the new lock expects ``LOCK_LOSSES`` = 1. One fall of lock after the steps
  returns the loss toggle to 0 for the rest of the sweep.

The locked testbench was compiled by hand with the open simulator against the RTL of release 1.3
(``f15de8a``) and the mended RTL (``268129b``):

======================================== ========================= =====================
run                                      RTL of release 1.3        RTL now
======================================== ========================= =====================
sweep_b, seeds 1 and 2                   reports 49 to 54 and      pass (also seed 3)
                                         79 to 85 fail, and 86
                                         to 92 by one count
all twelve runs, seed 1                  not run                   pass
``LANES`` = 4 (scratch): sweep_b,        sweep_b fails as above;   all three pass
reset_core, reset_cpri, seed 1           the other two pass
======================================== ========================= =====================

Reports 49 to 54 follow the six earliest JOINT_DROP steps (losses up to about 4 ns after ``rst_n``
rises) and 79 to 85 all seven JOINT_EVENT steps; 86 to 92 read one less because no ``rst_n`` clears
the count between them. The failing lines on release 1.3 begin::

  BENCH FAIL sweep_b: status report 49 register 0000000c reads 00000000, expected 00000001 (at 78008.985 ns)
  ...
  BENCH FAIL sweep_b: status report 85 register 0000000c reads 00000000, expected 00000001 (at 134259.255 ns)

In the release run of release 1.4 (``runs/release.rst``) ``sweep_b`` with the new steps passes on
the synthesized and the final netlist of R58, from three random starts and from all ones.

Not simulated: an overflow of the CDC FIFO together with a reset, and the new steps in mode A. The
committed cases are for ``LANES`` = 3; the ``LANES`` = 4 cases were written to a scratch folder.
