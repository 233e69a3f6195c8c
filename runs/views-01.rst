views-01: the hand-off views read back on route-07
==================================================

The views were built by ``make views`` on a copy of the build folder of
layout run route-07 (RTL 4ad5715), with the final database marked old so that
no stage ran again, and read back by ``make view-check``. Both passed. The
record will be redone on the final layout run.

Views
-----

====================  ==========================================  ==========================================
view                  before (as the flow wrote it at route-07)   views-01
====================  ==========================================  ==========================================
GDS, netlist, SPEF    copies of the final files                   the same
LEF                   written in the slow Liberty session         a session of its own, same file
Liberty, SS and FF    one session a corner                        the same files, read back against the block
SDC                   ``cacao_fec.sdc``, the ECO stage's copy     ``cacao_fec_func.sdc`` and
                      of ``func``, with an input delay on         ``cacao_fec_shift.sdc``, each read on the
                      ``scan_en`` left over from hold repair      final layout in a session of its own
scan chains           none (the stitch order stayed in the        ``cacao_fec_scan.txt``, traced from the
                      build folder)                               netlist: ports, length, order, polarity
====================  ==========================================  ==========================================

The extraction rules of the kit hold one model, and the extraction step of
the router takes one model of the rules a run, so there is a single SPEF. The
sign-off run signoff-07 says the same of its own extraction ("one set of RC
rules serves the slow and the fast corner").

The scan description first failed. The stitch order in the build folder had
been rewritten by a later placement run and no longer matched the final
netlist::

    chain 0: the netlist order of 717 flops differs from the stitch order of 717

A stitch order from another build of the same netlist matched all 16 chains,
and the description was written from it: chains of 717 flops (even numbers)
and 718 flops (odd numbers), 11,480 in all, with no inverter on any scan path.

Abstract
--------

The check reads the LEF in an empty session and holds it to the final DEF and
to the pin plan of *Cacao-FEC floorplan, pins, power grid and clock*::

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

Liberty models
--------------

Each model is read as the only cell of an empty top, and the flat block is
read from the final database with the SPEF of the same extraction, both with
the functional constraints, their drivers, loads and derates. Port delays
count from the clock edge at clk in both, since the model has no registers
for the mean arrival to be taken from. A figure is the setup or hold that an
input needs at its pin, or the latest or earliest arrival at an output under
its 10 fF, counted from that edge at the input of the driving cell on clk.
At SS (ps):

==============  ======================  ========  =======  =======  ==========
interface       port                    figure    model    block    difference
==============  ======================  ========  =======  =======  ==========
LLR stream      ``llr_valid``           setup     -3.7     -3.4     -0.3
LLR stream      ``llr_valid``           hold      198.3    198.0    +0.3
LLR stream      ``llr_ready``           latest    589.9    588.5    +1.4
LLR stream      ``llr_ready``           earliest  494.8    494.7    +0.1
decoded stream  ``dec_ready``           setup     16.2     16.4     -0.2
decoded stream  ``dec_ready``           hold      217.2    216.8    +0.4
decoded stream  ``dec_valid``           latest    605.1    604.0    +1.1
decoded stream  ``dec_valid``           earliest  506.1    505.7    +0.4
pass-through    ``tx_in_data[43]``      setup     -77.1    -76.6    -0.5
pass-through    ``tx_in_data[43]``      hold      185.7    185.1    +0.6
pass-through    ``tx_out_data[198]``    latest    453.1    452.1    +1.0
pass-through    ``tx_out_data[198]``    earliest  383.6    383.0    +0.6
reset           ``rst_n``               setup     -90.8    -90.6    -0.2
reset           ``rst_n``               hold      192.7    192.4    +0.3
==============  ======================  ========  =======  =======  ==========

The two pass-through bits are those with the least input setup and output
hold slack in signoff-07. Over all 811 timed ports the largest differences
were::

    SS  setup -0.6 at tx_in_data[104], hold +0.7 at llr_data[0],
        latest +1.5 at dec_data[10], earliest +0.6 at dec_data[2]
    FF  setup -0.4 at llr_data[190], hold +0.6 at tx_in_data[22],
        latest +0.9 at scan_out[6], earliest +0.4 at scan_out[11]

No figure differs by more than 5 ps at either corner, which the check holds
as its bar at both. The model's clock insertion, at the slew that reached clk,
beside the mean arrival at the block's registers on the flow's SPEF::

    SS  clock insertion of the model at a slew of 25.9 ps at clk: 269.4 to 320.2 ps
        mean clock arrival at the block's registers: 307.1 ps
    FF  clock insertion of the model at a slew of 12.5 ps at clk: 155.8 to 183.8 ps
        mean clock arrival at the block's registers: 172.9 ps

The arcs of the models are nominal. With the derate of the block's cell set
to 1.0 in the model session, the arc to ``dec_valid`` at SS came to 567.5 ps
instead of 595.9 ps, and the output 28 ps earlier than the flat block's. The
derates of the constraints must therefore apply to the block's cell at the
top as to any other, as they did in the check.

Three ways in which a model is known to go wrong were tried at SS:

* Without the SPEF in its session, the model missed the flat block by up to
  227 ps (``dec_data[26]``, latest). The check failed on 1,621 figures, which
  shows that it sees such a fault.
* Written from the constraints with ``set_driving_cell``, the model came out
  the same, byte for byte, so the router's model writer does not take the
  driving cell in. The views are still written without it.
* In a session with both corners loaded, the router refused to write a model
  without a named corner, and with ``-corner fast`` it gave the FF figures of
  the check within 0.9 ps.

The slow model was also read in OpenSTA 3.1.0 with the same top and
constraints. It gave ``dec_valid`` at 605.1 ps latest and 506.1 ps earliest,
and a hold of 198.3 ps at ``llr_valid``, as in the router's timer.

Not checked
-----------

The models cover the functional mode only. ``scan_en`` has no arc, and the
arcs of ``scan_in`` and ``scan_out`` are those of the functional mode, so
shift is timed on the netlist with the SPEF and the shift SDC. The models
hold no power, and the area of the cell (15,896 um2) is that of its cells and
macros, not of the outline (35,027 um2). Paths through the frame buffer
macros rest on their typical-only views. The check compares the views with
the flow's own extraction, which is not the one that sign-off makes (its mean
register arrival at SS was 310.5 ps in signoff-07). No view was compared with
a circuit simulation, and the GDS was not read back beyond its top cell,
outline and the eight macro instances, which are empty cells named after the
kit's macros.
