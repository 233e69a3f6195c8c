Cacao-FEC integration notes
===========================

``cacao_fec`` is delivered as a hard macro for the chip's top level. The chip
places 44 instances behind its 400G line. This chapter says what the
top-level owner receives and what the macro expects of its surroundings. The
port behaviour is in *Cacao-FEC interface*, and the outline, pins and grid in
*Cacao-FEC floorplan, pins, power grid and clock*.

Views
-----

``make views`` builds every view from the committed sources into
``build/flow/views``. None of them is committed.

========================  ==================================================
file                      content
========================  ==================================================
``cacao_fec.gds``         the layout, with the frame buffer macros as
                          instances of their kit cells
``cacao_fec.lef``         the abstract: outline, signal pins on M4 and M5,
                          supply pins on M9, obstructions up to M9
``cacao_fec_slow.lib``    timing model at SS (0.63 V, 100 C)
``cacao_fec_fast.lib``    timing model at FF (0.77 V, 25 C)
``cacao_fec.v``           the final netlist, scan chains stitched
``cacao_fec.spef``        parasitics extracted from the final layout
``cacao_fec.sdc``         the functional constraints as the layout read them
``model/``                the bit-exact reference model (Python 3, in the
                          repository)
========================  ==================================================

The Liberty models are written without a driving cell on the ports, so the
top's own drivers set the input transitions. The frame buffer macros have a
typical timing view only, so every path through them carries a 10% derate
and the slack figures that rest on them are estimates.

Placement at the top
--------------------

The LLR stream and ``clk`` enter on the west edge, the decoded stream leaves
on the east edge, and the transmit bus enters on the north edge and leaves on
the south edge, each bit straight down. Instances that abut north to south
can join ``tx_out_data[i]`` of one to ``tx_in_data[i]`` of the next with no
crossing, because both edges keep the same bit order.

The block is meant to be placed in R0. Mirroring it about either axis swaps
two edges and breaks the plan's direction of data flow.

Clock and timing budgets
------------------------

``clk`` is a single clock at 1.125 GHz. The port delays of the specification
count from the mean clock arrival at the block's registers, and the registers
at the ports lie within 5% of the period of that arrival. The top must
deliver ``clk`` to the pin so that its arrival, plus the block's insertion
delay given in the Liberty models, meets those budgets:

==============================  ========================  ===================
ports                           time outside the block    direction
==============================  ========================  ===================
LLR stream and ``rst_n``        400 ps                    each way
decoded stream                  355 ps                    each way
transmit pass-through           490 ps                    each way
every port in ``shift``         4 ns                      each way
==============================  ========================  ===================

Mode ``shift`` runs ``clk`` at 100 MHz. ``scan_en`` is timed as an input in
that mode, so it may change at any edge with its 4 ns budget.

Reset and scan
--------------

``rst_n`` is synchronous to ``clk``. The top may route it as a plain data
signal within its 400 ps budget. The pass-through has no reset, so the top
can reset a decoder without losing transmit symbols.

The block has 16 scan chains from ``scan_in[n]`` on the west edge to
``scan_out[n]`` on the east edge. ``scan_en`` must be 0 in functional
operation. While it is high the frame buffers' chip enables are low. The
chain order comes from the layout flow (``build/flow/scan_chains.txt``).

Power
-----

The block has one supply and one ground, VDD and VSS, whose pins are the
M9 straps, every 10 um for each net. The top feeds each strap, and the
block's own grid was sized for a feed every 40 um along each strap. The
static drop limit of 3% per rail is the budget of the block alone. At the
top the drops of the chip grid and of the block add, so the top must keep
its own share of the chip's limit. The sign-off run gives the block's power
on the bench's sustained workload and its drop from those feed points.

What was not done
-----------------

No timing view has been characterized against a circuit simulation, and no
silicon exists. The frame buffer macros are abstract views without
transistors, so the drawn checks see only their pins.
