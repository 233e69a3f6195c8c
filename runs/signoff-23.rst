signoff-23: the release run of release 4.0
==========================================

signoff-23 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a
fresh clone of the release commit 6f85c15 with an empty build folder, beside
DRC draws. The flow built route-19 again: its final DEF (sha256
017445a8c92e669e...) and GDS (f05d5d0893c764d2...) are byte for byte those of
``make check-release-layout`` and of signoff-22's DEF. The sign-off command
compared the run with signoff-22's figures in ``runs/signoff.csv``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  bench        15 of 15 items passed, 216 s
    PASS  equiv        6 of 6 items passed, 251 s
    PASS  coverage     3 of 3 items passed, 360 s
    PASS  slack        36 of 36 items passed, 532 s
    PASS  lvs          7 of 7 items passed, 554 s
    PASS  rtl          7 of 7 items passed, 838 s
    PASS  power        3 of 3 items passed, 870 s
    PASS  gatesim      24 of 24 items passed, 1233 s
    PASS  clocks       10 of 10 items passed, 1340 s
    PASS  drc          3 of 3 items passed, 1646 s
    PASS  mutants      2 of 2 items passed, 1732 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       17 of 17 items passed, 300 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cacao_fec: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure equals signoff-22's: setup +49.1 ps at SS, hold +9.1 ps at FF,
83.13 mW, mean arrival 234.8 ps with a spread of 17.3 ps at SS (own clock
check). The own checks and their self-tests, the view and abstract checks,
the clock check and its self-test, the reports, and the model, unit, unit
self-test, bench-extra and four-state tests and the mapping's overflow test
ran after it, and make ended with status 0 after 53 min 30 s. Every own
check passed (utilization, SLVT, slices, pass-through, pins and layers, scan
shift of 16 chains, unloaded with 2,253 spares listed, the pool), and each of
the eleven own-check self-tests rejected its bad input. Both Liberty models
passed the view check, the abstract equals release 1.0's, the clock check
passed, the model's 62 tests passed, the unit tests passed and every planted
copy failed the runs written for it, both bench-extra runs printed BENCH
PASS, the four-state simulation passed, and the mapping stopped on the
overflow patch and refused an empty one.

Not checked
-----------

* As in signoff-22. The release run's DRC draw is the one without a seed,
  the same 72 windows as signoff-22's; the further draws are in run record
  drc-01.
