views-01: the hand-off views read back on route-08
==================================================

The views of layout run route-08 were built by ``make signoff`` in a clean
checkout of d5b1943 (RTL 4ad5715, flow at cb59ba9), the run that recorded
sign-off run signoff-08. The same make read them back with ``make view-check``
after the sign-off command, and the check passed at both corners. A few
trials were made only in the first reading of the views on route-07, and
they are marked as such.

Views
-----

====================  ==========================================  ==========================================
view                  before (as the flow wrote it at route-07)   route-08
====================  ==========================================  ==========================================
GDS, netlist, SPEF    copies of the final files                   the same
LEF                   written in the slow Liberty session         a session of its own, same file
Liberty, SS and FF    one session a corner                        one session a corner, with the outline's
                                                                  area (35,027 um2) as the cell area, read
                                                                  back against the block
SDC                   ``cacao_fec.sdc``, the ECO stage's copy     ``cacao_fec_func.sdc`` and
                      of ``func``, with an input delay on         ``cacao_fec_shift.sdc``, each read on the
                      ``scan_en`` left over from hold repair      final layout in a session of its own
scan chains           none (the stitch order stayed in the        ``cacao_fec_scan.txt``, traced from the
                      build folder)                               netlist: ports, length, order, polarity
====================  ==========================================  ==========================================

The extraction rules of the kit hold one model, and the extraction step of
the router takes one model of the rules a run, so there is a single SPEF. The
sign-off run signoff-08 says the same of its own extraction ("one set of RC
rules serves the slow and the fast corner").

The scan description was written at the first attempt::

    wrote build/flow/views/cacao_fec_scan.txt: 16 chains of 717 to 718 flops, 11480 in all, in the stitch order

It follows the chains as they are stitched again after the clock tree, by
leaf cluster (*Cacao-FEC floorplan, pins, power grid and clock*, Scan).
Chains with an even number hold 717 flops and those with an odd number 718,
11,480 in all. The polarity alternates from flop to flop on every chain, so
no inverter lies on any scan path. Chain 0, the southern band, starts at
``u_tx.stage2_data[0]`` and chain 15 at ``u_tx.stage1_data[0]``. A short
read of the description against the final netlists gave these figures:

=========================================  ===========  ===========
figure                                     route-07     route-08
=========================================  ===========  ===========
flop-to-flop hops                          11,464       11,464
hops between flops on the same clock net   6,122        10,885
=========================================  ===========  ===========

Both descriptions hold the same 11,480 flops. On route-08, 9,934 of them are
on the chain of the same number as on route-07, and 236 at the same
position.

On route-07 the description first failed, because the stitch order in the
build folder had been rewritten by a later placement run (``chain 0: the
netlist order of 717 flops differs from the stitch order of 717``). It was
then written from the stitch order of another build of the same netlist.

Abstract
--------

The check reads the LEF in an empty session and holds it to the final DEF and
to the pin plan of *Cacao-FEC floorplan, pins, power grid and clock*. On
route-08 it printed::

    outline 236.736 x 147.960 um, die of the final DEF 236.736 x 147.960 um: held
    west  edge: 215 pins on M4, plan 215 on M4, in the plan's order: held
    east  edge:  84 pins on M4, plan  84 on M4, in the plan's order: held
    north edge: 257 pins on M5, plan 257 on M5, in the plan's order: held
    south edge: 257 pins on M5, plan 257 on M5, in the plan's order: held
    largest offset in x of a tx_out pin from its tx_in pin: 0.000 um
    supply VDD on M9: 23 straps, centers from x = 6.16 to 226.16 um, pitch 10.00 um
    supply VSS on M9: 23 straps, centers from x = 11.16 to 231.16 um, pitch 10.00 um

Each of M1 to M9 has one obstruction over the whole outline, and so has each
threshold implant layer (LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP).

The abstract of route-08 equals that of route-07 in outline, pins and
obstructions. ``cacao_fec.lef`` of route-08 was compared with the one that
the first reading checked on route-07 by ``diff``, after the comment lines
were removed from both with ``grep -v '^#'``. It showed no difference in
the 6,609 remaining lines, which hold the size, the 815 pins with their
layers and rectangles, and the obstructions. The two files are also equal
byte for byte (``cmp``).

The GDS was opened with the KLayout Python module. Its only top cell is
``cacao_fec``, its bounding box is 236.736 x 147.960 um, and it places four
instances of ``fakeram_256x128`` and four of ``fakeram_256x64``, which are
empty cells.

Liberty models
--------------

Each model is read as the only cell of an empty top, and the flat block is
read from the final database with the SPEF of the same extraction, both with
the functional constraints, their drivers, loads and derates. Port delays
count from the clock edge at clk in both, since the model has no registers
for the mean arrival to be taken from. A figure is the setup or hold that an
input needs at its pin, or the latest or earliest arrival at an output under
its 10 fF, counted from that edge at the input of the driving cell on clk.
At SS on route-08 (ps):

==============  ======================  ========  =======  =======  ==========
interface       port                    figure    model    block    difference
==============  ======================  ========  =======  =======  ==========
LLR stream      ``llr_valid``           setup     46.9     47.1     -0.2
LLR stream      ``llr_valid``           hold      191.6    191.2    +0.4
LLR stream      ``llr_ready``           latest    633.3    631.8    +1.5
LLR stream      ``llr_ready``           earliest  534.9    534.8    +0.1
decoded stream  ``dec_ready``           setup     79.9     80.2     -0.3
decoded stream  ``dec_ready``           hold      193.7    193.3    +0.4
decoded stream  ``dec_valid``           latest    664.0    662.6    +1.4
decoded stream  ``dec_valid``           earliest  566.3    565.8    +0.5
pass-through    ``tx_in_data[43]``      setup     -40.1    -39.6    -0.5
pass-through    ``tx_in_data[43]``      hold      165.1    164.4    +0.7
pass-through    ``tx_out_data[198]``    latest    453.2    452.2    +1.0
pass-through    ``tx_out_data[198]``    earliest  383.8    383.2    +0.6
reset           ``rst_n``               setup     -73.7    -73.5    -0.2
reset           ``rst_n``               hold      181.7    181.3    +0.4
==============  ======================  ========  =======  =======  ==========

The check names its two pass-through bits as those with the least input
setup and output hold slack in signoff-07. In signoff-08 ``tx_out_data[198]``
still has the least output hold slack (+95.9 ps at SS), but the input with
the least setup slack is now ``tx_in_data[57]`` (+62.4 ps, against +76.6 ps
at ``tx_in_data[43]``). The comparison over all ports below covers both.
Over all 811 timed ports the largest differences were::

    SS  setup -0.6 at llr_data[1], hold +0.7 at llr_data[0],
        latest +1.6 at dec_data[10], earliest +0.6 at scan_out[15]
    FF  setup -0.5 at llr_data[74], hold +0.7 at tx_in_data[109],
        latest +1.0 at scan_out[11], earliest +0.4 at dec_data[18]

No figure differs by more than 5 ps at either corner, which the check holds
as its bar at both. The block's own figures moved from route-07. At SS the
setup that an input needs rose by 25.1 ps on average and its hold fell by
12.5 ps, which fits the delay cells that hold repair now places on the
input paths (run record hold-01); the paths were not traced one by one. The output arrivals moved by -43.0 to +60.5 ps. The models
followed the block in every case.

The model's clock insertion, at the slew that reached clk, beside the mean
arrival at the block's registers on the flow's SPEF::

    SS  clock insertion of the model at a slew of 27.1 ps at clk: 269.1 to 320.3 ps
        mean clock arrival at the block's registers: 307.4 ps
    FF  clock insertion of the model at a slew of 13.1 ps at clk: 154.7 to 183.3 ps
        mean clock arrival at the block's registers: 172.2 ps

The arcs of the models are nominal. In the first reading on route-07, with
the derate of the block's cell set to 1.0 in the model session, the arc to
``dec_valid`` at SS came to 567.5 ps instead of 595.9 ps, and the output
28 ps earlier than the flat block's. The derates of the constraints must
therefore apply to the block's cell at the top as to any other, as they did
in the check.

Three ways in which a model is known to go wrong were tried at SS on
route-07:

* Without the SPEF in its session, the model missed the flat block by up to
  227 ps (``dec_data[26]``, latest). The check failed on 1,621 figures, which
  shows that it sees such a fault.
* Written from the constraints with ``set_driving_cell``, the model came out
  the same, byte for byte, so the router's model writer does not take the
  driving cell in. The views are still written without it.
* In a session with both corners loaded, the router refused to write a model
  without a named corner, and with ``-corner fast`` it gave the FF figures of
  the check within 0.9 ps.

The slow model of route-07 was also read in OpenSTA 3.1.0 with the same top
and constraints. It gave ``dec_valid`` at 605.1 ps latest and 506.1 ps
earliest, and a hold of 198.3 ps at ``llr_valid``, as in the router's timer.

Not checked
-----------

The trials above, the derate trial and the reading in OpenSTA were not
repeated on route-08. The models cover the functional mode only.
``scan_en`` has no arc, and the arcs of ``scan_in`` and ``scan_out`` are
those of the functional mode, so shift is timed on the netlist with the
SPEF and the shift SDC. The models hold no power. Paths through the frame
buffer macros rest on their typical-only views. The check compares the views
with the flow's own extraction, which is not the one that sign-off makes. Its
mean register arrival in signoff-08 was 311.9 ps at SS and 175.8 ps at FF,
4.5 ps and 3.6 ps above the flow's. No view was compared with a circuit
simulation, and the GDS was not read back beyond its top cell, outline and
the eight macro instances.
