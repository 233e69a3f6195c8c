Cacao-FEC floorplan, pins, power grid and clock
===============================================

The block is a rectangle 1.6 times as wide as tall. Its two groups of frame
buffer macros stand at the west and east ends, the bit lanes fill the middle
as horizontal strips, and the two stages of the transmit pass-through lie in
bands along the north and south edges. The scripts that build it are
``flow/cacao_fec/floorplan.tcl``, ``pins.tcl``, ``pdn.tcl`` and
``slices.tcl``. Each finds the instances and ports by name.

Outline
-------

The outline is fixed at the RTL freeze. It was derived once, from the netlist
of run route-07 (RTL at 4ad5715), and the scripts hold the results as figures:
``DIE_AREA`` and ``CORE_AREA`` in the flow's settings, the column positions in
the floorplan script and the pin ranges in the pin script. A later netlist, an
ECO or a change in repair therefore moves neither the outline, nor a macro, nor
a pin, and the abstract that the top level plans around stays valid.

The derivation follows the specification's targets. Cells, tap cells and
macros together cover 48% of the core in the routed block, and the core is
1.6 times as wide as tall. Port buffers, the clock tree and hold repair add
about 12% to the area of the cells and taps (50.5% of a core sized for 48% at
synthesis was measured in the first routed layout), so the core is sized for
the cells and taps times 1.12. The height is rounded up to two rows (0.54 um)
and the width to the site (0.054 um). The die adds 1.35 um above and below the
core and 2.16 um on each side, so the die has the same aspect as the core.

==========================================  ==================  =====================================
Quantity                                    Value               Derivation
==========================================  ==================  =====================================
cells with scan flops                       6,784.3 um2         route-07 netlist after the scan swap
tap and end cells (4,469)                   130.3 um2           0.108 x 0.27 um each
macros, 4 x 256x128 and 4 x 256x64          8,426.9 um2         16.72 x 84 and 16.72 x 42 um
core area at 48%                            33,690 um2          (1.12 x 6,914.6 + 8,426.9) / 0.48
core height                                 145.260 um          sqrt(33,690 / 1.6) = 145.11, up to
                                                                269 double rows
core width                                  232.416 um          1.6 x 145.260, 4,304 sites
die                                         236.736 x 147.960   core plus 2 x 2.16 and 2 x 1.35 um
die area                                    35,027 um2          the specification's goal: 35,100
==========================================  ==================  =====================================

The fixed figures are these, in microns from the die's lower left corner.

======================  ==========================================
Item                    Figure
======================  ==========================================
die                     (0, 0) to (236.736, 147.960)
core                    (2.160, 1.350) to (234.576, 146.610)
macro columns, x        2.160, 32.886, 187.110 and 217.856
macro rows, y           10.800 (256x128) and 95.040 (256x64)
west and east pins      spread from y = 1.350 to 146.610
north and south pins    spread from x = 2.160 to 234.576
======================  ==========================================

The floorplan stage computes the same estimate for the netlist that it reads,
(1.12 x (cells + taps) + macros) / core area, and stops with a message when it
exceeds 48.5%. The netlist of the present flow gives 47.87% there. A netlist
that no longer fits needs a new outline, derived as above and recorded here,
and the top level must be told.

Frame buffer columns
--------------------

Each frame buffer is one column, its 256x128 macro under its 256x64 macro.
The upper macro stands on the next multiple of 2.16 um, which lies on both
the row grid and the M4 track grid of the macros' pins, so a column is
126.24 um tall. Columns are centered in height on that grid, and stop 9.45 um
short of the south core edge and 9.57 um short of the north one.

The macros have all their pins on one edge. The two columns of a group face
each other across a channel of 14 um, so that their pins share it.

==============  =========  ===========  ================  =====================================
Instance        Group      Column       Orientation       Pins face
==============  =========  ===========  ================  =====================================
``u_llr_buf0``  west       outer        MY                east, into the west channel
``u_llr_buf1``  west       inner        R0                west, into the west channel
``u_acc_buf0``  east       inner        MY                east, into the east channel
``u_acc_buf1``  east       outer        R0                west, into the east channel
==============  =========  ===========  ================  =====================================

The outer columns stand flush with the core's west and east edges, so no row
shorter than the tap distance is left beside them. Rows stop 1.08 um from
every macro.

Lane array
----------

The lane array spans the space between the inner columns, less 2 um on each
side, and the height of the columns. Lane K is a strip of 126.24 / 64 =
1.9725 um, lane 0 at the south and lane 63 at the north. The solvers, the
row syndrome trees and the decode control are left to global placement. They
gather on a spine of 16 um at the array's center, which no slice occupies.

A register slice is one field bit of all 64 lanes (``g_lane[K].u_lane``). Its
64 flops stand in one column, one flop in each strip, at the same row offset
within the strip. The read registers ``llr_rd_q`` and ``acc_rd_q`` form
slices too. Each of their bits is given to the lane whose registers it
reaches, and each lane's bits form fields in bit order. The columns are
ordered from west to east:

#. the fields of ``llr_rd_q``, next to the LLR buffers,
#. the lane fields, in the order of their mean x in a first placement by
   wire length alone, split in two halves by the spine,
#. the fields of ``acc_rd_q``, next to the accumulator copies.

A column holds as many fields as there are slice rows in a strip, between two
and six, chosen so that the flops take at most 77% of the columns' width.
With the present RTL there are 128 lane fields, three slice rows in a strip
and 45 columns at 2.61 um. Each column takes the free x nearest its slot that
is free in all 64 strips, and every slice flop is fixed there before global
placement.

Global placement then spreads the other cells to a target density of 62%,
with one site of padding on each side of every cell, to leave room for the
wires of the lane array.

Pass-through bands
------------------

Stage 1 (``u_tx.stage1_*``) lies in the two rows under the north core edge
and stage 2 (``u_tx.stage2_*``) in the two rows over the south core edge.
Each flop stands under or over its own pin, even bits in the row nearest the
edge and odd bits in the next, because a flop (1.35 um) is wider than the
pin pitch. The middle segment runs the full core height in one cycle.

Over a macro column no cell can stand under the wire for 126 um. Each stage-1
flop whose pin lies over a column therefore gets a ``BUFx4`` on its output,
and a drive cell in the third row, beside the flop, fixed and kept from
later repair. With the present outline 78 bits get one. The script fixes the
first cell that it finds on the flop's old net, which after the insertion
is the ``INVx1`` between the stages and not the buffer, so the fixed drive
cell of the block is that inverter, and the buffer, left free beside the
flop, is sized by repair. Release 4.0's layout holds these cells. The
square-outline derivative fixes the buffer itself (*Cacao-FEC release 5.0:
the square-outline derivative*, section Pass-through bands).

Pins
----

West and east pins are on M4 and north and south pins on M5, each 0.5 um long
and centered on a track. Each edge's pins are spread evenly along the core's
span of that edge, in the order below.

=======  =====  ========================================================================
Edge     Pins   Order, from south to north or from west to east
=======  =====  ========================================================================
west     215    ``scan_in[0:7]``, ``llr_data[0:95]``, ``llr_valid``, ``llr_ready``,
                ``llr_cfg``, ``clk``, ``llr_last``, ``rst_n``, ``scan_en``,
                ``llr_data[96:191]``, ``scan_in[8:15]``
east     84     ``scan_out[0:7]``, ``dec_data[0:31]``, ``dec_valid``, ``dec_ready``,
                ``dec_status``, ``dec_last``, ``dec_data[32:63]``, ``scan_out[8:15]``
north    257    ``tx_in_data[0:255]``, ``tx_in_valid``
south    257    ``tx_out_data[0:255]``, ``tx_out_valid``
=======  =====  ========================================================================

``clk`` is the 108th of 215 west pins, exactly at the middle of the edge. The
valid bit of the pass-through continues the data's bit order as bit 256, at
the east end of both edges. ``tx_out_data[i]`` lies directly under
``tx_in_data[i]``. The pin pitch is 0.68 um on the west edge and 0.90 um on
the north and south edges.

Power grid
----------

The rails follow the rows on M1 and M2 (0.018 um). Straps run only on M8 and
M9. The M9 straps are 1.6 um wide and run north to south, VDD and VSS 5 um
apart, so each net has a strap every 10 um. That pitch puts a strap of each
net over every 14 um channel and every 16.72 um macro column. The rows in a
channel end at the macros on both sides and reach the grid only through
straps over the channel, and a macro's M4 supply pins reach M9 only through
straps over the macro itself.

Every via stack to M9 has at most four columns of cuts at a pitch of
0.128 um. Its pads on M5 and M7 are then 0.408 um and 0.416 um wide,
whatever the strap's width. The kit's rules allow M7 at most 0.64 um across,
and on M5 and M7 only the widths 0.024 + 0.096k um and 0.032 + 0.128k um.
The first layouts broke these rules with pads as wide as the strap, then
with 0.48 um pads on M5, then with 0.512 um pads on M7. Via stacks join each M9 strap to
the rails of its net where it crosses them, and to the macros' M4 supply
pins. M8 straps of 1.6 um cross the macro columns every 5 um, alternating
nets, and join the M9 straps there. The M9 straps are the block's supply
pins.

M8 straps are kept off the rows because a stack from a rail to M9 cannot pass
an M8 strap of the other net. The M8 to M9 vias over the macros use a cut
pitch of 0.114 um, which keeps the via spacing of the kit's rules on V8.

The pitch follows from 3% of the supply (21 mV at 0.7 V) with the planned
power: 45 mW of logic over the 23,600 um2 of core outside the columns, and
5 mW for each 256x128 and 3 mW for each 256x64 macro. The top is taken to
feed each M9 strap every 40 um along its length. Resistances are those of
the kit's extraction values for M1 and M2 (70 and 46 ohm/um at the rail
width), 0.4 ohm a square on M9, and one stack of cuts from V1 to V8 of
about 98 ohm, divided by the cuts in each layer.

=================================  ===================================  ==========
Path                               Load                                 Drop
=================================  ===================================  ==========
rail, M1 and M2 in parallel        1.5 uA/um over 10 um between straps  0.5 mV
stacks from rail to M9             15 uA in about seven cuts a layer    0.3 mV
M9 strap over logic                28 uA/um over 40 um between feeds    2.8 mV
logic, total                                                            3.6 mV (0.5%)
M9 strap over a 256x128 macro      7.1 mA over 84 um                    8.5 mV
macro pin stacks                   65 uA in each of 109 stacks          0.4 mV
macro, total                                                            8.9 mV (1.3%)
=================================  ===================================  ==========

The M9 straps are 1.6 um wide because most of the drop at a macro lies
along the M9 strap that crosses it. The rest of the 3% is left to the level
above, whose drop adds to the block's. These figures are a derivation from
planned powers. The sign-off command measures the drop on the routed block,
with its sources in the sign-off configuration. In run signoff-08 the block
drew 89.2 mW, of which 57.4 mW in the macros (specification, Power), and the
worst rail dropped 2.79% (19.5 mV), most of it at the macros.

Clock
-----

``clk`` enters at the middle of the west edge and is the only clock. Up to
the placed stage the clock is ideal. The clock stage (``clock.tcl``) first
sizes every clock gate for its loads (``ICGx4`` above 24 registers, ``ICGx2``
below), places a ``BUFx24`` root at the center of the core, fed from the pin,
and builds the register tree below it from ``BUFx8``, ``BUFx12f`` and
``BUFx16f``, in sink clusters of up to 44 registers, with a skew limit of
25 ps and a slew aim of 45 ps at the registers. Every clock buffer and gate is
SLVT (``CLOCK_VT``), since the insertion delay is spent in cells. The tree is
built from the clock's source, so the branches behind the clock gates of the
lanes and of the output FIFO are balanced against the free ones. Clock wires
run on M4 to M7. The router estimates them at the mean resistance of those
layers (14.1 ohm/um), about a third of what the routed clock nets extract at
with their vias.

The registers at the ports must lie within 40 ps (5% of the period) of the
mean arrival at the registers, the budget against which the port delays
count. After the tree the constraints are read again with the tree marked
as built, so that the port delays count from the register nearest that
mean at each corner.

The frame buffer macros need 50 ps of hold at their inputs, which leaves no
margin for a flop beside the pin. Each macro's clock comes through its own
clock gate, which the clock stage places beside the macro's clock pin and
takes off the net before the tree is built. Afterwards each gate gets a copy
of the buffer three levels above the leaf buffer nearest it, on that buffer's
input, so that with the gate's own delay into the 25 fF pin the macro is
clocked at or before the register mean. Release 1.1's macros, without gates,
hung one level above the registers. Joining the pins straight to the net
above the leaves was tried first for release 1.0. It loaded those nets with
25 fF a pin and made about 300 registers near the macros 80 ps late.

The builder feeds the root from a ``BUFx24`` of its own near the pin, whose
net also carries the gates' copies, since these hang beside the root. Where
the builder places that buffer away from the pin's row, the stage moves it
back, because the bend that it put into the trunk made the root and every
register 16 ps later in route-20. In the block the accumulator macros' copies lie east of
the root, at the trunk's far end, and their wire and load delayed the root by
28 ps, so they take a ``BUFx24`` of their own beside the root
(``macro_far_buffer`` in the block's ``clock.tcl``). The accumulator macros
are then clocked one buffer later than the LLR macros, close to the register
mean. The derivative keeps one trunk net (``macro_far_buffer`` 0), since its
mean arrival meets the 240 ps goal with 32 ps in hand (208.1 ps in sq-05).

Once the tree stands, the scan chains are stitched again by clock leaf (see
Scan). Timing repair then follows at the slow and fast corners together.
Setup is repaired to 25 ps and hold to 5 ps, with ``scan_en`` freed from its
case analysis, so that the shift paths get hold repair too and ``scan_en``
gets a buffer tree from the repair of slew and fanout (about 660 leaf nets of
up to 42 scan flops with the present RTL).

Hold repair may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which
are barred from synthesis and every other repair. Most hold endpoints below
the margin are inputs: the port budgets allow a minimum delay of 0 from the
mean arrival, so every input path needs the flop's hold time, the hold
uncertainty and the early and late derates on the whole clock insertion
(about 23 ps at SS with release 2.0's tree) as delay inside the block. A
delay cell gives that with a third of the cells that buffers need. The clock,
global route and ECO stages repair hold, each with the delay cells freed, and
each reports its hold endpoints before repair and the cells that the repair
added (``reports/STAGE.hold_*``). ``make hold-classes`` sorts both by class
(``flow/lib/hold_classes.py``, run record hold-01).

Routing
-------

Global routing (``groute.tcl``) keeps back 30% of the gcell capacity on M2
and M3 and 20% on M4 to M7 for pin access and the supply stacks. Timing is
repaired again on the routed estimate. Global routing stops the flow on any
overflow, and the stage stops it when setup still misses by more than 5% of
the constraints' period (40 ps at 0.800 ns), before detailed routing is
started. Otherwise the guides
are saved for detailed routing (``route.tcl``), which routes signals on M2 to M7 with
vias into the M1 pins. Fill cells of every threshold flavor close the rows
after routing. Antenna repair runs after global routing, but the kit's LEF
has no antenna rules, so it finds nothing.

Over a macro column M1 to M4 are blocked and M5 and M7 run north to south,
so only M6 crosses a column, on 1,972 tracks less the supply stacks. At
global routing of the present RTL the guides that cross a whole column on M6
belong to these nets:

==============  ===========  ============
Column          M6 nets      Share
==============  ===========  ============
``u_llr_buf0``  137          7%
``u_llr_buf1``  148          8%
``u_acc_buf0``  291          15%
``u_acc_buf1``  53           3%
==============  ===========  ============

Each stage writes its database, DEF and reports under ``build/flow`` and
runs again only when the content of its inputs changes.

ECO
---

``eco.tcl`` works on the routed database. It extracts the wires, reads the
constraints again on them and repairs slew and capacitance, then setup, then
hold (to 2 ps, with ``scan_en`` freed). These repairs keep every slew under
304 ps, 5% below the library's 320 ps, because the sign-off command's
extraction reads the slew of a long net up to 3.5% above the router's. Every cell that was there before
stays locked while the new and resized cells are legalized. The nets at new
or resized cells lose their wires and are routed again, and the fill is laid
again. The stage writes the final database and DEF, the netlist without
fill and tap cells, the SPEF and the constraints as read. ``make eco`` runs
it, and ``make gds`` streams the final DEF with the kit's cell layouts.

Hand-off views
--------------

``make views`` writes the hand-off views under ``build/flow/views``: the
GDS, an abstract LEF, the netlist, the SPEF, the constraints of both modes,
the scan chain description and a Liberty model at each of the slow and fast
corners. Each Liberty model is written in a session with that corner's
libraries alone, from the functional constraints without
``set_driving_cell``, because the driving cell's delay would count into every
arc, and it gives the outline's area as the cell's. The frame buffer macros
have no layout in the kit, so the GDS places them as empty cells of their
names. ``make view-check`` reads the views back against the block (run
record views-01).

Scan
----

After the floorplan every plain flop becomes the scan flop of the same drive
and threshold flavor (``DFFHQNxN`` to ``SDFHxN``), with its enable on
``scan_en``. Synthesis uses no flop without a scan twin. After global
placement the flops are stitched into 16 chains by location: the flops are
split by height into 16 bands of equal count, south to north, and each band
is chained from west to east, from ``scan_in[n]`` to ``scan_out[n]``. This
order gives the placed netlist its chains (``scan_chains_place.txt``).

After the clock tree is built the chains are stitched again, so that
consecutive flops share a clock leaf. The leaf clusters (the flops on one
leaf net, behind a clock gate or not) are sorted south to north by their
centers, and the sequence is cut into 16 bands of equal count. Each band is
chained cluster by cluster from west to east, and within a cluster from west
to east. Hops between clusters then join neighboring leaves. Buffers that
served only the old hops are removed. The final order is in
``scan_chains.txt``. With the present RTL each chain holds 717 or 718
flops. ``scan_en`` gets its own
port buffer and a buffer tree from repair, since the functional constraints
hold it at 0.

Checks
------

The floorplan stage stops on a netlist that no longer fits the fixed
outline, on a macro that is not fixed, lies outside the core, is off the
manufacturing grid or overlaps another, and on a supply pin that is not
connected. Each stage stops on a constraint that matches nothing
and on an endpoint or port that the timer leaves unconstrained.

``make check-floorplan`` holds the placed DEF and the flow's settings to the
targets of this chapter:

* die and core equal to the fixed outline (``DIE_AREA``, ``CORE_AREA``);
* utilization from 44% to 48.5% (cells, taps and macros over the core),
  which leaves room for the growth up to the routed block;
* die and core aspect of 1.6 within 0.01;
* macro orientations and columns as in the table above, channels of 14 um
  within 0.5 um, outer columns flush with the core and at least 5 um from the
  north and south core edges;
* every port on its edge, the pass-through in bit order with each output
  under its input, ``clk`` within 2 um of the middle of the west edge;
* each lane field in one column of 64 fixed flops rising from lane 0 to
  lane 63, each pass-through flop within 2 um of its pin;
* 16 chains from ``scan_in[n]`` to ``scan_out[n]`` and no flop without a
  scan input;
* signals routed on M7 at most, supply straps only on M8 and M9 beside the
  rails on M1 and M2.

``make check-floorplan-selftest`` runs it on a bad floorplan
(``tests/cases/floorplan/bad_outline.def``) and requires the faults listed
beside it.

The routed block has checks of its own for what the sign-off command does
not measure. Each has a make target, runs on the final DEF or netlist, and
has a bad input under ``tests/cases/<check>/`` that it must reject with the
lines of its ``bad.expected``. ``make own-checks`` runs them all and
``make own-checks-selftest`` runs them on their bad inputs.

========================  ===========================================================
Target                    Requirement
========================  ===========================================================
``check-utilization``     die and core equal to the fixed outline, cells, taps and
                          macros cover at most 48% of the core (48.5% with
                          rounding), die and core aspect 1.6 within 0.01. A second
                          bad input (``tests/cases/outline``) has the right aspect
                          and a low utilization on a larger die
``check-slvt``            at most 35% of the cells are SLVT (tap, fill and macros
                          not counted)
``check-slice-sites``     every lane register, read register and pass-through flop
                          within 2 um of the site in ``slice_sites.txt``, which
                          ``slices.tcl`` writes
``check-pass-through``    exactly two flop stages, without inversion, from every
                          ``tx_in`` bit to its ``tx_out`` bit in the final netlist,
                          and both pin rows in bit order on their edges
``check-pins-layers``     every port on its edge, signal pins and wires on M1 to
                          M7, supply pins on M8 or M9, supply wires only on the M1
                          and M2 rails and the M8 and M9 straps
``check-unloaded``        every cell other than fill, tap and decap drives an
                          instance input or a port from at least one output
``check-scan-shift``      a shift of random data through all 16 chains of the final
                          netlist in the simulator, each chain as long as
                          ``scan_chains.txt`` from the stitch after the tree
========================  ===========================================================

The scan shift simulation runs the netlist with the kit's cell models, with
copies for the LVT and SLVT names. The copies give each flop 50 ps from clock
to output, because with zero-delay clock buffers a flop could otherwise take
its neighbor's new value in the same edge.
