Cacao-FEC release 3.0: the 1.25 GHz speed grade
================================================

Release 3.0 has release 2.0's function behind release 1.0's abstract (outline,
pins and pin order), closed at 1.25 GHz, a period of 0.800 ns. At 1.125 GHz
the chip needs 44 instances of the block to carry its 400G line, and at
1.25 GHz 40 instances do, so four blocks' area is saved at the chip. This
chapter is the closing plan. Its starting figures come from run record
timing-01, which times release 2.0's layout at 0.800 ns, and its expected
figures from the trial layout route-11 (run record release3-01), the flow at
the new period. The plan was reviewed once before the change (*Cacao-FEC
design review*, section Release 3.0 plan review), and the findings' fixes are
written in.

Targets
-------

==============================================  ===================  ======================
figure                                          release 2.0          release 3.0
==============================================  ===================  ======================
functional clock                                1.125 GHz            1.25 GHz (0.800 ns)
setup at SS, hold at FF, both modes             met                  met
frame cycles on the workload                    1,460                at most 1,536
payload throughput on the workload              9.84 Gb/s            10.93 Gb/s at 1,460
power on the workload (TT)                      79.3 mW              at most 87.0 mW
mean clock arrival at the registers, SS         234.5 ps             at most 240 ps
earliest to latest register arrival, SS         19.7 ps              at most 25 ps
hold-repair cells, all stages, by class         1,763                each class that grows explained
==============================================  ===================  ======================

The power target lets 40 instances at 1.25 GHz draw no more than 44 of
release 2.0 (3,480 against 3,489 mW). Everything else stays at release 2.0's
limits or better: the same uncertainty (25 ps setup, 8 ps hold), derates and
port budgets in ps (400 ps on the LLR stream, 355 ps on the decoded stream,
490 ps each way on the pass-through), the scan shift clock at 100 MHz, the
outline, pins and pin order of release 1.0 (so that the abstract LEF is
release 1.0's byte for byte), the macros where they stand, the grid on M8
and M9, 3% static drop, the SLVT share within the specification's 35%, the
slices within 2 um of their sites, the pass-through at two stages, 16 scan
chains within one flop of each other, coverage and mutants at their bars,
and the fifteen planted faults caught. The bench and its beat files are the
specification's locked ones of release 1.1 and stay as they are.

Release 2.0 at the new clock
----------------------------

Release 2.0's layout meets 0.800 ns as it stands (run record timing-01, which
reads route-10 with the parasitics that the sign-off command extracted in its
release run): no endpoint fails setup at SS or hold at FF in either mode.
Setup slack falls by the 88.9 ps of the period on every path, register paths
and port paths alike, because the port budgets stay in ps. Each endpoint's
worst path, by class, at SS (setup) and FF (hold) in mode ``func``:

======================================  =========  ========  =====================================
class                                   setup, SS  hold, FF  worst setup path
======================================  =========  ========  =====================================
pass-through, port to stage 1           +34.1 ps   +18.2 ps  ``tx_in_data[233]``, 4 cells
LLR, reset and scan input ports         +34.6 ps   +17.3 ps  ``llr_cfg`` to the beat count, 9 cells
control and configuration               +36.6 ps   +22.4 ps  group count to beat count, 13 cells
lanes (delay line, vote, accumulators)  +57.9 ps   +25.6 ps  ``l1_flip`` to ``delay_x[0]``, 11 cells
scan inputs of the flops                +61.6 ps   +9.8 ps   ``scan_in[7]`` to a read register
row syndrome                            +61.9 ps   +42.2 ps  ``delay_x[0]`` to the syndrome, 10 cells
decoded stream ready input              +64.0 ps   +36.7 ps  ``dec_ready`` to the FIFO fill, 9 cells
solvers                                 +66.4 ps   +15.6 ps  syndrome to solver stage 1, 11 cells
column syndrome bank and gathering      +66.6 ps   +29.4 ps  vote half to a syndrome, 9 cells
corrected-bit count                     +103.9 ps  +28.8 ps  count token to the count, 19 cells
decoded stream outputs                  +104.3 ps  +95.2 ps  FIFO head to ``dec_data``, 3 cells
pass-through, stage 2 to port           +117.9 ps  +42.8 ps  stage 2 to ``tx_out_data``, 2 cells
LLR ready and scan outputs              +119.7 ps  +48.6 ps  read register to ``scan_out``, 2 cells
output FIFO                             +132.2 ps  +36.5 ps  read index to the head, 12 cells
clock gate enables                      +146.6 ps  +69.1 ps  buffer write enable to a macro gate
macro writes                            +163.8 ps  +20.6 ps  buffer write enable to ``ce_in``
macro reads                             +308.0 ps            macro output to a read register
pass-through, stage 1 to stage 2        +361.3 ps  +56.1 ps  3 cells
decision store                          +455.5 ps  +22.4 ps  solver entry to a lane entry, 1 cell
transpose and flip masks                           +35.8 ps  entry to ``l1_decoded``, 2 cells
======================================  =========  ========  =====================================

A blank means that no endpoint's worst path falls in the class: the flip
masks' registers have their worst setup paths from the read registers, in
the lanes' class, and the read registers their worst hold paths from other
registers. Mode ``shift`` adds ``scan_en``, whose worst setup is
+5,302.4 ps at SS, and its hold at FF is mode ``func``'s +9.8 ps (a scan hop
from the pass-through into a lane). Hold does not depend on the period. At
FF, setup has at least +164.8 ps. On every class's worst path, wire takes
under 40 ps and the clock arrives at 209 to 254 ps at both ends, so the period
goes to the logic and, at the input ports, to the hold delay cells.

The port budgets count from a reference arrival that the constraints take
from the registers' clock: 253.6 ps late and 215.4 ps early at SS, 172.5 and
147.6 ps at FF. At 0.800 ns an input has 400 ps of the period on the LLR
stream and ``rst_n`` (the specification's budget for the other functional
ports), 445 ps for ``dec_ready`` and 310 ps on the pass-through, and an
output path has the same 400, 445 and 310 ps inside the block. The minimum
budget of 0 does not change, so hold at the ports does not change either.

The steps of a half-row and of the gap keep their cycles (*Cacao-FEC
specification*, Schedule and throughput). The worst setup slack at SS of
the registers that each step loads:

============================================  ===============  ==========
step                                          cycle            setup, SS
============================================  ===============  ==========
read issued, address at the macro             j                +146.6 ps
macro output in the read register             j + 2            +165.3 ps
lane stage 1 (y_prev, Vc, A1)                 j + 3            +118.3 ps
hard input x at the head of the delay line    j + 4            +57.9 ps
row syndrome of both halves                   j + 5            +61.9 ps
row solve, four solver stages                 j + 6 to j + 9   +68.2 ps
error positions broadcast to the lanes        j + 10           +366.2 ps
row vote, y into the column syndromes         j + 11           +66.6 ps
A2 written to the accumulator copy            j + 12           +350.1 ps
column solves on four solvers                 267 to 302       +66.4 ps
decision entries into the lanes               271 to 303       +455.5 ps
============================================  ===============  ==========

The column syndromes shift into the four solvers in cycles 267 to 298, 32
cycles for 128 columns, and the last results return at 302. The gap stays 45
cycles, so a frame of four iterations and the output pass stays
4 x (256 + 45) + 256 = 1,460 cycles, 1.168 us at 0.800 ns, and 19 cycles of
the 64-cycle budget stay unused.

Closing plan by class
---------------------

No report line shows a path that layout cannot close, so the RTL does not
change, and no stage is added to the gap, the frame or the pass-through. The
flow runs as for release 2.0 with mode ``func`` at 0.800 ns, which synthesis,
every repair and the ECO stage read from the constraints. Setup margins stay
25 ps after the tree, 20 ps at global routing and 10 ps at the ECO stage, and
hold margins as release 2.0's. The trial route-11 (run record release3-01) is
that flow, timed by the sign-off command's extraction, and gives the
expected figure of each class:

======================================  =============================================  =========  ========
class                                   what closes it                                 setup, SS  hold, FF
======================================  =============================================  =========  ========
pass-through, port to stage 1           input buffer and hold delay cells chosen       +63.8 ps   +16.4 ps
                                        against the new setup margin
LLR, reset and scan input ports         as above, and the beat count's logic resized   +73.1 ps   +14.7 ps
lanes (delay line, vote, accumulators)  synthesis and repair at the new period         +94.5 ps   +22.3 ps
solvers                                 synthesis and repair at the new period         +96.6 ps   +18.7 ps
decoded stream ready input              repair at the new period                       +102.1 ps  +33.7 ps
row syndrome                            synthesis and repair at the new period         +104.4 ps  +37.9 ps
scan inputs of the flops                repair at the new period                       +105.8 ps  +11.5 ps
output FIFO                             none                                           +124.6 ps  +25.6 ps
control and configuration               synthesis and repair at the new period         +124.7 ps  +17.8 ps
pass-through, stage 2 to port           none                                           +128.2 ps  +47.0 ps
decoded stream outputs                  none                                           +128.4 ps  +66.8 ps
LLR ready and scan outputs              none                                           +131.4 ps  +52.0 ps
corrected-bit count                     none                                           +131.7 ps  +35.6 ps
column syndrome bank and gathering      none                                           +134.4 ps  +28.4 ps
clock gate enables                      none                                           +220.3 ps  +64.9 ps
macro writes                            none                                           +225.5 ps  +18.9 ps
pass-through, stage 1 to stage 2        none                                           +340.6 ps  +58.3 ps
macro reads                             none                                           +360.7 ps
decision store                          none                                           +409.4 ps  +21.3 ps
transpose and flip masks                none                                                      +42.6 ps
======================================  =============================================  =========  ========

The items of the flow:

* Placement and floorplan guides. The outline, macros, pin plan, slices and
  lane strips stay as release 2.0 placed them. No class has a wire share
  over 40 ps, so no guide changes. Expected: none of the figures above
  depends on a guide.
* Buffering and sizing. Repair at the new period resizes and buffers where
  the slack is under the margins, and gives the register classes and the
  input ports their 30 to 90 ps over release 2.0's layout. The trials kept
  the cell count near release 2.0's (45,066 placed cells in route-13 against
  45,334).
* Threshold flavors. Synthesis maps from RVT, LVT and SLVT, and the clock
  cells are SLVT as in release 2.0. The SLVT share was 4.08% in route-12 and
  4.01% in route-13, against 3.50% and within the 35% limit.
* Clock. Release 2.0's tree (SLVT cells, sized gates, macro gates three levels
  up, the leaf trim at the ECO stage) stays, and no skew is used on purpose.
  The trim now works on whichever side of the mean, early or late, lies
  farther out, where release 2.0's worked on the farther side of the whole
  set only and could stop with its earliest leaves untried. Expected: a mean
  arrival near release 2.0's (the trial: 229.0 ps at SS) with a spread within
  25 ps.
* RTL. No change. The tightest register path of release 2.0's layout
  (+36.6 ps, 13 cells) is in the control unit's beat count, which the trial
  closed by repair (+124.7 ps).

Ports, hold and the clock
~~~~~~~~~~~~~~~~~~~~~~~~~

Every port class keeps its budget in ps from the reference arrival, so a
class's slack moves only with the logic and delay cells between the pin and
the first register, and with that register's clock. The trial's port
classes, inputs and outputs, are in the table above at SS and FF.

No cell on the clock network is upsized for the new period, and the tree is
built as for release 2.0. The new synthesis, placement, tree and trim still
change every hold window, so hold repair runs at each of the three stages as
for release 2.0, the ECO stage's repair after the trim. The hold cells are
counted by class at each stage against release 2.0's 1,763 (route-13, the
trial with the scan and trim fixes, had 1,359: 728 at the tree, 626 at global
routing and 5 at the ECO stage), and the worst hold at FF is given for each
mode.

Scan
~~~~

Scan shift stays at 100 MHz, and mode ``shift`` had over 5.3 ns of setup
slack in timing-01. Capture runs in mode ``func`` at 0.800 ns. Mode
``shift`` is timed at FF for hold by the sign-off command, with ``scan_en``
free. The scan shift simulation runs through all 16 chains of the final
netlist. The stitching now removes the buffers and tie cell that synthesis
put on the scan outputs, which were left unloaded in every layout since
release 1.0, so each ``scan_out`` is driven straight by its chain's last
flop, and an own check (``check-unloaded``) fails on any unloaded cell. The
scan outputs stay in the timing classes of both modes.

Static drop
~~~~~~~~~~~

The sign-off command's drop analysis takes each instance's power from the
run itself, so it sees the current at 0.800 ns. Release 2.0 dropped 2.10% on
VSS and 2.01% on VDD at 79.3 mW, and the trial 2.18% and 2.09% at 83.0 mW,
about in proportion. The grid does not change.

Power
-----

The specification gives each macro a fixed power (5.0 mW for a 256x128 and
3.0 mW for a 256x64, 32.0 mW for the eight), which does not scale with the
clock. Leakage does not either. The rest does, the macro views' power on the
clock pin included. Release 2.0's 79.3 mW gives about
32.0 + 1.1 + 46.2 x 1.111 = 84.4 mW at 1.25 GHz, under the target of
87.0 mW. The trial gave 83.0 mW, 1.4 mW under the estimate, and route-13 82.9 mW,
with about 400 fewer hold cells than release 2.0. The sign-off
run gives the split by class beside release 2.0's. The macro figures rest on
the views' typical corner and are estimates.

Sign-off, views and release
---------------------------

* ``signoff/cacao_fec.toml`` takes the goals of the targets above: the
  period at most 0.800 ns, setup at SS and hold at FF in both modes at least
  0, at most 1,536 frame cycles, at most 87.0 mW and a mean arrival at most
  240 ps at SS. The spread is the clock check's. ``--record`` renews the
  block's figures, and ``--release`` from a clean checkout makes the release.
* The sign-off command proves the final netlist equal to the RTL and runs the
  bench on it, and the project's own checks, the clock check, the abstract
  check (release 1.0's LEF byte for byte) and the view check run after it.
* ``make views`` builds the views at the new period. The integration notes
  give what changed for the top level: the clock, the Liberty models' arcs,
  the ports' windows and the power, and that the abstract did not change.
* Release 2.0 stays buildable from its commit, eafdbd7. Its lock check fails
  there against the 0.800 ns limits, as releases 1.0 and 1.1 fail against the
  locked bench, and the README says so.

Findings of release 2.0 closed here
-----------------------------------

* The unloaded buffers on the scan outputs are removed at their cause, and
  ``check-unloaded`` fails its committed bad input.
* A gated macro holds its last word, so a read a cycle late after a pass's
  last read went unseen (review P9). ``make unit`` now also runs the engine's
  frames against macro models that poison their output in every cycle but
  the one after a read, and ``make unit-selftest`` plants such a late read
  and needs it caught.
* The clock check's self-test reads a committed small layout with a delay
  chain ahead of one register.

As built
--------

Sign-off run signoff-16 recorded release 3.0 on layout run route-13, which
has the stitching fix and the trim that takes either side of the mean (run
record release3-01):

======================================  ==============  ==============  ==============
item                                    release 2.0     expected        release 3.0
======================================  ==============  ==============  ==============
clock                                   1.125 GHz       1.25 GHz        1.25 GHz
worst setup, SS, func                   +123.0 ps       +60 ps          +46.1 ps
worst hold, FF, both modes              +9.8 ps         +10 ps          +11.4 ps
frame cycles                            1,460           1,460           1,460
power on the workload (TT)              79.3 mW         84.4 mW         82.9 mW
clock, registers, logic, macros         10.4, 14.5,     scaled by the   10.2, 15.9,
                                        7.3, 47.1 mW    clock           8.1, 48.6 mW
mean clock arrival, SS / FF             234.5 / 160.1   near 229 ps     231.0 / 154.4
                                        ps              at SS           ps
register arrival spread, SS             19.7 ps         within 25 ps    17.5 ps
hold cells, all stages                  1,763           fewer           1,359
SLVT share                              3.50%           about 4%        4.01%
static drop, VSS                        2.10%           about 2.2%      2.18%
======================================  ==============  ==============  ==============

Setup came out 18 ps under the trial's: the worst path is still a
pass-through input, whose input buffer and three delay cells for hold take
181 ps at SS, and removing the 16 unloaded buffers changed the placement
enough to move it (run record release3-01). No RTL changed, and every class
kept at least +46 ps at SS (run record signoff-16, Timing by class before and
after).
