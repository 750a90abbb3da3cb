Netlist simulation time
=======================

The record run on R24 failed sign-off's netlist simulation because the four ``rate_switch`` runs on
the final netlist reached the 20-minute time-out, and the final runs after them were never started.
The synthesized netlist had passed every run. Before choosing a fix we measured one run of each kind
on the final netlist and looked for what takes the time.

Measurements
------------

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
-------------------

A profile of 10 s of the final ``rate_switch`` run put 70% of the samples in the simulator's
active-region evaluation, against 2% for the synthesized netlist, whose time goes to ordinary
combinational and register updates. The compiled final model holds 2,976 active-region functions
against 306.

The two flattened netlists hold the same 20,269 registers on the same six clock nets, since
sign-off's flattener removes the clock tree's buffers, and the clock gates' enable cones have 18
nets in both. So the clock tree is not what the simulator spends its time on. Every register of the
final netlist also reads ``scan_en`` through its scan multiplexer. A copy of the final netlist with
that net tied to 0 was still running after 280 s of CPU time on ``workload`` (the synthesized
netlist needs 150 s), so the scan multiplexers are not the cause either. We did not find the
structure that moves the logic into the active region, and the design gives us no handle on how
sign-off compiles its netlists.

Fix
---

No run was shortened and no phase or check was dropped. ``patience = 3`` in the sign-off
configuration gives every simulation 60 minutes, and the comment above it gives the figures above.
The longest run, ``reset_cpri`` with 1,000 us of design time, then needs about 24 minutes on an
unloaded core. The two reset sweep runs add 413 us and 472 us.

Not checked
-----------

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
