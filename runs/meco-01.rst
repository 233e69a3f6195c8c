meco-01: the metal-only ECO stage on release 4.0
================================================

The stage now serves the next fix on release 4.0's routed database
(*Cacao-FEC integration notes*, section Spare cells and metal-only ECOs).
These runs tried it on route-19, the layout of release 4.0 (final DEF sha256
017445a8c92e669e..., GDS f05d5d0893c764d2...), in a working copy at commit
488ced3 with ``THREADS=8``, as run eco2-01 did on release 3.1. Each run began
with ``make check-release-layout``, which passed. None of these layouts is
released.

The trial
---------

``make metal-eco`` (``METAL_ECO_PATCH=eco/trial``) changes no function.
``eco/trial/generate.py`` found 15 AO221x1 cells of lane 8 with a product
from the lane's registers and took ``_42022_``, whose A1 and B1 come from
``l1_threshold[2]`` and ``[0]`` (release 3.1's trial gate, ``_42043_``, had
all four products from registers; no RVT AO221x1 of release 4.0 has). It is
rebuilt from an AO22x1 and an OR2x2, and its two loads move to the OR2x2.
The stage took 2 min 21 s with the GDS.

=====================================  ==========  ===========================================
figure                                 trial       note
=====================================  ==========  ===========================================
cells moved, added, removed, resized   0           the stage's count
spares used                            2           ``spare_lane8w_ao22x1_0``,
                                                   ``spare_lane8w_or2x2_0``, 9.1 um from their
                                                   targets on average
gates released                         1           ``_42022_``, inputs on the cluster's tie
nets rerouted                          8           the stage's count; sign-off's frozen item
                                                   counts 11
longest new connection                 16.4 um     about 19 ps at SS
hold buffers from the pool             0           no touched path missed hold
=====================================  ==========  ===========================================

The stage's timing on extracted wires, worst slack in ps:

========================================  ==================  ==================
path                                      before              after
========================================  ==================  ==================
whole block, func: setup SS / hold FF     +31.7 / +9.1        +31.7 / +9.1
whole block, shift: setup SS / hold FF    +5,304.2 / +9.1     +5,304.2 / +9.1
through the rebuilt gate, func            +135.1 / +56.6      +87.7 / +77.4
touched nets, func                                            +87.7 / +34.2
========================================  ==================  ==================

``signoff run signoff/cacao_fec_metal_eco.toml --only
frozen,equiv,slack,routing,drc,lvs -j 4`` on the trial, beside other runs
(run folder ``build/so-meco``):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 344 s
   PASS  equiv        6 of 6 items passed, 352 s
           note: compared only with scan_en = 0
   PASS  lvs          7 of 7 items passed, 511 s
   PASS  slack        36 of 36 items passed, 684 s
   PASS  routing      6 of 6 items passed, 1076 s
   PASS  drc          3 of 3 items passed, 2033 s
           note: the deck ran on 72 of the die's 360 windows; --seed draws others
   figures: wire_length_um=4.1786e+05 period_ns=0.8 setup_slack_ns=0.04905 hold_slack_ns=0.009136
   SIGNOFF PARTIAL cacao_fec_metal_eco (not signed off): 6 passed; not run: ...

``frozen`` found 0 changes in base layers, pins, pin order and outline
against release 4.0's final DEF, with cells added, removed, resized and moved
0. The equivalence item compared the trial's netlist with the release's
synthesized netlist, the configuration's reference for a layout patch.
Sign-off's slack on the trial equals signoff-22's: +49.1 ps of setup at SS
and +9.1 ps of hold at FF. ``make check-masks`` against release 4.0's GDS
found M2 to M5 and V1 to V4 changed, within x = 55.4 to 71.1 um and
y = 26.0 to 28.0 um, and no base layer (``MASKS PASS``); the mask check's
self-test passed in signoff-22's own-check self-tests.

The hold test and the overflow test
-----------------------------------

``make metal-eco METAL_ECO_PATCH=eco/holdtest METAL_ECO_DIR=build/metal_eco_hold``
maps a copy of lane 19's ``delay_a1[4]`` onto ``spare_lane19w_sdfhx1_0``,
5.9 um away, and stitches it into its chain ahead of lane 19's
``delay_x[0]``. Hold on the touched nets at FF is +6.1 ps in both modes,
which sets the block's worst hold (+9.1 ps before), so the stage placed no
hold buffer and its hold repair was again not exercised. Base layers did not
change (0 cells moved, added, removed or resized), and 5 nets were rerouted.

``make metal-eco-overflow-test`` regenerated nothing: the shadow copies of
lane 17's 129 registers are the same on release 4.0's netlist. The mapping
stopped at ``overflow_shadow_124`` with status 2, 45.0 um from the nearest
free SDFHx1, and with ``--keep-going`` it mapped 124 of the 129 and wrote no
assignments. The test passed, as in signoff-22. From commit 9482c3f on the
test also checks that the mapping refuses an empty patch, which it did in
signoff-23.

ECO 1 on the pool
-----------------

``make metal-eco-eco1-reach`` builds ECO 1's cones anew from committed
files: ``eco/eco1/no_count.patch`` takes the corrected-bit count out of a
copy of the sources, which is synthesized as the release is, and the
sources are synthesized on the pool's kinds; ``eco_cones.py`` takes the
difference, with ECO 1's registers (``eco/eco1/registers.txt``) as the plan.
It found 122 new, 17 changed and 16 removed registers, as planned, and 643
gates in the cones. The mapping onto route-19's pool, without layout:

=========  ===========  ================
kind       release 4.0  release 3.1
=========  ===========  ================
SDFHx1     122 of 122   122
XOR2x2     155 of 155   156
INVx1      167 of 167   167
OR2x2      86 of 86     88
NOR2x1     58 of 58     67
FAx1       61 of 61     62
AND2x2     45 of 45     52
AO22x1     40 of 40     37
NAND2x1    18 of 18     22
BUFx2      13 of 13     8
total      765 of 765   781 of 781
=========  ===========  ================

All 765 lie within 40 um: 551 in lane clusters, 147 on the spine, 43 at the
control and 24 on the output path, 11.8 um from their targets on average and
39.5 um at most. The longest new connection is 73.6 um (about 98 ps at SS).
The cones have 16 fewer gates than release 3.1's 659, since they come from
release 4.0's RTL against a copy without the count, where release 3.1's came
from the RTL of ECO 1 itself; the flops are the same 122.

Not checked
-----------

* The trial and the hold test were laid out, the ECO 1 cones only mapped, so
  their wires and timing on the pool are estimates.
* The stage's hold repair was not exercised: no touched path missed hold.
* A functional change was not taken through the stage on release 4.0; its
  path (sources, synthesis on the pool's kinds, cones) is the one that ECO 2
  took on release 3.1.
* DRC of the trial ran on one draw of 72 windows.
