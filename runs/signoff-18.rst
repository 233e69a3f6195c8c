signoff-18: release 3.1's figures, recorded
===========================================

signoff-18 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit dddca3f with an empty build folder, in 50 minutes beside
other runs, and make ended with status 2 on the two failures below. The flow built route-17 (final DEF sha256
53d8defebfc5598a...), the same bytes as the trial build of that commit, and
the sign-off command wrote its figures to ``runs/signoff.csv``::

    PASS  structure    6 of 6 items passed, 74 s
    PASS  crossings    4 of 4 items passed, 215 s
    PASS  equiv        6 of 6 items passed, 299 s
    PASS  bench        15 of 15 items passed, 308 s
    PASS  lvs          7 of 7 items passed, 585 s
    PASS  slack        36 of 36 items passed, 638 s
    PASS  rtl          7 of 7 items passed, 778 s
    PASS  gatesim      24 of 24 items passed, 1127 s
    PASS  power        3 of 3 items passed, 1204 s
    PASS  ir           2 of 2 items passed, 1530 s
    PASS  drc          3 of 3 items passed, 1765 s
    PASS  mutants      2 of 2 items passed, 1880 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       16 of 16 items passed, 323 s
    figures: ... power_mw=83.724 period_ns=0.8 setup_slack_ns=0.039346 hold_slack_ns=0.010073 ...
    SIGNOFF PASS cacao_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The structure, crossings, equivalence and gate-simulation checks passed with
the pool and no entry for it, as the sign-off command's notes on spares say.
The pool check, the unloaded check (2,253 spares listed, no other cell
unloaded), the scan shift through all 16 chains, the view check, the
abstract check (equal to release 1.0's), the clock check and every other own
check and self-test passed, as did the model, unit, unit self-test and
four-state tests and the ECO stage's overflow test, but for two, both fixed
in the commits that followed and run again by the release run signoff-19:

* the pool check's self-test: its bad input had been cut from a trial layout
  with an earlier mix, so the expected message about the missing XOR2 of
  cluster ``lane0w`` no longer matched (the check itself failed the input on
  all eight planted faults);
* ``make power-breakdown``: it stopped on ``spare_control0_sdfhx1_0``, a
  register that drives no net. Spare flops now count with no data toggles.

Figures
-------

==========================================  ===============  ===============
figure                                      release 3.0      release 3.1
                                            (signoff-16)     (signoff-18)
==========================================  ===============  ===============
worst setup, func, SS                       +46.1 ps         +39.3 ps
worst setup, func, FF                       +167.6 ps        +171.5 ps
worst hold, FF, both modes                  +11.4 ps         +10.1 ps
worst hold, SS, both modes                  +28.6 ps         +29.1 ps
shift setup, SS                             +5.30 ns         +5.31 ns
power on the workload (TT)                  82.9 mW          83.7 mW
mean clock arrival, SS / FF                 231.0 / 154.4    226.4 / 152.0
                                            ps               ps
register arrival spread, SS / FF            17.5 / 22.7 ps   19.5 / 20.0 ps
static drop, worst rail                     2.18%            2.18% (15.3 mV)
placed cells                                45,066           47,284
cell area                                   7,326.8 um2      7,635.4 um2
utilization                                 47.05%           47.96%
SLVT share                                  4.01%            3.87%
hold repair cells, all stages               1,359            1,330
wire length                                 417,364 um       420,070 um
frame cycles (bench workload)               1,460            1,460
==========================================  ===============  ===============

The worst setup path at SS runs from ``tx_in_data[65]`` to
``u_tx.stage1_data[65]`` (+39.3 ps): the input external delay of 490 ps from
the reference arrival, then the input buffer, an HB2xp67, and two more delay
cells for hold, 190.4 ps of cells. The worst register path is the row
solve's first stage, ``u_core.u_row_syndrome.syndrome[10]`` to solver 0
(+70.9 ps, 11 cells). The worst hold at FF, in both modes, is the scan hop
from ``u_tx.stage2_data[226]`` to ``u_tx.stage2_data[227]`` (+10.1 ps). The
flow's own figure at the ECO stage was +39.4 ps of setup and +10.3 ps of
hold, within 0.2 ps of sign-off's.

The spare pool
--------------

``make check-spare-pool`` on route-17, and the pool by region:

.. code-block:: text

   spare cells: 2438 in 147 clusters
     lane: AND2x2 128, AO22x1 128, BUFx2 128, FAx1 128, INVx1 384, NAND2x1 128, NOR2x1 128, OR2x2 128,
           SDFHx1 128, TIELOx1 128, XOR2x2 256
     spine: AND2x2 20, AO22x1 20, BUFx2 20, FAx1 50, INVx1 30, NAND2x1 20, NOR2x1 20, OR2x2 30, SDFHx1 50,
            TIELOx1 30, XOR2x2 50
     control: AND2x2 8, AO22x1 8, BUFx2 8, FAx1 20, INVx1 12, NAND2x1 8, NOR2x1 8, OR2x2 12, SDFHx1 20,
              TIELOx1 12, XOR2x2 20
     output: AND2x2 10, AO22x1 10, BUFx2 10, FAx1 25, INVx1 15, NAND2x1 10, NOR2x1 10, OR2x2 15, SDFHx1 25,
             TIELOx1 15, XOR2x2 25
   spare pool check: PASS

``runs/cacao_fec_spares.png``, made by ``make picture-spares`` from
route-17's final DEF, marks every spare: the four columns of lane clusters,
the spine, the four control clusters on the west side, the three at the
output FIFO and the two in the east channel.

Power
-----

``make power-breakdown`` on this run (after the fix above, on the run's own
files), in mW at TT:

===========================  ======  =======
class                        cells   total
===========================  ======  =======
clock tree levels and gates  1,106   10.766
registers                    11,586  15.945
spare flops                  223     0.337
spare gates and ties         2,215   0.000
hold cells                   1,740   0.564
combinational logic          30,414  7.471
macros (view and fixed)      8       48.641
total                                83.724
===========================  ======  =======

The pool costs 0.34 mW in the spare flops' clock pins, and the tree draws
about 0.6 mW more than release 3.0's (10.77 against 10.2 mW) with its 223
more sinks; the block's total rose by 0.85 mW. The spare gates' leakage at TT is
under 1 uW in all. The margin to the 87.0 mW goal is 3.3 mW.

Clock
-----

``make check-clock`` and ``make clock-levels``: the 11,809 register clock
pins, the 223 spare flops among them, arrive at SS from 216.8 to 236.3 ps,
mean 226.4 ps, spread 19.5 ps, and at FF from 143.5 to 163.5 ps, mean
152.0 ps, spread 20.0 ps. The tree has six levels above the 3,797 registers
on buffers only, the spare flops among them, and seven above the 8,012
behind a clock gate; the leaf trim of the ECO stage changed 78 clock cells. No skew is used on purpose.

Hold cells by class
-------------------

=================  ===========  ==========================
class              release 3.0  release 3.1 (clock, groute,
                                eco)
=================  ===========  ==========================
ports              710          781 (600, 161, 20)
macro inputs       536          443 (332, 89, 22)
functional         62           62 (10, 51, 1)
scan hops          51           44 (12, 32, 0)
all                1,359        1,330 (954, 333, 43)
=================  ===========  ==========================

The ports' class grew by 71 cells. At the tree stage the pass-through's
first-stage flops along the north edge hang on leaves up to 40 ps later than
the ports' reference register at FF (``scan_in[15]`` to
``u_tx.stage1_data[0]``: reference at 150.5 ps, capture at 191.1 ps, -40.7 ps
before repair), where release 3.0's worst port miss at that stage was
-23.9 ps with 13.7 ps of median skew, against 36.7 ps now. The tree built
with the pool's 223 sinks placed those leaves later, and the repair at the
tree stage, which runs before the trim evens the leaves, covered the larger
misses on 432 port endpoints (328 in release 3.0). The other classes fell.

Not checked
-----------

As for release 3.0: the SRAM figures are estimates from typical-only views,
one extraction model serves both corners, DRC ran on 72 of 360 windows, the
kit has no antenna rules, the macros have no layout, glitch power is not
counted, and LANES is 64. The run's two own-check failures above were fixed
after it and not seen in this run.
