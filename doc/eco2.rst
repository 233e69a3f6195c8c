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
pool's kinds and from the ECO stage's mapping onto release 3.1's final layout
(route-17, whose database signoff-19 signed off), run without layout. It was
reviewed once before the ECO was run, and the findings' fixes are written in
(*Cacao-FEC design review*, section ECO 2 plan review).

The chapter stays as the record of release 3.2, whose commit holds the
patches in ``eco2/converged`` and the targets named here (``make eco2``,
``make signoff-eco2`` and the rest). From release 4.0 the field is part of
the sources and the block is laid out again from them (*Cacao-FEC
specification*, section Release 4.0), and the metal-only stage serves the
next fix as ``make metal-eco`` (*Cacao-FEC integration notes*, section Spare
cells and metal-only ECOs).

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
one error at magnitude 1, weights 4, N >= 2    2 (0 at N = 1)
one error at magnitude 2, weights 4, N >= 3    3 (0 at N = 2)
frame that never decodes in N iterations       0
a correction repeated in every iteration       0, although the output may be right
rows all clean in iteration i, a column not    not i; a later iteration, or 0
columns all clean in iteration i, a row not    not i; a later iteration, or 0
N = 1                                          0 or 1
N = 4                                          0 to 4
configuration beat between frames              the next frame's N bounds the field
back-pressure on the status beat               the field waits with the beat, unchanged
reset in the middle of a frame                 the frame is lost; the next frame starts at 0
marker beat after a reset                      0, as every bit but ``reset_mark``
=============================================  ==========================================

A correction can repeat in every iteration while the output is right. One
channel error at magnitude 3 with weights 4 is the simplest case: the
saturated accumulator ties with the LLR, a tie takes the channel's sign, so
the row word keeps the error and its row solve corrects it in every
iteration, while the column decode's flip gives the right output bit. A few
errors on a row codeword's support that the row and column solves undo in
turn do the same. So 0 means "not converged within N", which ranks below N,
not "decoding failed".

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
``column_final``, ``iteration``. Counted from the cycle T0 of the row
pass's last read, the column entries stand at the outputs from T0 + 17 to
T0 + 48 without a break, the next pass takes its iteration number at T0 + 46,
and its first row result changes ``rows_clean`` at T0 + 57, nine cycles after
the decode ends. So ``rows_clean`` still holds the decode's own iteration. Two
assertions in the RTL hold both facts in every simulation.

The status word takes ``converged`` at the frame's last output read
(``last_out``), in the same edge in which a waiting frame starts and clears
``converged``, so the word keeps the frame's own value. The beat then waits
two cycles for the corrected-bit count (its place after the last data beat:
*Cacao-FEC interface*, decoded stream). Under back-pressure the status beat
holds ``status_pending``, which stops every output read, so the next
``last_out`` and the next capture come at least 256 cycles after the beat
issues, and the output FIFO stores the 64 bits as they are.

``status_word[7:5]`` are release 3.1 registers. Synthesis keeps every register
by name, constant ones too, so their flops stand in the layout with a constant
next value, and the ECO gives them a cone. Their old cones and those of
``out_data[7:5]`` (nine gates: three INVx1, three AO32x1 and three AND2x2)
lose every load and are released: their inputs move to the nearest spare tie
net, so their outputs are constant and open, and the unloaded check lists
them by name. The changed registers take new D nets, and no other load moves
(the mapping's ``moved_loads`` is 0).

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
``rows_clean`` 8 and ``out_data[7:5]`` 6 each. The deepest path has 11 cells
(``phase[1]`` into ``converged``). Synthesis maps the new flops to DFFHQNx1,
and each takes an SDFHx1 spare, whose scan pins join a chain. No cone needs a
constant 1, so the pool's lack of a tie-high cell does not bind. A constant 1
would be made from a spare inverter on a tie net.

The cones read 47 release 3.1 registers, among them the solver entries,
``group_entry_enable[0]`` (which also enables eight lanes' clock gates),
``slot``, ``phase``, ``credits``, ``status_token[4]`` and the core reset.
Each such net gains a pin and a wire, so it counts as touched: the stage
reroutes it and times every path through it, the release paths included.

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

The lane clusters used are those of lanes 5 to 45, mostly the west clusters
of odd lanes at 0.375 of the array's width next to the spine, where the
solver entries and the decode control stand, and some west clusters of even
lanes (x = 70 um) and east clusters (x = 133 um). By cluster: control1 14,
spine5 10, lane37w and lane39w 7 each, lane33w, lane35w and lane41w 6 each,
output1 5, spine3 and lane36w 4, and 1 to 3 in 22 others. The used spares
span x = 70.2 to 133.5 um and y = 21.2 to 129.5 um.

The longest new connection joins a spine 4 AO22x1 input to a lane 7
inverter, 57.0 um, about 73 ps at SS with an x1 driver on the platform's wire
estimate, 9% of the 800 ps period. The mapping takes the nearest spare for
each gate, so a chain of gates can zig-zag between clusters: the path with
the most new wire runs from a solver 1 entry through 10 cells and 187 um of
wire into ``converged[2]``, some 240 ps of wire and 250 ps of x1 cells at
SS, inside the 775 ps that the period leaves after uncertainty. These are
placement estimates. The ECO stage times every touched path at SS on
extracted wires and stops on a setup miss, and the run record gives the worst
path per new register.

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

Chains 5 and 10 grow from 724 to 725 flops, chain 7 from 725 to 726 and
chain 8 from 724 to 726, and the other twelve keep 724 (chain 15: 725).
An SDFHx1 holds only QN, so each added flop inverts, and chains 5, 7 and 10
change the parity of their inversions. The chain file that the stage writes
and the views' scan description give the new order, and the scan check
shifts all 16 chains in simulation with it. ``status_word[7:5]`` and
``out_data[7:5]`` are on their chains already.

Hold at FF
----------

The new paths were estimated on release 3.1's sign-off database at FF
(signoff-19's layout and parasitics), from the clock arrival at each launch
and capture pin, midway between the early and late derated times. The
launch registers and the used spare flops sit on leaves that arrive between
145.8 and 160.6 ps there, a spread of 14.8 ps, some behind the lanes' clock
gates. Hold at FF leaves 8 ps of uncertainty.

Over the 204 launch and capture pairs of the cones, the capture clock comes
at most 4.8 ps after the launch clock (``rows_clean``'s spare into
``converged[1]``'s, over 6 cells), and every path has at least 2 cells. The
22 two-cell pairs are the enable loops of ``converged`` and ``status_word``
from a register to itself (no skew), ``status_word[7:5]`` into
``out_data[7:5]`` (under 1 ps), the data beat's ``delay_x[0]`` of lanes 5
to 7 into ``out_data[7:5]``, and ``group_entry_enable[0]`` into
``cols_clean`` (0.8 ps). Two cells of some 5 ps each and the launching
flop's clock-to-output cover the uncertainty and the skew there.

The ten new scan connections have no cell, so they carry the hold risk:

==================================  ===========  ========  =========
hop into and out of the spare       launch       skew in   skew out
==================================  ===========  ========  =========
``root0_3[5]``, spare_spine3        solver 1     +0.5 ps   -0.5 ps
``delay_a1[4]``, spare_lane41w      lane 41      0.0 ps    +0.1 ps
``delay_a1[8]``, spare_control1     lane 35      +3.2 ps   -3.2 ps
``delay_a1[4]``, spare_lane33w      lane 33      +0.4 ps   -0.4 ps
``delay_down[4]``, spare_output1    lane 35      -2.4 ps   +2.4 ps
==================================  ===========  ========  =========

Skew is the capture leaf's arrival less the launch leaf's at FF, into the
spare (in) and out of it into the hop's next flop (out). The worst,
+3.2 ps into ``converged[1]``'s spare, lies within the skews of the release's
own scan hops, whose worst hold slack is +10.1 ps at FF, so a miss is
possible by a few ps but not expected. The ECO stage times hold at FF in both
modes on every touched net after routing and puts the nearest free spare
BUFx2 before each endpoint that misses. Each of the five hop clusters keeps
a free BUFx2 after the mapping (every lane cluster holds one, control1 and
spine3 two), and the pool keeps 162.

Equivalence, structure and checks
---------------------------------

The ECO's configuration, ``signoff/cacao_fec_eco2.toml``, names the patched
copy of the sources as its design, so the bench, coverage and mutants run on
ECO 2's RTL with ECO 2's cases, and its equivalence reference is the patched
RTL synthesized on the pool's kinds, not release 3.1's netlist. The sign-off
command's equiv item proves the ECO's netlist equal to that synthesis and its
rtl item matches it against the patched RTL, register by register, in
functional mode with ``scan_en`` held at 0 (as ``[[inserted]]`` states for
the chains). The used spare flops keep their spare names, and the command
matches renamed registers by their next-state functions, so the proof itself
shows whether the mapping joined each flop to its cone. The unused spares, the
released gates and the ties drive no load, so they are no compared point. The
released gates are unloaded cells with constant outputs, like the unused
spares of release 3.1, which the structure item accepted there.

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

The sign-off command checks DRC on a draw of windows. The touched area is
taken from the routed ECO database, not from this plan: every wire of every
rerouted net, sampled each micron, and every used spare. ``flow/lib/
drc_windows.py`` reads the window files of a sign-off run and says which
windows hold touched points and what share of the points they cover. The DRC
item is run again with other seeds until the touched windows are checked, or
as far as the time allows, and the run record gives the seeds, the windows
and the share left unchecked.

Planted faults
--------------

The ECO's configuration plants release 3.1's fifteen RTL faults into the
release sources and applies ECO 2's patches over them (``make eco2-src``);
ECO 2's patch must still apply to each faulted copy, or the fault is not
caught but broken, which the fault run shows as a build failure. It plants
the pool's tie cut in the ECO's layout, where the pool check runs with the
used spares listed, and adds two of its own: the converged test reads the row
solves only, which the bench must catch on a frame whose rows are all clean
while a column is not, and one base-layer cell moves by a site, which the
frozen item must catch.

As built
--------

The ECO was built as planned (run record eco2-02): the stage took the 105
spares of the mapping, moved, added, removed and resized no cell, rerouted
211 nets and needed no hold buffer, and the mask check found M2 to M7 and V1
to V6 changed, and M1, which the plan expected to change, unchanged. Its sign-off run
is signoff-20.
