Cacao-FEC integration notes
===========================

``cacao_fec`` is delivered as a flat hard macro for the chip's top level,
which places 40 instances behind its 400G line (44 up to release 2.0). Each
instance is a rectangle of 236.736 x 147.960 um with one clock, one synchronous reset, the LLR stream
entering on the west edge, the decoded stream leaving on the east edge and
the transmit bus crossing from north to south. The behavior at the ports is
specified in *Cacao-FEC interface*, and the outline, pins, grid and clock tree
in *Cacao-FEC floorplan, pins, power grid and clock*. Unless a figure names another
source, it comes from layout run route-08 (RTL 4ad5715), from its sign-off
run signoff-08 or from the run record views-01, which read the views back on
that layout.

Views
-----

``make views`` builds every view from the committed sources into
``build/flow/views``, and each file is also a make target of its own. None of
them is committed. ``make view-check`` reads the abstract and the Liberty
models back against the block (run record views-01).

===============  ==============================================  ===========================================
view             make target                                     content
===============  ==============================================  ===========================================
layout           ``make build/flow/views/cacao_fec.gds``         the final layout with the kit's cell
                                                                 layouts; the eight frame buffer macros are
                                                                 instances of empty cells named
                                                                 ``fakeram_256x128`` and ``fakeram_256x64``,
                                                                 for the chip's merge
abstract         ``make build/flow/views/cacao_fec.lef``         outline, signal pins on M4 and M5, supply
                                                                 pins on M9, obstructions on M1 to M9
timing, SS       ``make build/flow/views/cacao_fec_slow.lib``    the block as one cell at 0.63 V and 100 C
timing, FF       ``make build/flow/views/cacao_fec_fast.lib``    the block as one cell at 0.77 V and 0 C
netlist          ``make build/flow/views/cacao_fec.v``           the final netlist, scan chains stitched,
                                                                 without fill and tap cells
parasitics       ``make build/flow/views/cacao_fec.spef``        the extraction of the final layout
constraints      ``make build/flow/views/cacao_fec_func.sdc``    mode ``func`` as read on the final layout
constraints      ``make build/flow/views/cacao_fec_shift.sdc``   mode ``shift`` as read on the final layout
scan chains      ``make build/flow/views/cacao_fec_scan.txt``    ports, length, flop order and polarity of
                                                                 each chain
reference model  ``model/`` in the repository                    the bit-exact decoder in Python 3
===============  ==============================================  ===========================================

Each Liberty model is written in a session that loads only its own corner's
libraries, from the functional constraints without ``set_driving_cell``, so
the top's own drivers set the input transitions. Each model gives the area
of the outline, 35,027 um2, as the area of its cell. The arcs of the models
are nominal. The top must apply its on-chip variation derates to the block's
cell as to any other cell, and with the derates of the block's constraints
(0.95 early, 1.05 late) the models agree with the flat block within 1.6 ps at
SS and 1.0 ps at FF, over every timed port.

The kit's extraction rules hold a single model, so there is one SPEF, and it
serves the slow and the fast corner alike. The two SDC files name the
register nearest the mean clock arrival in each port delay (``-reference_pin``),
so they are read with the netlist and the SPEF, for flat timing of the block
inside the top.

The scan description lists the 16 chains in one line each, then every chain
from the flop next to ``scan_in`` to the flop next to ``scan_out``, each with
its position, its polarity and its instance name. It is traced from the
final netlist and is written only when it equals the order of the stitch
after the clock tree.

Placement
---------

The block must be placed in R0. Mirroring it about either axis swaps two
edges and reverses the direction of the data flow of the plan. It needs no
halo of its own. Its core, which holds every cell and macro, lies 2.16 um
inside the west and east edges and 1.35 um inside the north and south edges,
and every pin is reached from outside the outline on its own layer, so the
top's cells may stand against the outline.

The abstract blocks every metal layer from M1 to M9 over the whole outline.
The block routes its signals on M2 to M7, and its supply takes M8 (straps
over the macros and the pads of the via stacks over the rows) and M9. The
top must route no wire across the block, and it joins the supply straps on
M9 from the layer above.

Two instances in the same x that abut north to south join without routing.
Each ``tx_out_data[i]`` pin of the upper instance meets ``tx_in_data[i]`` of
the lower one, since both edges keep the same bit order and every ``tx_out``
pin lies directly under its ``tx_in`` pin. The west and east edges do not
match each other and are joined by the top's routing.

Pins
----

Each signal pin is a rectangle 0.5 um deep and 0.024 um wide at the edge,
centered on a track of its layer. M4 runs east to west and M5 north to south,
so every pin is left straight out of the block. The pins of an edge are
spread evenly along the core's span of that edge, in this order:

=====  =====  ======  =========  ===================================================================
edge   layer  pins    pitch      order, south to north or west to east
=====  =====  ======  =========  ===================================================================
west   M4     215     0.68 um    ``scan_in[0:7]``, ``llr_data[0:95]``, ``llr_valid``, ``llr_ready``,
                                 ``llr_cfg``, ``clk``, ``llr_last``, ``rst_n``, ``scan_en``,
                                 ``llr_data[96:191]``, ``scan_in[8:15]``
east   M4     84      1.73 um    ``scan_out[0:7]``, ``dec_data[0:31]``, ``dec_valid``, ``dec_ready``,
                                 ``dec_status``, ``dec_last``, ``dec_data[32:63]``, ``scan_out[8:15]``
north  M5     257     0.90 um    ``tx_in_data[0:255]``, ``tx_in_valid``
south  M5     257     0.90 um    ``tx_out_data[0:255]``, ``tx_out_valid``
=====  =====  ======  =========  ===================================================================

The pitch varies by up to 0.05 um, since each pin is centered on a track. The
transmit pins run from x = 2.604 um (bit 0) to x = 234.108 um (the valid),
the same on both edges. ``clk`` is the 108th of the 215 west pins, at
y = 73.98 um. The supply pins are listed under Power below.

Clock
-----

``clk`` is the only clock. It runs at 1.25 GHz (800 ps) in mode ``func``
from release 3.0 (1.125 GHz, 888.888 ps, up to release 2.0) and at 100 MHz
in mode ``shift``, and enters a tree whose root buffer stands at the center
of the core. The models give its insertion delay
as a range over the block's clock sinks, taken at the slew that reached
``clk`` in the check:

======  ===========  =======================  ===================================
corner  slew at clk  insertion in the model   mean arrival at the registers
======  ===========  =======================  ===================================
SS      27.1 ps      269.1 to 320.3 ps        307.4 ps (views-01), 311.9 ps
                                              (signoff-08)
FF      13.1 ps      154.7 to 183.3 ps        172.2 ps (views-01), 175.8 ps
                                              (signoff-08)
======  ===========  =======================  ===================================

The port budgets of the specification count from the mean arrival at the
block's registers, and every register at a port lies within 40 ps of that
mean (12.2 ps at most in signoff-08). The top meets them by balancing its
tree so that its own registers at these ports are clocked at the block's
mean arrival, that is, about 312 ps at SS and 176 ps at FF after the edge at
the block's ``clk`` pin. The time left outside the block is then:

==============================  ======================  ==========
ports                           time outside the block  direction
==============================  ======================  ==========
LLR stream and ``rst_n``        400 ps                  each way
decoded stream                  355 ps                  each way
transmit pass-through           490 ps                  each way
scan ports in ``func``          400 ps                  each way
every port in ``shift``         4 ns                    each way
==============================  ======================  ==========

A top that times its paths with the models needs no budgets, since the
models hold the block's side of each path from the ``clk`` pin.

Reset
-----

``rst_n`` is synchronous and active low, and the top may route it as a data
signal within its 400 ps. It is registered at the port and passes two more
register stages, so a reset takes effect at the third edge after the first
edge that samples ``rst_n`` low, and ends at the third edge after the first
edge that samples it high. Until the reset takes effect the block works
normally. The ports show this:

=================================  ==============================  ==========================================
ports                              while the reset is in effect    first cycle after it ends
=================================  ==============================  ==========================================
``llr_ready``                      low, and in the cycle before    high, and a beat offered is accepted,
                                                                   unless ``rst_n`` was sampled low again at
                                                                   the edge after the first high sample
``dec_valid``                      low                             high, with the marker beat
``dec_status``, ``dec_last``       low                             high, since the marker is a status beat
``dec_data``                       not specified                   the marker: ``reset_mark`` = 1, every
                                                                   other bit 0
``tx_out_valid``, ``tx_out_data``  ``tx_in`` of two cycles         the same, since the pass-through has no
                                   earlier                         reset
``scan_out``                       not specified                   not specified
=================================  ==============================  ==========================================

``llr_ready`` falls one edge earlier than the other outputs, after the second
edge that follows an edge that samples ``rst_n`` low, so no LLR beat is
transferred on the edge at which the reset takes effect. A decoded beat taken
on that edge is delivered, and the marker follows it. A reset of one instance alone abandons the frames that it holds and the
frame being received, which the source completes as a short frame that is
dropped and counted, and it restores the reset configuration. The transmit
bus goes on unchanged.

Scan
----

Every register is a scan flop, on one of 16 chains from ``scan_in[n]`` on
the west edge to ``scan_out[n]`` on the east edge. The chains with an even
number hold 717 flops and those with an odd number 718, 11,480 in all. Each
flop passes its inverted output to the next, so the flop at position k holds
the bit shifted in at ``scan_in`` inverted k - 1 times, and ``scan_out`` shows
the complement on the chains of 717. The scan description gives the order and
polarity of each flop.

The chains are stitched again once the clock tree is built, by leaf cluster
(*Cacao-FEC floorplan, pins, power grid and clock*, Scan). The flops on one
clock leaf are kept together, the clusters are cut into 16 bands of equal
count from south to north, and each band is chained cluster by cluster from
west to east. Chain 0 holds the southern band and chain 15 the northern one.
The order is not that of the placed netlist, so pattern generation must take
it from the scan description of the final netlist.

Shift runs with ``scan_en`` at 1 and ``clk`` at up to 100 MHz. In mode
``shift`` every port has 4 ns outside the block, ``scan_en`` among them, and
it reaches every scan flop, clock gate and macro enable with 5,196 ps of
setup slack at SS and 31.6 ps of hold slack at FF (design review finding R8,
read in the timing of mode ``shift`` in signoff-08). Mode ``func`` holds
``scan_en`` at 0, so a change of ``scan_en`` is timed only for a cycle of
10 ns. The top must let it settle within such a cycle before the first
capture edge, also when the capture runs at the functional clock.

While ``scan_en`` is 1 the clock gates pass the clock, so every flop shifts,
and the frame buffers' chip enables are low, so the macros neither read nor
write and keep their contents. Their read data is unknown after every edge
with the chip enable low, so the read registers capture unknown data unless
a read precedes the capture. Pattern generation must take the macros as
black boxes with unknown outputs. The pass-through flops are on the chains,
so ``tx_out_valid`` and ``tx_out_data`` carry chain data during shift, and
the DAC interface must ignore them while ``scan_en`` is 1.

Power
-----

The block has one supply and one ground, VDD and VSS, whose pins are the M9
straps. Each strap is 1.6 um wide and runs north to south from y = 1.341 um
to y = 146.619 um. The 23 VDD straps are centered at x = 6.16 + 10k um and the
23 VSS straps at x = 11.16 + 10k um, for k from 0 to 22.

The block's drop was computed with ideal supplies at four feed points on
every strap, at y = 14, 54, 94 and 134 um, which is one feed every 40 um along
each strap and 92 for each net. From them the drop in signoff-08 is 2.41% on
VDD (16.9 mV, at ``u_acc_buf0.u_sign``) and 2.79% on VSS (19.5 mV, at
``u_llr_buf0.u_sign``). The limit of 3% per rail holds for the sum of the
chip's drop and the block's, so the chip's grid may lose at most 0.59%
(4.1 mV) on VDD and 0.21% (1.5 mV) on VSS between its supply and these feed
points. Feeds farther apart than 40 um along a strap raise the block's own
share.

On the bench's sustained workload, at TT, the block draws 89.2 mW
(signoff-08), of which 57.4 mW is in the macros, 9.0 mW in the clock tree and
1.0 mW leakage. The 44 instances draw about 3.9 W at that rate.

Spare cells and metal-only ECOs
-------------------------------

From release 3.1 the netlist and the GDS carry a pool of 2,438 spare cells
in 147 clusters, laid out again from the same plan in release 4.0 (*Cacao-FEC release 3.1: spare cells for metal-only fixes*),
all named ``spare_*``: 223 SDFHx1 flops on the clock tree, 2,030 gates of ten
kinds and 185 tie cells, every input tied low and every output open. Ports,
pins, pin order, the outline, the timing windows and the abstract LEF do not
change, so a top built on release 3.0's views takes release 3.1's without a
change. The spare flops are on no scan chain, and the scan description lists
the same 16 chains. The top's flat timing and power see the pool as cells
with constant inputs, and its leakage is in the block's power.

A fix after tape-out is made by the metal-only ECO stage on the latest
release's final database, now release 6.0's. ECO 2 (release 3.2) was
made this way on release 3.1, under the targets of that release
(``make eco2``). The next fix is made as follows:

#. Write the change as patches of the sources and list the registers that
   they add and change (``registers.txt``) in a folder of its own, and pass
   it as ``METAL_ECO_PATCH=DIR``. ``make metal-eco-src`` applies the patches
   to a copy of the sources, ``make metal-eco-synth`` synthesizes the copy
   with every cell but the pool's kinds barred, and ``make metal-eco-patch``
   takes the fan-in cones of the new and changed registers from that netlist
   as the patch and stops if the registers differ from the list. A small
   patch can also be written by hand (``patch.tcl``) or by a script that
   finds its gates in the start netlist (``generate.py``, as the trial in
   ``eco/trial`` does), since generated names differ between layouts.
#. ``make metal-eco`` first holds the start to the release's final DEF and
   GDS by their sha256 (``make check-release-layout``), then maps each new
   gate and flop onto the nearest free spare of its kind within 40 um,
   reconnects the spares and the changed registers, stitches each used spare
   flop into the nearest chain hop, leaves replaced gates in place with their
   inputs tied and their outputs open, reroutes only the touched nets, times
   both modes at SS and FF, and mends a hold miss on a touched path with a
   spare buffer. It stops with a message when a kind has no free spare
   within reach or a miss remains.
#. ``make metal-eco-own-checks`` runs the own checks on the ECO's layout,
   the scan check on the new chains among them, and ``make check-masks``
   lists the masks that differ from the release's. A chain that takes a
   spare flop is one flop longer and changes the parity of its inversions,
   and ``make metal-eco-views`` writes the scan description again.
#. ``make signoff-metal-eco`` builds the release's layout, the ECO and its
   views, and runs ``signoff/cacao_fec_metal_eco.toml`` (level
   ``cacao_fec_metal_eco``, on the block's limits), whose ``[frozen]``
   section holds the base layers, pins, pin order and outline to the
   release's final database, with the own checks after it. A functional
   change's bench, model tests, unit tests and four-state simulation run on
   the patched copy (``make metal-eco-bench``, ``metal-eco-model-test``,
   ``metal-eco-unit``, ``metal-eco-xprop``).

Reference model
---------------

The model reads a file of LLR-stream beats and writes the decoded-stream
beats that follow a reset, in the file formats of *Cacao-FEC verification
plan* (Beat files)::

    python3 -m model IN OUT

Run on ``tests/cases/bench/workload_0_in.hex``, it writes the beats of
``tests/cases/bench/workload_0_out.hex``. The bench compares every decoded
beat of the netlist with the model's beat files. Its twelve runs on the
synthesized and the final netlist, from three random starts and from all
ones, are started by::

    signoff run signoff/cacao_fec.toml --only gatesim --out build/gatesim

They passed in signoff-08.

Release 1.1 (ECO 1)
-------------------

Release 1.1 is ECO 1 on the routed database of release 1.0 (*Cacao-FEC ECO 1:
corrected-bit count*). Its figures come from layout run eco1-01 and its
sign-off run signoff-10. For the top level:

==============================  ==================================================
item                            release 1.1 against release 1.0
==============================  ==================================================
status beat                     gains ``corrected`` in ``dec_data[62:48]``
                                (*Cacao-FEC interface*, decoded stream)
status beat's place             issued two cycles later than in release 1.0,
                                so it follows the last data beat by up to
                                three cycles where release 1.0's followed by
                                one; when it follows by three and when sooner:
                                *Cacao-FEC interface*, decoded stream; frame
                                interval unchanged
abstract (LEF)                  unchanged: the ECO's view check compares it
                                byte for byte with release 1.0's
outline, pins, grid, macros     unchanged
layout (GDS)                    delivered again: 690 cells added, 65 removed,
                                none moved, 1,471 nets rerouted
timing models (Liberty)         delivered again; within 1.5 ps of the flat
                                block at SS and 1.0 ps at FF over every port
netlist, SPEF, SDC              delivered again
scan description                delivered again: 16 chains of 724 and 725 flops
mean clock arrival              307.3 ps at SS, 172.1 ps at FF (307.4 and 172.2)
power on the workload           89.5 mW (89.2 mW)
==============================  ==================================================

Release 1.1's views were built by ``make eco1-views`` at its commit, with the
same names as release 1.0's. A top that was balanced to release 1.0's models
needs no new clock tree work for the 0.1 ps change of arrival, but must take
the new models and GDS, since the internal paths and the layout changed.
From release 2.0 the reference model in ``model/`` gives the count itself.

Release 2.0
-----------

Release 2.0 is release 1.1's function laid out again for less power
(*Cacao-FEC release 2.0: power and clock*). Its figures come from layout run
route-10, as built by the sign-off run signoff-14, and from the views that
``make views`` built in that run, all of which passed the view check. The
release 1.0 figures of the models come from ``make views`` at release 1.1's
commit, whose route-08 layout is release 1.0's. For the top level:

==============================  ==================================================
item                            release 2.0 against release 1.0 and 1.1
==============================  ==================================================
abstract (LEF)                  unchanged: ``make check-abstract`` holds its
                                sha256 to release 1.0's
outline, pins, grid, macros     unchanged
function at the ports           release 1.1's, with no change of any port in any
                                cycle
clock insertion in the models   187.7 to 228.0 ps at SS and 129.2 to 163.6 ps at
(at a slew of 0 at ``clk``)     FF, against 259.0 to 310.3 ps and 150.7 to
                                179.4 ps
mean clock arrival at the       234.5 ps at SS and 160.1 ps at FF (signoff-14),
registers                       against 311.6 and 175.6 ps
ports' hold windows             the largest hold requirement at an input, after
                                the edge at ``clk``, is 161.8 ps at SS
                                (``llr_data[59]``) and 131.5 ps at FF
                                (``llr_data[131]``), against 265.0 and 162.3 ps
power on the workload           79.3 mW (estimate, TT), against 89.5 mW
layout, models, netlist, SPEF   delivered again
scan description                delivered again, 16 chains
==============================  ==================================================

A top that was balanced to release 1.0's or 1.1's models must balance again:
its registers at the block's ports must now be clocked about 77 ps earlier at
SS and 16 ps earlier at FF, relative to the edge at the block's ``clk`` pin,
to keep the port budgets, which count from the block's mean arrival. The
shorter insertion also narrows every input's hold window by about 100 ps at
SS and 30 ps at FF, which the top gains as hold margin on its paths into the
block.

Release 3.0
-----------

Release 3.0 is release 2.0's function at the 1.25 GHz speed grade
(*Cacao-FEC release 3.0: the 1.25 GHz speed grade*). Its figures come from
layout run route-13, as built by the sign-off run signoff-16, and from the
views that ``make views`` built in that run at 0.800 ns, all of which passed
the view check. For the top level:

==============================  ==================================================
item                            release 3.0 against release 2.0
==============================  ==================================================
clock                           800 ps in mode ``func`` (888.888 ps); mode
                                ``shift`` stays 10 ns
abstract (LEF)                  unchanged: ``make check-abstract`` holds its
                                sha256 to release 1.0's
outline, pins, grid, macros     unchanged
function at the ports           release 2.0's, cycle for cycle
clock insertion in the models   184.2 to 223.5 ps at SS and 126.8 to 158.4 ps at
(at a slew of 0 at ``clk``)     FF, against 187.7 to 228.0 ps and 129.2 to
                                163.6 ps
mean clock arrival at the       231.0 ps at SS and 154.4 ps at FF (signoff-16),
registers                       against 234.5 and 160.1 ps
ports' hold windows             the largest hold requirement at an input, after
                                the edge at ``clk`` and over the models' slew
                                tables, is 180.9 ps at SS and 129.6 ps at FF
                                (``llr_data[110]`` at both), against 161.8 and
                                131.5 ps
ports' setup windows            the largest setup requirement at an input is
                                86.8 ps at SS and 34.5 ps at FF
                                (``dec_ready``), against 111.8 and 36.5 ps
power on the workload           82.9 mW at 1.25 GHz (estimate, TT), against
                                79.3 mW at 1.125 GHz
layout, models, netlist, SPEF   delivered again
scan description                delivered again, 16 chains
==============================  ==================================================

The port budgets in ps do not change, and they count from the block's mean
arrival, which is 3.5 ps earlier at SS and 5.7 ps earlier at FF than release
2.0's: a top balanced to release 2.0's models keeps its port paths within
those few ps, but must take the new models, netlist, SPEF and GDS, since
every internal path and the layout changed, and run its own timing at the
new period. The hold requirement of ``llr_data[110]`` at SS rose by 19 ps
over release 2.0's largest, so the top's hold margin into that input shrinks
by as much. The 16 unloaded buffers that stood beside the scan outputs
since release 1.0 are gone, and no port's driver changed with them.

Release 3.1
-----------

Release 3.1 is release 3.0's function with a pool of spare cells in its base
layers (*Cacao-FEC release 3.1: spare cells for metal-only fixes*, and the
section on spare cells above). Its figures come from layout run route-17, as
built by the sign-off run signoff-18, and from the views that ``make views``
built in that run, all of which passed the view check (models within 1.6 ps
at SS and 0.7 ps at FF of the flat block, over 811 timed ports). For the top
level:

==============================  ==================================================
item                            release 3.1 against release 3.0
==============================  ==================================================
clock                           unchanged: 800 ps in mode ``func``, 10 ns in
                                mode ``shift``
abstract (LEF)                  unchanged: ``make check-abstract`` holds its
                                sha256 to release 1.0's
outline, pins, grid, macros     unchanged
function at the ports           release 3.0's, cycle for cycle
netlist and GDS                 carry 2,438 spare cells named ``spare_*``, inputs
                                tied, outputs open
clock insertion in the models   193.0 to 230.5 ps at SS and 130.9 to 160.9 ps at
(at the views' slew at clk)     FF
mean clock arrival at the       226.4 ps at SS and 152.0 ps at FF (signoff-18),
registers                       against 231.0 and 154.4 ps
power on the workload           83.7 mW at 1.25 GHz (estimate, TT), against
                                82.9 mW; the spare flops' clock takes 0.34 mW
layout, models, netlist, SPEF   delivered again
scan description                delivered again, the same 16 chains of 724 or
                                725 flops; no spare is on a chain
==============================  ==================================================

The port budgets count from the mean arrival, which is 4.6 ps earlier at SS
and 2.4 ps earlier at FF than release 3.0's, so a top balanced to release
3.0's models keeps its port paths within those few ps, but must take the new
models, netlist, SPEF and GDS, since the layout changed.

Release 3.2 (ECO 2)
-------------------

Release 3.2 is release 3.1 with ECO 2, a metal-only change on release 3.1's
routed database that adds the converged iteration to the status beat
(*Cacao-FEC ECO 2: the converged iteration*, and *Cacao-FEC interface*,
section Converged iteration). Its figures come from run signoff-20 on the
layout of eco2-02, and from the views that ``make eco2-views`` built in that
run, which passed the view check. For the top level:

==============================  ==================================================
item                            release 3.2 against release 3.1
==============================  ==================================================
function at the ports           release 3.1's, cycle for cycle, but status bits
                                ``[7:5]``, which carry ``converged`` in place of 0
ports, pins, outline, abstract  unchanged: the abstract LEF equals release 1.0's
timing windows at the ports     the budgets count from the mean clock arrival,
                                226.8 ps at SS and 152.3 ps at FF against 226.4
                                and 152.0 ps, so they move by under 0.4 ps
masks                           M2 to M7 and V1 to V6 change (12 masks); M1, M8,
                                M9, V7, V8 and every base layer are release 3.1's
netlist, GDS, SPEF, models      delivered again; 105 spares are now in use and 9
                                gates are released (inputs tied, outputs open)
scan description                delivered again: chains 5 and 10 of 725 flops,
                                chains 7 and 8 of 726, the others unchanged; chains
                                5, 7 and 10 change the parity of their inversions
power on the workload           83.74 mW (estimate, TT), against 83.72 mW
==============================  ==================================================

A top built on release 3.1 takes the new views without planning again, since
pins, timing windows and the abstract do not change. A wafer of release 3.1
takes the 12 new masks. Test programs must take the new scan description,
since four chains changed their length and three their inversion.

A sink that reads the field takes 0 as "no clean iteration within N", which
ranks below N and does not mean that the frame's data are wrong: a correction
can repeat in every iteration while the output is right. For a margin
monitor, count the frames at each value from 1 to N and at 0, or take 0 as
N + 1 in a mean; the share of frames that converge late or not at all grows
as the link degrades. Release 3.1 and earlier send 0 in these bits, so a sink
that serves both must know the release, for example from the top's own
register map.

Release 4.0
-----------

Release 4.0 is release 3.2's function built from its own sources and laid
out again from them (*Cacao-FEC specification*, section Release 4.0). Its
figures come from run signoff-22 on the layout of route-19, and from the
views that ``make views`` built in that run, which passed the view check.
For the top level:

==============================  ==================================================
item                            release 4.0 against release 3.2
==============================  ==================================================
function at the ports           release 3.2's, cycle for cycle, status bits
                                ``[7:5]`` included
ports, pins, outline, abstract  unchanged: the abstract LEF equals release 1.0's
clock                           unchanged: 800 ps in mode ``func``, 10 ns in
                                mode ``shift``
masks                           every mask is new: the base layers and all
                                metals come from a new placement and routing
clock insertion in the models   132.7 to 235.4 ps at SS and 79.3 to 171.3 ps at
(at the views' slew at clk)     FF
mean clock arrival at the       234.9 ps at SS and 167.8 ps at FF, against 226.8
registers                       and 152.3 ps
netlist, GDS, SPEF, models      delivered again; 2,438 spare cells, none in use
scan description                delivered again: 16 chains, 9 of 724 and 7 of
                                725 flops, every chain in a new order; no spare
                                is on a chain
power on the workload           83.13 mW (estimate, TT), against 83.74 mW
==============================  ==================================================

The port budgets count from the mean arrival, which is 8.1 ps later at SS
and 15.5 ps later at FF than release 3.2's. A top balanced to release 3.2's
models must take the new models and balance its registers at the ports
again by those amounts. A wafer of release 4.0 takes a full mask set, and
test programs must take the new scan description. The next metal-only fix
starts from release 4.0's final database, which ``make
check-release-layout`` holds by its sha256 (section Spare cells and
metal-only ECOs).

Release 5.0: the square-outline derivative
------------------------------------------

Release 5.0 adds ``cacao_fec_sq``: release 4.0's decoder laid out in a
square die for a chip that gives each decoder a square slot (*Cacao-FEC
release 5.0: the square-outline derivative*). The block ``cacao_fec`` stays
as released. The derivative's figures come from its recorded sign-off run
signoff-24 on the layout of sq-04 and from the views that ``make views
LEVEL=cacao_fec_sq`` built in that run, which passed the view check and the
library check with the block's views. Its final DEF, GDS and abstract LEF
are held by sha256 in ``flow/cacao_fec_sq/config.mk`` (``make
check-release-layout check-abstract LEVEL=cacao_fec_sq``), so that a top
level reads the abstract of release 5.0 and a metal-only ECO on the
derivative starts from its released layout.

==============================  ==================================================
item                            derivative against the block
==============================  ==================================================
function at the ports           release 4.0's, cycle for cycle
cell name in every view         ``cacao_fec_sq`` (GDS top cell, LEF macro,
                                Liberty cell, netlist module), so that one
                                library holds both macros
outline                         185.760 x 185.760 um (34,506.8 um2), core
                                1.080 um inside every edge; place in R0
pins                            the block's 813 signal pins on the same edges
                                and layers, in the same order
west (M4, LLR stream)           215 pins, y = 1.500 to 184.236 um, pitch at
                                least 0.816 um; ``clk`` at y = 92.892 um
east (M4, decoded stream)       84 pins, y = 2.172 to 183.564 um, pitch at
                                least 2.160 um
north and south (M5)            257 pins each, x = 1.452 to 184.332 um, pitch
                                at least 0.672 um; every ``tx_out`` pin
                                directly under its ``tx_in`` pin
supply pins                     M9 straps, north to south: 18 VDD
                                at x = 5.08 + 10k um and 18 VSS at
                                x = 10.08 + 10k um, k = 0 to 17
bump pitch the grid assumes     feeds every 40 um along each strap, at
                                y = 14, 54, 94, 134 and 174 um, 90 a net
static drop from those feeds    2.81% VDD, 2.30% VSS: the level above may
                                lose at most 0.19 points on VDD and 0.70 on
                                VSS
timing windows                  the block's port budgets, unchanged
clock insertion in the models   132.3 to 219.1 ps at SS (slew 28.1 ps at
(at the views' slew at clk)     clk), 78.8 to 156.9 ps at FF (13.6 ps);
                                the block's release 4.0 models: 132.7 to
                                235.4 and 79.3 to 171.3 ps
mean clock arrival at the       215.5 ps at SS and 149.4 ps at FF (sign-off),
registers                       214.5 ps at SS and 148.1 ps at FF (view
                                check); the block's: 234.9 and 167.8 ps
models against the flat         within 1.0 ps at SS and 0.7 ps at FF over all
derivative                      811 timed ports (view check)
scan description                16 chains, 9 of 724 and 7 of 725 flops, in
                                the derivative's own order
power on the workload           80.97 mW (estimate, TT)
==============================  ==================================================

For the top level the derivative differs from the block in its outline,
its pin positions (same order, other pitches), its supply straps and feeds,
its clock arrival and its scan order. Its registers at the ports are
clocked 19.4 ps earlier at SS and 18.4 ps earlier at FF than the block's,
so a top that holds both macros balances its registers at each macro's
ports to that macro's own mean arrival. Instances abutted north to south
at the die's pitch keep every pass-through pin on one track: the die's
side is 3,870 pitches of M4 and M5. The gap between the last feed of one
instance and the first of the next is 25.76 um, so a top whose bumps keep
a uniform 40 um pitch must feed each instance at the same y, or the drop
must be measured again with the top's feeds.

The drop figures above are the sign-off command's. The router's own drop
analysis, run on the same layouts with the same powers, resistances and
feeds (``make drop-split``, run record signoff-25), gives 4.5% for the
derivative and 4.7% for the block, both at the accumulator columns' VDD,
where one M9 strap of the net crosses each macro column and most of a
macro's pin metal has no via to the grid. A top level that budgets its own
drop against 3% should know that the two analyses differ by about two
points at the macros; the block's and the derivative's frame buffer
macros are abstracts, and their real supply pins decide which figure holds.
A trial layout of the derivative with M9 straps every 8 um (run record
pdn-01, not released) brings the two analyses to 1.85% and 2.56%; it moves
the supply pins, so it would come as a new release with a new abstract.

Release 6.0
-----------

Release 6.0 mends the reset of the LLR port in both levels: ``llr_ready``
falls one edge earlier than the other outputs, so no LLR beat is transferred
on the edge at which a reset takes effect (section Reset). Both levels are
laid out again from the mended sources, the block as route-21 and the
derivative as sq-05 (run record release60-01). Their figures come from the
recorded sign-off runs signoff-26 and from the views that ``make views``
built in them, which passed the view check and the library check. The
final DEF and GDS of each level are held by sha256 in its ``config.mk``
(``make check-release-layout``), and the next metal-only fix starts from
them.

==============================  ==================================================
item                            release 6.0 against releases 4.0 and 5.0
==============================  ==================================================
function at the ports           ``llr_ready`` is low in the cycle before the edge
                                at which each reset takes effect; everything
                                else as before, cycle for cycle
ports, pins, outline, abstract  unchanged: the abstract LEFs equal release 1.0's
                                (block) and release 5.0's (derivative), byte for
                                byte
clock                           unchanged: 800 ps in mode ``func``, 10 ns in
                                mode ``shift``
masks                           every mask of both levels is new: the base layers
                                and all metals come from a new placement and
                                routing
clock insertion in the models   block: 129.7 to 214.2 ps at SS (slew 26.4 ps at
(at the views' slew at clk)     ``clk``), 77.0 to 149.2 ps at FF (12.9 ps);
                                derivative: 122.0 to 213.9 ps at SS, 71.3 to
                                150.1 ps at FF
mean clock arrival at the       block: 209.0 ps at SS and 142.7 ps at FF, against
registers                       234.9 and 167.8 ps; derivative: 208.1 and 139.5
                                ps, against 215.5 and 149.4 ps
accumulator macros' clock       block: one buffer later than before, about at the
                                register mean (release60-01); derivative:
                                unchanged in structure
netlist, GDS, SPEF, models      delivered again; 2,438 spare cells, none in use
scan description                delivered again: 16 chains, every chain in a new
                                order
power on the workload           block 82.84 mW, derivative 80.50 mW (estimates,
                                TT)
static drop from the feeds      block 2.09% VDD and 2.18% VSS, derivative 2.81%
                                VDD and 2.30% VSS
==============================  ==================================================

For the top level nothing changes at the pins, and ``llr_ready`` falls one
cycle earlier at a reset. The port budgets count from the mean arrival,
which is 25.9 ps earlier at SS and 25.1 ps earlier at FF than release 4.0's
in the block, and 7.4 and
9.9 ps earlier than release 5.0's in the derivative. A top balanced to the
earlier models must take the new models and balance its registers at the
ports again by those amounts. A wafer of release 6.0 takes a full mask set
of either level, and test programs must take the new scan descriptions.

What was not checked
--------------------

* Every figure that rests on the frame buffer macros is an estimate, since
  their timing view is typical only and carries a 10% derate. This covers
  the macros' paths inside the models, the power and the drop.
* The power takes its activity from a simulation without cell delays, so
  glitches are left out.
* There is one extraction corner, so the slow and fast models and the SDC
  sessions use the same parasitics. The views use the flow's extraction, on
  which the mean register arrival at SS is 4.5 ps below the one that
  sign-off measured on its own extraction in signoff-08.
* The models cover mode ``func`` only. Shift is timed on the netlist with the
  SPEF and the shift SDC. The models hold no power.
* No view was compared with a circuit simulation, and no silicon exists.
* Release 1.1's views were read back on eco1-01 only, with the same limits
  as release 1.0's.
* The macros have no layout in the kit, so the chip's DRC and LVS see only
  their pins. The sign-off DRC ran on 72 of the die's 360 windows (73 of
  the derivative's 361), and the
  kit has no antenna rules, so neither the layout nor the abstract carries
  antenna data.
