Cacao-FEC release 3.1: spare cells for metal-only fixes
=======================================================

Release 3.1 is release 3.0's function, RTL, constraints, clock and abstract
with a pool of spare cells in its base layers, so that a fix found after
tape-out can be made by changing metal and via masks only. Release 3.0 held
no spare cells, and ECO 1 (run record eco1-01) needed 690 new cells and new
placement. A metal-only ECO stage that maps a patch onto the pool is part of
the release and is tried once on a patch that changes no function. This
chapter is the plan of the release. It was reviewed once before the flow
changed (*Cacao-FEC design review*, section Release 3.1 plan review), and
the findings' fixes are written in.

Targets
-------

The specification's locked limits and bench of release 3.0 stand, and the
lock also holds the limits of the level ``cacao_fec_eco2``, a metal-only ECO
on release 3.1. Every limit and goal of release 3.0 holds (*Cacao-FEC
release 3.0: the 1.25 GHz speed grade*, Targets): setup at SS at 0.800 ns
and hold at FF in both modes, power on the workload at most 87.0 mW, mean
clock arrival at most 240 ps and spread at most 25 ps at SS, 1,460 frame
cycles, the abstract LEF equal to release 1.0's byte for byte, static drop
within 3%, SLVT within 35%, slices within 2 um, the pass-through at two
stages, 16 chains shifted in simulation, coverage and mutants at their bars,
equivalence of the final netlist to the RTL, and DRC and LVS clean. In
addition:

==============================================  ==========================================
figure                                          target
==============================================  ==========================================
spare pool                                      the mix and size below, placed as planned,
                                                checked by the pool check
utilization (cells, taps, macros over core)     at most 48% with the pool (47.05% without)
planted faults                                  release 3.0's fifteen and one in the pool
hold cells by class                             against release 3.0's 1,359, each class
                                                that grows explained
unloaded cells                                  none outside the pool, which is listed
                                                by name
metal-only ECO stage                            tried once, base layers frozen
==============================================  ==========================================

Release 3.0's figures, which release 3.1 is compared with (run signoff-16):
82.9 mW on the workload (clock tree 10.2, registers 15.9, logic 8.1, macros
48.6), mean arrival 231.0 ps at SS and 154.4 ps at FF, spread 17.5 ps at SS
and 22.7 ps at FF, SLVT share 4.01%, static drop 2.18%, 11,586 registers and
45,066 placed cells.

Basis: ECO 1
------------

ECO 1 added the corrected-bit count to release 1.0's layout. Its patch, the
fan-in cones of 122 new and 17 changed registers, held 530 gates of the
synthesized netlist's kinds: 131 INVx1 and 1 INVx2, 115 XOR2x2 and 21
XNOR2x2, 79 OR2x2, 63 FAx1, 25 AND2x2, 20 NOR2x1, 8 NAND2x1 and 67 complex
gates (19 AO32x1, 14 AOI21x1, 12 OA21x2 and 22 of ten other kinds). Its
layout stage added 32 hold cells and 6 buffers for slew; run record eco1-01
gives their count, not their place.

A metal-only ECO can only use kinds that the pool holds, so the same patch
was synthesized again with the library limited to the pool's kinds
(release 1.1's patched sources and release 1.0's sources, every other cell
don't-use, and the ECO's cone extraction on the two netlists). That gave
659 gates with the same 122 flops and 17 changed registers. The cones fall
into two groups. The lane part is one ``diff`` flop and its cone in each of
the 64 lanes, beside the lane's ``delay_x[0]``, whose slice column stands at
x = 101.8 um. The central part is the group counts, the beat count, the
count gather and the status word, near the spine.

==========  ==============  ========================  ==============
kind        lane part       per lane (lanes with)     central part
==========  ==============  ========================  ==============
SDFHx1      64              1 (64)                    58
XOR2x2      69              1 (49), 2 (10)            87
FAx1                                                  62
INVx1       113             1 to 4; 4 (6 lanes)       54
OR2x2       37              1 (37)                    51
AND2x2      21              1 (21)                    31
NOR2x1      39              1 (17), 2 (11)            28
AO22x1      18              1 (10), 2 (4)             19
NAND2x1     4               1 (4)                     18
BUFx2                                                 8, and 38 from layout
==========  ==============  ========================  ==============

A lane thus needs one flop and 4.7 gates on average, and the central part
58 flops and 358 gates, of which 62 are full adders.

Fixes by unit
~~~~~~~~~~~~~

===============================  ===============================  ==========================================
unit                             registers, where                 a fix and its spares
===============================  ===============================  ==========================================
lanes (delay line, vote,         8,256 in 64 strips of 1.97 um,   a field bit in every lane: one flop and
accumulators)                    x = 54.9 to 180.5 um             up to five gates in each strip
column syndrome bank             in the lanes, 30 a lane          as the lanes
transpose and flip masks         in the lanes                     as the lanes
decision store                   in the lanes, 34 a lane          as the lanes
row syndrome                     30, near the spine               an XOR tree term: a few XOR2 on the spine
solvers                          336 in four pipelines at the     a table or GF term: 10 to 40 gates and a
                                 spine                            few flops on the spine
control and configuration        401 in the ingress along the     a counter or field: up to 16 flops and an
                                 west channel and 798 in the      adder at the control or on the spine
                                 pass control near the spine
output FIFO and status beat      862 in the output FIFO east of   a status field: up to 16 flops, a count
                                 the spine                        adder and gates at the output FIFO and
                                                                  on the spine
===============================  ===============================  ==========================================

The column syndrome bank, the flip masks and the decision store are fields
of the lane (``cf_lane``), so their fixes take spares in the lane strips.
The status and count registers stand east of the spine (x = 90 to 150 um),
between the spine clusters and the output FIFO's clusters. Only the decoded
stream's port buffers stand near the east edge, and two clusters stand in
the east channel for a fix between the output registers and the pins.

The pool
--------

The pool holds clusters of two fixed mixes, all in RVT, the flavor of the
block's flops. A lane cluster holds a lane's share of ECO 1 with room (one
flop, a full adder, two XOR2, three inverters and one of each other kind),
and there are two in each lane strip. A central cluster holds 5 flops, 5
full adders and 21 other gates, for counts, adders and syndrome terms.

=========  ============  ===============  ============  ==============
kind       lane cluster  central cluster  cells         area (um2)
=========  ============  ===============  ============  ==============
SDFHx1     1             5                223           81.28
FAx1       1             5                223           45.52
XOR2x2     2             5                351           56.29
INVx1      3             3                441           19.29
NAND2x1    1             2                166           14.52
NOR2x1     1             2                166           14.52
AND2x2     1             2                166           14.52
OR2x2      1             3                185           16.18
AO22x1     1             2                166           21.78
BUFx2      1             2                166           12.10
TIELOx1    1             3                185           8.09
=========  ============  ===============  ============  ==============

There are 128 lane clusters and 19 central clusters: 10 on the spine, 4 at
the control and 5 on the output path. The pool has 2,438 cells and
304.1 um2, 4.1% of release 3.0's cell area without the macros (7,457 um2).
The core (33,761 um2) at release 3.0's 47.05% gains 0.90 points, to 47.95%,
under the 48% target, and the outline does not change.

The pool is RVT, so the SLVT share can only fall (4.01% of 45,066 cells is
1,807 SLVT cells, 3.8% of 47,504). Its leakage is that of 2,438 RVT cells
with constant inputs, about 5% of the cells, and is given in the power
split. Its dynamic power is the spare flops' clock (below). The static drop
follows the power, which rises by about 0.6% of 82.9 mW, so the drop stays
near release 3.0's 2.18%.

ECO 1 on the pool
~~~~~~~~~~~~~~~~~

A spare is within reach of a gate when it lies within 40 um (Manhattan) of
the gate's target point, the centroid of the pins that it connects. With
the platform's wire estimate (32 ohm and 0.173 fF per um) and the weakest
spare, an x1 gate at SS (about 6.4 kOhm of drive), 40 um of wire adds
7.4 fF and about 52 ps, 6.5% of the 800 ps period. A BUFx2 (3.2 kOhm)
drives the same wire in about 28 ps.

The lane part's flops go beside ``delay_x[0]`` at x = 101.8 um. Lane
clusters stand at 0.125, 0.375, 0.625 and 0.875 of the lane array's width
(x = 70.6, 102.0, 133.4 and 164.9 um), odd lanes at the second and fourth,
even lanes at the first and third, so three columns of 96 clusters stand
within 31.6 um of ``delay_x[0]``, and the lane part's 64 flops, 69 XOR2 and
113 inverters face 96 flops, 192 XOR2 and 288 inverters there. The central
part stands near the spine (x = 117.7 um), with the 10 spine clusters, the
3 clusters at the output FIFO (x = 128 to 137 um) and the lane columns at
0.375 and 0.625, 15.7 um from the spine, within reach.

The ECO stage's mapping settles the fit. Run on ECO 1's cones in the pool's
kinds against release 3.1's layout (run record release31-01), it maps all
781 gates and flops within 40 um:

==========  =====  ==========================
kind        used   of the pool
==========  =====  ==========================
SDFHx1      122    223
XOR2x2      156    351
INVx1       167    441
OR2x2       88     185
NOR2x1      67     166
FAx1        62     223
AND2x2      52     166
AO22x1      37     166
NAND2x1     22     166
BUFx2       8      166
==========  =====  ==========================

By cluster group it takes 571 spares in lane clusters, 139 on the spine, 44
at the control and 27 on the output path. The spares stand 11.8 um from
their targets on average and 39.9 um at most. The longest new connection
runs between two spares, from a lane 60 flop to a full adder of lane 35
that counts a group (79.5 um, about 107 ps at SS). The 38 hold and slew
buffers that ECO 1's layout needed are not in the cones; the pool's 158
buffers left after the mapping, with the stage's hold repair, are for
those. A change of ECO 1's kind and size therefore fits the pool in metal
only. Full adders in every lane cluster also let an adder in a lane (an
accumulator or vote fix) take a full adder within its strip.

Placement
~~~~~~~~~

``flow/lib/spares.tcl`` finds the regions by query, in the place stage
after global placement and scan stitching:

* lane strips: the centroid in y of lane K's registers
  (``u_core.g_lane[K].*``), with two clusters at 0.125 and 0.625 of the
  lane array's width for even lanes and 0.375 and 0.875 for odd lanes;
* spine: ten clusters on the array's center line, evenly over its height;
* control: four clusters at the centers of the ingress registers
  (``u_ingress.*``) grouped by k-means;
* output path: three clusters at the centers of the output FIFO's registers
  (``u_output.*``) grouped by k-means, and two in the channel between the
  east macro columns, at the centers in y of the decoded stream's output
  pins, grouped the same way. The port drivers do not exist yet when the pool
  is placed, so the pins stand for them.

Each cell of a cluster goes to the free site nearest the cluster's center,
where only fixed cells (taps, macros, the slices' scripted sites, the
pass-through's flops and their buffers) count as taken, and is fixed there
(FIRM). Detailed placement then legalizes the other cells around the pool,
so no spare takes a slice's site or a pass-through flop's. The gates, ties
and tie nets are dont-touch from the place stage on, so no repair sizes,
buffers or removes them. The flops become dont-touch once the tree is
built, since the tree builder stops on a dont-touch sink. The place stage is
part of the continuous-integration flow, which runs the equivalence proof
and the early sign-off run on the placed netlist with the pool.

The distance from each register to its nearest cluster center, over the
cluster targets that the script computes on release 3.0's placement (the
place stage of commit 9223ff9, run at four threads):

===============================  =========  ============  ===========
registers                        count      farthest      mean
===============================  =========  ============  ===========
lanes                            8,256      18.1 um       8.3 um
read registers                   384        20.8 um       18.6 um
solvers                          336        15.6 um       6.1 um
row syndrome                     30         11.0 um       6.5 um
decode control                   798        41.0 um       10.3 um
ingress                          401        46.6 um       13.6 um
output FIFO and status           862        16.6 um       6.1 um
reset pipeline                   5          7.3 um        4.4 um
pass-through                     514        65.9 um       30.6 um
===============================  =========  ============  ===========

The farthest register outside the pass-through is an ingress write-data flop
at the north end of the west channel, 46.6 um from a cluster: about 61 ps
with a NAND2x1 driver and 34 ps with a BUFx2, 4 to 8% of the period. In the
lanes the farthest, 18.1 um, costs 24 ps with a NAND2x1. The pass-through
has no logic, only its two flop stages, which the specification fixes, so
it gets no cluster.

The spare flops' clock
~~~~~~~~~~~~~~~~~~~~~~

The spare flops are clocked from the tree: their clock pins join ``clk``,
the ungated root net, before the tree is built, and the tree builder
balances them with the other sinks (223 of 11,809). They join the leaf
clusters near them, none of them behind a clock gate. Their cost is the
clock power of 223 more sinks, 1.9% of the register clock load: from
release 3.0's split, about 0.3 mW in the flops (15.9 mW over 11,586 flops)
and 0.2 mW in the tree, so the target of 87.0 mW keeps about 3.6 mW of
margin. The mean arrival and the spread move only by the tree builder's
choice of leaves and the trim, and both are measured at SS and FF in the
release run. A spare flop used later is already on a balanced leaf, with no
clock edit, and its hold at FF is judged by the ECO stage's timing on its
new paths (below).

Tied off instead, the flops would cost no clock power, but a fix would have
to connect a flop's clock pin to the nearest leaf net in metal. The leaf
buffer (an x12 or x16 SLVT buffer) would then drive about 2 fF more, the pin
and up to 10 um of wire, which delays its other sinks by under 1 ps at FF,
and the new flop would see that leaf's arrival plus its own wire, untrimmed. The tree is the cheaper choice
for a pool of this size.

Ties, names, scan and checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input of a spare (the flops' D, SI and SE included, the clock aside)
is tied low through a TIELOx1 of its cluster, one for every 24 inputs, and
every output is open. Every spare, tie and tie net is named
``spare_<cluster>_...`` (for example ``spare_lane12w_xor2x2_0``,
``spare_spine3_tie_1``), where the cluster is ``lane<K>w``, ``lane<K>e``,
``spine<N>``, ``control<N>`` or ``output<N>``. The spare flops are on no scan
chain: the chains are stitched before the pool is placed, and the stitching
at the tree skips the prefix, so the 16 chains keep 724 or 725 flops.
Unused spares hold and capture 0 in every mode. Their pins are untestable
by construction, which the fault coverage of the chains does not count.

The sign-off command's notes on spares (*closing*, ECOs) say that spares
need no entry in its configuration when their inputs are tied, the gates are
dont-touch and the flops are left free for the tree builder. The release run
shows how each check treats the pool:

=======================================  ====================================================
check                                    the spares
=======================================  ====================================================
sign-off structure, crossings            no entry: the pool has no data path, and its flops
                                         are on ``clk``
sign-off equivalence (equiv, rtl)        no entry: a spare register has a constant input and
                                         no load, so it is no output and no compared point
flow's equivalence proof                 as above, on the placed netlist in every
                                         continuous-integration run
gate simulation                          from a random state: a spare flop holds its start
                                         value until the first edge, then 0; no output loaded
pool check (own)                         the placed pool against this plan: count by kind
                                         and by region, every input on a tie of its cluster,
                                         no output loaded, no spare on a chain, every spare
                                         fixed within 5 um of its cluster's center, every
                                         spare flop on a clock net
unloaded check (own)                     the pool is a listed class by name: an unloaded cell
                                         passes only if it is named ``spare_*`` and is of a
                                         pool kind; any other unloaded cell fails
scan check (own)                         16 chains shifted in simulation; the pool check fails
                                         on a spare in the chain file
clock check (own)                        the spare flops are sinks of the tree and count in
                                         the mean and spread
hold classes                             no class for the pool: it has no data path
=======================================  ====================================================

Planted fault in the pool
~~~~~~~~~~~~~~~~~~~~~~~~~

The sixteenth planted fault cuts one spare's tie in the final layout, so
that its input floats. The pool check must fail on it.

The metal-only ECO stage
------------------------

The stage takes a patch, the changed registers' fan-in cones from a netlist
synthesized again with the library limited to the pool's kinds, and maps
each new gate and flop onto the nearest free spare of its kind, in order
from the leaves, each aimed at the centroid of the pins that it connects
that are already placed. When every spare of a kind within reach is taken,
a gate that holds one moves to another spare within its own reach if that
frees one. A spare is within reach within 40 um (above). The stage stops with a message naming the gate, its
kind, its target and the nearest free spare of its kind when no spare of
that kind is within reach.

The stage then moves each used spare's inputs from its tie to the patch's
nets, connects its output, and moves the changed registers' inputs, or the
moved loads, onto the new nets. Replaced logic stays in place with its
inputs moved to the nearest spare tie and its output open, and is listed by
name for the ECO's unloaded check. Every cell of the start database
stays where it is, none is added or resized, and filler cells stay; metal
fill, where a flow adds it, is redone. The stage reroutes only the touched
nets (incremental global routing, the old wires of each touched net removed,
detailed routing) and times the result on extracted wires at SS and FF.

Each new path is judged there. A hold miss at FF on a new path is mended
with the nearest free spare BUFx2 as a delay (about 15 ps at FF with its
wire), inserted in metal before the endpoint, and the stage stops if a miss
remains. A used spare flop is stitched into the nearest chain hop in metal:
its SI takes the hop's net, the hop's next flop takes the spare's output,
and its SE joins the hop's scan enable net, so that the block stays full
scan, with that chain one flop longer.

The sign-off configuration of such an ECO, ``signoff/cacao_fec_eco2.toml``,
names the level ``cacao_fec_eco2``, includes the specification's limits of
that name, and holds a ``[frozen]`` section against release 3.1's final
database with ``base_layers``, ``pins``, ``pin_order`` and ``outline`` kept.
The stage is tried once in a scratch build on a patch that changes no
function: one existing gate rebuilt from spares, with its loads moved onto
them. A patch that the pool cannot hold is committed too, and the stage
must stop on it. A run record gives the trial's cells moved and added, nets
rerouted, and the sign-off command's frozen, equivalence, slack, routing,
drc and lvs items on it, and what was not tried. The trial is not released.

Findings of release 3.0
-----------------------

The router's timer and the sign-off command disagree on output ports timed
from a reference pin (``dec_data[0]``: +81.4 against +105.6 ps at SS). The
cause is read from both path reports, stage by stage, and the flow's
constraints or settings are fixed so that its repair sees the sign-off
figure within a few ps. If the cause is in a tool, the tools notes say
where. Every trial layout whose figures a run record uses is built from a
commit, unlike route-11 and route-12 of release 3.0.

Sign-off and release
--------------------

``signoff/cacao_fec.toml`` signs off release 3.1 with the sixteenth fault,
and ``--record`` renews the block's figures. Run records give the pool as
placed (counts by kind and region, a picture of the layout with the spares
marked), timing, the power split with the pool's share, clock arrival and
spread, hold cells by class, and the layout picture. ``make views`` builds
release 3.1's views, and the view check passes. The integration notes say
what changed for the top level (the netlist and GDS carry the pool; ports,
timing windows and the abstract do not change) and how a metal-only ECO is
made.

``make signoff`` from a clean checkout gives SIGNOFF PASS with every own
check, and then ``--release`` from a clean checkout gives release 3.1. The
README's target table gives release 3.1 beside release 3.0, each figure
naming its run, with release 2.0's figures moved to the run records, and
its Releases table gains 3.1. The continuous-integration run stays within
20 minutes.
