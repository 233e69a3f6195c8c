signoff-09: the release run
===========================

signoff-09 ran ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in a fresh
clone of commit 169b687, with an empty build folder, and compared its
figures with those that signoff-08 recorded. The flow built route-08 again,
with a final DEF equal to signoff-08's (sha256 720b32842555a060...). The own
checks, their self-tests and the view check passed after it::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 166 s
    PASS  slack        36 of 36 items passed, 392 s
    PASS  gatesim      24 of 24 items passed, 1173 s
    PASS  ir           2 of 2 items passed, 1393 s
    PASS  drc          3 of 3 items passed, 1569 s
    PASS  mutants      2 of 2 items passed, 1673 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       10 of 10 items passed, 266 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cacao_fec: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure equals signoff-08's: setup +61.3 ps (func, SS), hold +8.4 ps
(FF), drop 2.79%, 89.2 mW on the workload, 45,682 placed cells, 47.43%
utilization, a die of 35,027 um2, 100% of lines and 99.4% of branches
covered, 93% and 90% of the mutants caught, 1,460 cycles a frame. Nothing
was pending. What was not checked is as in signoff-08.
