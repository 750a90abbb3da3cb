Equivalence of the placed netlist
=================================

We proved the placed two-lane netlist equal to its RTL with ``make equiv``, and checked that a
netlist with one changed gate does not pass (``make equiv-fails``). Every run used 4 threads.

Setup
-----

The RTL and the lane count changed in the working tree while the shared build was being placed,
so the placed database there was made from an RTL state that was never committed, and no
reference could be written for it. We therefore laid out our own copy, with the RTL of commit
``0a66f56`` at ``LANES = 2`` and the flow scripts of the working tree::

    make place BUILD=build/equiv/layout LANES=2 RTL_FILES="<rtl of 0a66f56>"
    make equiv BUILD=build/equiv/layout LANES=2 RTL_FILES="<rtl of 0a66f56>"

Synthesis, floorplan and placement took 70 s. The hints came from a synthesis whose netlist
matched the laid-out one byte for byte.

Result
------

The checker passed the placed netlist::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
    with registers free (not paired one to one), assuming inputs held at constants: scan_en=0;
    the golden powers up in whatever state serves; golden_x: dont_care (an x in the golden may
    be any value); control_rule: off (glitches on clocks and resets are not looked for); boxes,
    compared at their pins alone: 18

================================= ===================
figure                            value
================================= ===================
register bits, RTL / netlist      20,882 / 20,840
compare points in the RTL         1,021 (75 outputs, 934 SRAM pins, 12 other)
SRAM boxes                        18
checker wall time                 16.2 s (37.8 s CPU)
checker peak memory               2.3 GB
whole target, stages cached       17.8 s
whole target, from scratch        33 s
================================= ===================

A later run, after the constraints had changed (commit ``a6e4020``), passed the same netlist in
20.7 s with hints from a synthesis that no longer matched it.

X in the RTL
------------

The reference findings name two reads that can pass the end of a vector in ``uplane_framer.v``
(``lane_meta`` at line 64 and ``prb_data`` at line 82). The RTL gives x there and the netlist some
value. With ``golden_x: free`` the job ended without an answer after 15 min 56 s::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

With ``dont_care``, which the job generator now sets whenever the findings name x, the proof took
16 s. Bounding those two reads in the RTL would let the job drop ``dont_care``.

Changed netlist
---------------

``make equiv-fails`` turned AND2 ``_130055_`` into an OR2. It is a select term of the write data
and address muxes of buffer 11 and reaches all 36 data bits and 11 address bits of
``u_buffer_bank.u_buf[11]``'s front registers. The checker did not pass it. It ran out of its
900 s budget at 784 s of search, with 64 points that differ once registers are paired by name
or behaviour, but found no trace from power-up that shows a difference at a port::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share
    at 784 s; no-proof no relation between the registers was found; name the reset, if there is
    one

The target counts exit status 1 or 2 as a catch, and only after the unchanged netlist has passed
in the same call. The whole target took 13 min 37 s (2,637 s CPU, 2.9 GB). Two earlier choices, an
AND2 before ``u_lane[0].u_fft.in_flight[0]`` and one that holds bit 38 of
``u_buf[0].front_wdata`` (a bit the RTL ties to zero), were stopped without an answer after 5
and 13 minutes and replaced by the gate above. Neither run gave exit status 1, and no changed netlist did.

Not checked
-----------

- The shared build's own placed database, for the reason above, and the clock tree, routed and
  final netlists. ``make equiv`` takes the newest database by itself once the flow writes them.
- ``LANES = 3``. Nothing in the targets depends on the lane count.
- Glitches on clocks and resets, and the clock domain crossings (``control_rule: off``).
- The scan chains, since ``scan_en`` is held at 0 and ``scan_out`` is taken off both sides.
