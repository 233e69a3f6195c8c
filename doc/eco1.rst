Cacao-FEC ECO 1: corrected-bit count
====================================

Release 1.1 adds one field to the status beat, the number of bits that decoding
changed, so that a link monitor can estimate the bit error rate ahead of the
decoder as that count over the 16,384 bits of a frame. The change is an
engineering change order (ECO) on the routed database of release 1.0: the
outline, pins, macros, power grid, clock tree and every placed cell of
release 1.0 stay where they are, and the level above takes new timing views
and a new GDS without planning again.

This chapter is the ECO's plan. It was written before the patch, and it is
what the patch and the ECO stage follow.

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

Each lane holds, in its output pass, the channel sign ``l1_sign`` and the
decoded bit ``output_bit`` in lane stage 1, and loads ``output_bit`` into
the head of its delay line ``delay_x[0]``, which is the lane's bit of the data
beat (``hard_bits``). A new flop ``diff`` in each lane loads
``output_bit xor l1_sign`` at the same edge and on the same gated clock as
``delay_x[0]``. It therefore holds the difference bit of the lane's position
in the cycle in which the data beat is at the head of the lane. The lane's
existing logic does not change: its new cone is one XOR gate of two existing
nets and one flop.

In a row pass ``diff`` takes values that nothing counts.

How they are gathered across the lanes
--------------------------------------

The lanes lie in strips from lane 0 at the south of the lane array to lane
63 at the north, and a lane group is eight adjacent strips
(*Cacao-FEC floorplan, pins, power grid and clock*, lane array). The count is
gathered in two registered steps and accumulated in a third:

=================  ======  ============================================  =================================
register           bits    next value                                    placed
=================  ======  ============================================  =================================
``diff``           1 x 64  ``output_bit xor l1_sign``, per lane          in the lane's strip, near
                                                                         ``delay_x[0]``
``group_count``    4 x 8   number of ones among the group's 8 ``diff``   beside the group's ``diff`` flops
``beat_count``     7       sum of the 8 group counts, 0 to 64            near ``out_data``
``corrected``      15      0 after a status beat, else itself, plus      near ``out_data``
                           ``beat_count`` when the beat was a data beat
=================  ======  ============================================  =================================

``beat_count`` and ``corrected`` are cleared by nothing but reset and the
status beat; ``group_count`` and ``beat_count`` have no reset, since
``corrected`` adds ``beat_count`` only under a valid token that reset clears.

The pipeline and the status beat
--------------------------------

Two token flops ``count_token[2:1]`` follow ``out_token[4]``, the token that
marks a data beat at the head of the lanes, and reset clears them.
``corrected`` adds ``beat_count`` when ``count_token[2]`` is 1. Counted from
the cycle T in which the last data beat of a frame is at the head of the lanes
(``out_token[4]`` is 1 and ``out_data`` loads the beat):

==============================================  =============
step                                            cycle
==============================================  =============
last data beat's ``diff`` bits valid            T
its ``group_count`` and ``count_token[1]``      T + 1
its ``beat_count`` and ``count_token[2]``       T + 2
``corrected`` holds the frame's count           T + 3
==============================================  =============

In release 1.0 the status beat is issued at the earliest one cycle after the
last data read (``status_fire``), and reaches the head as ``status_token[4]``
in cycle T + 1 at the earliest, which is too early for the count. Two flops
``status_delay[2:1]`` between ``status_fire`` and ``issue_status`` move it by
two cycles: ``status_token[4]`` is then 1 in cycle T + 3 at the earliest, and
``out_data[62:48]`` loads ``corrected`` there. In the same cycle ``corrected``
clears. The next frame's first data beat reaches the head no earlier than
4 x (256 + 45) cycles after its first read, so it never meets the clear.

``status_delay`` is cleared by reset. The credit of the status beat is still
taken at ``status_fire``, so the output FIFO keeps its room; the status beat
simply spends two more cycles in the pipeline. Back-pressure delays
``status_fire`` and the data beats alike, and the count is complete whenever
the status beat comes, since it comes at least three cycles after the last
data beat.

Frame cycles do not change: the next frame's first read still follows the
output pass's last read, and the bench's frame interval stays 1,460 cycles.
The status beat now leaves three cycles after the last data beat instead of
one when ``dec_ready`` is high; the interface says so.

What changes in the netlist
---------------------------

* new registers: 64 ``diff``, 32 ``group_count``, 7 ``beat_count``,
  15 ``corrected``, 2 ``count_token`` and 2 ``status_delay``, 122 flops;
* changed registers: ``issue_status`` (from ``status_delay[2]`` in place of
  ``status_fire``) and ``out_data[62:48]`` (the status value is ``corrected``
  in place of 0);
* every other register keeps its name and next-state function.

The ECO stage
-------------

The patched RTL is synthesized with release 1.0's synthesis script. The
registers of the patched netlist are compared by name with the release's:
those that are new, and those whose next-state cone differs from the
release's synthesized cone, are the ECO's registers. The stage then works on
release 1.0's routed database:

#. the fan-in cone of each ECO register is copied from the new netlist, up to
   registers, ports and macro outputs, which it finds in the database by
   name. Gate and net names are new, with an ``eco1_`` prefix;
#. a changed register's data pin moves to its new cone, and the release
   gates that then drive nothing are removed;
#. new flops become scan flops of the release's flop type. Each has its clock
   pin on the same clock net as a register of the same clock that it reads
   or feeds, nearest first: a lane's ``diff`` on the net of its ``delay_x[0]``,
   the others on the net of the nearest functional neighbor with the same
   clock;
#. each new flop joins the scan chain of the nearest release flop, between
   that flop and its successor. The chains have 717 or 718 flops. The 122 new
   flops are dealt out so that every chain ends with 725 or 726, within one of
   each other. The chain description is written again;
#. each new cell starts at the mean position of the pins that it connects to,
   and detailed placement moves only new cells, with every start cell locked.
   Fill cells are taken out first, and those that no new cell overlaps are
   put back under their own names; new fill closes the gaps;
#. repair (design rules, setup, hold) may size and add cells only on new
   cells and nets: every start cell is marked don't-touch;
#. global routing is incremental, the wires of every net whose pins changed
   are removed, and detailed routing completes them; then fill, the final
   database, DEF and GDS.

No cell of the release moves, and none but dead gates is removed. Release
1.0 has no spare cells, so the change cannot be metal-only.

Timing
------

New paths are short except the gathering: ``group_count`` of group 0 and 7
to ``beat_count`` crosses up to 126 um of the lane array, through an adder of
eight 4-bit numbers. At the slow corner this is expected to take under half
of the 888.9 ps period. The new load on ``l1_sign``'s and ``output_bit``'s
nets is one XOR input per lane. Hold on the new short paths (``diff`` to
``group_count``) is repaired by the ECO stage with delay cells, as in
release 1.0.

Scan
----

The new flops are scan flops on the existing 16 chains. The shift simulation
passes through every chain of the ECO's netlist.
