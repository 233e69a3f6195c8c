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
``build/``, so they have no verdict; the run was not made again.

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

* The trial's routing and DRC items have no verdict (above).
* The trial was laid out, ECO 1's cones only mapped, so their wires and
  timing on the pool are estimates.
* The stage's hold repair was not exercised on the derivative.
