signoff-22: release 4.0's figures, recorded
===========================================

signoff-22 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit 16ba56b with an empty build folder, in 51 min 45 s beside
other runs, and make ended with status 0. The flow built route-19 (final DEF
sha256 017445a8c92e669e...), the same bytes as the two trial builds of that
layout, and the sign-off command wrote its figures to ``runs/signoff.csv``::

    PASS  crossings    4 of 4 items passed, 196 s
    PASS  equiv        6 of 6 items passed, 289 s
    PASS  bench        15 of 15 items passed, 332 s
    PASS  placement    4 of 4 items passed, 345 s
    PASS  coverage     3 of 3 items passed, 350 s
    PASS  slack        36 of 36 items passed, 389 s
    PASS  lvs          7 of 7 items passed, 547 s
    PASS  rtl          7 of 7 items passed, 683 s
            note: not a full proof: 8 of 35962 compare points rest on 20000 random cycles (u_core.u_row_syndrome.half0_q[11], ...)
    PASS  power        3 of 3 items passed, 1126 s
    PASS  clocks       10 of 10 items passed, 1197 s
    PASS  gatesim      24 of 24 items passed, 1253 s
    PASS  ir           2 of 2 items passed, 1438 s
    PASS  drc          3 of 3 items passed, 1629 s
            note: the deck ran on 72 of the die's 360 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1716 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       17 of 17 items passed, 287 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cacao_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every own check and self-test passed after it: utilization 47.79%, SLVT
3.48%, slices within 0.000 um, the pass-through at two stages, pins and
layers, the scan shift through all 16 chains (9 of 724 and 7 of 725 flops),
the unloaded check (2,253 spares listed, no other cell unloaded), the pool
check (2,438 cells in 147 clusters), the view check of both Liberty models
(no figure more than 1.0 ps from the flat block), the abstract check (equal
to release 1.0's), the clock check, the model, unit, unit self-test,
bench-extra and four-state tests, and the mapping's overflow test.
``runs/signoff.csv`` keeps the rows of ``cacao_fec`` from this run and the
rows of ``cacao_fec_eco1``, and no longer those of ``cacao_fec_eco2``, whose
level is gone from the head.

Figures
-------

==========================================  ================  ================
figure                                      release 3.2       release 4.0
                                            (signoff-20)      (signoff-22)
==========================================  ================  ================
worst setup, func, SS                       +41.2 ps          +49.1 ps
worst setup, func, FF                       +172.0 ps         +167.2 ps
worst hold, FF, both modes                  +9.8 ps           +9.1 ps
worst hold, SS, both modes                  +29.1 ps          +29.2 ps
shift setup, SS / FF                        +5,307.5 /        +5,311.3 /
                                            +5,574.0 ps       +5,567.6 ps
power on the workload (TT)                  83.74 mW          83.13 mW
mean clock arrival, SS / FF                 226.8 / 152.3 ps  234.9 / 167.8 ps
register arrival spread, SS / FF            19.6 / 20.0 ps    17.3 / 17.2 ps
static drop, worst rail                     2.18%             2.18% (15.3 mV)
placed cells                                47,284            46,629
cell area                                   7,635.4 um2       7,576.4 um2
synthesized cells                           39,152 (3.1)      39,081
registers                                   11,591            11,591
hold cells, all stages                      1,330             896
wire length                                 420,070 um (3.1)  417,815 um
==========================================  ================  ================

The worst paths: setup at SS from ``tx_in_data[143]`` to
``u_tx.stage1_data[143]`` (release 3.2: ``tx_in_data[65]``), at FF from
``tx_in_data[151]``; hold at FF and SS in both modes on the pass-through's
scan hop ``u_tx.stage2_data[52]`` to ``u_tx.stage2_data[53]/SI``, where
release 3.2's was the new hop into a used spare flop; shift setup at SS from
``scan_en`` to ``u_core.g_lane[6].u_lane.delay_a1[0]/SE`` and at FF to
``u_llr_buf0.u_sign_gate.u_icg/SE``.

Figures that move by more than 2% from release 3.2's, each from the reports
of this run:

* Setup at SS, +19% (+7.9 ps). The worst path is a pass-through input, and
  its capture flop's clock comes about 8 ps later with the tree's mean,
  which an input path gains.
* Hold at FF, -7% (-0.7 ps), on a scan hop of the pass-through, which the
  hold repair aims at +5 ps with its margin; the hop into the used spare flop
  that set release 3.2's figure is gone.
* Mean clock arrival, +3.6% at SS (+8.1 ps) and +10% at FF (+15.5 ps). The
  tree has one depth below the root, five levels and six behind a gate
  (release40-01), and the builder's latency is set by its deepest branch.
  The goal of 240 ps holds with 5.1 ps to spare.
* Spread, -12% at SS and -14% at FF: every register is at one depth.
* Hold cells, -33% (896 against 1,330): with the tree at one depth the
  ports' skew fell from 36.7 to 28.1 ps at the clock stage, and the port
  class fell from 781 to 638 cells; every class falls but the port class at
  global route (+30) and at the ECO stage (+16) (release40-01).
* Clock power, -4.2% (10.32 against 10.77 mW): 653 tree buffers where
  release 3.1's tree had 821, with fewer leaves of 44 sinks.

Placed cells fell by 1.4% (655): 168 fewer clock buffers, 434 fewer hold
cells and 71 fewer synthesized cells (the new flops and their cones
included), and 18 more cells from the other repairs.

Power by class (``make power-breakdown``), in mW at TT on the workload:

===========================  ======  =======
class                        cells   total
===========================  ======  =======
clock tree levels and gates  938     10.321
registers                    11,591  15.944
spare flops                  223     0.337
spare gates and ties         2,215   0.000
hold cells                   1,271   0.357
combinational logic          30,391  7.532
macros (view and fixed)      8       48.642
total                                83.133
===========================  ======  =======

The converged paths (``make converged-paths``), worst slack in ps, mode
func:

==========================  =============  =============
registers                   setup SS       hold FF
==========================  =============  =============
``converged``               +183.2         +48.6
``rows_clean``              +398.4         +49.1
``cols_clean``              +322.4         +62.6
``status_word[7:5]``        +299.5         +48.8
``out_data[7:5]``           +412.0         +52.4
==========================  =============  =============

Release 3.2 had +94.4 ps of setup into ``converged`` on spares; from the
full library and the placer it has +183.2 ps, from the iteration phase
register.

The lock at releases 3.1 and 3.2
--------------------------------

``signoff run signoff/cacao_fec.toml --only lock`` in checkouts of 0f5b398
(release 3.1) and 311aa41 (release 3.2), and the same on
``signoff/cacao_fec_eco2.toml`` there:

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 6 of 24 locked files are missing or changed: tb/cacao_fec_tb.sv,
           tests/cases/bench/converged_0_in.hex, tests/cases/bench/converged_0_out.hex,
           tests/cases/bench/directed_0_out.hex, tests/cases/bench/framing_0_out.hex and 1 more
           pass pending: 0 pending rows are not on the locked list
           pass limits: 0 locked limits files of this name are not included

The sixth file is ``reset_pass_1_out.hex``. On ``cacao_fec_eco2.toml`` the
same files fail and the command notes that the configuration includes no
locked limits file, so its limits are its own. Both commits give the same
lines. At the head the lock check passes (24 of 24 files), in CI's ``make
bench`` and in this run.

Not checked
-----------

* The ``rtl`` item's proof of the RTL against the synthesized netlist left 8
  of 35,962 compare points (bits of the row syndrome's ``half0_q``) to 20,000
  random cycles. The same note stood in release 3.1's and 3.2's runs (8 and 9
  points) and was not listed there.
* DRC ran on 72 of the 360 windows; the further draws are in run record
  drc-01.
* As before: the SRAM figures are estimates from typical-only views, one
  extraction model serves both corners, the kit has no antenna rules, the
  macros have no layout, glitch power is not counted, and LANES is 64.
