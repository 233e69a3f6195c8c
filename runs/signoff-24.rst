signoff-24: the recorded sign-off run of the derivative cacao_fec_sq
====================================================================

``make signoff LEVEL=cacao_fec_sq THREADS=8 SIGNOFF_FLAGS=--record`` ran in a
clean checkout of commit 964e24d with ``build/`` empty. It built the
derivative's layout, sq-04 (final DEF sha256 c4764cd39b5f0c8f..., GDS
7aa770d6e3d951b9..., the same as sq-04's trial and the working copy's), and
the block's layout for the library view check, whose final DEF equals
release 4.0's (017445a8c92e669e...). The rows of ``cacao_fec_sq`` in
``runs/signoff.csv`` come from this run.

.. code-block:: text

   figures: bench_frame_cycles=1460 bench_lanes=64 synth_cells=39081 die_area_um2=34507
     core_area_um2=33709 cell_area_um2=7538.3 wire_length_um=3.7574e+05 power_mw=80.971
     period_ns=0.8 setup_slack_ns=0.061739 hold_slack_ns=0.011493 timed_endpoints=61161
     exceptions=1 excepted_endpoints=0 frame_cycles_at_64_lanes=1460 die_aspect=1
   SIGNOFF PASS cacao_fec_sq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  faults       20 of 20 items passed, 147 s

The own checks, their self-tests, the view check of both corners, the view
library check with its self-test, the clock check with its self-test, the
bench-extra runs, the four-state simulation, the unit tests with their
self-test and the model tests all passed in the same run.

Figures against release 4.0
---------------------------

Release 4.0's figures are signoff-22's (block, route-19).

===========================================  ===============================  ===============================
figure                                       release 4.0 (signoff-22)         derivative (signoff-24)
===========================================  ===============================  ===============================
die, core                                    236.736 x 147.960 um,            185.760 x 185.760 um,
                                             35,027 um2                       34,506.8 um2; core 183.6 um
aspect (die)                                 1.600                            1.000
utilization (own check)                      47.79%                           47.77%
setup at SS, func                            +49.1 ps                         +61.7 ps, ``tx_in_data[34]`` to
                                                                              ``u_tx.stage1_data[34]``
hold at FF, func and shift                   +9.1 ps                          +11.5 ps, ``llr_data[153]`` to
                                                                              ``u_ingress.buffer_wr_data[102]``
hold at SS                                   +29.2 ps                         +30.9 ps, scan hop
                                                                              ``group_row_index[17]`` to ``[19]``
setup at SS, shift                           +5.31 ns                         +5.30 ns (clock gate enables)
power on the workload, TT                    83.13 mW                         80.97 mW
clock, registers, logic, macros              10.3, 15.9, 7.9, 48.6 mW         8.43, 16.27, 7.64, 48.62 mW
mean register arrival, SS / FF               234.9 / 167.8 ps                 215.5 / 149.4 ps
spread, SS / FF (own check)                  17.3 / 17.2 ps                   15.9 / 16.2 ps
static drop, worst rail                      2.18%                            2.81% VDD (19.7 mV), 2.30% VSS
placed cells                                 46,629                           45,896
wire length                                  417,815 um                       375,743 um
hold cells, clock / groute / ECO             576 / 273 / 47 (896)             469 / 181 / 27 (677)
SLVT share                                   3.48%                            2.97%
scan chains                                  9 of 724, 7 of 725               9 of 724, 7 of 725, shifted
===========================================  ===============================  ===============================

Moves over 2%, from the run's reports:

* Setup at SS rises by 12.6 ps. The worst path is a pass-through input into
  its stage-1 flop through two hold cells (``input2794``, HB2xp67, and
  ``hold4344``, HB4xp67, 164.6 ps of cell delay), so its slack rests on the
  hold repair at that port.
* Power falls by 2.16 mW, 1.9 mW of it in the clock network (8.43 against
  10.3 mW): the routed clock wire is 23,602 um (clock levels report) against
  30,105 um in route-19 (plan, section Clock), since the square's registers
  lie nearer the root.
* The mean register arrival falls by 19.4 ps at SS, for the same reason: the
  trunk is about 24 um shorter, and 3,802 registers sit five levels below
  the port, 8,012 six (behind a gate).
* Wire length falls by 10.1%: 60,732 um on M2, 84,491 on M3, 83,612 on M4,
  69,986 on M5, 45,592 on M6 and 31,330 on M7. The square's longest
  distances are shorter (the die's half-perimeter is 371.5 um against
  384.7 um), and the lane array is narrower. Release 4.0's wire by layer
  was not kept, so the fall was not split by layer.
* Hold cells fall from 896 to 677: port class 529 against 638, macro inputs
  114 against 220, functional 2 against 10; the scan hop class grows from 28
  to 31 cells (27 at global route against 23), too few to trace to a cause;
  the chains are stitched anew on the derivative's placement.
* Static drop rises from 2.18% to 2.81% (VDD, at ``u_acc_buf1.u_sign``,
  x = 176.32, y = 135.65 um) and 2.30% (VSS, at ``u_llr_buf0.u_sign``). Both
  worst points lie on the 256x64 macros of the outer columns, 1.6 um from a
  row of source points (y = 134 um). The plan estimated about 2.0%. The
  cause of the rise was not traced; the limit of 3% holds, with 0.19 points
  left on VDD for the level above.
* SLVT share and placed cells move with the smaller tree and fewer hold
  cells.

Timing by class
---------------

``make timing-classes`` on this run, worst setup at SS and hold at FF in
mode ``func``, in ps:

=======================================  ========  =========
class                                    setup SS  hold FF
=======================================  ========  =========
LLR, reset and scan input ports          +76.9     +11.5
decoded stream ready input               +77.0     +34.7
decoded stream outputs                   +127.6    +85.0
pass-through, port to stage 1            +61.7     +12.4
pass-through, stage 1 to stage 2         +345.5    +64.5
pass-through, stage 2 to port            +128.6    +50.3
macro reads                              +337.7    no path
macro writes                             +214.8    +16.1
clock gate enables                       +159.4    +73.9
scan inputs of the flops (SI)            +114.3    +12.1
lanes                                    +86.9     +23.6
row syndrome                             +90.6     +43.7
column syndrome bank and gathering       +112.8    +27.1
solvers                                  +89.0     +18.7
output FIFO                              +125.7    +35.1
control and configuration                +78.6     +18.9
=======================================  ========  =========

The report's hold table at FF lists no class of macro reads; why was not
looked into (their hold at SS is +130.5 ps). Mode ``shift``
gives +5,298.8 ps of setup at SS (clock gate enables) and the same hold at
FF as ``func`` (+11.5 ps).

Not checked
-----------

* DRC ran on 73 of the die's 361 windows in this run; further draws are in
  run record drc-02.
* The rise of the static drop over release 4.0's was not traced to a cause.
* The figures that rest on the frame buffer macros are estimates, as in the
  block: their timing view is typical only and their power partly fixed by
  the limits.
