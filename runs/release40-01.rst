release40-01: the layouts of release 4.0 from the folded sources
================================================================

Release 4.0 is laid out from sources that hold the converged iteration
(*Cacao-FEC specification*, section Release 4.0). The RTL at the head equals,
byte for byte, release 3.1's RTL with release 3.2's ``eco2/converged/rtl.patch``
applied, and the model, case generator, bench, beat files and ``design.json``
equal release 3.1's with release 3.2's other patches applied (checked with
``diff -r`` of the head against a copy of commit 311aa41 with its patches
applied). Both layouts below were built with ``make gds THREADS=8``.

route-18 (commit 7793f34, the plan's flow unchanged) met timing but put the
mean register arrival over the 240 ps goal. route-19 (commit d83fda2) changes
two settings of the tree builder and is release 4.0's layout. It was built
three times, in two working copies and in the clean checkout of signoff-22,
and gave one final DEF (sha256 017445a8c92e669e...). Its GDS is written
without time stamps from commit 488ced3 (sha256 f05d5d0893c764d2...).

The clock tree of route-18
--------------------------

The sign-off run ``--only parasitics,slack,clocks`` on route-18 gave +31.9 ps
of setup at SS and +8.4 ps of hold at FF, and a mean register arrival of
248.7 ps at SS, over the 240 ps goal. The tree builder had made one branch a
level deeper:

.. code-block:: text

   route-17  CTS-0102 Path depth 6 - 7   CTS-0901 Latency 223.6 - 235.2 ps, skew 11.6 ps
   route-18  CTS-0102 Path depth 6 - 8   CTS-0901 Latency 239.8 - 254.9 ps, skew 15.2 ps
   route-18  levels above the registers: 6 for 3288, 7 for 7731, 8 for 795

The 1,309 registers at the extra level lie in the south-east (x = 133 to
233 um, y = 1 to 96 um), under one of the four branches at the tree's second
level. The builder keeps its own skew within ``-max_skew`` (15 ps) by
delaying every other branch to the deepest one, so the whole tree came about
20 ps later than route-17's. The leaf trim then narrows the spread around
that later mean.

Four trials from route-18's placement, each through the clock stage or to
the GDS at 8 threads, judged by the tree builder's report, the routed
leaves' arrival and the register arrival on the flow's own extraction
(``flow/lib/clock_levels.tcl``, which reads about 5 ps under sign-off):

=======================================  ==========  ==============  ===================  ==========
tree builder settings                    path depth  mean / spread   setup SS / hold FF   hold cells
                                                     (flow's RC)     (flow)
=======================================  ==========  ==============  ===================  ==========
skew 15 ps, leaves of 40 (route-18)      6 to 8      243.8 / 20.0    +38.1 / +7.9         1,571
skew 15 ps, BUFx24 added to the list     7 to 8      not routed      not routed           --
skew 15 ps, leaves of 44                 5 to 6      240.5 / 17.6    +45.4 / +10.5        856
skew 25 ps, leaves of 40                 5 to 7      221.8 / 22.2    +52.0 / +10.7        1,033
skew 25 ps, leaves of 44 (route-19)      5 to 6      230.1 / 16.7    +31.7 / +9.1         896
=======================================  ==========  ==============  ===================  ==========

Leaves of 44 sinks alone made the tree one depth but the routed leaves still
came as late as route-18's, since the builder's 15 ps still delayed the
branches to the slowest. A skew limit of 25 ps (the spread limit, with the
trim after it) alone lowered the mean most but left three depths and a
spread of 22.2 ps, about 1 ps under the limit once sign-off adds its share.
route-19 takes both: every register sits at one depth (five levels, six
behind a clock gate), the mean is 13.7 ps earlier than route-18's and the
spread 3.3 ps narrower. A second trim with twice the steps on the 25 ps, 40
sink tree resized 178 leaves and left the spread at 22.9 ps, so the trim's
step count is unchanged.

route-19
--------

=====================================  ==========================  ==========================
figure (flow, at the ECO stage)        route-17 (release 3.1)      route-19 (release 4.0)
=====================================  ==========================  ==========================
setup at SS, hold at FF                +39.4 / +10.3 ps            +31.7 / +9.1 ps
hold at SS                             +29.5 ps                    +29.1 ps
clock leaves after the trim            234.1 to 252.3 ps           239.3 to 257.2 ps
clock buffers from the tree builder    821 (729 leaves)            653 (579 leaves)
global route overflow                  0 (1)                       0 (3)
cell area, utilization                 16,193 um2, 47.96%          16,134 um2, 48%
scan chains                            14 of 724, 2 of 725         9 of 724, 7 of 725
=====================================  ==========================  ==========================

Hold cells by class and stage (``make hold-classes``):

=============  ==================  ==================  ==================
class          route-17            route-18            route-19
               clock/groute/ECO    clock/groute/ECO    clock/groute/ECO
=============  ==================  ==================  ==================
scan hop       12 / 32 / 0         39 / 36 / 3         4 / 23 / 1
functional     10 / 51 / 1         58 / 81 / 0         1 / 9 / 0
macro input    332 / 89 / 22       271 / 250 / 2       160 / 50 / 10
port           600 / 161 / 20      637 / 193 / 1       411 / 191 / 36
total          954 / 333 / 43      1,005 / 560 / 6     576 / 273 / 47
all stages     1,330               1,571               896
=============  ==================  ==================  ==================

Two classes grow from route-17 to route-19, both at the later stages of the
port class: 30 more at global route and 16 more at the ECO stage. The clock
stage, which repairs on estimated wires, placed 189 fewer port cells (411
against 600), since the skew at the ports fell from 36.7 to 28.1 ps with the
tree at one depth, so more of the remaining port misses were found on routed
wires. Over all stages the port class fell from 781 to 638 cells, and every
other class fell.

The spare pool
--------------

The pool check passed on route-19 (signoff-22). Its 147 clusters hold the
same 2,438 cells by name and kind as route-17's. The lane and spine clusters
stand where route-17's stood (0.00 um), since their centers come from the
lanes' scripted registers and the array's center line. The output clusters
moved by 0.0 to 4.7 um. The control clusters, whose centers come from a
k-means of the ingress registers on the new placement, moved by 2.0, 7.3,
18.0 and 38.8 um, and two of them swapped names (route-17's ``control1`` is
route-19's ``control2``). ECO 1's cones still map onto the pool within reach
(run record meco-01).

Not checked
-----------

* The trials were judged on the flow's extraction, and only route-18 and
  route-19 were signed off.
* The cause of the deeper branch inside the tree builder was not found; the
  fix removes its effect on the latency.
