meco-02: the metal-only ECO stage on the derivative cacao_fec_sq
================================================================

The stage of run record meco-01 now serves either level: ``make metal-eco
LEVEL=cacao_fec_sq`` runs it on the derivative's routed layout in
``build/sq_metal_eco``, with the derivative's configuration
``signoff/cacao_fec_sq_metal_eco.toml``. These runs used sq-04, the layout
of signoff-24 (final DEF sha256 c4764cd39b5f0c8f...), in a working copy at
commit a6bcd8c with ``THREADS=8``. The derivative has no released layout
yet, so the start check against a release's sha256 was left out
(``METAL_ECO_START_CHECK=`` empty). None of these layouts is released.

The trial
---------

The trial patch (``eco/trial``, no function change) rebuilds lane 8's
AO221x1 ``_42022_`` from two spares, as on release 4.0:

=====================================  ==========================================
figure                                 trial on sq-04
=====================================  ==========================================
cells moved, added, removed, resized   0
spares used                            2: ``spare_lane8w_ao22x1_0``,
                                       ``spare_lane8w_or2x2_0``
nets rerouted                          8 (the stage's count)
longest new connection                 11.0 um
touched nets, func: setup SS / hold    +121.8 / +24.2 ps
FF
masks changed                          M2 to M5 and V1 to V4; no base layer
                                       (``make check-masks``: MASKS PASS)
=====================================  ==========================================

``signoff run signoff/cacao_fec_sq_metal_eco.toml --only
frozen,equiv,slack,routing,drc,lvs -j 4`` on the trial (run folder
``build/so-sqmeco``): frozen, equiv, lvs and slack passed. The routing and
drc items were still running when the machine was restarted, which emptied
``build/``, so they had no verdict in that run.

The trial on the released layout
--------------------------------

At the release commit 803a268 the derivative's config holds release 5.0's
sha256, so the stage's start check ran: ``make metal-eco
LEVEL=cacao_fec_sq THREADS=8`` in a working copy at 803a268 printed "the
layout is release 5.0's" and built the same trial as above (2 spares, 0
cells moved, 8 nets rerouted, longest new connection 11.0 um, touched nets
+121.8 / +24.2 ps in mode ``func``; whole layout +60.2 ps setup at SS,
+12.8 ps hold at FF). ``make check-masks LEVEL=cacao_fec_sq``: "masks
differing: base none, metal M2 M3 M4 M5 V1 V2 V3 V4, other none", MASKS
PASS. ``signoff run signoff/cacao_fec_sq_metal_eco.toml --only
frozen,equiv,slack,routing,drc,lvs --out build/so-sqmeco -j 8`` after
``make metal-eco-views`` and the ECO's sources:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 60 s
   PASS  frozen       4 of 4 items passed, 112 s
   PASS  slack        36 of 36 items passed, 138 s
   PASS  lvs          7 of 7 items passed, 183 s
   PASS  routing      6 of 6 items passed, 336 s
   PASS  drc          3 of 3 items passed, 499 s
   figures: wire_length_um=3.7578e+05 period_ns=0.8 setup_slack_ns=0.061736 hold_slack_ns=0.011493
   SIGNOFF PARTIAL cacao_fec_sq_metal_eco (not signed off): 6 passed; not run: ...

The draw without a seed holds 12 of the change's 475 touched points
(``make metal-eco-drc-windows``: wires sampled every 1 um and the used
spares, x 51.6 to 61.4 um, y 14.5 to 28.5 um). Screening seeds 22, 32 and
20 on the ECO's configuration (``flow/lib/drc_screen.sh``) showed that seed 22 draws the two windows
that hold the rest; its draw, ``--only drc --seed 22 --out
build/so-sqmeco-s22 -j 8``, passed (``PASS  drc  3 of 3 items passed,
384 s``). The two draws together hold 475 of the 475 touched points and 124
of the die's 361 windows (``drc_coverage.py`` on both folders).

ECO 1 on the derivative's pool
------------------------------

``make metal-eco-eco1-reach LEVEL=cacao_fec_sq`` mapped ECO 1's cones (122
flops and 643 gates, the same cones as meco-01) onto the derivative's pool
without layout: 765 of 765 lie within 40 um, the largest distance 39.6 um,
in lane clusters 582, spine 140, output 24 and control 19. Release 4.0's
pool holds the same 765 of 765 (meco-01, largest 39.5 um).

The overflow test ran in signoff-24's ``make signoff``: the mapping stopped
on the overflow patch (92 of 129 shadow flops within reach on the
derivative, 37 without a free SDFHx1 within 40 um), went on past its misses
with ``--keep-going`` and refused an empty patch, as expected.

Not checked
-----------

* DRC of the trial ran on two draws, 124 of its 361 windows, which hold
  every touched point; the base layers, M1, M6 to M9 and V5 to V9 are the
  release's (mask check), and the other windows were not checked on the
  trial's GDS.
* The trial was laid out, ECO 1's cones only mapped, so their wires and
  timing on the pool are estimates.
* The stage's hold repair was not exercised on the derivative.
