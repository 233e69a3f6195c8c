signoff-25: the release runs of release 5.0, block and derivative
=================================================================

Two clean clones of the release commit 803a268, each with ``build/``
empty, ran side by side with the layout pinned at eight threads:

* ``make signoff THREADS=8 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6``, the
  block ``cacao_fec`` (release 4.0's layout), against signoff-22's figures
  in ``runs/signoff.csv``;
* ``make signoff LEVEL=cacao_fec_sq THREADS=8 SIGNOFF_FLAGS=--release
  SIGNOFF_JOBS=6``, started 3.5 minutes later, the derivative
  ``cacao_fec_sq``, against signoff-24's figures.

Both makes ended with status 0, after 30 min 22 s and 30 min 0 s. Each
clone built both layouts (the derivative's run builds the block's for the
view library check, and the block's the derivative's), and all four final
DEFs and both GDS came out byte for byte as released:

==========================  =====================  =====================
file                        block (release 4.0)    derivative (5.0)
==========================  =====================  =====================
final DEF, sha256           017445a8c92e669e...    c4764cd39b5f0c8f...
final GDS, sha256           f05d5d0893c764d2...    7aa770d6e3d951b9...
abstract LEF, sha256        d1c2c77a0228dbde...    ba43eedfb377ea2d...
                            (release 1.0's)
==========================  =====================  =====================

``make check-release-layout`` and ``make check-release-layout LEVEL=cacao_fec_sq``
in the two clones after the runs said "the layout is release 4.0's" and
"the layout is release 5.0's", and both self-tests rejected a changed DEF.

The sign-off command
--------------------

Excerpt of the block's run:

.. code-block:: text

   figures: bench_frame_cycles=1460 bench_lanes=64 synth_cells=39081 die_area_um2=35027
     core_area_um2=33761 cell_area_um2=7576.4 wire_length_um=4.1782e+05 power_mw=83.133
     period_ns=0.8 setup_slack_ns=0.04905 hold_slack_ns=0.009136 timed_endpoints=61161
     exceptions=1 excepted_endpoints=0 frame_cycles_at_64_lanes=1460
   SIGNOFF PASS cacao_fec: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Excerpt of the derivative's run:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 192 s
   PASS  lvs          7 of 7 items passed, 223 s
   PASS  ir           2 of 2 items passed, 782 s
   PASS  drc          3 of 3 items passed, 960 s
   PASS  mutants      2 of 2 items passed, 1049 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       20 of 20 items passed, 185 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_frame_cycles=1460 bench_lanes=64 synth_cells=39081 die_area_um2=34507
     core_area_um2=33709 cell_area_um2=7538.3 wire_length_um=3.7574e+05 power_mw=80.971
     period_ns=0.8 setup_slack_ns=0.061739 hold_slack_ns=0.011493 timed_endpoints=61161
     exceptions=1 excepted_endpoints=0 frame_cycles_at_64_lanes=1460 die_aspect=1
   SIGNOFF PASS cacao_fec_sq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure of either run equals its recorded run's: the block's setup
+49.1 ps at SS, hold +9.1 ps at FF and 83.13 mW (signoff-22, signoff-23);
the derivative's +61.7 ps, +11.5 ps and 80.97 mW (signoff-24). The record
check compared 17 items on the block and 18 on the derivative, and passed.
The derivative's run has the record check that signoff-24, the run that
wrote its rows, had as not applicable.

The project's checks in the same makes
--------------------------------------

In each make, after the sign-off command:

* every own check passed (utilization 47.79% and 47.77%, SLVT 3.48% and
  2.97%, slice sites, pass-through at 2 stages, pins and layers, pin order,
  scan shift of 16 of 16 chains, unloaded, the spare pool), and each of the
  twelve own-check self-tests rejected its bad input;
* the view check passed at SS and FF, the view library check with both
  levels' views passed, and its self-test rejected a derivative abstract
  under the block's name;
* the abstract check: "the abstract equals release 1.0's" (block) and
  "the abstract equals release 5.0's" (derivative), and each self-test
  rejected a pin moved by one 2 nm step;
* the clock check: "CLOCK PASS mean 234.8 ps within 240.0 ps, spread
  17.3 ps" (block) and "mean 215.5 ps, spread 15.9 ps" (derivative); its
  self-test rejected a delay chain ahead of one register;
* the model's 62 tests, the unit tests and their self-test (every planted
  copy failed the runs written for it), both bench-extra runs (BENCH PASS),
  the four-state simulation (XPROP PASS) and the mapping's overflow test
  passed.

The static drop of the derivative
---------------------------------

The sign-off command's drop analysis of each run writes the voltage at each
instance's supply node. ``python3 flow/lib/drop_probe.py macros`` on the
two release runs' folders reads the drop at the eight frame buffer macros,
in mV:

======================  ===========  ===========  ===========  ===========
macro                   block VDD    block VSS    deriv. VDD   deriv. VSS
======================  ===========  ===========  ===========  ===========
``u_llr_buf0.u_mag``    8.8          11.2         12.3         13.1
``u_llr_buf0.u_sign``   10.9         15.3         12.9         16.1
``u_llr_buf1.u_mag``    8.8          10.0         12.3         11.9
``u_llr_buf1.u_sign``   10.9         13.8         13.0         14.5
``u_acc_buf0.u_mag``    11.2         9.9          17.2         11.2
``u_acc_buf0.u_sign``   14.7         13.4         17.7         14.1
``u_acc_buf1.u_mag``    9.9          9.9          18.9         11.1
``u_acc_buf1.u_sign``   13.1         13.5         19.7         14.0
======================  ===========  ===========  ===========  ===========

The rise sits almost all on VDD at the two accumulator columns on the east
side (+3.0 to +9.0 mV, against +0.7 to +1.3 mV on VSS there), while the LLR
columns rise by 2.0 to 3.5 mV on VDD. What was compared, with the same
script on the same files:

* The macros' power in the analysis is the same at both levels (for
  example 5.35 mW for ``u_acc_buf1.u_sign`` and 7.36 mW for
  ``u_acc_buf1.u_mag``).
* The grid over each macro is the same (``drop_probe.py stacks`` and the
  DEFs' special nets): four M8 straps of each net over a 256x64 macro and
  eight over a 256x128 macro; one VDD and two VSS M9 straps over each
  accumulator column and two VDD and one VSS over each LLR column, at the
  same offsets from the column's edge over the LLR columns and within
  1.2 um over the accumulator columns; and the same via stacks, for
  example 94 VDD and 198 VSS vias over ``u_acc_buf1.u_sign`` at both
  levels (18 and 38 at each cut layer from V4 up), since the stacks stand
  where a macro's M8 straps cross the M9 straps of their net.
* The logic beside the accumulator columns draws 1.40 mW in the
  derivative's band x = 137.2 to 184.7 um and 1.22 mW in the block's band
  over the same columns (``drop_probe.py logic``), of 32.35 and 34.49 mW of
  logic in all.
* A one-dimensional model of the M9 VDD strap over ``u_acc_buf1``, held at
  the feeds and loaded by both macros through their M8 straps
  (``drop_probe.py strap``), gives 7.9 mV at worst in the derivative (feeds
  at 14, 54, 94, 134 and 174 um) and 9.3 mV in the block (feeds at 14, 54,
  94 and 134 um): the derivative's feeds sit no worse along the strap.

So neither the macros' power, the grid over them, the logic beside them nor
the strap between its feeds explains the rise.

The same drop from the router's own analysis
--------------------------------------------

``make drop-split`` (``flow/lib/drop_split.tcl``) runs the router's drop
analysis on the final database with the sign-off run's instance powers,
layer resistances and source points (the 90 or 92 feed points of each net,
given as 1.6 um sources), once with all of the power, once with only the
macros' and once with only the logic's. On the two release runs
(``DROP_RUN`` set to each run's folder, the layouts byte for byte the
released ones), worst drop in mV:

======================  ===========  ===========  ===========  ===========
macro                   block VDD    block VSS    deriv. VDD   deriv. VSS
======================  ===========  ===========  ===========  ===========
``u_llr_buf0.u_mag``    12.3         22.1         13.3         22.2
``u_llr_buf0.u_sign``   16.2         28.3         15.6         28.9
``u_acc_buf0.u_mag``    24.2         13.1         24.7         13.1
``u_acc_buf0.u_sign``   32.7         17.4         31.1         17.7
``u_acc_buf1.u_sign``   32.6         17.4         31.4         17.9
worst, all power        4.67%        4.05%        4.48%        4.12%
worst, macros only      4.67%        4.05%        4.48%        4.09%
worst, logic only       1.42%        1.40%        1.51%        1.36%
======================  ===========  ===========  ===========  ===========

In this analysis the two levels lie within 1.6 mV of each other at every
macro, the derivative's worst VDD drop 1.3 mV below the block's, as the strap model says; so
the rise that the sign-off command measures comes from where its analysis
and this one differ, the sources' model or the macros' pins, and not from
the layout as this analysis reads it. Which of the two it is was not
found. The macros' current sets the worst drop (the logic adds 0.1 mV or
less at a macro), and each column's drop follows the number of M9 straps
of the net over it: the accumulator columns, under one VDD strap, drop
twice as much on VDD as the LLR columns under two, and the LLR columns,
under one VSS strap, twice as much on VSS. This analysis warns that 72.5%
of ``u_acc_buf0.u_mag``'s VDD pin metal (70.9% on VSS) has no via to the
grid, since the macro's via stacks stand only under the M9 straps of their
net, and takes that metal as joined to the pin's nearest metal inside the
macro.

Its worst drop, 4.5% for the derivative and 4.7% for the block, is over the
specification's 3%, where the sign-off command's is 2.81% and 2.18%. The
sign-off command's figure is the one that judges the limit, and it passes;
the other analysis is listed here as a weakness of both levels' macro
grids, which rest on the frame buffer macros' abstract pins: a grid that
put two M9 straps of each net over every macro column, or an M5 and M7
macro grid that joins every pin stripe, would take the single-strap
funnel away, and needs a new layout of each level. Run record pdn-01
tries the first on the derivative: with M9 straps every 8 um the sign-off
command gives 1.85% and the router's analysis 2.56%.

The worst drop that the sign-off command measures, 2.81% at
``u_acc_buf1.u_sign``, is within the 3% limit.

Not checked
-----------

* As in signoff-22 and signoff-24: DRC ran on the draw without a seed, 72
  of the block's 360 windows and 73 of the derivative's 361; the further
  draws are in run records drc-01 and drc-02.
* The figures that rest on the frame buffer macros are estimates, as in
  both recorded runs.
* The cause of the derivative's higher static drop in the sign-off
  command's analysis (above): the router's analysis of the same layouts
  shows no rise, and which difference between the two analyses makes it
  was not found.
* The router's drop analysis gives 4.5% (derivative) and 4.7% (block),
  over the 3% limit, at the accumulator columns' VDD (above).
