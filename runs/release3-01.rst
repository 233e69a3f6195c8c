release3-01: trial layouts at 0.800 ns
======================================

Three layouts were built at the 1.25 GHz speed grade before the release run,
each with ``make gds THREADS=8`` and each timed and powered by the sign-off
command alone (``signoff run --only slack,electrical,power``, a run folder of
its own), with the clock check on that run's layout and parasitics. None of
them was a full sign-off run.

* route-11: release 2.0's flow with mode ``func`` at 0.800 ns. Its final DEF
  was not kept, since the next build wrote the same folder.
* route-12: route-11 with the scan stitching that removes the scan outputs'
  old buffers and tie cell, final DEF 7fe98756...
* route-13: route-12 with the leaf trim that takes either side, final DEF
  d628eab8..., which the release's commit builds (run record signoff-16).

=====================================  ===========  ===========  ===========  ===========
figure                                 route-10     route-11     route-12     route-13
=====================================  ===========  ===========  ===========  ===========
setup at SS, func                      +34.1 ps     +63.8 ps     +48.7 ps     +46.1 ps
hold at FF, both modes                 +9.8 ps      +11.5 ps     +11.4 ps     +11.4 ps
power on the workload (TT)             79.3 mW      83.0 mW      83.0 mW      82.9 mW
mean clock arrival, SS                 234.5 ps     229.0 ps     224.3 ps     231.0 ps
earliest to latest register, SS        19.7 ps      21.9 ps      30.2 ps      17.5 ps
static drop, VSS / VDD                 2.10 / 2.01  2.18 / 2.09  not run      not run
=====================================  ===========  ===========  ===========  ===========

route-10's column is release 2.0's layout timed at 0.800 ns (run record
timing-01), with its power and drop at 1.125 GHz.

route-11 met every figure but was built with the unloaded scan-output
buffers of every earlier release. Its worst setup path is
``tx_in_data[255]`` to ``u_tx.stage1_data[255]``: the input buffer and one
delay cell for hold, 161.4 ps of cells, where route-10 at 0.800 ns had four
delay cells, the input buffer among them, 196.8 ps.

route-12 removed the 16 buffers and the tie cells. With 17 fewer cells at
global placement, the placement and the tree came out differently: setup
fell to +48.7 ps, still on a pass-through input, and the leaf trim of the
ECO stage left a spread of 30.2 ps at SS. Its log shows why:

.. code-block:: text

   clock leaves: 223.4 to 258.9 ps, spread 35.5 ps
   ...
   clock leaves: 223.4 to 255.0 ps, spread 31.6 ps, 70 resized

Each of the 70 changes lowered a late leaf, and the earliest leaf stayed at
223.4 ps: the trim took the side of the whole set that lay farther from the
mean, which stayed the late side while a group of gated leaves at 255.0 ps
could not be moved, so no early leaf was ever tried. The trim now takes, at
each step, the untried leaf and side that lie farthest from the mean. On the
same routed layout (the flow reran only the ECO stage) it gave:

.. code-block:: text

   clock leaves: 223.4 to 258.9 ps, spread 35.5 ps
   ...
   clock leaves: 237.5 to 255.0 ps, spread 17.5 ps, 92 resized

and the clock check on the sign-off command's extraction of route-13 gave
a mean of 231.0 ps and a spread of 17.5 ps (221.9 to 239.4 ps). Setup fell by
2.6 ps and hold did not move.

route-13's hold cells by class, at each stage that repairs hold
(``make hold-classes``), against release 2.0's (signoff-14):

=================  =============  ==========================
class              release 2.0    route-13 (clock, groute,
                                  eco)
=================  =============  ==========================
input ports        1,032          710 (335, 375, 0)
macro inputs       588            536 (357, 179, 0)
functional         80             62 (19, 43, 0)
scan hops          62             51 (17, 29, 5)
scan port          1              0
all                1,763          1,359 (728, 626, 5)
=================  =============  ==========================

No class grew. The SLVT share was 4.01% (1,806 of 45,066 placed cells).

Not run on the trials: the bench, equivalence, DRC, LVS, the drop on route-12
and route-13, the own checks but the clock check. The release run does them.
