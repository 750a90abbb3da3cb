Equivalence of the placed netlist
=================================

We proved the placed netlist of the three-lane design (``LANES = 3``, 6 carriers, 12 buffers,
15 SRAMs) equal to its RTL with ``make equiv``, with every x of the RTL left free, and ran two
netlists with one changed gate that must not pass. The layout is our own copy, synthesized and
placed from the RTL of commit ``fc34496`` with the equivalence targets of ``f6f4590``, and
every run used 4 threads::

    make place BUILD=$BUILD THREADS=4
    make equiv BUILD=$BUILD EQUIV_BUILD=$EQUIV_BUILD EQUIV_THREADS=4 THREADS=4
    make equiv-fails-port BUILD=$BUILD EQUIV_BUILD=$EQUIV_BUILD EQUIV_THREADS=4 THREADS=4
    make equiv-fails BUILD=$BUILD EQUIV_BUILD=$EQUIV_BUILD EQUIV_THREADS=4 THREADS=4

Floorplan and placement took 67 s, with synthesis (14 s) run before.

The checker's own verdict lines are kept in the tools notes on equivalence, section Log
excerpts.

Reads past the end of an array
------------------------------

The reference of the RTL at the freeze (``55c5531``) named 20 reads that can pass the end of an
array, and 8 x findings: ``Index``, ``Const`` and six signals fed by such reads
(``kept_delay``, ``theta_old``, ``pick_filling``, ``fcorr_old``, ``timing_old`` and the queue's
``head_buffer``). At three lanes the carrier state, symbol positions,
windows, loop halves and loop state have 6 or 24 entries, and the buffer state, meta, read data
and ready queue have 12, all on indexes of 3, 5 or 4 bits. Simulation gives x past the end and
the netlist any value, so the earlier proof had to let an x of the RTL match anything.

Each of these reads now goes through a table of 2^n entries. An index past the end reads the
entry that a tree of 2:1 selects reaches when it skips the index bit with no entry above it, so
6 and 7 read carriers 4 and 5, and 12 to 15 read buffers 8 to 11. That adds no select. The
halves of the first waiting carrier in ``prefix_loop.v`` are chosen by the same priority as
``waiting_first``, because the reference knows that index to stay below 6 and still writes its
read with an x above it. Reads at an index in range are unchanged. On the new RTL the bench
passed all 15 items, coverage stayed at 98.6% of lines and 97.0% of branches, and the mutant
check passed with the same survivors as before (28 of 30 caught, 17 of 20 in control logic).

======================================== ================ ================
reference findings                       RTL of 55c5531   RTL of fc34496
======================================== ================ ================
reads that can pass the end of an array  20               0
x findings                               8                1
warnings in all                          815              795
======================================== ================ ================

The x finding left is ``Const``. The reference writes the select of a register that a ``case``
or an ``if`` chain on one signal holds as a multiplexer with an x default, and the hold masks
that default, so it cannot reach a register. A nine-line module with one ``case`` and an empty
``default`` gives the same finding. The job generator therefore no longer lets an x match
anything, whatever the findings say, and an x that could reach a compare point would fail the
proof.

==================================== ================ ================
LANES = 3                            RTL of 55c5531   RTL of fc34496
==================================== ================ ================
cells after synthesis                88,603           87,923
area after synthesis                 54,073.5 um2     54,041.8 um2
synthesis estimate of the clock miss 21 ps            69 ps
placed worst slack, mode_b           +22.7 ps         +21.8 ps
placed worst slack, mode_a           +90.2 ps         +56.5 ps
placed area                          57,576 um2       57,555 um2
==================================== ================ ================

The synthesis estimate puts the latest path from ``pick_carrier`` into the carrier state sums,
which placement does not bear out. After placement the worst paths in mode_b are the loop
multiplier and ``engine_timing`` in both builds. The worst placed slack in mode_b from each
read index is:

=================================== ============== ==============
path from                           RTL of 55c5531 RTL of fc34496
=================================== ============== ==============
``u_precomp.pick_carrier``          +33.0 ps       +34.2 ps
``u_precomp.slot_carrier``          +56.8 ps       +62.5 ps
``u_precomp.wr_carrier``            +39.9 ps       +47.8 ps
``u_prefix_loop.engine_carrier``    +48.4 ps       +39.6 ps
``u_prefix_loop.add_index``         +66.1 ps       +55.6 ps
``u_prefix_loop.update_request``    +73.1 ps       +71.6 ps
``u_lane_sched.grant_buffer``       +88.1 ps       +120.7 ps
``u_buffer_bank.lane_buffer``       +150.1 ps      +136.3 ps
``u_lane_sched.u_queue.head``       +226.8 ps      +208.2 ps
=================================== ============== ==============

In mode_a the worst endpoints moved from ``slot_distance`` to the ``up_tdata`` outputs (+112 ps
before), which the change does not touch.

Proof
-----

The placed netlist passed (exit status 0) with x free, registers not paired one to one,
``scan_en`` held at 0 and glitches on clocks and resets not looked for.

================================= =====================================
figure                            value
================================= =====================================
register bits, RTL / netlist      20,317 / 20,275
compare points                    855 (75 outputs, 765 SRAM pins, 15 other)
SRAM boxes                        15
checker wall time                 16.4 s (37.7 s CPU)
checker peak memory               1.9 GB
whole target, stages cached       17.8 s
================================= =====================================

The hints came from a synthesis whose netlist matched the laid-out one byte for byte.

Changed netlists
----------------

=========================== ======================================== =========== ===========
target                      change                                   exit status checker time
=========================== ======================================== =========== ===========
``make equiv-fails-port``   port buffer of ``up_tvalid`` (BUFx2)     1           104 s
                            turned into an inverter (INVx2)
``make equiv-fails``        AND2 ``_146612_`` behind the buffer      2           800 s
                            write data turned into an OR2
=========================== ======================================== =========== ===========

The inverted port was refuted with a trace of 6 frames from power-up that ends with
``up_tvalid`` different. The whole target, with the unchanged proof before it, took 2 min 6 s.

The AND2 is a select term of the address and write data muxes of buffer 2 and reaches 50 of
its front register bits. The checker found registers that differ once paired by name or
behaviour, but no trace from power-up that shows a difference at a port, and its budget ran
out at 800 s (2,661 s CPU, 2.3 GB). The target counts that as a catch, because the changed
netlist did not pass, and it took 13 min 42 s in all. Exit status 2 is no refutation, so this
case only shows that the gate is not proved equal. The inverted port is the case that the
checker refutes.

Not checked
-----------

- The clock tree, routed and final netlists of this RTL, which were not laid out here.
- The scan chains, since ``scan_en`` is held at 0 and ``scan_out`` is taken off both sides.
- Glitches on clocks and resets, and the clock domain crossings.
- The sign-off's own ``equiv`` and ``rtl`` checks, and the gate-level simulations.
