Floorplan, pins, power grid and clock
=====================================

The block is a rectangle 1.6 times as wide as tall. Its two groups of frame
buffer macros stand at the west and east ends, the bit lanes fill the middle
as horizontal strips, and the two stages of the transmit pass-through lie in
bands along the north and south edges. The scripts that build it are
``flow/cacao_fec/floorplan.tcl``, ``pins.tcl``, ``pdn.tcl`` and
``slices.tcl``. Each finds the instances and ports by name.

Outline
-------

The core is sized from the synthesized netlist after the scan flops have
replaced the plain ones. Cells, tap cells and macros together cover 48% of
the core, and the core is 1.6 times as wide as tall. The die adds 1.35 um
above and below the core and 2.16 um on each side, so the die has the same
aspect as the core.

The height is rounded up to two rows (0.54 um) and the width to the site
(0.054 um). It is never less than the macro column plus 5 um above and below
it, which keeps room for the pass-through bands.

==========================================  ==================  =======================
Quantity                                    Value               Source
==========================================  ==================  =======================
cells with scan flops                       6,782 um2           synthesis, LANES = 64
tap and end cells (4,378)                   128 um2             0.108 x 0.27 um each
macros, 4 x 256x128 and 4 x 256x64          8,427 um2           16.72 x 84 and 16.72 x 42 um
core area at 48%                            32,027 um2          (6,782 + 128 + 8,427) / 0.48
core                                        226.368 x 141.480   height sqrt(area / 1.6)
die                                         230.688 x 144.180   core plus the margins
==========================================  ==================  =======================

These figures come from the netlist of the RTL as it stands. A new netlist
gives a new outline by the same rule. Placement adds port and repair buffers
on top of the 48%, about one point.

Frame buffer columns
--------------------

Each frame buffer is one column, its 256x128 macro under its 256x64 macro.
The upper macro stands on the next multiple of 2.16 um, which lies on both
the row grid and the M4 track grid of the macros' pins, so a column is
126.24 um tall. Columns are centred in height on that grid. With the outline
above they stop 7.3 um short of the south core edge and 7.9 um short of the
north one.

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
gather on a spine of 16 um at the array's centre, which no slice occupies.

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
and 45 columns at 2.48 um. Each column takes the free x nearest its slot that
is free in all 64 strips, and every slice flop is fixed there before global
placement.

Pass-through bands
------------------

Stage 1 (``u_tx.stage1_*``) lies in the two rows under the north core edge
and stage 2 (``u_tx.stage2_*``) in the two rows over the south core edge.
Each flop stands under or over its own pin, even bits in the row nearest the
edge and odd bits in the next, because a flop (1.35 um) is wider than the
pin pitch. The middle segment runs the full core height in one cycle.

Over a macro column no cell can stand under the wire for 126 um. Each stage-1
flop whose pin lies over a column therefore drives its wire through a
``BUFx4`` in the third row, beside the flop. With the present outline 82 bits
get one. These buffers are fixed and kept from later repair.

Pins
----

West and east pins are on M4 and north and south pins on M5, each 0.5 um long
and centred on a track. Each edge's pins are spread evenly along the core's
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
``tx_in_data[i]``. The pin pitch is 0.66 um on the west edge and 0.88 um on
the north and south edges.

Power grid
----------

The rails follow the rows on M1 and M2 (0.018 um). Straps run only on M8 and
M9. The M9 straps are 0.8 um wide and run north to south, VDD and VSS 10 um
apart, so each net has a strap every 20 um. Via stacks join each M9 strap to
the rails of its net where it crosses them, and to the macros' M4 supply
pins. M8 straps of 1.6 um cross the macro columns every 5 um, alternating
nets, and join the M9 straps there. The M9 straps are the block's supply
pins.

M8 straps are kept off the rows because a stack from a rail to M9 cannot pass
an M8 strap of the other net. The stacks use a cut pitch of 0.114 um, which
keeps the via spacing of the kit's rules on V6 and V8.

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
rail, M1 and M2 in parallel        1.5 uA/um over 20 um between straps  2.0 mV
stacks from rail to M9             29 uA in about seven cuts a layer    0.5 mV
M9 strap over logic                55 uA/um over 40 um between feeds    5.5 mV
logic, total                                                            8.0 mV (1.1%)
M9 strap over a 256x128 macro      7.1 mA over 84 um                    8.5 mV
macro pin stacks                   65 uA in each of 109 stacks          0.4 mV
macro, total                                                            8.9 mV (1.3%)
=================================  ===================================  ==========

The rest of the 3% is left to the level above, whose drop adds to the
block's. These figures are a derivation from planned powers. The sign-off
command measures the drop on the routed block, and its sources stand in the
sign-off configuration once the outline is fixed.

Clock
-----

``clk`` enters at the middle of the west edge and is the only clock. Clock
wires run on M4 to M7, and the timer estimates them with the resistance of M5.
The tree is balanced from the centre of the core, so that the registers at
the ports lie within 44 ps (5% of the period) of the mean arrival at the
registers, the budget against which the port delays count. The macros' clock
pins hang one buffer level above the register leaves, about 15 ps early at
the fast corner, because their 50 ps hold requirement leaves no margin for a
flop beside the pin. Up to the placed stage the clock is ideal, and the tree
is built in the clock stage.

Scan
----

After the floorplan every plain flop becomes the scan flop of the same drive
and threshold flavour (``DFFHQNxN`` to ``SDFHxN``), with its enable on
``scan_en``. Synthesis uses no flop without a scan twin. After global
placement the flops are stitched into 16 chains by location: the flops are
split by height into 16 bands of equal count, south to north, and each band
is chained from west to east, from ``scan_in[n]`` to ``scan_out[n]``. With
the present RTL each chain holds 712 or 713 flops. ``scan_en`` gets its own
port buffer and a buffer tree from repair, since the functional constraints
hold it at 0.

Checks
------

The floorplan stage stops on a macro that is not fixed, lies outside the
core, is off the manufacturing grid or overlaps another, and on a supply pin
that is not connected. Each stage stops on a constraint that matches nothing
and on an endpoint or port that the timer leaves unconstrained.

``make check-floorplan`` holds the placed DEF and the flow's settings to the
targets of this chapter:

* utilization from 47.5% to 50% (cells, taps and macros over the core);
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
