signoff-19: the release run for 3.1
===================================

signoff-19 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh
clone of commit 0f5b398 with an empty build folder, in 49 minutes. The flow
built route-17 again byte for byte (final DEF sha256 53d8defebfc5598a...),
and the sign-off command compared the run's figures with those that
signoff-18 recorded::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  structure    6 of 6 items passed, 85 s
    PASS  equiv        6 of 6 items passed, 257 s
    PASS  slack        36 of 36 items passed, 492 s
    PASS  drc          3 of 3 items passed, 1627 s
    PASS  mutants      2 of 2 items passed, 1758 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       16 of 16 items passed, 322 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=83.724 period_ns=0.8 setup_slack_ns=0.039346 hold_slack_ns=0.010073 ...
    SIGNOFF PASS cacao_fec: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own check and self-test passed after it, the two that failed in
signoff-18 among them, and make ended with status 0::

    utilization_pct: 47.96
    slvt_pct: 3.87
    listed unloaded cells (spare_*): 2253
    unloaded cells: 0
    spare cells: 2438 in 147 clusters
    spare pool check: PASS
    the spare-pool check rejects its bad input as expected
    the unloaded check rejects its bad input as expected
    scan shift check: PASS
    view check: PASS
    the abstract equals release 1.0's
    CLOCK PASS mean 226.4 ps within 240.0 ps, spread 19.5 ps within 25.0 ps
    the clock check rejects a delay chain ahead of one register as expected
    the poisoned macro models reject the late read as expected, and the holding ones pass it
    XPROP PASS: control outputs known for 257 cycles from reset
    the mapping stops on the overflow patch as expected

The power breakdown, the hold cells by class and the clock arrival by level
gave signoff-18's figures (run record signoff-18). The model and unit tests
passed.

Not checked
-----------

As for signoff-18.
