signoff-20: ECO 2 signed off and recorded
==========================================

signoff-20 is ``make signoff-eco2 THREADS=8 SIGNOFF_FLAGS=--record`` in a
clean checkout of commit 2b538b8 with ``build/`` empty. It built release
3.1's layout (route-17, final DEF sha256 53d8defebfc5598a...), then ECO 2 on
it (eco2-02) and the ECO's views, ran the sign-off command on
``signoff/cacao_fec_eco2.toml``, and then the own checks, their self-tests,
the view and abstract checks, the mask check, the clock check, the power and
timing reports, the model, unit and four-state tests of the patched copy and
the stage's overflow test. It took 53 min 49 s, and make ended with status 0.
The 15 figures of level ``cacao_fec_eco2`` went into ``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 307 s
   PASS  equiv        6 of 6 items passed, 383 s
   PASS  frozen       4 of 4 items passed, 401 s
   PASS  coverage     3 of 3 items passed, 411 s
   PASS  lvs          7 of 7 items passed, 636 s
   PASS  gatesim      24 of 24 items passed, 1154 s
   PASS  rtl          7 of 7 items passed, 1166 s
   PASS  drc          3 of 3 items passed, 1582 s
   PASS  mutants      2 of 2 items passed, 1672 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       18 of 18 items passed, 583 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cacao_fec_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

Figures
-------

Release 3.1's figures are signoff-18's on route-17.

====================================  ==========================  ==========================
figure                                release 3.1 (signoff-18)    release 3.2 (signoff-20)
====================================  ==========================  ==========================
setup at SS, func                     +39.3 ps                    +41.2 ps
setup at FF, func                     +171.5 ps                   +172.0 ps
hold at FF, func and shift            +10.1 ps                    +9.8 ps
hold at SS, func and shift            +29.1 ps                    +29.1 ps
setup at SS, shift                    +5,305.7 ps                 +5,307.5 ps
power on the workload (TT)            83.72 mW                    83.74 mW
mean clock arrival, SS and FF         226.4 and 152.0 ps          226.8 and 152.3 ps
spread of the register arrival        19.5 ps SS, 20.0 ps FF      19.6 ps SS, 20.0 ps FF
static drop, VDD and VSS              2.09% and 2.18%             2.09% and 2.18%
placed cells                          47,284                      47,284
registers (sign-off's count)          11,586                      11,591
utilization                           47.96%                      47.96%
SLVT share                            3.87%                       3.87% (1,828 cells)
frame cycles                          1,460                       1,460
coverage, lines and branches          100%, 99.4%                 100%, 99.474% (189 of 190)
mutants, all and control              93%, 90%                    28 of 30, 18 of 20
planted faults                        16 of 16                    18 of 18
====================================  ==========================  ==========================

The worst setup path is still the pass-through input ``tx_in_data[65]`` into
``u_tx.stage1_data[65]``, whose cells and wires the ECO did not touch. Its
input arrives 1.5 ps earlier and its capture clock 0.3 ps later in this run,
since the port budgets count from the clock arrival at the registers, and
sign-off now counts the five used spare flops among them (11,591 registers,
mean arrival 226.8 ps at SS against 226.4 ps). The worst hold at
FF is the new scan hop from lane 35's ``delay_a1[8]`` into
``converged[1]``'s spare (spare_control1_sdfhx1_4), +9.8 ps in both modes,
the hop that the plan named as the risk (its capture leaf 3.2 ps late). At SS
the worst hold is a solver path (``solver_column`` into
``g_solver[0].u_solver.minus3log_s1_1[6]``), as in release 3.1.

Power split from ``make power-breakdown`` (TT, workload):

==============================  ==================  ==================
class                           release 3.1 (mW)    release 3.2 (mW)
==============================  ==================  ==================
clock tree and gates            10.8                10.77
registers                       15.9                15.95
spare flops                     0.34                0.34
logic and hold cells            8.0                 8.04
spare gates and ties            under 0.001         0.008
macros                          48.6                48.64
total                           83.7                83.74
==============================  ==================  ==================

The breakdown sorts cells by name, so the 105 used spares stay in the spare
classes: the used gates' switching is the 8 uW of the spare gates, and the
five used flops are among the 223 spare flops.

Own checks and views
--------------------

Every own check passed on the ECO's layout: utilization (47.96%, outline
unchanged), SLVT 3.87%, slice sites (largest shift 0.000 um), pass-through
(257 bits at two stages), pins and layers, the scan check (16 chains shifted
in simulation: chains 0 to 4, 6, 9 and 11 to 14 of 724 flops, chains 5, 10
and 15 of 725, chains 7 and 8 of 726), the unloaded check (2,149 listed
spares, 105 used spares that drive loads, 9 released gates, 0 other unloaded
cells) and the pool check with the used spares listed (2,438 spares in 147
clusters, 105 taken into use). Every self-test rejected its bad input, the
mask check's among them. ``make eco2-views`` built the views and the view
check passed, with the abstract LEF equal to release 1.0's. The clock check
passed (mean 226.8 ps, spread 19.6 ps at SS). ``make check-masks`` listed
M2 to M7 and V1 to V6 (eco2-02). The patched copy's model tests (62), unit
tests, four-state simulation and the stage's overflow test passed.

The fault run planted release 3.1's fifteen RTL faults in the release sources
with ECO 2's patches over them (the drop-count fault as its copy over ECO 2's
patch), the pool's tie cut in the ECO's layout, the converged test without
the column solves (caught by the back-pressure run of the converged family)
and a base-layer cell moved by a site (caught by frozen, base_layers:
``_41000_`` gone and new).

DRC windows
-----------

signoff-20's DRC ran on 72 of the 360 windows, 18 of which hold touched
points of the change, 39.7% of them (eco2-02). Further draws on the same
layout, ``signoff run signoff/cacao_fec_eco2.toml --only drc --seed N -j 3``
or ``-j 4`` in the working tree, each on eco2-02's GDS, and ``make
eco2-drc-windows`` on their drc folders:

==========  =========  ======================  =====================
draw        drc        windows with touched    touched points
                       points                  checked, together
==========  =========  ======================  =====================
signoff-20  PASS       18 of 72                5,561 (39.7%)
seed 2      PASS       17 of 72                8,643 (61.7%)
seed 3      PASS       20 of 72                9,846 (70.3%)
seed 4      PASS       16 of 72                11,040 (78.9%)
seed 5      PASS       16 of 72                11,445 (81.8%)
seed 6      PASS       17 of 72                11,508 (82.2%)
seed 7      PASS       16 of 72                12,999 (92.9%)
seed 8      PASS       19 of 72                13,213 (94.4%)
seed 9      PASS       20 of 72                13,574 (97.0%)
seed 10     PASS       13 of 72                13,617 (97.3%)
==========  =========  ======================  =====================

No draw found a violation. The 381 touched points that no draw checked lie
in the squares of 10 um at x = 120 and y = 70 um (65), x = 110 and y = 60 um
(58), x = 70 and y = 70 um (49), x = 110 and y = 110 um (36) and in smaller
groups, on wires of the cones between the spine and the control clusters.
The windows that hold touched points, for each draw, are in
``runs/eco2-02-drc-windows.txt``, written by ``make eco2-drc-windows`` on the
ten drc folders.

Not checked
-----------

* 2.7% of the change's touched points (381 of 13,998) lie in windows that
  none of the ten draws checked.
* The remaining items of release 3.1's list (signoff-18): the SRAM figures
  are estimates from typical-only views, one extraction model serves both
  corners, the kit has no antenna rules, the macros have no layout, glitch
  power is not counted, LANES is 64.
