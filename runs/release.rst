Release runs
============

Release 1.4
-----------

``make signoff SIGNOFF_ARGS=--release`` (the Makefile's defaults: 8 threads for the layout, 8
sign-off jobs) ran on a fresh clone of commit ``14d2e23`` (tag ``v1.4.0``) with an empty build
folder, from 13:17 UTC. It rebuilt the layout of record R58 byte for byte (final DEF sha256
``fcef937c...``, equal to the development build) and the hand-off views by 13:51, then ran the
sign-off in release mode, which took 133 minutes::

    SIGNOFF PASS privet_ulc: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed, in one run: rebuilt (12 of 12), bench (17 items; the twelve runs with the 37
new steps of ``sweep_b``), coverage (99.1% of lines, 98.0% of branches), gatesim (24 of 24 items,
96 runs on the synthesized and the final netlist, ``sweep_b`` among them from three random starts
and all ones on each), mutants (29 of 30 and 19 of 20 control; the survivors are 1 and 94),
equivalence, rtl, crossings (11 of 11 items, with the toggle mask listed), drc (185 of 925
windows), lvs, ir (1.16% VDD, 1.36% VSS), power (148.4 mW) and the record check (18 of 18 figures
within 2% of ``runs/signoff.csv``, written by the development sign-off of R58). The longest
gate-level run took 1,344 s (final netlist, ``reset_cpri`` from seed 1), 28% of the 80 minutes
allowed; ``sweep_b`` took 723 s on the final netlist from seed 1. The open items of our own stand in
``signoff/pending``: the clock margin (the fabric-port registers 2.9 ps inside their limit, less
than the 3 ps asked for), and ``gatesim_time`` and ``ir_drop_limit``, both ``tool:`` items.
The project's checks then ran in the same call, each passed on R58 and failed on its bad input,
and the call ended with status 0 at 16:31 UTC (3 hours 14 minutes in all; ``runs/signoff.rst``,
Sign-off of R58, Project checks of the release run).

Release 1.3
-----------

``make signoff SIGNOFF_ARGS=--release`` (the Makefile's defaults: 8 threads for the layout, 8
sign-off jobs) ran on a fresh clone of commit ``94f6f29`` (tag ``v1.3.0``) with an empty build
folder, from 06:37 UTC. It rebuilt the layout of record R56 byte for byte (final DEF sha256
``ea4f1837...``, equal to the development build) and the hand-off views, then ran the sign-off in
release mode from 07:14, which took 142 minutes::

    SIGNOFF PASS privet_ulc: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed, in one run: rebuilt (12 of 12), bench (17 items; the twelve runs with the two
new cases of the lock counter mend in ``reset_core`` and ``sweep_b``), coverage (99.1% of lines,
98.0% of branches), gatesim (24 of 24 items, 96 runs on the synthesized and the final netlist,
among them ``reset_core`` and ``sweep_b`` from three random starts and all ones on each), mutants
(29 of 30 and 19 of 20 control; the survivors are 1 and 94), equivalence, rtl, drc (185 of 925
windows), lvs, ir (1.13% VDD, 1.34% VSS), power (148.4 mW) and the record check (18 of 18 figures
within 2% of ``runs/signoff.csv``, written by the development sign-off of R56). The longest
gate-level run took 1,447 s (final netlist, ``reset_cpri`` from seed 2), 30% of the 80 minutes
allowed; the machine also ran the development build's checks during part of the sign-off. The
open items of our own stand in ``signoff/pending``: the clock margin (three rows 0.5 to 1.8 ps
inside their limits, less than the 3 ps asked for), and ``gatesim_time`` and ``ir_drop_limit``, both
``tool:`` items. The project's checks then ran in the same call, each passed on R56 and failed on
its bad input, the timing model check among them, and the call ended with status 0 at 10:07 UTC
(3 hours 30 minutes in all; ``runs/signoff.rst``, Sign-off of R56, Project checks of the release
run).

Release 1.2
-----------

``make signoff SIGNOFF_ARGS=--release`` (the Makefile's defaults: 8 threads for the layout, 8
sign-off jobs) ran on a fresh clone of commit ``e239651`` (tag ``v1.2.0``) with an empty build
folder, from 23:20 UTC. It rebuilt the layout of record R52 byte for byte (final DEF sha256
``2e169103...``, equal to the development build) in 16 minutes and the hand-off views by 23:52,
then ran the sign-off in release mode, which took 130 minutes::

    SIGNOFF PASS privet_ulc: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed, in one run: rebuilt (12 of 12), bench (17 items; the twelve runs with the
cases of the seven repairs), coverage (99.1% of lines, 98.0% of branches), gatesim (24 of 24 items,
96 runs on the synthesized and the final netlist), mutants (29 of 30 and 19 of 20 control; the
survivors are 1 and 94, and the loop multiplier's mutant is caught by the aimed case of
``e239651``), equivalence, drc (185 of 925 windows), ir (1.11% VDD, 1.29% VSS) and the record check
(18 of 18 figures within 2% of ``runs/signoff.csv``, written by the development sign-off of R52).
The longest gate-level run took 1,336 s (final netlist, ``reset_cpri`` from seed 1), 28% of the 80
minutes allowed. The open items of our own stand in ``signoff/pending``: the clock margin (two
rows 2.8 and 2.9 ps inside their limits, less than the 3 ps asked for), the timing models' ``scan_in`` hold
(``model_scan_hold``), and ``gatesim_time`` and ``ir_drop_limit``, both ``tool:`` items. The
project's checks then ran in the same call; the call ended at 02:30 UTC (3 hours 10 minutes in all)
with status 2, because the timing model check fails on the hold of four ``scan_in`` ports in
``scan_shift`` (``model_scan_hold``). Every other project check passed on R52, and every check
failed on its bad input (``runs/signoff.rst``, Sign-off of R52, Project checks of the release run).

A first release call on ``28ef7d0`` was stopped while it wrote the views, before its sign-off, so
that the release would carry the aimed mutant case; it had rebuilt the same final DEF.

Release 1.1.0
-------------

``make signoff SIGNOFF_ARGS=--release`` (the Makefile's defaults: 8 threads for the layout, 8
sign-off jobs) ran on a fresh clone of commit ``6f538b4`` (tag ``v1.1.0``) from 04:46 UTC, after a
first call on the same clone with an empty build folder and ``SIGNOFF_ARGS="--release --record"``
had rebuilt the layout of record R42 byte for byte (final DEF sha256 ``2fc21645...``) and its
hand-off views from 04:06, and had then been refused by sign-off, which records only in a run of
its own. The second call found the layout and the views up to date by content and ran the sign-off
in release mode, which took 146 minutes::

    SIGNOFF PASS privet_ulc: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed: rebuilt (12 of 12), coverage, gatesim (24 of 24 items, 96 runs), mutants, drc,
ir (0.97% VDD, 1.28% VSS) and the record check (18 of 18 figures within 2% of R33's record, which
a run of its own then renewed with R42's figures). The longest gate-level run took 3,352 s (final
netlist, ``reset_cpri`` from all ones), 70% of the 80 minutes allowed; the machine also ran the
record run and the development checks during the sign-off, against 40% in the quieter run of
release 1.0.3. The open items of our own stand in ``signoff/pending``: the clock margin (0.0 to
0.1 ps on three rows of R42), ``gatesim_time`` and ``ir_drop_limit``, both ``tool:`` items.
The project's checks of the call are in ``runs/signoff.rst`` (Sign-off of R42, Project checks).

Release 1.0.3
-------------

``make signoff SIGNOFF_ARGS=--release`` (the Makefile's defaults: 8 threads for the layout, 8 sign-off
jobs) ran on a fresh clone of commit ``91715db`` (tag ``v1.0.3``) with an empty build folder,
from 21:09 UTC. It rebuilt R33 byte for byte (final DEF sha256 ``0a5e8ea7...``, equal to releases
1.0.2 and earlier) and the hand-off views, and ran the sign-off in release mode, which took 168
minutes (10,059 s)::

    SIGNOFF PASS privet_ulc: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed: rebuilt (12 of 12), coverage, gatesim (24 of 24 items, 96 runs), mutants, drc
and the record check (18 of 18 figures against ``runs/signoff.csv``) included. The longest
gate-level run took 1,924 s (final netlist, ``reset_cpri``, random start 2), 40% of the 80 minutes
allowed (``runs/gatesim.rst``). The project's own checks ran after it in the same call, each on the layout and on its bad
input, and the call ended with status 0 (``runs/signoff.rst``). The open items of our own stand in ``signoff/pending``:
the 3 ps clock margin on three rows, and ``gatesim_time``, the slow simulation of the final
netlist, whose cause lies in sign-off's simulator build.

Release run of 382d167 (failed on one time-out, not a release)
--------------------------------------------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--release`` ran on a fresh clone of commit
``382d167``, which adds the late ``rst_n`` alone to ``sweep_a`` (``runs/late_reset_a.rst``). Its
build folder was a copy of the one that release 1.0.2 had built from an empty folder, without that
run's sign-off reports; every layout stage found its inputs unchanged by content and was not
rerun, and the hand-off views were rebuilt. The sign-off took 185 minutes at 14 jobs::

    SIGNOFF FAIL privet_ulc (not signed off): 29 passed; failed: gatesim; not applicable: frozen, antenna, levels, faults
    FAIL  gatesim      23 of 24 items passed, 10691 s
            fail final/test=reset_cpri: fails from seed2: no verdict after 20 minutes

Every other check passed, rebuilt (12 of 12), bench (with the new ``sweep_a``), coverage (98.8% of
lines, 97.2% of branches), mutants (29 of 30 and 19 of 20), drc, ir and the record check (18 of 18
figures against ``runs/signoff.csv``). The failed run is ``reset_cpri`` (1,000 us of design time)
on the final netlist from random start 2. With ``patience = 3`` a run may take 60 minutes; this
one had run for 58 minutes 40 s at 09:55 and was stopped by about 10:02 without a verdict, while
its other three starts took 2,529 s (all ones), 2,785 s (seed 1) and 3,200 s (seed 3) with 14 jobs
side by side. In release 1.0.2 the slowest final run had taken 2,944 s. It is the time-out that
``runs/gatesim.rst`` warned of, not a wrong output. The run was repeated by hand with its command
line on the otherwise idle machine from 10:23; it had given no verdict after 50 minutes, longer
than the other starts had needed under load, and was stopped unfinished at 11:13 to land the
work. Whether this start is only slow or does not end is therefore not known; it is listed as
open. ``patience`` is now 4 (80 minutes), and no new release was tagged; release 1.0.2 remains
the last release.

The project's own checks ran in the development checkout at ``382d167`` on the same layout
(``make -k -j 3 THREADS=1 checks checks-fail``, exit 0; make reused the timing model check's flat
timing files of the earlier run, whose inputs had not changed): every check passed on R33 and
failed on its bad input. The clone's own checks had passed the reset, scan, VT, clock report and
gating checks when they were stopped at the model check to free the machine.

Release 1.0.2
-------------

``make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--release`` ran on a fresh clone of commit
``08e51b8`` (tag ``v1.0.2``) with an empty build folder. It rebuilt R33 (final DEF sha256
``0a5e8ea7...``) and the hand-off views, whose timing models are now written with the inputs of a
gate that share a net timed one at a time (``07745c6``), and ran the sign-off in release mode. The
sign-off took 171 minutes at 14 jobs::

    SIGNOFF PASS privet_ulc: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed, rebuilt (12 of 12, the new models included), coverage, gatesim (24 of 24),
mutants, drc and the record check (18 of 18 figures against ``runs/signoff.csv``) included. The
project's own checks ran after it in the same call and were stopped before the model check
finished; they ran in full in the development checkout on the same layout (``runs/signoff.rst``). The one open item of
our own is the 3 ps clock margin on three rows (``signoff/pending``).

Release 1.0.1
-------------

``signoff run signoff/privet_ulc.toml --release -j 12`` ran on a fresh clone of commit ``f9c9034``
(tag ``v1.0.1``), on the build that the record run of the same commit had made from an empty folder
(``runs/signoff.rst``), with its reports in a folder of their own. It took 99 minutes, beside the
project's checks of the record run for its first 40::

    SIGNOFF PASS privet_ulc: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed, coverage, gatesim (24 of 24), mutants, drc and the record check (18 of 18
figures against ``runs/signoff.csv``) included. The project's own checks were not run in this call;
the record run ran them (``runs/signoff.rst``). Their open items stand in ``signoff/pending`` and
the README: the 3 ps clock margin on three rows, and the timing model check on one port at SS.

Release 1.0
-----------

``signoff run signoff/privet_ulc.toml --release`` ran on a fresh clone of commit ``a162a9d`` (tag
``v1.0``), on the build of R33 that the record run of ``05201c3`` had made. It took 67 minutes at
15 jobs::

    SIGNOFF PASS privet_ulc: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed, coverage, gatesim (24 of 24), mutants, drc and the record check (18 of 18
figures within 2% of ``runs/signoff.csv``) included. The project's own checks were not run in that
call.
