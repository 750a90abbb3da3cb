Release runs
============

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
