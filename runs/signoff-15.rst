signoff-15: the release run for 2.0
===================================

signoff-15 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh
clone of commit eafdbd7 with an empty build folder, in 41 minutes. The flow
built route-10 byte for byte as in signoff-14 (final DEF sha256
3127dd46baccf94a...), and the sign-off command judged it at the release
bars, with its figures compared with those that signoff-14 recorded::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1693 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       15 of 15 items passed, 305 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cacao_fec: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks and their self-tests, the view check of both Liberty models,
the abstract's comparison with release 1.0's (equal), the clock check
(``CLOCK PASS mean 234.5 ps within 240.0 ps, spread 19.7 ps within 25.0 ps``)
and its self-test, the model, unit and four-state tests passed after it.
Nothing is pending.
