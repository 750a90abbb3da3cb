Netlist simulation time
=======================

Cause: the simulator's schedule follows the scan chains (R33)
-------------------------------------------------------------

The final netlist simulated three to four times slower than the synthesized one, and under the
load of a whole sign-off run at 14 jobs the final ``reset_cpri`` runs (1,000 us of design time)
took 3,811 to 4,676 s, up to 97% of the 4,800 s that ``patience = 4`` allows. The measurements
below were made on R33 (rebuilt by ``make final``, ``6_final.def`` sha256 ``0a5e8ea7...``), from
the flattened models and command lines that sign-off writes into its gatesim folder
(``signoff run signoff/privet_ulc.toml --only gatesim``, stopped once both models were built and a
few runs had ended).

What is the same in both models. Sign-off's two flattened netlists have the same registers (20,270
in the final one), the same seven clock triggers (six clock nets and one register that clocks a
falling-edge register), the same fan-in of those clock nets (52 nets, five clock gate latches and
twelve registers, counted through every assignment back to registers and inputs) and no
combinational cycle. The simulator's trigger computation is the same in both (162 lines, the same
21 triggers). So neither the clock nets nor the clock gate latches differ.

What differs. Both models compute every register's next value in the simulator's active region,
under a test of the register's clock trigger. In the synthesized model the registers of one clock
follow each other, so one trigger test covers hundreds of them; in the final model the registers
of the different clocks alternate, one or a few at a time, and the active-region evaluation holds
19,918 trigger tests against 252. That code runs at every time step in which a clock edge or a
testbench delay fires (the edges of ``pll_clk``, ``cpri_clk`` and ``scan_clk`` alone give over
3,500 such steps per microsecond of design time in mode B), and in the final model each trigger
test guards only a few lines, so the whole evaluation is walked at every step: it is slow alone
and slower still when other simulations share the caches.

Why. The order follows the scan chains. Reading the generated model, consecutive registers in its
active region are each other's scan predecessors: each register's scan input reads the previous
register of its chain directly (the scan multiplexer of an ``SDFH`` cell, inlined by the
flattening), and the generated code places a register's update before that of the register it reads
(read off the order, not from the simulator's sources, which we did not read).
The eight chains of about 2,330 to 3,505 registers give eight long orders, and the serializer takes
one step of each in turn, changing clock at almost every step, since a chain passes through
registers of several clocks (716 clock changes along the eight chains). The synthesized netlist has
no scan chains; its functional paths from register to register are short.

``scripts/sim_schedule.py`` measures it: it builds sign-off's models again with sign-off's own
command line, and a copy of the final model in which each of the 20,270 scan multiplexers is
replaced by its functional input, and counts the trigger tests. On R33::

    final netlist: 20270 scan multiplexers replaced by their D input, 0 other registers
    synth: 252 trigger tests in the active-region evaluation
    final: 19918 trigger tests in the active-region evaluation
    final_without_scan: 252 trigger tests in the active-region evaluation

The copy without scan multiplexers ran ``workload`` (357 us, random start 1) in 144 s, at 2.48 us of
design time a second, and passed; the final model ran the same test at 0.92 to 0.95 us a second
and the synthesized one at 2.51 to 2.65 us a second, all with two simulations side by side. The
script fails on a register line that it cannot read: with one scan multiplexer's last ``&`` changed
to ``|`` it stopped with ``a register reads scan_en in a form this script does not know``.

The earlier test with ``scan_en`` tied to 0 (below, R24) did not take the scan input out: the
multiplexer then reduces to ``~D | (~D & SI)``, which the simulator's optimizer leaves as it is, so
every register still read its scan predecessor. That is why it seemed to rule the scan
multiplexers out.

Fix
~~~

No fix in the design was found. The order comes from the chains themselves, not from how they
are stitched: a copy of the final model whose chains were restitched (by a scratch rewrite of the
flattened model, not committed) to keep each clock's registers
on chains of their own, in the same order, still gave 16,492 trigger tests, since the serializer
still steps the chains side by side. Both stitchings tried give such an order, and the eight scan
ports fix the length at about 2,500 registers a chain; no stitching that avoids it is known. The netlist's logic is correct and the
cells are the kit's; the cause lies in how sign-off's simulator build schedules a register that
reads another register directly. It therefore stands as a ``tool:`` row (``gatesim_time``) in
``signoff/pending``, with ``scripts/sim_schedule.py`` as the measurement beside it. No run was
shortened and no phase or check was dropped, and ``patience`` stays at 4 (80 minutes), whose
comment gives the measured times.

Wall times of the final ``reset_cpri`` runs, before and after: with no change to the netlist there
is no after. With 14 jobs they took 4,676 s (random start 1), 4,118 s (2) and 3,811 s (3) in a
whole run of ``fce7899`` on a clean clone (stopped after 24 checks had reported; its logs were not
kept on this machine, so these times are taken from its account), which is 79 to 97% of the
time-out, above the three quarters asked for.

In the release run of ``91715db`` (release 1.0.3, ``runs/release.rst``), at ``make signoff``'s
default of 8 jobs, every one of the 96 gate-level runs passed. The final ``reset_cpri`` runs took
1,828 to 1,924 s (0.52 to 0.55 us of design time a second), the longest final run of any test
1,924 s (40% of the 4,800 s allowed) and the longest synthesized-netlist run 794 s; the final runs
took 42,023 s together against 16,072 s for the synthesized ones. So at 8 jobs every run keeps
more than half its time; at 14 jobs, which the three quarters are asked at, no whole run has been
made since the one of ``fce7899``.

Earlier measurements (R24)
--------------------------

The record run on R24 failed sign-off's netlist simulation because the four ``rate_switch`` runs on
the final netlist reached the 20-minute time-out, and the final runs after them were never started.
The synthesized netlist had passed every run. Before choosing a fix we measured one run of each kind
on the final netlist and looked for what takes the time.

Measurements
~~~~~~~~~~~~

We ran the bench that sign-off had compiled for R24's final netlist directly, one run at a time with
the arguments of sign-off's own command lines, while the machine carried 8 to 13 other jobs on 15
cores. Each run passed.

============= ============= ============== ============== ==================
run           design time   final netlist  synthesized    final, design time
                            wall time      wall time      per second
============= ============= ============== ============== ==================
workload      357 us        498 s          149 to 186 s   0.72 us
rate_switch   915 us        1,303 s        308 to 338 s   0.70 us
============= ============= ============== ============== ==================

The synthesized figures come from the record run's logs. The record run's final runs of
``workload``, ``mode_a``, ``loop`` and ``cpri_faults`` ran at 0.65 to 0.74 us a second as well, so
load did not cause the time-out. The final netlist is simply four times slower to simulate, and at
0.70 us a second every run of 840 us or more needs more than 20 minutes.

Where the time goes
~~~~~~~~~~~~~~~~~~~

A profile of 10 s of the final ``rate_switch`` run put 70% of the samples in the simulator's
active-region evaluation, against 2% for the synthesized netlist, whose time goes to ordinary
combinational and register updates. The compiled final model holds 2,976 active-region functions
against 306.

The two flattened netlists hold the same 20,269 registers on the same six clock nets, since
sign-off's flattener removes the clock tree's buffers, and the clock gates' enable cones have 18
nets in both. So the clock tree is not what the simulator spends its time on. Every register of the
final netlist also reads ``scan_en`` through its scan multiplexer. A copy of the final netlist with
that net tied to 0 was still running after 280 s of CPU time on ``workload`` (the synthesized
netlist needs 150 s), which was read then as ruling the scan multiplexers out; it did not, since
the tied multiplexer still read the scan input (see above).

Fix then
~~~~~~~~

No run was shortened and no phase or check was dropped. ``patience = 3`` in the sign-off
configuration gives every simulation 60 minutes, and the comment above it gives the figures above.
The longest run, ``reset_cpri`` with 1,000 us of design time, then needs about 24 minutes on an
unloaded core. The two reset sweep runs add 413 us and 472 us.

Not checked then
~~~~~~~~~~~~~~~~

- The final runs of ``poly_swap``, ``reset_core``, ``reset_cpri``, ``scan_mode``, ``twiddle`` and the
  sweep runs were not run by hand. Sign-off's whole runs made them later: in the release run of
  ``08e51b8`` (release 1.0.2, ``runs/signoff.rst``) every run passed on both netlists, 24 of 24,
  the final ``sweep_a`` run with seed 1 taking 1,180 s of wall time at 14 jobs. The longest were
  the final ``rate_switch`` runs (893 us of design time), up to 2,944 s with seed 1, which is 82%
  of the 3,600 s that ``patience = 3`` allows; a more heavily loaded machine could reach it.
  That happened in the release run of ``382d167`` (``runs/release.rst``): the final ``reset_cpri``
  run from random start 2 had no verdict within 60 minutes, while its other starts took 2,529 to
  3,200 s. ``patience`` is now 4, which gives every simulation 80 minutes.
- The profile covers one run for 10 s.
