Divider value in scan shift
===========================

The ``scan_shift`` constraints set case 1 on the output of ``u_clock_ctrl.u_half_buf``, the buffer
after the divider flop. In shift the divider is a scan flop that stays off the chains and loads its
scan input, and that input was tied low. Whether ``pll_half_clk`` then reads 0 or 1 depends on
whether synthesis drives the buffer from the flop's inverted output directly or through an
inverter, and neither the RTL nor the flow decided it. With 1 the latch of the mode A gate is never
transparent in shift, so ``test_mode`` cannot shut the gate, and a die that enters shift with that
latch at 1 has ``core_clk`` stuck high. R42's netlist has one inverter there, so it read 0, the
opposite of the constraint, and its scan flush passed from an unknown start.

Fix
---

- The floorplan stage traces the path from the divider's output to ``u_half_buf``, counts its
  inverters and ties the divider's scan input to the value that leaves ``pll_half_clk`` low in
  shift (cell ``divider_scan_tie`` on net ``divider_scan_in``; R51 gave both one name, which
  sign-off's netlist reader refused). It stops if the path is anything but a chain of buffers and
  inverters.
- The ``scan_shift`` constraints, and with them the hand-off SDC, set case 0 on the buffer's
  output.
- ``make check-scan-fails`` gives the scan flush a second bad input, the layout netlist with
  ``divider_scan_tie`` tied to the other value (``scripts/flip_divider_tie.py``), which is what a
  netlist of the other polarity had under the old low tie. The flush must reject it.

An AND cell after the divider that took ``test_mode`` inverted was tried first (commits
``cac5163`` and ``77e2a8b``). It holds the clock low by the RTL alone, but the tree builder then
took ``pll_half_clk`` as a tree of its own and no longer built the delay chain of the ``pll_clk``
registers, and the core registers came out later:

============================== ==================== ==================== ==========================
layout at the tree stage       core registers, mean ``pll_clk`` registers ECO, clock margins short
============================== ==================== ==================== ==========================
AND then buffer (first trial)  441.1 ps             344.3 ps             68.6 ps in round 1, then
                                                                         stopped on the trunk head
AND alone, RTL of ``15c3b14``  414.8 ps             346.9 ps             31.3 ps at the best round
buffer, same RTL (trial tB)    397.3 ps             476.3 ps, then
                                                    trimmed to 372.4 ps
============================== ==================== ==================== ==========================

The ECO's best state with the AND stayed 31 ps short of the clock report's margins, so the buffer
was kept and the value is set where the flop is tied.

On R50 to R52 the floorplan stage found one inverter between the divider's output and the buffer and tied
the scan input low (``2_floorplan.log``). ``make check-scan check-scan-fails`` on R50:

.. code-block:: text

    PASS scan_flush: 8 chains, 8732 bits compared, 0 wrong, 20964 on chains (build/checks_pre/layout/6_final.v)
    FAIL scan_flush: 8 chains, 8732 bits compared, 7600 wrong (build/checks_pre/flipped_divider.v, ...)
    scan_flush rejected the divider that leaves the mode A clock high in shift, as it must

Unchecked
---------

- Capture with ``scan_en`` low and ``test_mode`` high is not constrained, as before, and in it the
  divider toggles.
- The bench runs the RTL, which has no scan, so no bench run shows the shift value. The scan flush
  on the layout netlist is the check.
