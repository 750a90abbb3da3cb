Lock loss and the CPRI-side counters
====================================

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
