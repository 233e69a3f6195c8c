signoff-26: the recorded sign-off runs of release 6.0
=====================================================

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``, with and
without ``LEVEL=cacao_fec_sq``, ran side by side in one working copy at
commit 5cadde3, on the layouts route-21 (block) and sq-05 (derivative) of
run record release60-01. The rows of both levels in ``runs/signoff.csv``
come from these runs. Both makes ended with status 0 in 33 minutes.

.. code-block:: text

   figures: bench_frame_cycles=1460 bench_lanes=64 synth_cells=39008 die_area_um2=35027
     core_area_um2=33761 cell_area_um2=7559.3 wire_length_um=4.2411e+05 power_mw=82.843
     period_ns=0.8 setup_slack_ns=0.056039 hold_slack_ns=0.008433 timed_endpoints=61161
   SIGNOFF PASS cacao_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   figures: ... die_area_um2=34507 cell_area_um2=7525.8 wire_length_um=3.7189e+05
     power_mw=80.496 setup_slack_ns=0.044869 hold_slack_ns=0.007815 die_aspect=1
   SIGNOFF PASS cacao_fec_sq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

In both runs the own checks and their self-tests, the view check of both
corners, the view library check and its self-test, the abstract check
("the abstract equals release 1.0's", "equals release 5.0's") and its
self-test, the clock check and its self-test, ``make bench-extra`` (BENCH
PASS twice), the four-state simulation (XPROP PASS), the unit tests (the
new reset patterns: 110 passed, 0 failed) with their self-test, the model
tests (62) and the mapping's overflow test passed. During the runs a change
to the two ``config.mk`` files made the makes build both layouts again from
synthesis; both final DEFs came out byte for byte as before
(``make check-release-layout`` on the pinned sha256).

Figures
-------

=======================================  ===========================  ===========================  ===========================
figure                                   release 4.0 (signoff-22)     block, route-21              derivative, sq-05
=======================================  ===========================  ===========================  ===========================
setup at SS, ``func``                    +49.1 ps                     +56.0 ps, ``tx_in_data``     +44.9 ps, ``llr_cfg`` to
                                                                      ``[170]`` to ``u_tx``        ``u_ingress.beat_count[7]``
hold at FF, ``func`` and ``shift``       +9.1 ps                      +8.4 ps, scan hop            +7.8 ps, scan hop
                                                                      ``stage2_data[199]`` to      ``stage2_data[51]`` to
                                                                      ``[200]``                    ``[52]``
hold at SS                               +29.2 ps                     +25.1 ps                     +24.1 ps
setup at SS / FF, ``shift``              +5.31 ns                     +5.29 / +5.58 ns             +5.34 / +5.55 ns
``llr_ready``: setup SS / hold FF        not read                     +123.3 / +47.7 ps            +115.3 / +42.9 ps
power on the workload, TT (estimate)     83.13 mW                     82.84 mW                     80.50 mW
clock, registers, logic, macros          10.3, 15.9, 7.9, 48.6 mW     9.78, 16.48, 7.95, 48.64 mW  7.80, 16.37, 7.70, 48.62 mW
mean register arrival, SS / FF           234.9 / 167.8 ps             209.0 / 142.7 ps             208.1 / 139.5 ps
spread, SS (own check)                   17.3 ps                      21.4 ps                      19.6 ps
static drop, VDD / VSS                   2.18% (worst rail)           2.09% / 2.18%                2.81% / 2.30%
placed cells                             46,629                       46,631                       46,193
hold cells, clock / groute / ECO         576 / 273 / 47 (896)         587 / 427 / 15 (1,029)       625 / 467 / 14 (1,106)
SLVT share (own check)                   3.48%                        3.73%                        4.10%
utilization (own check)                  47.79%                       47.74%                       47.73%
mutants, all / control                   28 of 30, 18 of 20           28 of 30, 18 of 20           28 of 30, 18 of 20
coverage, lines / branches               100% / 99.47%                100% / 99.47%                100% / 99.47%
planted faults                           17 of 17                     17 of 17                     20 of 20
DRC windows in the run                   72 of 360                    72 of 360                    73 of 361
=======================================  ===========================  ===========================  ===========================

The four surviving mutants are the ones listed in the verification plan
(Surviving mutants). The derivative's release 5.0 figures (signoff-24) were
+61.7 ps setup, +11.5 ps hold, 80.97 mW, 215.5 / 149.4 ps of mean arrival
and 469 / 181 / 27 (677) hold cells.

Hold cells by class
-------------------

=============  ==========================  ==========================  ==========================
class          route-19 (release 4.0)      route-21                    sq-05
               clock / groute / ECO        clock / groute / ECO        clock / groute / ECO
=============  ==========================  ==========================  ==========================
scan hop       4 / 23 / 1                  5 / 26 / 6                  24 / 29 / 3
scan port      --                          0 / 1 / 0                   0 / 0 / 0
functional     1 / 9 / 0                   13 / 20 / 1                 10 / 129 / 0
macro input    160 / 50 / 10               182 / 89 / 0                183 / 162 / 5
port           411 / 191 / 36              387 / 291 / 8               408 / 147 / 6
total          576 / 273 / 47              587 / 427 / 15              625 / 467 / 14
=============  ==========================  ==========================  ==========================

In the block, the accumulator macros are now clocked near the register mean
(release60-01), 25 ps later against the registers than in route-19, so the
writes into them need that much more delay for the macros' 50 ps of hold;
that accounts for a share of the 51 more macro input cells. The other
classes that grow in the block (port +48, functional +24, scan hop +9) and
every class that grows in the derivative (functional +137 at global route,
macro input +236, scan hop +25) were not traced to a cause; the derivative's
clock tree and its flow are those of release 5.0, so its growth comes from
the new placement alone.

Not checked
-----------

* DRC ran on 72 of the block's 360 windows and 73 of the derivative's 361;
  the further draws of drc-01 and drc-02 were made on release 4.0's and 5.0's
  layouts and were not repeated.
* The router's own drop analysis (``make drop-split`` on these runs) gives
  4.67% VDD and 4.05% VSS in the block, worst at ``u_acc_buf0.u_sign``
  (32.7 mV) and ``u_llr_buf0.u_sign`` (28.3 mV), and 4.48% VDD and 4.12%
  VSS in the derivative, over the 3% limit, where the sign-off command
  gives 2.18% and 2.81%. The cause named in signoff-25 (one M9 strap of
  each net over each macro column, and 72.5% of a macro's pin metal without
  a via) stands unchanged; release 6.0 changes no part of the grid.
* The figures that rest on the frame buffer macros are estimates: their
  timing view is typical only and their power partly fixed by the limits.
