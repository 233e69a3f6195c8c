release60-01: the layouts of release 6.0
========================================

Release 6.0 takes ``llr_ready`` low in the cycle before the edge at which a
reset takes effect (*Cacao-FEC interface*, Reset). The ready register of the
ingress now also reads the middle stage of the reset pipeline, so the
netlist gains one net and one gate, and both levels are laid out again from
the mended sources with ``make views THREADS=8``. Every mask of both levels
is new, and neither abstract changes (``make check-abstract``: "the abstract
equals release 1.0's", and with ``LEVEL=cacao_fec_sq`` "equals release
5.0's").

route-20
--------

route-20 is the block's first layout of the mended RTL (commit 33fbc19). Its
sign-off run with ``--record`` failed on two items:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 210 s
           fail slew/func/SS: 2 pins over; worst hold4594/A 0.3232 ns (at most 0.32), input2942/Y 0.3214 ns (at most 0.32)
   FAIL  goals        9 of 10 items passed, 0 s
           fail clock_arrival_clk_func_SS_ns: 0.26119 (at most 0.24)
   SIGNOFF FAIL cacao_fec (not signed off): 27 passed; failed: electrical, goals; not applicable: frozen, antenna, rebuilt, levels, record

Setup at SS was +12.8 ps (``scan_in[9]`` to a scan input in lane 35) and
hold at FF +8.0 ps. The derivative's layout of the same commit (sq-05) gave
SIGNOFF PASS in the same run, with 208.1 ps of mean arrival.

The slew
~~~~~~~~

``input2942`` buffers ``scan_in[9]`` at the west edge and drives one hold
buffer 120 um away. It was a ``BUFx4`` up to the routed stage, and the ECO
stage's hold repair sized it down to ``HB1xp67``, which kept the slew within
320 ps on the router's extraction (312.2 ps at ``hold4594/A``) but not on
the sign-off command's (323.2 ps, 3.5% more). The ECO stage now sets a
design limit of 304 ps before its repairs (commit 754e2ef). With it the
buffer stays a ``BUFx4`` and the largest slew on the router's extraction is
282 ps. The derivative's layout comes out byte for byte as before.

The clock arrival
~~~~~~~~~~~~~~~~~

The mean arrival was 26 ps over route-19's 234.9 ps. ``flow/lib/clock_levels.tcl``
on the router's extraction (about 3 to 5 ps under the sign-off command)
compared the two trees level by level. The tree builder had made one branch a
level deeper (path depth 5 to 7, one clock gate of lane 33 with 49
registers), but the larger part of the difference lay above the root: the
root's input was reached at 99.8 ps, against 78.3 ps in route-19. The root
is fed from a ``BUFx24`` that the builder puts near the pin, on a net that
also carries the eight copies of the root that clock the macro gates. In
route-20 the builder placed that buffer 12 um south of the pin's row (y =
61.83 um, route-19: 74.25 um), and the four accumulator copies hang on the
far end of the net, east of the root. A placement estimate with those four
copies taken off the net put the root's input 28 ps earlier.

Each idea was tried on route-20's sources to the GDS and judged by the mean
register arrival at SS on the router's extraction:

=================================================================  ==============  ====================
trial                                                              mean arrival    kept
=================================================================  ==============  ====================
route-20                                                           258.1 ps        --
tree builder skew limit 40 ps, which its own report suggested      same tree       no
pin's buffer moved back onto the pin's row                         241.6 ps        yes
and the lane 33 gate moved onto a leaf buffer one level up         242.4 ps        no, mean unchanged
and the trunk and the root's net at twice the width on M6 and M7   root 5.4 ps     no
                                                                   later
and the accumulator copies on a buffer of their own beside the     207.0 ps        yes
root, with the lane 33 gate moved
the same without moving the gate (route-21)                        206.4 ps        yes
=================================================================  ==============  ====================

The wider rule raised the wires' capacitance more than it lowered their
resistance on the router's extraction, so it was dropped without a sign-off
run. The accumulator macros now hang one buffer below the trunk, so they
are clocked at 203.3 to 207.6 ps on the router's extraction, about the
register mean (route-19: 202.5 to 205.8 ps, 25 ps before the mean), and the
LLR macros at 139.0 to 143.4 ps (route-19: 143.0 to 148.0 ps).

route-21 and sq-05
------------------

route-21 (commit 5cadde3) is release 6.0's block. sq-05 is release 6.0's
derivative, built from the same commit, whose layout the two fixes leave
byte for byte as it was in route-20's run, since its pin's buffer stands on
the pin's row and its trunk stays one net (``macro_far_buffer`` 0). Both
gave SIGNOFF PASS with ``--record`` (run record signoff-26).

=====================================  ==================  ==================  ==================
figure                                 route-20            route-21            sq-05
=====================================  ==================  ==================  ==================
setup at SS / hold at FF (flow, ECO)   +20.4 / +7.9 ps     +48.8 / +8.5 ps     +41.1 / +7.9 ps
setup at SS / hold at FF (sign-off)    +12.8 / +8.0 ps     +56.0 / +8.4 ps     +44.9 / +7.8 ps
mean register arrival at SS            261.2 ps            209.0 ps            208.1 ps
(sign-off)
global route overflow                  0 (2)               0 (3)               0 (28)
cell area, utilization (flow)          16,108 um2, 48%     16,116 um2, 48%     16,090 um2, 48%
final DEF sha256                       6cd4a9d1200e9305    8f4d73e491234105    9574ddda08b75ff0
=====================================  ==================  ==================  ==================

What was not done: the wider trunk rule was judged on the router's
extraction only, and the tree builder's extra level under lane 33's gate,
which stays in route-21, was not traced to its cause.
