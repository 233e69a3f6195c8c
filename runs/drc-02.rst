drc-02: DRC of the derivative's whole die
=========================================

Sign-off's DRC cuts the derivative's die into a grid of 19 by 19 windows
(361 in all) and runs the deck on 73 of them in a draw; ``--seed`` draws
others. The recorded run signoff-24 checked the draw without a seed. The
draws below ran on sq-04's GDS (sha256 7aa770d6e3d951b9..., the GDS of
signoff-24), each with ``signoff run signoff/cacao_fec_sq.toml --only drc
--seed N -j 4`` in a folder of its own (the command of ``make drc-draws
LEVEL=cacao_fec_sq``), three at a time, in a working copy at commit 964e24d
whose final GDS is sq-04's.

How the seeds were chosen
-------------------------

As for release 4.0 (run record drc-01), ``flow/lib/drc_screen.sh`` listed
the windows that the draw without a seed and seeds 1 to 47 would check,
each from a run stopped once its window files were cut. Over these 48 draws
310 windows came up at least once and 51 never. The seeds were then taken
greedily, each adding the most windows that the draws before it had not
checked, until the share of windows checked reached release 4.0's (278 of
360): fourteen seeds. Each draw checked exactly the windows screened for it.

Draws
-----

``flow/lib/drc_coverage.py`` on signoff-24's run folder and the fourteen
draws (the folders that ``make drc-windows LEVEL=cacao_fec_sq`` lists with
``DRC_SEEDS`` set to the fourteen seeds below) gave::

    windows checked: 279 of 361 in 15 draws

Every draw passed, 0 violations in each (stock markers are not judged).

=====================  =======  ===========  ==========
seed                   drc      new windows  checked
=====================  =======  ===========  ==========
none (signoff-24)      pass              73          73
22                     pass              51         124
32                     pass              35         159
20                     pass              27         186
16                     pass              20         206
25                     pass              15         221
5                      pass               9         230
8                      pass               9         239
23                     pass               8         247
41                     pass               7         254
46                     pass               7         261
9                      pass               6         267
18                     pass               5         272
13                     pass               4         276
10                     pass               3         279
=====================  =======  ===========  ==========

The deck checked 279 of the derivative's 361 windows (77.3%), against 278
of release 4.0's 360 (77.2%, drc-01).

Windows that remain
-------------------

Windows are given as (column, row), column 0 at the west edge and row 0 at
the south edge. The 82 windows that no draw checked lie almost all over the
four macro columns (columns 0 to 4 and 14 to 18), where a window holds few
gates:

.. code-block:: text

   2,0 15,0 16,0 0,1 1,1 2,1 14,1 16,1 17,1 18,1 1,2 2,2 3,2 9,2 16,2 17,2
   2,3 4,3 16,3 17,3 18,3 0,4 1,4 4,4 14,4 16,4 17,4 18,4 14,5 0,6 16,6 18,6
   0,7 4,7 14,7 18,7 0,8 2,8 4,8 17,8 18,8 3,9 14,9 16,9 17,9 0,10 3,10 4,10
   16,10 18,10 0,11 4,11 17,11 0,12 4,12 16,12 18,12 0,13 4,13 14,13 17,13
   0,14 15,14 16,14 18,14 0,15 4,15 17,15 0,16 2,16 4,16 14,16 16,16 18,16
   0,17 1,17 2,17 3,17 14,17 16,17 2,18 3,18

Of these, 51 came up in none of the 48 screened draws, so more seeds of the
same kind would reach them seldom.

Not checked
-----------

* 82 of the 361 windows were not checked by the deck.
* The release run of the derivative has not been made. Its draw without a
  seed on the same GDS is expected to be signoff-24's, since every screened
  draw here equalled its full draw; that was not seen for a release run.
