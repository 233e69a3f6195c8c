Cacao-FEC ECO 1: corrected-bit count
====================================

Release 1.1 adds one field to the status beat, the number of bits that decoding
changed, so that a link monitor can estimate the bit error rate ahead of the
decoder as that count over the 16,384 bits of a frame. The change is an
engineering change order (ECO) on the routed database of release 1.0: the
outline, pins, macros, power grid, clock tree and every placed cell of
release 1.0 stay where they are, and the level above takes new timing views
and a new GDS without planning again.

This chapter is the ECO's plan as built. The plan was reviewed before the patch
was written, and the review changed the status beat's delay, the clock of the
new flops, the lane flops' placement and the bench. The findings, and the test
or run that covers each, are in *Cacao-FEC design review*, section ECO 1 plan
review.

The field
---------

``corrected`` stands in ``dec_data[62:48]`` of the status beat. It is the
number of the frame's 16,384 decoded bits out(r, c) (*Cacao-FEC
specification*, output pass) that differ from the channel hard decision at
the same position, the sign bit of the channel LLR L(r, c), which is
``hard(0, L, 0)``. It runs from 0 to 16,384 and needs 15 bits. Bit 63 stays
0, and the marker beat keeps every bit but ``reset_mark`` at 0. Release 1.0
sends 0 in these bits.

The count covers exactly the bits that the frame's 256 data beats carry,
whatever the back-pressure, and every frame starts from 0. A reset clears it,
so a frame cut off by a reset takes its count with it.

Where the difference bits are formed
------------------------------------

In the output pass each lane holds the channel sign ``l1_sign`` and the
decoded bit ``output_bit`` in lane stage 1, and loads ``output_bit`` into the
head of its delay line ``delay_x[0]``, which is the lane's bit of the data beat
(``hard_bits``). A new flop ``diff`` in each lane loads
``output_bit xor l1_sign`` at the same edge and on the same gated clock as
``delay_x[0]``, so it holds the difference bit of the lane's position in the
cycle in which the data beat is at the head of the lane. ``output_bit`` is
formed from three stage-1 registers, so the new cone of ``diff`` reads four
release registers and takes four gates. The lane's existing logic does not
change. In a row pass ``diff`` takes values that nothing counts.

How they are gathered across the lanes
--------------------------------------

The lanes lie in strips from lane 0 at the south of the lane array to lane 63
at the north, and a lane group is eight adjacent strips (*Cacao-FEC floorplan,
pins, power grid and clock*, lane array). The count is gathered in two
registered steps and accumulated in a third:

=================  ======  ============================================  ==================================
register           bits    next value                                    placed
=================  ======  ============================================  ==================================
``diff``           1 x 64  ``output_bit xor l1_sign``, per lane          at the free site nearest
                                                                         ``delay_x[0]`` in the lane's strip
``group_count``    4 x 8   number of ones among the group's 8 ``diff``   near the mean of its pins
``beat_count``     7       sum of the 8 group counts, 0 to 64            near the mean of its pins
``count_token``    2       ``out_token[4]``, then ``count_token[1]``     near the mean of its pins
``corrected``      15      0 after a status beat, else itself, plus      near the mean of its pins
                           ``beat_count`` when ``count_token[2]`` is 1
``status_wait``    2       ``last_out``, then ``status_wait[1]``         near the mean of its pins
=================  ======  ============================================  ==================================

Only ``corrected``, ``count_token`` and ``status_wait`` are reset.
``group_count`` and ``beat_count`` reach ``corrected`` only under
``count_token[2]``, which reset clears.

The pipeline and the status beat
--------------------------------

Counted from the cycle T in which the last data beat of a frame is at the head
of the lanes (``out_token[4]`` is 1 and ``out_data`` loads the beat):

==============================================  =============
step                                            cycle
==============================================  =============
last data beat's ``diff`` bits valid            T
its ``group_count`` and ``count_token[1]``      T + 1
its ``beat_count`` and ``count_token[2]``       T + 2
``corrected`` holds the frame's count           T + 3
==============================================  =============

In release 1.0 ``last_out``, the last read of the output pass, sets
``status_pending`` at once, the status beat is issued (``status_fire``) a cycle
later at the earliest, and it reaches the head as ``status_token[4]`` in cycle
T + 1. In release 1.1 ``last_out`` passes through ``status_wait[2:1]`` before it
sets ``status_pending``, so the status beat is issued two cycles later and
reaches the head in T + 3 at the earliest, where ``out_data[62:48]`` loads
``corrected``. In the same cycle ``corrected`` clears. Back-pressure can only
delay ``status_fire``, so the count is complete whenever the status beat comes.

The delay stands ahead of ``status_fire`` because the status beat must keep its
place in the stream. A read of the next frame's output pass waits for
``status_pending`` to clear at ``status_fire``, and the two then travel the same
pipeline, so the status beat always reaches the head first. A delay after
``status_fire`` would let the next frame's first beat overtake the status beat
when the output FIFO has held both for long. The RTL asserts that the status
beat never meets a data beat or a count at the head, and that no read issues
while ``status_wait`` is non-zero.

Frame cycles do not change, since the next frame's first read still follows
the output pass's last read. The status beat issues two cycles later than in
release 1.0; *Cacao-FEC interface* (decoded stream) gives its place after the
last data beat.

What changes in the netlist
---------------------------

==========================  ==========  ==========================================================
registers                   count       change
==========================  ==========  ==========================================================
new                         122         64 ``diff``, 32 ``group_count``, 7 ``beat_count``,
                                        15 ``corrected``, 2 ``count_token``, 2 ``status_wait``
changed                     17          ``status_pending`` (set by ``status_wait[2]``),
                                        ``out_data[63:48]`` (the count in place of 0)
removed                     16          ``status_word[63:48]``, which the status beat no longer
                                        reads, so synthesis drops them
==========================  ==========  ==========================================================

Every other register keeps its name and its next-state function. The list is
kept in the ECO's register list (``eco/registers.txt`` at release 1.1's commit), and the ECO stage stopped
if the synthesized netlist adds, changes or drops any other register.

The ECO stage
-------------

The patched RTL is synthesized with release 1.0's synthesis script. Two
syntheses seldom give the same structure: a trial that compared every
register's synthesized cone between release 1.0 and the patched netlist
flagged 2,807 registers. The changed registers are therefore the planned
ones, the new and removed registers are found by name and checked against
the plan, and the proofs at sign-off (``equiv`` against the new netlist and
``rtl`` against the patched RTL) show that nothing else changed.

The stage then works on release 1.0's routed database:

#. The fan-in cone of each new or changed register is copied from the new
   netlist up to registers, ports and macro outputs, which it finds in the
   database by name. Gates and nets are new, with an ``eco1_`` prefix. New
   flops keep their RTL names.
#. A changed register's data pin moves to its new cone, and the release gates
   that then drive nothing are removed. A removed register leaves its scan
   chain, whose hop closes over it, and its cone goes with it.
#. New flops become scan flops of the release's flop type. Each takes its clock
   pin from the registers that share its clock net in the new netlist: a lane's
   ``diff`` the gated net of that lane's delay line, the others the ungated
   clock. Of those registers, the nearest one in the layout gives the leaf net,
   and its scan enable net too.
#. Each new flop joins the scan chain of the nearest flop among the chains
   with room, after that flop. The chains had 717 or 718 flops, and
   11,480 - 16 + 122 = 11,586 flops make chains of 724 and 725. The chain
   description is written again.
#. A lane's ``diff`` takes the free site nearest its ``delay_x[0]`` within the
   lane's strip, as the slice script places lane registers, and is fixed there
   and added to the slice sites. The other new cells start at the mean of the
   pins that they connect to, and detailed placement moves only new cells,
   with every start cell locked. Fill cells are taken out first, and those
   that no new cell overlaps are put back under their own names. New fill
   closes the gaps.
#. Repair (design rules, setup, hold with the delay cells freed) works with
   every start cell locked and marked don't-touch, so only new cells are sized
   or added.
#. Global routing is incremental. Every net whose pins changed loses its
   wires and is routed again, and detailed routing completes it. A trial that
   kept the wires of nets that had only gained pins left 439 of them open.
#. Fill, the final database, DEF, netlist, SPEF and GDS follow, and the stage
   reports every cell added, removed, resized and moved.

Release 1.0 has no spare cells, so the change cannot be metal-only: it needs
122 flops and 530 gates where release 1.0 has no cell to take them.

Bounds
------

The ECO's targets stand as goals of its sign-off configuration. No start cell
may move. The bounds on the cells added and the nets rerouted follow from the
synthesized cone, before layout:

=======================================================  ========
term                                                     value
=======================================================  ========
gates in the cones of the new and changed registers      530
new flops                                                122
repair, one cell for each new or changed register        139
**cells added, at most**                                 **791**
nets of the cones                                        715
release nets that the cones read                         290
clock leaf, scan enable and scan hop of each new flop    366
old data nets of the changed registers                   17
nets of the removed registers, four each                 64
nets of repair cells                                     139
nets touched                                             1,591
neighbours that the router moves, a quarter more         398
**nets rerouted, at most**                               **1,989**
=======================================================  ========

A trial of the stage on release 1.0 rerouted 13% more nets than it had
touched, and the quarter covers that.

Timing
------

New paths are short except the gathering. ``group_count`` to ``beat_count``
crosses up to 63 um from a lane group to the spine at the array's center,
through an adder of eight 4-bit numbers: about 50 ps from clock to output,
300 ps of adder, 80 ps of wire, and 45 ps of setup and uncertainty, 480 ps of
the 888.9 ps period at the slow corner. The new load on each lane's stage-1
registers is one gate input. Hold on the new short paths and on the new scan
hops is repaired with delay cells. The paths as routed are in the ECO's run
record.

Sign-off
--------

The ECO has its own sign-off configuration, which includes the locked limits
of ECO 1, names the ECO's build and runs the bench on the patched copy. Its
frozen table starts from release 1.0's routed DEF and keeps ports, pins, pin
order, outline, placement and the clock tree, with each removed cell and each
added flop excepted, and the layers M8 and M9. The ten planted faults of
release 1.0 are planted in the release RTL and patched again into the ECO's
copy, and three more plant faults of the count.

After release 1.1
-----------------

Release 2.0 is laid out again from the sources, so the ECO's patches were
folded into them: the RTL, the model, the bench, the expected beats and the
unit test now hold the count, and the ECO's patches, stage script and
sign-off configuration left the main line. Release 1.1 is built from its own
commit (README, Releases). The stage's generic parts stay in ``flow/lib`` for a
later functional ECO on release 2.0: the copy of changed cones by register
name (``eco_cones.py``), the database patch (``eco_patch.tcl``), the paths
into new registers (``eco_paths.tcl``) and the picture marks
(``picture_marks.py``). Such an ECO needs a stage script and a sign-off
configuration of its own.
