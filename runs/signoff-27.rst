signoff-27: the release runs of release 6.0
===========================================

Two clean clones of the release commit 164b33b, each with ``build/`` empty,
ran side by side with ``THREADS=8 SIGNOFF_JOBS=6``:
``make signoff SIGNOFF_FLAGS=--release`` in one and ``make signoff
LEVEL=cacao_fec_sq SIGNOFF_FLAGS=--release`` in the other.

.. code-block:: text

   PASS  faults       17 of 17 items passed, 241 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cacao_fec: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  faults       20 of 20 items passed, 251 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cacao_fec_sq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Both clones built their layouts byte for byte as signoff-26's: the block's
final DEF sha256 8f4d73e4912341050543..., GDS 478adf4f3c5d0218b8d7..., and
the derivative's DEF 9574ddda08b75ff04d7e..., GDS 5275886c5b4f6dbeff5d...,
the sha256 that each level's ``config.mk`` holds. The record items compare
every main figure with signoff-26's rows in ``runs/signoff.csv``.
Both makes ended with status 0, in 40 min 40 s (block) and 40 min 54 s
(derivative). In both clones every own check and its self-test, the view
check of both corners, the view library check and its self-test, the
abstract check ("the abstract equals release 1.0's", "equals release 5.0's")
and its self-test, the clock check (block 208.9 ps mean and 21.4 ps spread,
derivative 208.2 and 19.6 ps) and its self-test, ``make bench-extra`` (BENCH
PASS twice), the four-state simulation, the unit tests with the reset
patterns (110 passed, 0 failed) and their self-test, the 62 model tests and
the mapping's overflow test passed. ``make check-release-layout`` then
printed "the layout is release 6.0's" in each clone.

Not checked: DRC ran on 72 of the block's 360 and 73 of the derivative's
361 windows in these runs, the same draws as signoff-26.
