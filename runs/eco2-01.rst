eco2-01: the metal-only ECO stage tried on release 3.1
======================================================

eco2-01 is ``make eco2 ECO2_PATCH=eco2/trial THREADS=4`` in a clean checkout
of commit dddca3f, on route-17, the layout that the release runs build
(final DEF sha256 53d8defebfc5598a...). The trial changes no function: the
lane 8 gate ``_42043_`` (AO221x1, Y = A1 A2 + B1 B2 + C) is rebuilt from an
AO22x1 for the two products and an OR2x2 for the sum, and its two loads
(``_42044_/B``, ``_67009_/B``) move to the OR2x2. The mapping took
``spare_lane8w_ao22x1_0`` and ``spare_lane8w_or2x2_0``, whose longest new
connection is 11.2 um (about 13 ps at SS), and released ``_42043_`` with its
inputs on the cluster's tie. The stage took about two minutes with the GDS.
The trial is not released.

=====================================  ==========  ===========================================
figure                                 trial       note
=====================================  ==========  ===========================================
cells moved, added, removed, resized   0           the stage's count; sign-off's frozen
                                                   item holds base layers unchanged
spares used                            2           AO22x1 and OR2x2 of cluster lane8w
gates released                         1           ``_42043_``, output open
nets rerouted                          7           4 input nets, the tie net, 2 new nets;
                                                   the old output net is removed
hold buffers from the pool             0           no touched path missed hold
=====================================  ==========  ===========================================

The stage's own timing on extracted wires, worst slack in ps:

========================================  ==================  ==================
path                                      before              after
========================================  ==================  ==================
whole block, func: setup SS / hold FF     +39.4 / +10.3       +39.4 / +10.3
whole block, shift: setup SS / hold FF    +5,301.5 / +10.3    +5,301.5 / +10.3
through the rebuilt gate, func            +364.0 / +66.0      +371.2 / +79.0
touched nets, func                                            +107.1 / +34.1
========================================  ==================  ==================

The sign-off command, ``signoff run signoff/cacao_fec_eco2.toml --only
frozen,equiv,slack,routing,drc,lvs -j 4`` in the same checkout (run folder
``build/so-eco2``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 348 s
           note: compared only with scan_en = 0
   PASS  frozen       4 of 4 items passed, 352 s
   PASS  lvs          7 of 7 items passed, 525 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  slack        36 of 36 items passed, 924 s
   PASS  routing      6 of 6 items passed, 1061 s
   PASS  drc          3 of 3 items passed, 2167 s
           note: the deck ran on 72 of the die's 360 windows; --seed draws others
           note: 51558 markers lie in 15 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL cacao_fec_eco2 (not signed off): 6 passed; not run: ...

``frozen`` found 0 changes in base layers, pins, pin order and outline
against release 3.1's final DEF, and gave cells added, removed, resized and
moved 0 and nets rerouted 8 (the stage's 7 and the old output net, now
gone). Sign-off's slack on the trial equals route-17's: +39.3 ps of setup at
SS and +10.1 ps of hold at FF in both modes. The equivalence item compared the ECO's netlist with the
release's synthesized netlist, since the trial changes no function.

Other patches
-------------

``make eco2 ECO2_PATCH=eco2/holdtest ECO2_DIR=build/eco2-hold`` on the same
layout maps a copy of lane 19's register ``delay_a1[4]`` onto
``spare_lane19w_sdfhx1_0``, 0.4 um from it, and stitches it into chain 4
before ``u_core.g_lane[19].u_lane.delay_up[2]``. Its paths met hold at FF by
7.1 ps, so no spare buffer was needed and the stage's hold repair was not
exercised on route-17. ``make eco2-scan-shift`` shifted all 16 chains of
the ECO's netlist (chain 4 now 725 flops), and ``make eco2-unloaded``
passed with 2,252 spares listed and nothing else unloaded. ``make
eco2-unloaded`` on the trial passed with 2,251 spares and the released
``_42043_``.

``make eco2-overflow-test`` maps eco2/overflow, shadow copies of all 129
registers of lane 17, and the mapping stops as it must:

.. code-block:: text

   eco_spares: overflow_shadow_126 (sdfhx1) has no free spare within 40 um of its target (155.06, 44.95) um;
   the nearest free sdfhx1 is spare_lane39e_sdfhx1_0 at (165.48, 87.62) um, 53.1 um away, and the 35 within
   reach serve gates that have no other sdfhx1 within reach

Not tried
---------

* A change of function. The trial rebuilds a gate; the equivalence item then
  compares with the release netlist, where a real ECO compares with its
  patched RTL's synthesis.
* The stage's hold repair on route-17: the holdtest path met hold. The repair
  and its two-round stop were seen to work on route-15's layout while the
  stage was written, before it was committed: there the copy's scan input
  missed hold by 3.8 ps at FF until a spare BUFx2 1.1 um away made it
  +9.9 ps. A spare flop's leaf can be clocked later than a neighbor
  register's by up to the spread (20.0 ps at FF in route-17), so a short
  path into a used spare flop is a hold risk that the stage must judge.
* DRC of the touched area: whether one of the deck's 72 windows covers it
  (x = 60 to 71 um, y = 17 to 29 um) was not read from this run. In a run of
  the stage while it was written, on route-15, none did, and the deck on a
  20 by 19 um clip around the change added only four markers of a rule that
  the sign-off command does not judge (V5.M6.AUX.2).
* A released register (``eco_removed``) stays connected, constants of 1 are
  refused (the pool has no tie-high cell), and the reach ignores slew.
* The remaining checks of the sign-off command (power, drop, antenna,
  electrical, gate simulation) on the trial.
