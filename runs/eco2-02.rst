eco2-02: ECO 2 in metal only on release 3.1
============================================

eco2-02 is ECO 2 (*Cacao-FEC ECO 2: the converged iteration*) as ``make
signoff-eco2 THREADS=8 SIGNOFF_FLAGS=--record`` built it in a clean checkout
of commit 2b538b8: release 3.1's layout from committed files (route-17, final
DEF sha256 53d8defebfc5598a..., the same as signoff-19's), the patched sources,
their synthesis on the pool's kinds, the cones, the mapping and the stage,
with ``build/`` empty at the start. The ECO's final DEF has sha256
5c20e027c2bd1b48..., and a run of the stage in the working tree at the same
thread count gave the same file. The stage took about two minutes with the
GDS. The sign-off run on this layout is signoff-20.

![The change's area](cacao_fec_eco2.png)

The picture (``make picture-eco2``, from eco2-02's DEF) is the part of the
die that holds the used spares, x = 70 to 143 um and y = 20 to 134 um, at
0.1 um a pixel with the routing hidden, and the 105 used spares marked in
red. The column of marks at x = 102 um is the west clusters of odd lanes
beside the spine, the groups at x = 117 to 128 um are spine, control and
output clusters, and the marks at x = 70 and 133 um are lane clusters of even
lanes and east clusters.

The change
----------

=====================================  ==========  ===========================================
figure                                 eco2-02     note
=====================================  ==========  ===========================================
cells moved, added, removed, resized   0           the stage's count, and sign-off's frozen
                                                   item: 0 changes in base layers, pins, pin
                                                   order and outline
spares used                            105         100 gates and 5 flops of the cones
gates released                         9           ``_41268_`` to ``_41475_``: the old
                                                   cones of ``status_word[7:5]`` and
                                                   ``out_data[7:5]``
nets rerouted                          211         the stage's count; sign-off's frozen item
                                                   counts 221
hold buffers from the pool             0           no touched path missed hold
new nets                               105         1,698 um of routed wire
longest new connection                 56.6 um     ``eco2_net_11``, a lane 7 inverter to a
                                                   spine 4 AO22x1 (57.0 um in the mapping)
=====================================  ==========  ===========================================

Spares used, by kind and cluster group (the plan's mapping, which the stage
followed):

=============  =====  ==================================================
clusters       used   kinds
=============  =====  ==================================================
lane           63     INVx1 24, OR2x2 15, AND2x2 11, AO22x1 5, NOR2x1 4,
                      SDFHx1 2, NAND2x1, XOR2x2
spine          23     OR2x2 8, AO22x1 6, INVx1 5, BUFx2 2, NAND2x1, SDFHx1
control        14     OR2x2 3, INVx1 3, AND2x2 2, AO22x1 2, NOR2x1, NAND2x1,
                      BUFx2, SDFHx1
output         5      AO22x1, AND2x2, INVx1, BUFx2, SDFHx1
=============  =====  ==================================================

By cluster: control1 14, spine5 10, lane37w and lane39w 7 each, lane33w,
lane35w and lane41w 6 each, output1 5, lane36w and spine3 4 each, lane24e,
lane38w, spine4 and spine9 3 each, lane27w, lane31w, lane43w, lane45w,
lane5w and spine6 2 each, and lane13w, lane14e, lane22e, lane23w, lane25w,
lane26e, lane29w, lane30e, lane34w, lane40w, lane7w and spine7 1 each. The
pool keeps 2,333 free spares (the unloaded check lists 2,149 of them and one
tie whose spares were all used, spare_spine5_tie_2, besides the 184 ties
that still hold free spares).

The five flops and their chain hops, with the chains as they stand after the
stage:

================  =======================  =====  ==============================
register          spare                    chain  length
================  =======================  =====  ==============================
``converged[0]``  spare_lane41w_sdfhx1_0   10     725 (724)
``converged[1]``  spare_control1_sdfhx1_4  8      726 (724), with ``rows_clean``
``converged[2]``  spare_lane33w_sdfhx1_0   7      726 (725)
``rows_clean``    spare_output1_sdfhx1_4   8
``cols_clean``    spare_spine3_sdfhx1_4    5      725 (724)
================  =======================  =====  ==============================

The other twelve chains keep 724 flops, and chain 15 keeps 725. The scan
check shifted all 16 chains of the ECO's netlist in simulation.

Timing
------

The stage's own timing on its extraction, worst slack in ps (SS setup, FF
hold):

========================================  ==================  ==================
paths                                     before              after
========================================  ==================  ==================
whole block, func                         +39.4 / +10.3       +39.4 / +9.5
whole block, shift                        +5,301.5 / +10.3    +5,301.4 / +9.5
through the released gates                +215.7 / +40.1
through the new cells, func                                   +87.8 / +19.2
every touched net, func                                       +57.9 / +9.5
========================================  ==================  ==================

Sign-off's timing on the ECO (signoff-20), into the new and changed
registers (``make eco2-paths``):

=====================  ================  ===============  ==================================
registers              setup SS, func    hold FF, func    hold FF, shift (into SI)
=====================  ================  ===============  ==================================
``converged``          +94.4             +61.2            +9.8, from lane 35's
                                                          ``delay_a1[8]``
``rows_clean``         +404.9            +55.5            +13.2
``cols_clean``         +262.4            +58.7            +27.4
``status_word[7:5]``   +232.9            +64.7            +21.9
``out_data[7:5]``      +446.0            +53.4            +22.3
=====================  ================  ===============  ==================================

The worst setup path into ``converged`` starts at solver 1's entry and ends
at ``converged[2]``'s spare, +94.4 ps at SS, where the plan's estimate of the
path with the most new wire left some 285 ps. The worst hold at FF of the
whole block is now the new scan hop into ``converged[1]``'s spare, +9.8 ps
in both modes, the hop whose capture leaf the plan found 3.2 ps late; release
3.1's worst, +10.1 ps, was a pass-through hop.

DRC of the change
-----------------

``flow/lib/drc_windows.py`` took the touched shapes from the ECO's DEF: the
wires of the 211 rerouted nets, sampled every micron, and the 105 used
spares, 13,998 points from x = 69.8 to 142.4 um and y = 20.4 to 133.2 um.
The windows of a sign-off run are read from its window files, each taken as
the 10 um square around the median of its gate shapes, since a file also
holds the cells near its window and the nearest tap.

=================  =======  ======================  =====================
DRC run            windows  windows with touched    touched points
                            points                  checked
=================  =======  ======================  =====================
signoff-20         72       18                      5,561 (39.7%)
=================  =======  ======================  =====================

The windows of signoff-20 that hold touched points are window6, 8, 10, 11,
12, 16, 17, 19, 21, 25, 34, 36, 37, 38, 45, 46, 58 and 62; window17
(x = 98.5 to 108.5 um, y = 79.1 to 89.1 um) holds the most, 1,857 points of
the control and lane clusters beside the spine. None had a violation. Nine
more draws (seeds 2 to 10, signoff-20's section DRC windows) took the
checked share to 97.3%, with no violation in any.

Masks
-----

``make check-masks`` compared the ECO's GDS with release 3.1's, layer by
layer, in 162 s:

.. code-block:: text

   M2 20/0 drawing (metal, allowed): 1039 polygons, 7.5362 um2 within (70.015,20.43;139.379,133.2)
   V1 21/0 drawing (metal, allowed): 759 polygons, 0.2459 um2 within (70.056,21.132;138.492,130.608)
   ...
   M7 70/0 drawing (metal, allowed): 56 polygons, 8.8233 um2 within (70.784,23.349;133.152,105.259)
   masks differing: base none, metal M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6, other none
   MASKS PASS

ECO 2 needs 12 masks: M2 to M7 and V1 to V6. M1 does not change, since the
spares' pins are reached through V1 from M2, where their tie wires ran too,
and M8, M9, V7, V8 and every base layer do not change.

Not checked
-----------

* The DRC deck ran on ten draws of windows, which left 381 of the change's
  13,998 touched points (2.7%) unchecked.
* The wire delays of the plan were placement estimates. The routed figures
  above replace them.
* The stage's hold repair was not exercised, since no touched path missed
  hold.
