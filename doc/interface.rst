Cacao-FEC interface
===================

``cacao_fec`` has one clock, one synchronous reset, two valid/ready streams,
a transmit pass-through and the scan ports. Every input is sampled and every
output changes on the rising edge of ``clk``. A transfer takes place on an
edge at which both valid and ready are high.

Ports
-----

======================  =====  ======  ==================================================
port                    dir    edge    function
======================  =====  ======  ==================================================
``clk``                 in     west    the clock, 1.25 GHz in ``func``, 100 MHz in ``shift``
``rst_n``               in     west    synchronous reset, active low
``llr_valid``           in     west    the LLR stream's beat is valid
``llr_ready``           out    west    the block accepts a beat
``llr_data[191:0]``     in     west    64 LLRs, or a configuration
``llr_cfg``             in     west    the beat is a configuration beat
``llr_last``            in     west    the beat is the last data beat of a frame
``dec_valid``           out    east    the decoded stream's beat is valid
``dec_ready``           in     east    the sink accepts a beat
``dec_data[63:0]``      out    east    64 decoded bits, or a status word
``dec_status``          out    east    the beat is a status beat
``dec_last``            out    east    the beat ends a frame (equal to ``dec_status``)
``tx_in_valid``         in     north   transmit valid from the encoder
``tx_in_data[255:0]``   in     north   transmit symbols from the encoder
``tx_out_valid``        out    south   transmit valid to the DAC interface
``tx_out_data[255:0]``  out    south   transmit symbols to the DAC interface
``scan_en``             in     west    scan shift enable, 0 in functional operation
``scan_in[15:0]``       in     west    scan chain inputs
``scan_out[15:0]``      out    east    scan chain outputs
======================  =====  ======  ==================================================

Both streams follow the usual valid/ready rules. Once a source raises valid
it holds the beat and valid until the transfer. The block's ``dec_valid`` never
depends on ``dec_ready`` in the same cycle, and ``llr_ready`` never depends on
``llr_valid`` in the same cycle. The block raises ``dec_valid`` as soon as it
has a beat, without waiting for ``dec_ready``, so a sink may hold
``dec_ready`` low until it sees ``dec_valid``.

LLR stream
----------

Data beats
~~~~~~~~~~

A data beat (``llr_cfg`` = 0) carries 64 LLRs. Lane k's LLR is
``llr_data[3k+2:3k]``, with the sign in bit 3k+2 and the magnitude in bits
3k+1:3k. The beats of a frame run in row order, half 0 then half 1, so beat
``2 r + h`` holds columns ``64 h`` to ``64 h + 63`` of row r, column
``64 h + k`` in lane k.

A frame ends only at a data beat with ``llr_last`` = 1. The data beats are
counted from the first data beat after a reset or after the previous beat with
``llr_last``.

=========================================  =========================================
frame                                      outcome
=========================================  =========================================
``llr_last`` on the 256th data beat        accepted, decoded and sent
``llr_last`` on an earlier beat (short)    dropped, counted
``llr_last`` on a later beat (long)        dropped, counted; beats past the 256th are
                                           discarded
=========================================  =========================================

A dropped frame is never decoded and produces no output. The number of frames
dropped between two accepted frames is reported in the later one's status
beat (field ``dropped``), so a sink can tell where frames were lost. The
count is stored with the accepted frame when its first beat is taken, and
saturates at 255.

Configuration beats
~~~~~~~~~~~~~~~~~~~

A configuration beat (``llr_cfg`` = 1) is not a data beat and never counts in
a frame. ``llr_last`` is ignored on it.

===================  ================================================
bits                 field
===================  ================================================
``llr_data[2:0]``    iteration count N; 0 is taken as 1, 5 to 7 as 4
``llr_data[7:4]``    weight w1, unsigned with two fractional bits
``llr_data[11:8]``   weight w2
``llr_data[15:12]``  weight w3
``llr_data[19:16]``  weight w4
other bits           ignored
===================  ================================================

A configuration applies to the next frame whose first data beat follows it,
and stays in force until the next configuration beat. A configuration beat in
the middle of a frame therefore leaves that frame alone and applies to the
next one. Of several configuration beats before a frame's first beat, the last
one applies. A reset restores the reset configuration (N = 4, every weight
1.0), and a frame decoded with it has the status flag ``default_cfg`` set.
Any configuration beat clears the flag for later frames, even one that
repeats the reset values.

Back-pressure
~~~~~~~~~~~~~

The block holds two LLR buffers. ``llr_ready`` is high when the block is out
of reset and the buffer being filled is free. After the 256th data beat of an
accepted frame the block fills the other buffer, and ``llr_ready`` stays low
until that buffer is released by the end of the output pass of the frame that
it held. Configuration beats wait with the data while ``llr_ready`` is low.

Decoded stream
--------------

Each accepted frame leaves as 256 data beats and one status beat, in the
order in which the frames were accepted. Data beat ``2 r + h`` carries
``out(r, 64 h + k)`` in ``dec_data[k]`` (*Cacao-FEC specification*, output
pass). ``dec_status`` and ``dec_last`` are both low on data beats and both
high on the status beat.

====================  ===============  ===============================================
bits                  field            meaning
====================  ===============  ===============================================
``[0]``               ``reset_mark``   1 only on the marker beat after a reset
``[1]``               ``default_cfg``  the frame was decoded with the reset configuration
``[4:2]``             ``iterations``   the iteration count N used, 1 to 4
``[7:5]``             ``converged``    the first iteration, 1 to N, in which all 128
                                       row solves and all 128 column solves returned
                                       decoded with no error position; 0 if none did.
                                       From release 3.2 (0 up to release 3.1)
``[15:8]``            ``dropped``      frames dropped since the previous accepted frame
                                       (or the reset), saturating at 255
``[23:16]``           ``rows_ok``      rows decoded in the row pass of iteration N
``[31:24]``           ``cols_ok``      columns decoded in the column decode of iteration N
``[47:32]``           ``frame``        number of the accepted frame since the reset,
                                       from 0, modulo 65,536. Dropped frames take no
                                       number
``[62:48]``           ``corrected``    decoded bits of the frame that differ from the
                                       channel hard decision, 0 to 16,384, from
                                       release 1.1 (0 in release 1.0)
``[63]``              zero
====================  ===============  ===============================================

``corrected`` counts the positions (r, c) of the frame's 256 data beats at which
``out(r, c)`` differs from the sign bit of the channel LLR L(r, c), which is
the hard decision at a weight of 0 (*Cacao-FEC specification*, lane
arithmetic). The count covers these 16,384 bits whatever the back-pressure.
Every frame's count starts from 0, and a frame cut off by a reset takes its
partial count with it.

With ``dec_ready`` high at the 15 edges before the one that takes a frame's
first data beat, and at every edge from that one to the one that takes its
status beat, the status beat follows the frame's last data beat by three
cycles, two of which let the count take in the last data beat. When such a run
of ``dec_ready`` starts, at most 14 earlier beats can still be waiting: one in
the output register, 12 in the output FIFO or on their way to it (its depth),
and a status beat that waits for a free entry. So they have all left before
the frame's first data beat, and the frame's beats leave the output FIFO as
they arrive. Otherwise the status beat can follow sooner, by one or two
cycles, when the frame's data beats queued in the output FIFO behind beats
that a stall held, and a stall after the last data beat delays it. The wait
does not lengthen the interval between frames.

After every reset the first beat on the decoded stream is a marker beat: a
status beat with ``reset_mark`` = 1 and every other bit 0. A sink discards the
data beats that it received since the previous status beat when it sees a
marker, since they belong to a frame that the reset cut off.

Back-pressure is free: ``dec_ready`` may be low for any number of cycles at any
beat, and no beat is lost, repeated or changed. Decoding goes on while the
output FIFO has room, and the output pass waits for room.

Converged iteration
~~~~~~~~~~~~~~~~~~~

A solve returns decoded with no error position when its syndrome is zero, so
a frame that the channel left as a product codeword reports 1. An iteration
counts only when both its rows and its columns were all clean. The field is
at most the frame's ``iterations`` field, and it is 0 on the marker beat. It
waits with the status beat under back-pressure, and a frame cut off by a reset
sends no status beat. Release 3.2 added the field to release 3.1 in metal
only (*Cacao-FEC ECO 2: the converged iteration*); from release 4.0 the sources
hold it and the block is laid out from them.

0 means that no iteration was clean, which ranks below N, not that the frame
failed: a correction can repeat in every iteration while the data beats are
right, as with one channel error at magnitude 3 under weight 4, which the
accumulator never overturns and the column decode corrects each time. A sink
that monitors margin takes 0 as worse than N (for example as N + 1 in a mean)
or counts the frames at 0, and watches the share of frames that converge
late or not at all grow as the link degrades.

Transmit pass-through
---------------------

``tx_out_valid`` and ``tx_out_data`` equal ``tx_in_valid`` and
``tx_in_data`` two cycles earlier, at all times: in reset, after a reset, and
from the start of simulation once two edges have passed. The pass-through has
no reset and no enable, so a reset of the decoder never drops a transmit
symbol. Bit i of ``tx_in_data`` enters on the north edge directly above bit i
of ``tx_out_data`` on the south edge, in ascending order from west to east.

Reset
-----

``rst_n`` is synchronous and active low. If an edge samples ``rst_n`` low, the
reset takes effect three edges later: after that edge ``llr_ready``,
``dec_valid``, ``dec_status`` and ``dec_last`` are low and every control
register holds its reset value. They stay so until the edge three after the
first one that samples ``rst_n`` high. Before the edge at which the reset takes
effect the block works normally, and beats transferred then belong to the
cut-off traffic. ``llr_ready`` is the exception. It falls one edge earlier
than the other outputs, after the second edge that follows an edge that
samples ``rst_n`` low, so no LLR beat is transferred on the edge at which the
reset takes effect. A decoded beat taken on that edge is delivered, and the
marker follows it.

A reset of the block alone does this:

* the frame being received is abandoned. The source is not reset and
  continues, so the rest of that frame reaches the block as a short frame,
  which is dropped and counted;
* frames held in LLR buffers and the frame being decoded or sent are
  abandoned, and the configuration returns to its reset value;
* the first decoded beat is the marker beat;
* the pass-through goes on unchanged.

On the first cycle after the reset ends, ``llr_ready`` is high and a data or
configuration beat offered then is accepted, and ``dec_valid`` is high with
the marker beat. If the edge after the first high sample samples ``rst_n`` low
again, ``llr_ready`` stays low in that cycle, because its closing edge starts
the next reset.

Cases that meet on one resource
-------------------------------

=============================================  =======================================
case                                           outcome
=============================================  =======================================
configuration beat during a frame              applies to the next frame
two configuration beats before a frame         the later one applies
both LLR buffers full                          ``llr_ready`` low until a release
``dec_ready`` low during the output pass       the pass waits, no beat lost
``dec_ready`` low on a status beat             the beat holds, decoding goes on
reset during a held status beat                the beat is lost, the marker follows
=============================================  =======================================

Scan
----

In mode ``shift`` ``scan_en`` is high, ``clk`` runs at up to 100 MHz, and each
of the 16 chains shifts from ``scan_in[i]`` to ``scan_out[i]``. The frame
buffers' chip enables are held low while ``scan_en`` is high. Chain lengths
and order are produced by the layout flow and listed in its reports. In
functional operation ``scan_en`` must be 0 and ``scan_out`` is not specified.
