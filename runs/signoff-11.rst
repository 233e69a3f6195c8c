signoff-11: release 1.0 and ECO 1 from a clean checkout, ECO 1 recorded
========================================================================

signoff-11 ran ``make signoff THREADS=8 ECO1_SIGNOFF_FLAGS=--record`` in a
fresh clone of commit 6659a40 with an empty build folder. The flow built
route-08 from the release's files, and its final DEF is route-08's byte for
byte (sha256 720b32842555a060...). The ECO stage then built eco1-01 on it,
also byte for byte (sha256 f36691fb5e54e086...). The sign-off command judged
both configurations, and recorded ECO 1's figures under ``cacao_fec_eco1`` in
``runs/signoff.csv``::

    PASS  faults       10 of 10 items passed, 284 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cacao_fec: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  frozen       9 of 9 items passed, 567 s
    PASS  drc          3 of 3 items passed, 1698 s
    PASS  mutants      2 of 2 items passed, 1798 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       13 of 13 items passed, 338 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cacao_fec_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Every own check, self-test and view check passed on both layouts after them.
The ECO's abstract equals release 1.0's byte for byte. The patched copy's
model tests (49), unit tests (the count test 9 of 9) and four-state
simulation passed too.

ECO 1's figures equal those of signoff-10 in the working tree (run record
eco1-01): setup +61.5 ps at SS, hold +8.4 ps at FF, power 89.5 mW, 46,307
placed cells, 690 cells added, 65 removed, none moved, 1,471 nets rerouted.
Release 1.0's equal signoff-09's.
