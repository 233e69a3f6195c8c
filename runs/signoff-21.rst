signoff-21: the release runs for 3.2
====================================

signoff-21 is two runs in fresh clones of commit 311aa41, the release 3.2
commit, each with an empty build folder, side by side at eight threads each.

``make signoff-eco2 THREADS=8 SIGNOFF_FLAGS=--release`` built route-17 again
byte for byte (final DEF sha256 53d8defebfc5598a...), then ECO 2 on it byte
for byte (eco2-02's DEF, sha256 5c20e027c2bd1b48...), and the sign-off
command compared the run's figures with those that signoff-20 recorded, in
60 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  structure    6 of 6 items passed, 138 s
    PASS  slack        36 of 36 items passed, 434 s
    PASS  frozen       4 of 4 items passed, 503 s
    PASS  bench        15 of 15 items passed, 570 s
    PASS  equiv        6 of 6 items passed, 580 s
    PASS  drc          3 of 3 items passed, 1734 s
    PASS  mutants      2 of 2 items passed, 1830 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       18 of 18 items passed, 557 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=83.74 period_ns=0.8 setup_slack_ns=0.041216 hold_slack_ns=0.009841 ...
    SIGNOFF PASS cacao_fec_eco2: 31 passed; not applicable: antenna, rebuilt, levels

After it every own check on the ECO's layout and every self-test passed, the
view check passed with the abstract equal to release 1.0's, the mask check
listed M2 to M7 and V1 to V6 (MASKS PASS), the clock check passed (mean
226.8 ps, spread 19.6 ps at SS), the patched copy's 62 model tests, unit
tests and four-state simulation passed, the overflow test stopped as it
must, and ``make eco2-paths`` gave the figures of eco2-02. No make target
failed.

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` signed off release 3.1 on
the same commit, as the head of the repository must, in 49 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 469 s
    PASS  slack        36 of 36 items passed, 560 s
    PASS  drc          3 of 3 items passed, 1652 s
    PASS  faults       16 of 16 items passed, 396 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=83.724 period_ns=0.8 setup_slack_ns=0.039346 hold_slack_ns=0.010073 ...
    SIGNOFF PASS cacao_fec: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own check and self-test passed after it, the mask check's self-test
among them, with the view, abstract and clock checks (mean 226.4 ps, spread
19.5 ps at SS) and the model, unit and four-state tests. No make target
failed.
