drc-01: DRC of release 4.0's whole die
======================================

Sign-off's DRC cuts the die into a grid of 24 by 15 windows of 9.86 um
(360 in all) and runs the deck on 72 of them in a draw; ``--seed`` draws
others. The release run signoff-23 checked the draw without a seed. These
draws ran on release 4.0's GDS (sha256 f05d5d0893c764d2..., route-19), each
with ``signoff run signoff/cacao_fec.toml --only drc --seed N -j 4`` in a
folder of its own (``make drc-draws``), two to four at a time, in a working
copy at commit 488ced3 whose final DEF and GDS are the release's.

How the seeds were chosen
-------------------------

The draw is not uniform: windows with many cells come up often and windows
over the frame buffer macros seldom. ``make drc-screen`` listed the windows
that the draw without a seed and seeds 1 to 42 would check, each from a run
stopped once its window files were cut and before the deck ran on them
(seeds 43 to 48 were stopped before all their windows were cut, when the
disk filled, and are not counted). A screened list equals the full draw's:
the draws of seeds 8, 28, 4 and 31 checked exactly the windows screened for
them. Over these 43 draws 313 windows came up at least once and 47 never.
The seeds below were then taken greedily, each adding the most windows that
the draws before it had not checked. Drawing all 313 would have taken 35
draws at about 30 minutes each, so the draws stopped at fourteen.

Draws
-----

``flow/lib/drc_coverage.py`` places each window of a draw on the grid by the
cell that holds most of its gate and via shapes (a window file keeps the
cells across its edges whole), checks that every draw read the release's
GDS and that the report's count of windows matches the files, and lists the
windows that remain. It fails on a window that no grid cell holds, which
its self-test (``make check-drc-windows-selftest``, a generated bad draw in
``tests/cases/drc-windows``) shows.

Every draw passed, 0 violations in each (stock markers are not judged).
``flow/lib/drc_coverage.py`` on the release run's folder and the first ten
draws gave::

    windows checked: 260 of 360 in 11 draws

and on each of the last four draws, run later, alone (each read the
release's GDS and passed); their new windows below are counted against the
windows that the listing of the first eleven left. In all the deck checked
278 of the 360 windows.

=====================  =======  ===========  ==========
seed                   drc      new windows  checked
=====================  =======  ===========  ==========
none (signoff-23)      pass              72          72
8                      pass              55         127
28                     pass              36         163
4                      pass              24         187
31                     pass              17         204
21                     pass              13         217
9                      pass              11         228
20                     pass               9         237
27                     pass               9         246
39                     pass               8         254
6                      pass               6         260
25                     pass               5         265
22                     pass               5         270
14                     pass               5         275
23                     pass               3         278
=====================  =======  ===========  ==========

Windows that no draw checked
----------------------------

The 82 windows that remain, by grid row (row 0 at the south edge) and column
(column 0 at the west edge):

.. code-block:: text

   row  0: columns 2 3 5 11 12 13 15 16 23
   row  1: columns 1 12 18 19 22 23
   row  2: columns 1 4 21 23
   row  3: columns 1 4 19 20 21 22 23
   row  4: columns 0 1 4 22 23
   row  5: columns 1 19 22 23
   row  6: columns 0 1 4 19 22 23
   row  7: columns 19 21 22 23
   row  8: columns 0 1 19 21 22
   row  9: columns 4 22 23
   row 10: columns 1 4 19 21 22 23
   row 11: columns 0 1 3 4 11 21 22
   row 12: columns 0 1 4 19 22 23
   row 13: columns 0 3 4 20 21 22 23
   row 14: columns 4 6 22

Of them, 47 never came up in the 43 screened draws and 35 came up only in
screened draws that were not run. Most lie in columns 0 to 4 and 19 to 23,
over the frame buffer macros at the west and east ends, where a window holds
few cells.

Not checked
-----------

* The windows above were never checked by the deck: 47 of them never came
  up in any of the 43 screened draws, and the others came up only in draws
  that were not run.
* The draws ran in a working copy, not in the release run's clean checkout;
  the listing holds every draw to the release's GDS by its sha256.
