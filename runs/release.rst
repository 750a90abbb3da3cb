Release run
===========

``signoff run signoff/privet_ulc.toml --release`` ran on a fresh clone of commit ``a162a9d`` (the
testbench fix and the record of R33 included), on the build of R33 that the record run had made
(``runs/signoff.rst``). It took 67 minutes at 15 jobs::

    SIGNOFF PASS privet_ulc: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed, coverage, gatesim (24 of 24), mutants, drc and the record check (18 of 18
figures within 2% of ``runs/signoff.csv``) included. The project's own checks were not run in this
call. Their open items stand in ``signoff/pending`` and the README: the 3 ps clock margin on three
rows and the timing model check at SS.
