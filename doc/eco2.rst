Cacao-FEC ECO 2: the converged iteration
=========================================

Release 3.2 adds one field to the status beat, the iteration in which decoding
of the frame converged, so that a margin monitor can see how close the link
runs to the decoder's limit. The change is a metal-only engineering change
order (ECO) on release 3.1's routed database. Every cell of release 3.1 keeps
its master, place and orientation, the new logic is built from the spare pool
(*Cacao-FEC release 3.1: spare cells for metal-only fixes*, the pool), and
only metal and via shapes change. Release 3.2 is release 3.1 with ECO 2.

This chapter is the plan of the ECO, written before the layout changed. The
registers, cones and spares below come from the patched RTL synthesized on the
pool's kinds and from the ECO stage's mapping onto release 3.1's layout
(route-17), run without layout. It was reviewed once before the ECO was run
(*Cacao-FEC design review*, section ECO 2 plan review).

The field
---------

``converged`` stands in status bits ``[7:5]``. It is the first iteration i,
1 <= i <= N, in which every one of the 128 row solves of the row pass and
every one of the 128 column solves of the column decode returned decoded with
no error position, and 0 when no iteration did. A solve returns decoded with no
error position exactly when its syndrome is zero: S1 = 0, S3 = 0 and P = 0
(*Cacao-FEC specification*, solver acceptance rule). A parity-only error
(S1 = S3 = 0, P = 1) has the error position 127, so it counts as a correction.

=============================================  ==========================================
case                                           ``converged``
=============================================  ==========================================
frame without channel errors                   1
frame that never decodes in N iterations       0
rows all clean in iteration i, a column not    not i; a later iteration, or 0
columns all clean in iteration i, a row not    not i; a later iteration, or 0
N = 1                                          0 or 1
N = 4                                          0 to 4
configuration beat between frames              the next frame's N bounds the field
back-pressure on the status beat               the field waits with the beat, unchanged
reset in the middle of a frame                 the frame is lost; the next frame starts at 0
marker beat after a reset                      0, as every bit but ``reset_mark``
=============================================  ==========================================

The row solves are the ones of the row pass, on the row word x that the column
vote left (*Cacao-FEC specification*, decoding). In iteration 1 there is no
column vote, so rows that the channel left as codewords are clean. The column
solves are the ones of the same iteration's column decode, on the words y that
the row vote left. Decoding never stops early, so the field changes no other
output, and the data beats, ``rows_ok``, ``cols_ok`` and ``corrected`` keep
their release 3.1 values.

Registers
---------

========================  =======  ===========================================================
register                  change   next value
========================  =======  ===========================================================
``rows_clean``            new      at each row result: clean(row entry) and (first row or
                                   ``rows_clean``)
``cols_clean``            new      at each column entry cycle: ``cols_clean`` and the four
                                   column entries clean; else 1
``converged[2:0]``        new      0 at the start of a frame; at the end of a column decode,
                                   if it is still 0 and rows and columns were all clean, the
                                   decode's iteration number
``status_word[7:5]``      changed  ``converged`` at the frame's last output read, as the other
                                   status fields (a constant 0 in release 3.1)
``out_data[7:5]``         changed  the status word's bits on the status beat, else the data
                                   beat's bits
========================  =======  ===========================================================

A row result stands at the shared solver's output at age 9 of the row's second
half read, as for ``rows_ok``. The column entries of the four solvers stand at
their outputs in the cycle after each ``entry_shift``, which is when
``group_entry_enable`` is high, and the last one comes a cycle after
``column_running`` falls. At that point the next row pass has already taken
the next iteration number (the gap ends two cycles earlier), unless the decode
was the last, so the decode's number is ``iteration - 1`` or, with
``column_final``, ``iteration``. The next row pass returns its first row 8
cycles later, so ``rows_clean`` still holds the decode's own iteration. Two
assertions in the RTL hold both facts in every simulation.

``status_word[7:5]`` are release 3.1 registers. Synthesis keeps every register
by name, constant ones too, so their flops stand in the layout with a constant
next value, and the ECO gives them a cone. Their old cones and those of
``out_data[7:5]`` (nine gates) lose every load and are released.

Cones on the pool's kinds
-------------------------

The patched RTL was synthesized with every cell but the pool's kinds barred
(``make eco2-synth``), and the cones of the new and changed registers were
taken from that netlist up to release registers, macros and ports
(``make eco2-patch``). Release 3.1 registers that a cone reads are used from
the layout as they stand, so the cone repeats the small decodes that it needs
(the last output read, the start of a frame, the iteration number).

===============  =====  ===========================================
kind             cells  read by
===============  =====  ===========================================
INVx1            33     all cones
OR2x2            26     ``converged``, ``status_word``
AND2x2           14     ``converged``, ``cols_clean``
AO22x1           14     muxes of the enables and ``out_data``
NOR2x1           5      the clean tests
BUFx2            4      fanout of the status token and the enable
NAND2x1          3
XOR2x2           1      the decrement of the iteration number
flops (SDFHx1)   5      ``rows_clean``, ``cols_clean``, ``converged``
===============  =====  ===========================================

The cones hold 100 gates and 5 flops: ``converged`` 56 to 61 gates each (most
shared), ``status_word[7:5]`` 24 (shared), ``cols_clean`` 17,
``rows_clean`` 8 and ``out_data[7:5]`` 6 each. No cone needs a constant 1, so
the pool's lack of a tie-high cell does not bind. A constant 1 would be made
from a spare inverter on a tie net.

Spares
------

The mapping takes the nearest free spare of each kind, from the leaves, within
the 40 um reach. It took 105 spares, 7.2 um from their targets on average and
23.3 um at most, and released the 9 gates:

=============  =====  ==================================================
clusters       used   kinds
=============  =====  ==================================================
lane           63     INVx1 24, OR2x2 15, AND2x2 11, AO22x1 5, NOR2x1 4,
                      SDFHx1 2, NAND2x1, XOR2x2
spine          23     OR2x2 8, AO22x1 6, INVx1 5, BUFx2 2, NAND2x1, SDFHx1
control        14     OR2x2 3, INVx1 3, AND2x2 2, AO22x1 2, NOR2x1, NAND2x1,
                      BUFx2, SDFHx1
output         5      AO22x1, AND2x2, INVx1, BUFx2, SDFHx1
=============  =====  ==================================================

The lane clusters used are those of lanes 5 to 45 nearest the spine (the west
clusters of odd lanes at 0.375 of the array's width), where the solver
entries and the decode control stand. By cluster: control1 14, spine5 10,
lane37w and lane39w 7 each, lane33w, lane35w and lane41w 6 each, output1 5,
spine3 and lane36w 4, and 1 to 3 in 23 others.

The longest new connection joins a spine 4 AO22x1 input to a lane 7
inverter, 57.0 um, about 73 ps at SS with an x1 driver on the platform's wire
estimate, 9% of the 800 ps period. The cones are 2 to 9 cells deep from
their leaves, so the deepest path takes some 9 cells and its wires; the
ECO stage times every touched path at SS and stops on a setup miss.

Scan
----

Each used spare flop joins the nearest chain hop A -> B in metal: its SI takes
A's output net, its SE the hop's scan enable net, and B's SI its output.

================  =======================  =====  ===========================================
flop              spare                    chain  hop after
================  =======================  =====  ===========================================
``converged[0]``  spare_lane41w_sdfhx1_0   10     ``g_lane[41].u_lane.delay_a1[4]``, 1.4 um
``converged[1]``  spare_control1_sdfhx1_4  8      ``g_lane[35].u_lane.delay_a1[8]``, 3.0 um
``converged[2]``  spare_lane33w_sdfhx1_0   7      ``g_lane[33].u_lane.delay_a1[4]``, 1.4 um
``rows_clean``    spare_output1_sdfhx1_4   8      ``g_lane[35].u_lane.delay_down[4]``, 3.0 um
``cols_clean``    spare_spine3_sdfhx1_4    5      ``g_solver[1].u_solver.root0_3[5]``, 4.3 um
================  =======================  =====  ===========================================

Chains 5, 7 and 10 grow by one flop and chain 8 by two: 16 chains of 724 to
726 flops (release 3.1: 724 or 725). ``status_word[7:5]`` and
``out_data[7:5]`` are on their chains already.

Hold at FF
----------

The new paths were estimated on release 3.1's sign-off database at FF
(signoff-19's layout and parasitics). Every launch register and every used
spare flop sits on the register tree, whose leaves arrive between 145.8 and
160.6 ps there. Over the 204 launch and capture pairs of the cones, the
capture clock comes at most 4.8 ps after the launch clock
(``rows_clean``'s spare into ``converged[1]``'s, over 6 cells), and every
path has at least 2 cells: the shortest are the enable loops of ``converged``
and ``status_word`` from a register to itself, with no skew, and
``group_entry_enable[0]`` into ``cols_clean`` (0.8 ps). A spare flop's leaf
can lie up to the register spread (20 ps at FF) after a neighbour's, which
two cells of some 10 ps and the launching flop's clock-to-output cover, so no
hold miss is expected. The ECO stage times hold at FF in both modes on every
touched net after routing and puts a free spare BUFx2 before each endpoint that
misses; each new scan hop is such a path too.

Equivalence, structure and checks
---------------------------------

The ECO's configuration, ``signoff/cacao_fec_eco2.toml``, names the patched
copy of the sources as its design, so the bench, coverage and mutants run on
ECO 2's RTL with ECO 2's cases, and its equivalence reference is the patched
RTL synthesized on the pool's kinds, not release 3.1's netlist. equiv proves
the ECO's netlist equal to that synthesis and rtl matches it against the
patched RTL, register by register, with the used spare flops matched to the
RTL's registers under their spare names. The unused spares, the released gates
and the ties are no compared point: their outputs have no load. The released
gates keep their inputs on the nearest spare tie net. Structure sees no
constant output and no unread input beyond release 3.1's.

Own checks on the ECO's layout: the unloaded check, in which an unloaded cell
passes only as an unused spare or a released gate by name; the pool check
with the used spares listed, so that every other spare must still sit on its
tie with its output open; the scan check, which shifts the 16 chains with the
new flops in simulation; and the mask check below.

Masks
-----

The stage moves the used spares' inputs from their ties, so the tie wires on
M1 and M2 change, and it routes the new nets on M2 to M7 with via-in-pin on
M1. M1 to M5 and V1 to V4 are expected to change, M6, M7, V5 and V6 only
where the router takes them, and M8, M9, V7, V8 and every base layer not at
all. The mask check compares release 3.2's GDS with release 3.1's layer by
layer and lists the masks that differ.

Targets
-------

Release 3.1's targets hold on the ECO's layout at the same limits (*Cacao-FEC
release 3.1: spare cells for metal-only fixes*, Targets): setup at SS at
0.800 ns and hold at FF in both modes, power on the workload at most
87.0 mW, mean clock arrival at most 240 ps and spread at most 25 ps at SS,
1,460 frame cycles, the abstract LEF equal to release 1.0's, static drop
within 3%, SLVT within 35%, slices within 2 um, the pass-through at two
stages, 16 chains shifted in simulation, coverage and mutants of ECO 2's
bench at their bars, and DRC and LVS clean. The frozen item keeps the base
layers, pins, pin order and outline of release 3.1's final database with no
change. The new field adds about 105 toggling cells to 47,284, so power
should rise by well under 0.1 mW.

DRC of the change
-----------------

The sign-off command checks DRC on a draw of windows. The run record reads
from its report which windows cover the touched area (the spares used and
their nets, x = 97 to 131 um, y = 30 to 94 um). Where none does, the DRC item
is run again with other seeds until the touched windows are checked, and the
seeds and windows are recorded.

Planted faults
--------------

The ECO's configuration plants release 3.1's RTL faults into the release
sources and applies ECO 2's patches over them, plants the pool's tie cut in
the ECO's layout, and adds two of its own: the converged test reads the row
solves only, which the bench must catch, and one base-layer cell moves by a
site, which the frozen item must catch.
