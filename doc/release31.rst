Cacao-FEC release 3.1: spare cells for metal-only fixes
=======================================================

Release 3.1 is release 3.0's function, RTL, constraints, clock and abstract
with a pool of spare cells in its base layers, so that a fix found after
tape-out can be made by changing metal and via masks only. Release 3.0 held
no spare cells, and ECO 1 (run record eco1-01) needed 690 new cells and new
placement. A metal-only ECO stage that maps a patch onto the pool is part of
the release and is tried once on a patch that changes no function. This
chapter is the plan of the release. It was reviewed once before the flow
changed (*Cacao-FEC design review*, section Release 3.1 plan review).

Targets
-------

Every limit and goal of release 3.0 holds (*Cacao-FEC release 3.0: the
1.25 GHz speed grade*, Targets): setup at SS at 0.800 ns and hold at FF in
both modes, power on the workload at most 87.0 mW, mean clock arrival at
most 240 ps and spread at most 25 ps at SS, 1,460 frame cycles, the abstract
LEF equal to release 1.0's byte for byte, static drop within 3%, SLVT within
35%, slices within 2 um, the pass-through at two stages, 16 chains shifted in
simulation, coverage and mutants at their bars, equivalence of the final
netlist to the RTL, and DRC and LVS clean. In addition:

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

The pool's leakage and clock power are stated with the power split of the
release run.

Basis: ECO 1
------------

ECO 1 added the corrected-bit count to release 1.0's layout. Its patch, the
fan-in cones of 122 new and 17 changed registers, held 530 gates of the
synthesized netlist's kinds. A metal-only ECO can only use kinds that the
pool holds, so the same patch was synthesized again with the library limited
to the pool's kinds (synthesis of release 1.1's patched sources and of
release 1.0's sources with every other cell made don't-use, and the ECO's
cone extraction on the two netlists). That gave 659 gates and the same 122
flops and 17 changed registers. The layout stage of ECO 1 added 32 hold cells
and 6 buffers for slew on top.

The cones fall into two groups. The lane part is one ``diff`` flop and its
cone in each of the 64 lanes, beside the lane's ``delay_x[0]``. The central
part is the group counts, the beat count, the count gather and the status
word, which stood near the spine.

==========  ==================  ==================  ==========================
kind        lane part (64)      central part        ECO 1 as synthesized
==========  ==================  ==================  ==========================
SDFHx1      64 (1 a lane)       58                  122 flops
XOR2x2      69 (1 or 2)         87                  68 + 47 XOR2x2, 21 XNOR2x2
FAx1                            62                  63 FAx1
INVx1       113 (1 to 3)        54                  131 INVx1, 1 INVx2
OR2x2       37                  51                  79 OR2x2
AND2x2      21                  31                  25 AND2x2
NOR2x1      39                  28                  20 NOR2x1
AO22x1      18                  19                  19 AO32x1 and 57 other
                                                    complex gates
NAND2x1     4                   18                  8 NAND2x1
BUFx2                           8 (+ 38 in layout)  6 buffers, 32 hold cells
==========  ==================  ==================  ==========================

A lane thus needs one flop and about five gates of five kinds, and the
central part 58 flops and 358 gates, of which 62 are full adders.

Fixes by unit
~~~~~~~~~~~~~

The units and what a fix of ECO 1's kind in each would take:

===============================  ===============================  ==========================================
unit                             registers, where                 a fix and its spares
===============================  ===============================  ==========================================
lanes (delay line, vote,         8,256 in 64 strips of 1.97 um    a field bit in every lane: one flop and
accumulators)                    across the array                 up to five gates in each strip
column syndrome bank             in the lanes, 30 a lane          as the lanes
transpose and flip masks         in the lanes                     as the lanes
decision store                   in the lanes, 34 a lane          as the lanes
row syndrome                     30, near the spine               an XOR tree term: a few XOR2 near the spine
solvers                          336 in four pipelines at the     a table or GF term: 10 to 40 gates and a
                                 spine                            few flops near the spine
control and configuration        401 in the ingress along the     a counter or field: up to 16 flops and an
                                 west channel, 798 in the pass    adder near the control
                                 control near the spine
output FIFO and status beat      862 in the output FIFO east of   a status field: up to 16 flops, a count
                                 the spine                        adder, gates near the output
===============================  ===============================  ==========================================

The column syndrome bank, the flip masks and the decision store are fields
of the lane (``cf_lane``), so their fixes take spares in the lane strips. A
fix in the status beat's logic takes the output clusters: the status and
count registers stand east of the spine (x = 90 to 150 um), and only the
port buffers of the decoded stream stand near the east edge, where the third
output cluster is.

The pool
--------

The pool holds clusters of two fixed mixes. A lane cluster holds a lane's
share of ECO 1 with room for a second gate of the common kinds, and there
are two in each lane strip. A central cluster holds 5 flops and 30 gates,
with the full adders and XOR gates that counts and syndrome terms need.

=========  ============  ===============  ============  ==============
kind       lane cluster  central cluster  cells         area (um2)
=========  ============  ===============  ============  ==============
SDFHx1     1             5                213           77.64
FAx1                     5                85            17.35
XOR2x2     1             6                230           36.89
INVx1      2             4                324           14.17
NAND2x1    1             2                162           14.17
NOR2x1     1             2                162           14.17
AND2x2     1             2                162           14.17
OR2x2      1             4                196           17.15
AO22x1     1             2                162           21.26
BUFx2      1             3                179           13.05
TIELOx1    1             4                196           8.57
=========  ============  ===============  ============  ==============

There are 128 lane clusters and 17 central clusters: 10 on the spine, 4 at
the control and 3 on the output path. The pool has 2,071 cells and
248.6 um2, 3.3% of release 3.0's cell area without the macros (7,457 um2).
The core (33,761 um2) at release 3.0's 47.05% gains 0.74 points, to 47.79%,
under the 48% target. The outline does not change.

Against ECO 1 in pool kinds, the pool holds 213 flops for 122, 230 XOR2 for
156, 85 full adders for 62, 324 inverters for 167, 196 OR2 for 88, 162 each
of AND2, NOR2, AO22 and NAND2 for 52, 67, 37 and 22, and 179 buffers for 46
(8 in the cones, 32 for hold and 6 for slew). Each lane strip has two flops,
four inverters and two of every other kind for a lane's share of one flop and
up to five gates. The 13 clusters on the spine and the output path hold 65
flops and 65 full adders for the central part's 58 and 62, and the lane
clusters at 0.375 and 0.625 of the array's width, 16 um from the spine, add
their gates. A change of ECO 1's kind and size therefore fits the pool in
metal only.

Placement
~~~~~~~~~

``flow/lib/spares.tcl`` finds the regions by query, in the place stage
after global placement and scan stitching:

* lane strips: the centroid in y of lane K's registers
  (``u_core.g_lane[K].*``), with two clusters at 0.125 and 0.625 of the
  lane array's width for even lanes and 0.375 and 0.875 for odd lanes, so
  that a register's nearest cluster in its own or a neighbor strip is at
  most an eighth of the width away;
* spine: ten clusters on the array's center line, evenly over its height;
* control: four clusters at the centers of the ingress registers
  (``u_ingress.*``) grouped by k-means, which puts two along the west
  channel, one at the ingress's east group and one between;
* output path: two clusters at the centers of the output FIFO's registers
  (``u_output.*``) grouped by k-means, and one at the centroid of the
  decoded stream's port drivers at the east edge.

Each cell of a cluster goes to the free site nearest the cluster's center,
where only fixed cells (taps, macros, the slices' scripted sites, the
pass-through's flops and their buffers) count as taken, and is fixed there
(FIRM). Detailed placement then legalizes the other cells around the pool,
so no spare takes a slice's site or a pass-through flop's. The gates, ties
and tie nets are dont-touch, so no repair sizes, buffers or removes them.
The flops are left free of dont-touch, since the tree builder stops on a
dont-touch sink.

The distance from each register of release 3.0's placement to its nearest
cluster center, by Manhattan distance over the cluster targets that the
script computes on that placement:

===============================  =========  ============  ===========
registers                        count      farthest      mean
===============================  =========  ============  ===========
lanes                            8,256      18.1 um       8.3 um
read registers                   384        20.8 um       18.6 um
solvers                          336        15.6 um       6.1 um
row syndrome                     30         11.0 um       6.5 um
decode control                   798        42.2 um       10.6 um
ingress                          401        46.6 um       13.6 um
output FIFO and status           862        16.6 um       6.5 um
pass-through                     514        80.2 um       32.9 um
===============================  =========  ============  ===========

The farthest register outside the pass-through is an ingress write-data flop
at the north end of the west channel, 46.6 um from a cluster. With the
platform's wire estimate (32 ohm and 0.173 fF per um) and a BUFx2 at SS
(3.2 kOhm of drive), a 46.6 um wire adds 8.1 fF and about 34 ps, 4.3% of the
800 ps period. In the lanes the farthest, 18.1 um, adds about 13 ps (1.6%).
The pass-through has no logic, only its two flop stages, which the
specification fixes, so it gets no cluster.

The spare flops' clock
~~~~~~~~~~~~~~~~~~~~~~

The spare flops are clocked from the tree: their clock pins join ``clk``
before the tree is built, and the tree builder balances them with the other
213 of 11,799 sinks. Their cost is the clock power of 213 more sinks, about
1.8% of the register clock load. From release 3.0's split (clock tree
10.2 mW, registers 15.9 mW for 11,586 flops), that is about 0.3 mW in the
flops and 0.2 mW in the tree, so the target of 87.0 mW keeps about 3.6 mW of
margin. The spares join leaf clusters near them, so the mean arrival and
the spread move only by the tree builder's choice of leaves. A spare flop
used later is already balanced, and its hold at FF is that of any register
on its leaf.

Tied off instead, the flops would cost no clock power, but a fix would have
to connect a flop's clock pin to the nearest leaf net in metal. The leaf
buffer would then drive about 2 fF more (the pin and up to 10 um of wire),
which delays its other sinks by about 1 ps at FF, and the new flop's arrival
would be that leaf's plus its wire. A late spare on a leaf that the trim had
balanced moves the spread, and a path into it at FF would need a hold check
and possibly a spare buffer as a delay. The tree is the cheaper choice here.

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

=======================================  ====================================================
check                                    what it does with the spares
=======================================  ====================================================
sign-off structure, crossings            no entry: the pool has no path, and its flops no
                                         clock other than ``clk``
sign-off equivalence (equiv, rtl)        no entry: a spare register has a constant input and
                                         no load, so it is no output and no compared point
flow's equivalence proof                 as above, on the placed and final netlists
gate simulation                          inert cells: constant inputs, no loads
pool check (own)                         the placed pool against this plan: count by kind
                                         and by region, every input on a tie of its cluster,
                                         no output loaded, no spare on a chain, every spare
                                         fixed, every spare flop on ``clk``'s tree
unloaded check (own)                     the pool is a listed class by name: every unloaded
                                         spare must match ``spare_*`` and the plan's kinds,
                                         and any other unloaded cell fails
scan check (own)                         chains of 724 or 725 flops, none named ``spare_*``
clock check (own)                        the spare flops are sinks of the tree and count in
                                         the mean and spread
hold classes                             no class for the pool: it has no data path
=======================================  ====================================================

Planted fault in the pool
~~~~~~~~~~~~~~~~~~~~~~~~~

The sixteenth planted fault cuts one spare's tie in the final layout, so that
its input floats. The pool check must fail on it.

The metal-only ECO stage
------------------------

The stage takes a patch (the changed registers' fan-in cones, taken from a
netlist synthesized again with the library limited to the pool's kinds) and
maps each new gate and flop onto the nearest free spare of its kind, gates in
order from the leaves, each aimed at the centroid of the pins that it
connects. A spare is within reach when it lies within a fixed distance of
that point. The stage then moves each used spare's inputs from its tie to
the patch's nets, connects its output, moves the changed registers' inputs
or the moved loads onto the new nets, and leaves replaced logic in place,
disconnected. It reroutes only the touched nets (incremental global routing,
the old wires of each touched net removed, detailed routing), with every
cell of the start database where it is and no fill removed. It stops with a
message naming the gate, its kind, its target and the nearest free spare of
its kind when no spare of that kind is within reach.

The sign-off configuration of such an ECO, ``signoff/cacao_fec_eco2.toml``,
names the level ``cacao_fec_eco2``, includes the specification's limits of
that name, and holds a ``[frozen]`` section against release 3.1's final
database with ``base_layers``, ``pins``, ``pin_order`` and ``outline`` kept.
The stage is tried once in a scratch build on a patch that changes no
function: one existing gate rebuilt from spares, with its loads moved onto
them. A patch that the pool cannot hold is committed too, and the stage
must stop on it. The trial is not released.

A used spare flop stays off the chains. Joining it to a chain is a metal
change too (its SI and SE pins), but the stage does not make it.

Findings of release 3.0
-----------------------

The router's timer and the sign-off command disagree on output ports timed
from a reference pin (``dec_data[0]``: +81.4 against +105.6 ps at SS). The
cause is read from both path reports, stage by stage, and the flow's
constraints or settings are fixed so that its repair sees the sign-off
figure within a few ps. Every trial layout whose figures a run record uses is
built from a commit.

Sign-off and release
--------------------

``signoff/cacao_fec.toml`` signs off release 3.1 with a sixteenth fault, and
``--record`` renews the block's figures. ``make views`` builds release 3.1's
views, whose netlist and GDS carry the pool; ports, timing windows and the
abstract do not change. Run records give the pool as placed (counts by kind
and region, a picture with the spares marked), timing, power split with the
pool's share, clock arrival and spread, hold cells by class and the layout
picture.
