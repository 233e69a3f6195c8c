signoff-17: the release run for 3.0
===================================

signoff-17 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh
clone of commit 19264fc with an empty build folder, in 45 minutes. The flow
built route-13 byte for byte as in signoff-16 (final DEF sha256
d628eab8a94985ca...), and the sign-off command judged it at the release
bars, with its figures compared with those that signoff-16 recorded::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 201 s
    PASS  slack        36 of 36 items passed, 280 s
    PASS  mutants      2 of 2 items passed, 1601 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       15 of 15 items passed, 309 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=82.875 period_ns=0.8 setup_slack_ns=0.046059 hold_slack_ns=0.01141 ...
    SIGNOFF PASS cacao_fec: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks and their self-tests (the unloaded check among them), the
view check of both Liberty models, the abstract's comparison with release
1.0's (equal), the clock check (``CLOCK PASS mean 231.0 ps within 240.0 ps,
spread 17.5 ps within 25.0 ps``) and its self-test on the committed layout,
the timing, power, hold and clock reports, and the model, unit, unit
self-test and four-state tests passed after it. Nothing is pending.
