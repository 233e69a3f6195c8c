Cacao-FEC release 5.0: the square-outline derivative
====================================================

The derivative ``cacao_fec_sq`` is release 4.0's decoder laid out in a
square die of the block's area, for a chip that gives each decoder a square
slot. Its RTL, constraints, testbench, reference model and cases are release
4.0's, unchanged, and its design module is ``cacao_fec``, as in the block.
The four frame buffer columns, the lane array between the inner columns, the
pass-through bands along the north and south edges and the pin orders are
those of *Cacao-FEC floorplan, pins, power grid and clock*, placed anew for
the square. The lane array is narrower and taller than the block's, and each
pass-through stage takes three rows instead of two. The block ``cacao_fec``
stays as released.

From release 6.0 the derivative carries the block's mended ingress and is
laid out again from it as sq-05, by the same flow and settings. Its outline,
pins and abstract are unchanged, and its release 6.0 figures are in
*Cacao-FEC integration notes*, Release 6.0. The figures in this chapter are
release 5.0's unless they name another run.

The derivative's fixed figures are held in ``flow/cacao_fec_sq/`` and in
its sign-off configuration ``signoff/cacao_fec_sq.toml``, and the stages are
the flow library's. The plan was first tried in a trial layout, run sq-01 at
commit f3a9768, with a margin of 1.62 um round the core (a die of
186.84 um). Figures marked sq-01 are read from that run's logs and reports or
measured on its layout, and figures of the block are those of release 4.0's
layout, route-19. Both layouts were timed for this plan at SS with the slow
libraries alone, on the final netlist and the router's extracted
parasitics. Such a timing run gives the flow's worst setup path of each
layout more slack than the flow's own report (+60.4 against +48.4 ps in
sq-01, +36.3 against +31.7 ps in route-19), so the two layouts are compared
within one method. Trials sq-02 and sq-03 followed before this plan was
reviewed (run record sq-01). The review's findings (*Cacao-FEC design
review*, section Release 5.0 plan review) set the margin at 1.08 um and the
drive cells over the columns, and sq-04 is the plan as it stands here.

Targets
-------

The derivative's limits are the block's, as release 4.0 locked them:
``func`` at 0.800 ns and ``shift`` at 10 ns with the port budgets by mode,
static drop within 3% per rail, signals on M1 to M7 and power on M8 and M9,
the macros' power, 102,000 cells and the frame-cycle goal. The goals of
release 4.0 (setup at SS and hold at FF in both modes, at most 87.0 mW on
the workload, mean clock arrival at most 240 ps and spread at most 25 ps at
SS, 1,460 frame cycles on the bench) hold as well. Two goals on the outline
are the derivative's own:

====================  ==========================  ======================
goal                  limit                       plan
====================  ==========================  ======================
``die_area_um2``      at most 35,100              34,506.8
``die_aspect``        width over height, 0.99     1.000
                      to 1.01
====================  ==========================  ======================

Outline
-------

The outline is derived from release 4.0's netlist as the block's was (the
derivative's synthesized netlist equals the block's, sha256
ca8ace53d04ec1f1...), and
the derivative's scripts hold the results as figures (``DIE_AREA`` and
``CORE_AREA`` in the level's settings, the columns in its floorplan script),
so that its abstract stays fixed once the top level plans around it. Cells,
tap cells and macros cover 48% of the core, and the cells and taps are taken
1.12 times, for the port buffers, the clock tree and hold repair, as in the
block. The core is a square of whole double rows (0.54 um), which is also a
whole number of sites (0.054 um).

======================================  ==================  =====================================
Quantity                                Value               Source
======================================  ==================  =====================================
cells with scan flops                   6,731.0 um2         sq-01 floorplan log (movable area)
tap and end cells (1,444 and 3,264)     137.3 um2           sq-01 floorplan log, 0.108 x 0.27 um
                                                            each
cells and taps                          6,868.3 um2         sq-01 floorplan log
macros, 4 x 256x128 and 4 x 256x64      8,426.9 um2         16.72 x 84 and 16.72 x 42 um
core area at 48%                        33,582 um2          (1.12 x 6,868.3 + 8,426.9) / 0.48
core side                               183.600 um          sqrt(33,582) = 183.25, up to 340
                                                            double rows, 3,400 sites
margin, each side                       1.080 um            derivation below
die                                     185.760 x 185.760   core plus 2 x 1.08 um
die area                                34,506.8 um2        goal: at most 35,100
die aspect                              1.000               goal: 0.99 to 1.01
utilization expected                    47.82%              sq-01 floorplan log
utilization of the routed trial         47.73%              sq-01 final DEF, summed as the own
                                                            utilization check sums it (the
                                                            margin does not change it)
======================================  ==================  =====================================

The margin must be equal on all four sides for the die to stay square. It
must also be a multiple of the row height (0.27 um), the site (0.054 um) and
the M1 and M3 track pitch (0.036 um), since the tracks are laid from the
die's origin and the cells' pins keep the block's alignment to them only
when the core starts on all three grids. The common multiples are the steps
of 0.54 um. The die's side should also be a whole number of M4 and M5
pitches (0.048 um), so that instances abutted north to south, or side by
side, keep every pin of every instance on one track grid of the level above.
The core's side, 183.6 um, is 3,825 such pitches, so twice the margin must
be a multiple of 0.048 um as well. Of the steps of 0.54 um only 1.08 um and
2.16 um meet that, and 2.16 um, the block's side margin, would give a die of
187.92 um, 35,314 um2, over the area goal. The margin is therefore 1.08 um,
and the die's side, 185.76 um, is 3,870 pitches. A later netlist that
outgrows the 48.5% stop can take one more double row (a die of 186.30 um,
34,708 um2) within the goal. The west and east pins end 0.58 um short of the
outer columns, and each leaves its pin upward, onto M5 or M6 over the
column, as in the block. The first trial, sq-01, had a margin of 1.62 um,
whose die side is 3,892.5 pitches.

The fixed figures are these, in microns from the die's lower left corner.

======================  ====================================================
Item                    Figure
======================  ====================================================
die                     (0, 0) to (185.760, 185.760)
core                    (1.080, 1.080) to (184.680, 184.680)
macro columns, x        1.080, 31.806, 137.214 and 167.960
macro rows, y           30.240 (256x128) and 114.480 (256x64)
lane array              x from 50.526 to 135.214, y from 1.890 to 183.600
pins, every edge        spread over the core's span, 1.080 to 184.680
======================  ====================================================

The floorplan stage computes the same estimate for the netlist that it
reads, (1.12 x (cells + taps) + macros) / core area, and stops when it
exceeds 48.5%, as the block's does. The trial's netlist gives 47.82% there.

Frame buffer columns
--------------------

The block's four columns are kept. Each frame buffer is one column, its
256x128 macro under its 256x64 macro, which stands on the next multiple of
2.16 um, so a column is 126.24 um tall. The columns stand on the 2.16 um
grid, centered in the core's height. The centered lower edge,
1.08 + (183.60 - 126.24) / 2 = 29.76 um, rounds to 30.24 um, which leaves
29.16 um of rows under the columns and 28.20 um over them.

The LLR buffers stand west, against the LLR stream's pins and the ingress in
the west channel. The accumulator copies stand east, between the lanes,
whose updates they take, and the decoded stream's pins. The outer columns
stand flush with the core's west and east edges, so that no row shorter than
the tap distance is left beside them. Each pair faces across a channel of
14 um, 14.006 um in the west and 14.026 um in the east with the inner column
on the site grid, so that the pins of a group share it. Rows stop 1.08 um
from every macro.

==============  =========  =========  ===========  =====================================
Instance        Group      x          Orientation  Pins face
==============  =========  =========  ===========  =====================================
``u_llr_buf0``  west       1.080      MY           east, into the west channel
``u_llr_buf1``  west       31.806     R0           west, into the west channel
``u_acc_buf0``  east       137.214    MY           east, into the east channel
``u_acc_buf1``  east       167.960    R0           west, into the east channel
==============  =========  =========  ===========  =====================================

Placements not taken
~~~~~~~~~~~~~~~~~~~~

The square is tall enough for both 256x128 macros of a group in one column
of 168 um, with the group's two 256x64 macros in a short second column of
84 um. This is not used, for three reasons. The read words of a group's two
buffers meet in one multiplexer per bit (``llr_rd_q`` and ``acc_rd_q``), and
in facing columns bit k of both macros stands at the same height across the
channel, while stacked macros would put it 84 um apart. Each slice column
needs an x that is free in all 64 strips, and the space over or under a
short column is free in only some strips, so no slice column can use it and
the lane array gains no width from it.

The 256x64 macros could instead lie along the north or south edge, which
would shorten the columns to 84 um. They would then cut the pass-through
bands, whose flops must stand under and over their own pins, and the
pass-through wires, which cross the whole core from north to south, would
run over more macro area, where no cell can drive them. Their pins would
also leave the channel of the group's 256x128 macros.

Wires over the columns
~~~~~~~~~~~~~~~~~~~~~~

Over a macro column M1 to M4 are blocked, M6 runs east to west and M5 and M7
run north to south. A column is 126.24 um tall, 1,972 tracks of M6 at
0.064 um. The supply stacks to the macros' M4 pins close some of them,
since a stack's pad on M6 is 0.054 um tall and a pad wider than 0.032 um
keeps 0.072 um from a wire by the kit's spacing table. The stacks of every
derivative column close 334 tracks, and those of the block's columns, on
another phase of the track grid, close 396.

The nets whose global-route guides cross a whole column on M6 are counted
below, from sq-01's and route-19's guides, each counted by one script. The
floorplan chapter's table gives 137, 148, 291 and 53 from an earlier layout
of the block.

==============  ================================  ======  ======  ==============
Column          What crosses it                   sq-01   block   M6 tracks free
==============  ================================  ======  ======  ==============
``u_llr_buf0``  the LLR stream's port nets        108     136     1,638 (1,576)
``u_llr_buf1``  read words into ``llr_rd_q``,     133     134     1,638 (1,576)
                ingress nets
``u_acc_buf0``  read words into ``acc_rd_q``,     232     268     1,638 (1,576)
                accumulator write data, decoded
                stream outputs
``u_acc_buf1``  the decoded stream's port nets    44      53      1,638 (1,576)
==============  ================================  ======  ======  ==============

The busiest column, ``u_acc_buf0``, needs 232 of its 1,638 free tracks (14%),
against 268 of 1,576 (17%) in the block. From north to south a single net
crosses a whole column in sq-01, on M7 over ``u_acc_buf1``. The three M9
straps over each column close 35 or 36 of its 348 M5 tracks and 27 or 28 of
its 261 M7 tracks. Over ``u_acc_buf0``, the busiest, 200 routed nets run
north to south for 20 um or more (sq-01 final DEF), 133 of them on M5 and
79 on M7, 12 on both.
Of these, 87 run along the column to one of its pins and 21 are pass-through
wires, and the rest turn over the column or come from repair's buffers.

Lane array
----------

The lane array spans the space between the inner columns, less 2 um on each
side, and the core's height between the pass-through bands, from three rows
over the south core edge to four rows under the north one. It is thus
taller than the columns by about 28 um at each end, and lanes 0 to 9 and 54
to 63 lie beyond the columns' height, so their reads from the buffers and
their writes to the accumulator copies run up to 28 um further than the
block's. Lane K is a strip of 181.71 / 64 = 2.839 um,
lane 0 at the south and lane 63 at the north. The solvers, the row syndrome
trees and the decode control gather on a spine of 16 um at the array's
center, which no slice occupies.

=====================================  ====================  ====================
Figure                                 block (route-19)      derivative
=====================================  ====================  ====================
array, x                               51.606 to 185.110     50.526 to 135.214
array width                            133.50 um             84.69 um
array, y                               10.800 to 137.040     1.890 to 183.600
strip                                  1.9725 um             2.839 um
spine, x                               110.36 to 126.36      84.87 to 100.87
lane fields                            129                   129
slice rows in a strip                  3                     4
slice columns, pitch                   45 at 2.61 um         35 at 1.96 um
share of a column's width (1.35 um)    52%                   69%
largest shift of a slice from its      0.26 um               1.65 um
slot
=====================================  ====================  ====================

The lane fields, slice rows, columns and shift are those of the floorplan
logs of both runs. The slices are placed by the library's script, as in the
block, with one field bit of all 64 lanes in one column, the read registers'
fields next to the buffers, the columns ordered from west to east by a first
placement by wire length, and every slice flop fixed before global
placement. The narrower array gives each column 1.96 um, so each strip holds
four slice rows where the block's holds three, and the flops take 69% of
the columns' width, under the script's limit of 77%. The largest shift is
larger than the block's because the strips reach above and below the
columns into rows that span the whole core, whose taps stand at other x
(51.5, 76.5, 101.4 and 126.4 um, beside 75.1, 100.1 and 125.0 um in the rows
between the columns). Fewer x are then free in all 64 strips, and a column
moves further to find one.

Broadcasts and gathers
~~~~~~~~~~~~~~~~~~~~~~

The weight limits (``stage1_limits`` and ``stage1_previous_limits``, 12 bits),
the row index (``stage1_row_index``, 7 bits) and the row error positions
(solver 0's ``entry``, 17 bits) leave the spine from registers, and each is
registered again in eight group copies (``group_limits``,
``group_previous_limits``, ``group_row_index`` and ``group_row_entry``), one
for every eight lanes. Each broadcast therefore takes two cycles, one from
the spine to the eight group registers and one from a group register
through the first logic of its eight lanes. The column syndromes are held in
the lanes (``syndrome0`` and ``syndrome1``) and shift along four chains of 16
lanes, whose heads, lanes 0, 16, 32 and 48, feed the four solvers on the
spine. The row syndrome tree on the spine gathers the hard bit of every lane
(``delay_x[0]``). These two are the gathers.

The spans are the Manhattan distance from each register, through
combinational cells, to the farthest register that it reaches, scan inputs
left out, on the final DEF of each layout:

=========================================  ==========  ==========
Segment, farthest reach                    sq-01       block
=========================================  ==========  ==========
weight, spine to group registers           79.8 um     66.5 um
weight, group register to its lanes        30.7 um     30.1 um
row index, spine to group registers        95.4 um     66.5 um
row index, group register to its lanes     46.0 um     49.2 um
row errors, solver 0 to group registers    135.8 um    116.7 um
row errors, group register to its lanes    79.4 um     59.2 um
hard bits, a lane to the row syndrome      109.7 um    94.6 um
column syndromes, a chain head to its      65.2 um     66.5 um
solver
spine to the farthest lane through a       180.2 um    166.9 um
group register (row errors)
=========================================  ==========  ==========

The worst path at SS through each, timed on each layout's final netlist and
extracted parasitics, with its delay from the launching clock pin to the
capturing pin and its length through the path's cells on the final DEF:

=========================================  ============================  ============================
Path class                                 sq-01: slack, delay, length   block: slack, delay, length
=========================================  ============================  ============================
weight, spine to group registers           +494.8 ps, 201.9 ps, 66 um    +509.8 ps, 187.4 ps, 55 um
weight, group register to lanes            +238.0 ps, 496.0 ps, 25 um    +256.1 ps, 492.7 ps, 19 um
row index, spine to group registers        +458.4 ps, 230.5 ps, 33 um    +492.7 ps, 214.8 ps, 62 um
row index, group register to lanes         +131.4 ps, 590.4 ps, 35 um    +112.4 ps, 611.4 ps, 57 um
row errors, solver 0 to group registers    +315.1 ps, 384.8 ps, 96 um    +360.6 ps, 346.0 ps, 93 um
row errors, group register to lanes        +94.5 ps, 623.2 ps, 21 um     +140.8 ps, 599.1 ps, 46 um
hard bits into the row syndrome            +65.5 ps, 653.1 ps, 49 um     +84.4 ps, 637.8 ps, 27 um
column syndromes, chain head to solver     +54.7 ps, 667.4 ps, 26 um     +36.3 ps, 681.5 ps, 24 um
=========================================  ============================  ============================

The segments from the spine to the group registers lengthen with the taller
array but keep more than 300 ps of slack, since they carry only inverters
and buffers. The critical segments are inside the lanes and at the spine's
edge, where the logic of a cycle lies (the thresholds, the flip compares
and the vote into the syndromes, the row syndrome's XOR tree, the solvers'
tables). Their slack moves by 18 to 46 ps either way, and not with their
length: the row errors into the lanes lose 46 ps while their worst path
shortens from 46 to 21 um, because that path's delay lies in its logic and
in the clock arrivals at its two ends, which the new tree sets. The worst
of them in sq-01 is a chain head into solver 2 (+54.7 ps; the flow's report
gives +48.4 ps on lane 48's head into solver 3), against +36.3 ps in the
block (+31.7 ps in its flow's report). These figures leave out sign-off's
derates, and the derivative's sign-off run and ``make timing-classes`` on it
give the classes' slack as sign-off times them. The RTL therefore stays
release 4.0's. No stage is added to the lanes or the solvers, so the
schedule between passes and the 1,460 frame cycles are release 4.0's.

Pass-through bands
------------------

Stage 2 (``u_tx.stage2_*``) lies in the three rows over the south core edge
and stage 1 (``u_tx.stage1_*``) in the three rows under the north one. Bit
modulo 3 gives the row, counted from the edge, and each flop stands under or
over its own pin. At the derivative's pin pitch of 0.714 um two rows would
hold 129 flops of 1.35 um each, 174.2 um of a row of 183.6 um (95%), which
leaves no room for the taps and the tracks' rounding. Three rows hold 86,
86 and 85 flops.

=========================================  ==================  ==================  ================================
Figure                                     block (route-19)    derivative          Source
=========================================  ==================  ==================  ================================
pin pitch, north and south                 0.904 um            0.714 um            final DEF of each
rows a stage                               2                   3                   slice script settings
flops a row                                129 and 128         86, 86 and 85       final DEF of each
fill of a row                              75%                 63%                 86 x 1.35 / 183.6
stage 2 rows, y                            1.35, 1.62          1.08, 1.35, 1.62    derivation
stage 1 rows, y                            146.34, 146.07      184.41, 184.14,     derivation
                                                               183.87
drive cells fixed over the columns         78 ``INVx1`` in     98 ``BUFx4`` in     floorplan logs, scripted
                                           the third row       the fourth row      sites
                                           (y = 145.80)        (y = 183.60)
largest shift from the slot                0.85 um             0.70 um             floorplan logs (sq-04)
middle segment, band center to band        144.7 um            182.8 um            derivation
center
worst path at SS: slack, delay             +327.9 ps,          +298.2 ps,          timing at SS of each layout
                                           392.5 ps            420.6 ps
its length through its cells               146.6 um (bit 21)   184.4 um (bit 70)   final DEF of each
worst path over a column: slack, delay     +391.1 ps,          +375.3 ps,          timing at SS of each layout
                                           331.2 ps            351.8 ps
its length through its cells               151.8 um (bit 240)  220.2 um (bit 1)    final DEF of each
=========================================  ==================  ==================  ================================

The delays are taken from the stage-1 flop's clock pin to the stage-2 flop's
data pin, so they include the flop's clock to output. The middle segment
runs about 183 um in one cycle, against 145 um in the block, and the worst
bit keeps +298.2 ps at SS. Its wire crosses the lane array, where its cells
can stand. For bit 70 the synthesized inverter stands at y = 140 um, and
repair added two ``INVx1`` at 89 and 47 um.

Over a macro column no cell can stand under the wire for 126 um, so each
stage-1 flop whose pin lies over a column gets a scripted drive cell in the
row beside its band, fixed and kept from repair. The slice script inserts a
``BUFx4`` on the flop's output and then fixes the first cell other than the
flop that it finds on the flop's old net. After the insertion that net is
driven by the buffer and holds the inverter that synthesis put between the
stages, so the cell that is fixed is that ``INVx1``, in sq-01 as in
route-19. The buffer stays beside the flop, unfixed, and the placement
stage's repair sizes it to ``BUFx2``. The block keeps these cells, which its
release layout holds. The derivative's slice settings fix the inserted
``BUFx4`` itself (``drive_by_buffer``), from sq-03 on, and the script stops
if the cell that it would fix is not that buffer. In sq-01, with the
inverter fixed, bit 1 ran from its flop over ``u_llr_buf0`` through a
``BUFx2`` and a ``BUFx10`` north of the column, an ``INVx1`` in the west
channel at y = 47.5 um and one more south of the column, 220 um in all, and
still kept +375.3 ps.

The wires of these 98 bits are left to the router. Of the 98 nets that the
fixed buffers drive in sq-04, one runs down its column for 100 um or more,
77 for 20 to 100 um before they leave it for a channel or the lane array,
where repair's cells can stand, and 20 for less (longest vertical run of
each net over a column, final DEF). Their tracks lie within global routing's
capacity, which has no overflow.

The taps stand in every other row at x = 26.03, 75.92, 125.82 and
175.72 um, and in the rows between at 50.98, 100.87 and 150.77 um, and the
bands' outer rows hold all seven beside the end caps. In a stage's row the
flops stand every 2.14 um with gaps of about 0.79 um, and a tap (0.108 um)
that falls under a flop's slot moves it to the nearest free site. That
gives the largest shift, 0.70 um, while the pins' rounding to the M5 tracks
moves a slot by at most 0.024 um (sq-04 floorplan DEF).

Pins
----

West and east pins are on M4 and north and south pins on M5, each 0.5 um
long and centered on a track, as in the block. Each edge keeps the block's
order (*Cacao-FEC floorplan, pins, power grid and clock*, section Pins),
spread evenly over the core's span of 183.6 um.

=======  =====  =====  ====================  ======================  ==========
Edge     Pins   Layer  Pitch                 On the tracks (sq-04)   Block
=======  =====  =====  ====================  ======================  ==========
west     215    M4     183.6 / 215 = 0.854   0.816 to 0.864 um       0.676 um
east     84     M4     183.6 / 84 = 2.186    2.160 to 2.208 um       1.729 um
north    257    M5     183.6 / 257 = 0.714   0.672 to 0.720 um       0.904 um
south    257    M5     183.6 / 257 = 0.714   0.672 to 0.720 um       0.904 um
=======  =====  =====  ====================  ======================  ==========

``clk`` is the 108th of the 215 west pins, at the middle of the edge. Its
slot, y = 92.88 um, is centered on the nearest M4 track at y = 92.892 um.
``tx_out_data[i]`` lies directly under ``tx_in_data[i]``, from x = 1.452 um
(bit 0) to x = 184.332 um (the valid bit, which continues the data's bit
order as bit 256 at the east end of both edges), with no offset in sq-04's
final DEF. On the north and south edges the pins are 14 or 15 M5 tracks
apart, and each pass-through flop (1.35 um) spans about two pins' pitch,
which is why a stage takes three rows. Two instances abutted north to south
join each ``tx_out_data[i]`` to the ``tx_in_data[i]`` of the instance below,
as the block's do.

Power grid
----------

The grid is the block's (*Cacao-FEC floorplan, pins, power grid and clock*,
section Power grid) over the square core, with rails on M1 and M2, M9
straps of 1.6 um north to south with a strap of each net every 10 um, M8
straps of 1.6 um over the macros every 5 um with alternating nets, and via
stacks of at most four columns of cuts at 0.128 um. The VDD straps stand from
x = 5.08 um (4 um east of the core's west edge) and the VSS straps 5 um east
of them, 18 of each net over the core's full height. Three straps cross
every macro column, so each column has at least one strap of each net.

The sign-off configuration feeds every M9 strap from the level above every
40 um along it, at y = 14, 54, 94, 134 and 174 um, 90 sources a net. The
block's configuration feeds its straps at 14, 54, 94 and 134 um.

The drop is estimated with the floorplan chapter's per-strap figures and
arithmetic. Between two feeds half of the current drawn under a strap is
taken through half of the strap (I R / 4), with 0.25 ohm/um on M9, 28 uA/um
over logic, and one strap of each net taking a whole macro over its height:
5 mW for a 256x128 macro and 3 mW for a 256x64 macro at 0.7 V, 85 and
102 uA/um. With the feeds above, the worst stretch of a strap lies over the
upper part of a 256x128 macro and the lower part of the 256x64 macro above
it.

=========================================  =====================================  ==========  ==========
Path                                       Load                                   derivative  block
=========================================  =====================================  ==========  ==========
rail, M1 and M2 in parallel                1.5 uA/um over 10 um between straps    0.5 mV      0.5 mV
stacks from rail to M9                     15 uA in about seven cuts a layer      0.3 mV      0.3 mV
M9 strap over logic                        28 uA/um over 40 um between feeds      2.8 mV      2.8 mV
logic, total                                                                      3.6 mV      3.6 mV
M9 strap over a 256x128 macro, feeds at    3.40 mA over 40 um                     8.5 mV      8.5 mV
54 and 94 um
M9 strap, feeds at 94 and 134 um           3.72 mA, over 20.24 um of 256x128 and  9.3 mV
                                           19.52 um of 256x64
M9 strap over the block's 256x64 macro,    4.05 mA over 40 um                                 10.1 mV
feeds at 94 and 134 um
macro pin stacks                           65 uA in each of 109 stacks            0.4 mV      0.4 mV
macro, worst total                                                                9.7 mV      10.5 mV
                                                                                  (1.39%)     (1.50%)
measured by the sign-off command                                                  19.7 mV     15.3 mV
                                                                                  (2.81%)     (2.18%)
=========================================  =====================================  ==========  ==========

The ends of a strap beyond its first and last feeds, 12.4 um and 11.2 um
over logic, drop less than 1 mV. By the same arithmetic the block's worst
stretch is over its 256x64 macro, a little above the floorplan chapter's
figure for its 256x128 stretch. The block's measured drop in release 4.0,
2.18% (signoff-22 and signoff-23), is 1.45 times this estimate. At that
ratio the derivative would drop about 14 mV (2.0%), within the 3% limit.
The sign-off command measured 19.7 mV (2.81%, at ``u_acc_buf1.u_sign``;
signoff-24 and signoff-25), 2.0 times this estimate; run record signoff-25
compares the drop at each macro with the block's, and the cause of the
difference is not traced. The limit holds for the chip's drop and the
block's together, so the level above may lose at most the difference
between 3% and the derivative's measured drop between its supply and the
90 feed points of each net, which the integration notes give (0.19 points
on VDD).
The feeds stand every 40 um along a strap from y = 14 um, so for instances
abutted north to south at the die's pitch of 185.76 um the gap between the
last feed of one and the first of the next is 25.76 um. A top level whose
bumps keep a uniform 40 um pitch across instances must feed each instance
at the same y, or the derivative's drop must be measured again with the
top's feed points.

Clock
-----

``clk`` enters at the middle of the west edge and is the only clock. The
clock stage is the block's (*Cacao-FEC floorplan, pins, power grid and
clock*, section Clock) with the figures of release 4.0, so that the mean
arrival at the registers stays at most 240 ps and the spread at most 25 ps
at SS.

=========================================  ==========================================
Setting                                    Value
=========================================  ==========================================
root                                       ``BUFx24`` (SLVT) at the core's center,
                                           (92.88, 92.88)
tree buffers                               ``BUFx8``, ``BUFx12f`` and ``BUFx16f``,
                                           SLVT
skew limit of the tree builder             25 ps, the spread limit
leaf clusters                              44 sinks
slew aim at the registers                  45 ps
macro clock gates                          on a copy of the buffer three levels
                                           above the nearest leaf buffer
leaf trim                                  arrivals within 18 ps, at most 120 steps
=========================================  ==========================================

The root is 91.8 um east of the core's west edge (92.6 um from the middle of
the pin in sq-04), where the block's is 116.2 um (118.1 um), so the trunk is
about 24 um shorter. In both layouts the tree builder puts one more ``BUFx24``
about 23 um from the pin, which drives the root and the macro gates' copies.
In sq-01 the leaves are three levels below the root, as in the block, so the
macro gates hang on copies of the root buffer. The project's clock check
script was run on each layout's final DEF and the router's extraction at SS:

=========================================  ==================  ==================
Figure at SS                               sq-01               block (route-19)
=========================================  ==================  ==================
mean register arrival                      213.6 ps            230.1 ps
earliest to latest register arrival        20.1 ps             16.6 ps
                                           (203.4 to 223.5)    (221.2 to 237.8)
registers five / six cell levels below     7,718 / 4,096       4,582 / 7,232
the clock port
macro clock pins                           141.9 to 187.4 ps   143.0 to 205.8 ps
clock wire, routed                         24,221 um           30,105 um
leaves after the trim (ECO log)            219.9 to 241.8 ps,  239.3 to 257.2 ps,
                                           106 resized         28 resized
=========================================  ==================  ==================

The sign-off run of release 4.0 (signoff-23) measured 234.9 ps and 17.3 ps
for the block with its own extraction, 4.8 ps and 0.7 ps above the table's
figures. The leaf trim's row is the ECO stage's own estimate before
extraction, and the rows above it are the clock check script's on the
router's extraction, so the two differ by 16 to 19 ps in both layouts.

The derivative's arrival is about 17 ps earlier than the block's. The trunk
is shorter, and the tree builder, which reports a path depth of 5 to 6
buffers in both layouts, puts 3,136 more registers at the lesser depth in
sq-01 than in the block, since the square's registers lie nearer the root.
The builder's own latency in sq-04 is 192.3 to 208.5 ps against 203.7 to
221.4 ps in route-19 (clock logs, before repair). In sq-01 the leaf trim
stopped at a spread of 21.9 ps after 106 of its 120 steps, short of its
18 ps aim. In sq-04 it reached 17.5 ps after resizing 10 leaf buffers, so
the trim's settings stay release 4.0's. The project's clock check on the
sign-off run's extraction holds the mean and the spread at SS.

Spare pool
----------

The pool follows *Cacao-FEC release 3.1: spare cells for metal-only fixes*
unchanged in mix and count, with its sites derived from the derivative's
own register centroids by the library's pool script in the place stage.

===========  ========  =====  =======================================================
Region       Clusters  Cells  Sites in sq-04
===========  ========  =====  =======================================================
lane strips  128       1,792  two in each strip, at the centroid in y of the lane's
                              registers, at 0.125 and 0.625 of the lane registers'
                              span for even lanes and 0.375 and 0.875 for odd lanes
                              (first spares at x = 60.91, 80.57, 100.17 and
                              119.83 um)
spine        10        340    x = 90.40 um, evenly over the lane registers' height
control      4         136    centers of the ingress registers, grouped by k-means
output       5         170    three at the output FIFO's registers, grouped by
                              k-means, and two in the east channel (x = 160.97 um)
                              at the decoded stream's output pins
all          147       2,438  304.1 um2
===========  ========  =====  =======================================================

The place log gives the largest distance of a spare from its cluster's
target as 5.19 um in sq-01, against 1.55 um in route-19. It is cluster
``control3``. Its ingress registers stand half north of the west columns
(27 of 56) and half in the west channel beside ``u_llr_buf0``'s 256x64 macro
(29), so their k-means center, about (15.3, 152.9) um, lies over that macro.
The nearest free sites lie in the channel just outside the macro's 1.08 um
halo, from x = 19.55 um, and in the first row over the column, at
y = 157.68 um. The cluster's 34 cells take 29 sites in the channel, from
x = 19.55 to 20.30 um and from y = 149.85 to 155.25 um, and five in that
row. Every other cluster lies within about 2 um of its target
(lane clusters within 1.0 um).

The pool check holds every spare within 5 um of its cluster's own center, and
on sq-01's final DEF it fails on five cells of ``control3`` (7.7 to 8.8 um).
The pool script therefore moves a cluster's target that falls on a macro or
within its 1.08 um halo out through the nearest edge of the halo that lies
inside the core, to 3 um beyond it, before the cluster's cells are placed.
In sq-04 this moves ``control0`` by 3.43 um out of ``u_llr_buf0``'s 256x128
macro and ``control3`` by 4.98 um out of its 256x64 macro, the largest
distance of a spare from its target falls to 1.63 um (place log), and the
pool check passes on the final DEF. No target of the block's falls there
(its nearest, ``control3`` at (21.42, 98.06) um, lies in the west channel),
so the block's pool and layout do not change: the block's layout rebuilt
with the changed script equals release 4.0's byte for byte (``make
check-release-layout``, run record sq-01).

The lane clusters stand at fixed fractions of the lane registers' span,
which here includes the spine, so the clusters at 0.625 of the span
(x = 100.17 um) lie on the spine's east edge (84.87 to 100.87 um) among the
solvers' logic, 0.7 um from the nearest slice column. They are kept there,
since they are as near to their lanes' registers as the clusters at the
other fractions. ECO 1's cones mapped onto the derivative's pool
(integration notes, section Release 5.0) show whether their reach holds.

Scan
----

The chains are the block's, 16 chains stitched by location after global
placement and again by clock leaf after the tree, each from ``scan_in[n]``
on the west edge to ``scan_out[n]`` on the east. The spare flops are on no
chain. sq-01 and sq-04 have 9 chains of 724 and 7 of 725 flops, 11,591 in
all, as in release 4.0.

What is shared
--------------

Both levels are built by the stages in ``flow/lib/stages/`` from one
checkout. Each level's folder, ``flow/cacao_fec/`` and
``flow/cacao_fec_sq/``, holds only its own figures:

==================  ======================================================================
File                Figures
==================  ======================================================================
``config.mk``       outline, build folder, placement density, spare clusters, and the
                    released layout's and abstract's hashes
``floorplan.tcl``   macro sizes, columns, growth and utilization stop
``pins.tcl``        the pin order of each edge
``pdn.tcl``         strap widths, pitches and offsets, stack cuts
``slices.tcl``      the lane array's span and the rows of a pass-through stage
``clock.tcl``       skew limit, slew aim, leaf size and the macro gates' level
``eco.tcl``         the leaf trim's target and steps
``setup.tcl``       the library's layout settings, unchanged
==================  ======================================================================

The RTL, constraints, testbench, reference model and cases serve both levels
unchanged. The design module is ``cacao_fec`` in both, and the derivative's
hand-off views name the cell ``cacao_fec_sq``, so that one library can hold
both macros. The derivative's configuration includes the locked limits of
``cacao_fec_sq`` and holds its own supply sources, the block's seventeen
planted faults (the pool's tie fault planted on the derivative's layout) and
three of its own: a die 10 um wider than tall, two LLR pins out of bit
order, and a lane register 3 um off its site. The first is caught by the
outline test of the project's utilization check, which holds the die's and
the core's width over height to 1.0 within 0.01 as well as their
coordinates, and by the sign-off command's ``die_aspect`` goal. The others
are caught by the pin order and slice site checks.

Ports and macros
----------------

The derivative keeps release 4.0's timing windows at every port, which are
the port budgets of its locked limits: 400 ps of the 800 ps cycle outside
the block on the LLR stream and the other functional ports, 355 ps on the
decoded stream and 490 ps on the pass-through, in mode ``func``, and 4 ns on
every port in ``shift``. The pass-through's ports leave the least inside
the block. A stage-2 flop must reach its south pin within
800 - 490 - 25 = 285 ps of the clock edge at the reference register, of
which the clock to that flop takes about 200 ps, so the stage-2 flops stand
over their pins and a stage-1 flop under its own. The west and east pins
spread over 183.6 um instead of 145.3 um, so the ingress and output
registers stand further apart along their edges, and the lanes beyond the
columns' height (lanes 0 to 9 and 54 to 63) reach the buffers' pins over up
to 28 um more wire. ``make timing-classes`` on the derivative's sign-off run
gives the worst setup at SS and hold at FF of each port class (LLR in,
decoded out, pass-through in and out) and of the macros' inputs and
outputs, beside release 4.0's, in the run record of the derivative's
layout. The macros' timing views are typical only, so every path that
touches a macro is an estimate at SS and FF, as in the block.

Trial layout
------------

The flow's own figures of sq-01 and sq-04, beside route-19's:

===================================  ==========================  ==========================  ==========================  ====================
Figure                               sq-01                       sq-04                       route-19                    Source
===================================  ==========================  ==========================  ==========================  ====================
worst setup at SS                    +48.4 ps, lane 48's         +60.2 ps,                   +31.7 ps, lane 16's head    final.summary.rpt,
                                     syndrome head into          ``tx_in_data[34]`` to its   into solver 1               final.setup.rpt
                                     solver 3                    stage-1 flop
worst hold at FF                     +8.1 ps, scan hop           +12.8 ps, ``u_core``'s      +9.1 ps, scan hop           final.summary.rpt,
                                     ``stage2_data[226]`` to     ``group_row_index[17]`` to  ``stage2_data[52]`` to      final.hold.rpt
                                     ``[227]``                   ``[19]``                    ``[53]``
global route, wire                   469,913 um, no overflow     467,486 um, no overflow     513,452 um, no overflow     groute log
tightest global route area           82% of detailed routing's   79%                         95%                         groute log
                                     capacity
utilization, routed                  47.73%                      47.77%                      47.79%                      final DEF
===================================  ==========================  ==========================  ==========================  ====================

sq-02 (commit a4ea342) is sq-01 with the pool script's change above, sq-03
adds the fixed drive buffers, and sq-04 (commit a6bcd8c) the 1.08 um margin.
None of the trials is a release. The derivative's layout runs follow this
plan.
