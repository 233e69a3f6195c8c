signoff-12: the release run for 1.1
===================================

signoff-12 ran ``make signoff-eco1 THREADS=8 ECO1_SIGNOFF_FLAGS=--release`` in
a fresh clone of commit 7e4f19d with an empty build folder. The flow built
route-08 (final DEF sha256 720b32842555a060...) and the ECO stage eco1-01 on
it (f36691fb5e54e086...), both byte for byte as before. The sign-off command
judged ECO 1's configuration at the release bars, with its figures compared
with those that signoff-11 recorded::

    PASS  equiv        6 of 6 items passed, 296 s
    PASS  frozen       9 of 9 items passed, 458 s
    PASS  drc          3 of 3 items passed, 1680 s
    PASS  mutants      2 of 2 items passed, 1798 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       13 of 13 items passed, 298 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cacao_fec_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The own checks, their self-tests, the view check of the ECO's views, the
comparison of its abstract with release 1.0's, the patched model's tests, the
unit tests with the count test, and the four-state simulation passed after
it. Nothing is pending.
