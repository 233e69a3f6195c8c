Cacao-FEC specification
=======================

Cacao-FEC is an iterative soft-aided decoder for 128 x 128-bit product-code
frames, built as one flat ASAP7 hard macro, level and top module ``cacao_fec``.
It runs from one clock ``clk`` at 1.25 GHz (1.125 GHz up to release 2.0) and holds its frames in eight SRAM
macros. Channel LLRs arrive on a 192-bit valid/ready stream from the west,
decoded rows leave on a 64-bit valid/ready stream to the east, and a 257-bit
transmit bus crosses the block from north to south through exactly two flop
stages. What is seen at the ports is specified in *Cacao-FEC interface*. The
floorplan, pin plan, power grid and clock tree are specified in *Cacao-FEC floorplan, pins, power grid and clock*.

The decoder follows the soft-aided iterative decoding of product codes with
accumulated votes. The masked parallel shift-and-XOR of the reference paper
(*Bit manipulation unit for communication DSPs*, section on parallel
shift-and-XOR) is the structure of the column syndrome bank.

Code
----

Rows and columns are codewords of the extended BCH(128,113) code that corrects
two errors. The field is GF(2^7) with primitive polynomial x^7 + x^3 + 1. A
field element is held as 7 bits in the polynomial basis, bit i being the
coefficient of x^i, and the primitive element alpha is ``7'b0000010``.

Each of the 128 bits of a component has an index i from 0 to 127. In a row the
index is the column number, in a column it is the row number.

=============  ==================  =========================================
index i        locator             role
=============  ==================  =========================================
0 to 126       alpha^(126 - i)     BCH position, enters S1, S3 and parity
127            none                overall parity bit, enters parity only
=============  ==================  =========================================

For the bits b(0) to b(127) of a component the syndromes are::

    S1 = sum over i = 0..126 of b(i) * alpha^(126 - i)
    S3 = sum over i = 0..126 of b(i) * alpha^(3 * (126 - i))
    P  = b(0) xor b(1) xor ... xor b(127)

The ordering makes a Horner update in index order exact: starting from the
bit of index 0, ``S1 <- S1 * alpha xor b(i)`` and ``S3 <- S3 * alpha^3 xor
b(i)`` for i = 1 to 126 give the sums above. Index 127 enters only P, so an
error in the parity bit never aliases index 0.

A codeword has S1 = S3 = 0 and P = 0. The encoder places information in
indices 0 to 112 and BCH parity in 113 to 126 of each component, so the
payload of a frame is rows 0 to 112 by columns 0 to 112, 12,769 bits.

Solver acceptance rule
~~~~~~~~~~~~~~~~~~~~~~

A solver takes (S1, S3, P) and returns ``decoded`` and up to two error
indices. With X the locators of the errors, the cases are:

===========  ==================  =====  ==========  ===========================
S1           S3                  P      decoded     error indices
===========  ==================  =====  ==========  ===========================
0            0                   0      1           none
0            0                   1      1           127
0            not 0               any    0           none
not 0        S1^3                1      1           idx(S1)
not 0        S1^3                0      1           idx(S1) and 127
not 0        not S1^3            0      1 if two    idx(X1) and idx(X2)
                                        roots
not 0        not S1^3            1      0           none
===========  ==================  =====  ==========  ===========================

idx(X) is the index whose locator is X, ``126 - log_alpha(X)``. In the
two-error case X1 and X2 are the roots of ``X^2 + S1 X + (S3 + S1^3) / S1``.
Substituting X = S1 Y gives ``Y^2 + Y = c`` with ``c = S3 / S1^3 + 1``, which
has two roots in GF(2^7) exactly when the trace of c is 0. The roots are then
distinct and non-zero, because c is not 0 and S1 is not 0. A locator without
its roots fails the component, and so does every case with P disagreeing.

Votes
~~~~~

A decoded component votes on each of its 128 bits: +1 where the decoded bit
is 0 and -1 where it is 1. The decoded bit is the bit that the component saw,
inverted at the returned error indices. A failed component votes 0 on every
bit.

Frame, LLRs and memories
------------------------

A frame is 128 rows of 128 bits. Row r is read as two half-rows h = 0 and 1,
and lane k holds column c = 64 h + k. The channel value of each bit is an LLR
L of 3 bits in sign-magnitude form, sign in the upper bit. A positive value
favors bit 0, so the hard decision of L is its sign bit. Magnitudes run from
0 to 3, and -0 is a legal value whose hard decision is 1.

Each bit also has an accumulator A, a two's complement value held to the range
-3 to +3. Words of all four frame buffers are 192 bits wide, and word
``2 r + h`` holds half-row h of row r.

==================  ============================  ===============================
buffer              256x128 macro (``u_mag``)     256x64 macro (``u_sign``)
==================  ============================  ===============================
LLR buffer 0 and 1  bits 2k+1:2k, magnitude of    bit k, sign of lane k
                    lane k
accumulator copy    bits 2k+1:2k, bits 1:0 of A   bit k, bit 2 of A of lane k
0 and 1             of lane k
==================  ============================  ===============================

Each buffer is a wrapper ``cf_frame_buffer`` around one fakeram_256x128 and
one fakeram_256x64. The macros are single-port and read one cycle after the
address. The kit's behavioral model of these macros ORs a write into the old
word, so the project's own models (the macros' models, under ``tb/sram``)
write plainly. They keep the kit's read rule: the read data becomes unknown at
every clock edge with the chip enable low, so a read word must be captured in
the cycle after the read. The wrapper holds both chip enables low while
``scan_en`` is high. From release 2.0 it also gates each macro's clock with
the chip enable (test enable ``scan_en``), since the macros' views charge
energy on every clock edge. A gated macro sees no edge between accesses and
keeps its last read word, which no register reads after the cycle that
follows the read. The macros' Liberty is a single typical view, so their
timing carries a 10% derate and every figure that rests on it is an estimate.

Decoding
--------

Configuration
~~~~~~~~~~~~~

A frame is decoded with an iteration count N from 1 to 4 and four weights w1
to w4. A weight is 4 bits, unsigned, with two fractional bits, so it runs from
0 to 3.75 in steps of 0.25. Iteration p uses weight wp, and the output pass
uses wN. Each frame takes the configuration in force at its first data beat
(*Cacao-FEC interface*, LLR stream). The reset configuration is N = 4 and all
weights 1.0 (code 4). It stays in force until a configuration beat replaces
it, and every status beat says whether its frame was decoded with it.

Lane arithmetic
~~~~~~~~~~~~~~~

For a weight w (code 0 to 15), an LLR L and an accumulator value a, the hard
decision is::

    s = w * L + 4 * a            (in quarters; L signed from -3 to +3)
    hard(w, L, a) = 0 if s > 0, 1 if s < 0, sign bit of L if s = 0

``sat(v)`` limits v to -3 .. +3.

Iteration p of N reads every half-row once in row order (a row pass), and
then decodes all 128 columns (the column decode). For every bit (r, c) a lane
forms:

1. The accumulator a. In iteration 1 it is 0. Otherwise it is read from the
   accumulator copy that iteration p - 1 wrote.
2. The column vote Vc. In iteration 1 it is 0. Otherwise ``y_prev = hard(w(p-1),
   L, a)`` is the bit that the previous column decode saw, and Vc is the vote
   of column c's last decode on that bit (``y_prev xor flip_c(r)``, or 0 for a
   failed column). flip_c(r) is 1 when r is one of column c's error indices.
3. ``A1 = sat(a + Vc)`` and the hard input ``x = hard(wp, L, A1)``.
4. When the row solve returns, the row vote Vr on ``x`` (``x xor flip_r(c)``,
   or 0 for a failed row), ``A2 = sat(A1 + Vr)`` and ``y = hard(wp, L, A2)``.
5. A2 is written to the other accumulator copy, and y enters the column
   syndromes.

Row syndromes are formed from x, column syndromes from y. The first row of
every pass loads the column syndromes (S1 = S3 = P = y of row 0) instead of
accumulating into them, so no stale value survives a reset, a scan shift or an
abandoned frame. Rows 1 to 126 update S1 and S3 by Horner's rule and P, and
row 127 updates P alone.

y is not stored. The next iteration recomputes it from the same L and A2 with
the weight that it was formed with, so the column vote always applies to the
bits that the column syndromes saw.

Output pass
~~~~~~~~~~~

After the column decode of iteration N an output pass reads every half-row
once more, in order, and sends::

    out(r, c) = y_prev xor (decoded_c and flip_c(r)),   y_prev = hard(wN, L, a)

For a decoded column this is the column's decoded bit. For a failed column it
is y_prev, which equals the hard input that another row pass would form,
because a failed column votes 0. Sending x alone would lose corrections: with
a weight of 1.0 or more an LLR of magnitude 3 ties a saturated accumulator,
and the tie keeps the channel sign.

Decoding never stops early, so latency and throughput do not depend on the
data.

Status of a frame
~~~~~~~~~~~~~~~~~

The status beat of a frame reports the number of rows decoded in the row pass
of iteration N and the number of columns decoded in the column decode of
iteration N, with the configuration and frame counts listed in *Cacao-FEC
interface*.

From release 1.1 it also reports ``corrected``, the number of positions at
which the output pass's ``out(r, c)`` differs from the sign bit of L(r, c),
which is ``hard(0, L, 0)``. The count runs from 0 to 16,384 over the frame's
256 data beats and needs 15 bits. Each lane forms its difference bit where the
data beat leaves the lanes, and the engine sums the 64 bits of every data beat
in two registered steps and adds the sum to the frame's count. The status beat
is therefore sent two cycles later than in release 1.0, and a reset clears the
count with the rest of the frame. The gathering and its placement are
described in *Cacao-FEC ECO 1: corrected-bit count*.

From release 3.2 it also reports ``converged``, the first iteration i from 1
to N in which every row solve of the row pass and every column solve of the
column decode returned decoded with no error position (a zero syndrome), and
0 when no iteration did. The engine keeps a flag for the row results of the
current row pass and one for the column entries of the current column decode,
and when a column decode ends with both flags set and no earlier iteration
recorded, it records the decode's iteration. A new frame clears the record, and
so does a reset. Release 3.2 added these registers to release 3.1 in metal
only, from spare cells (*Cacao-FEC ECO 2: the converged iteration*); from
release 4.0 they are part of the RTL, the reference model and the bench, and
the block is laid out from them (section Release 4.0).

Schedule and throughput
-----------------------

A row pass issues 256 half-row reads in 256 consecutive cycles. Between the
last read of a pass and the first read of the next (or of the output pass)
lies the gap, which must hold the last row solve, the column syndrome update
with the last row, the 128 column solves on four solvers and the write of the
decision store. The gap G is a fixed number of cycles set by the pipeline and
is at most 64.

The pipeline sets G = 45. Counted from the cycle j of a half-row's read:

=====================================================  ==========
step                                                   cycle
=====================================================  ==========
read issued                                            j
macro output captured in the read register             j + 2
lane stage 1 (y_prev, Vc, A1)                          j + 3
hard input x at the head of the delay line             j + 4
row syndrome of both halves registered                 j + 5
row solve returned (four solver stages)                j + 9
error positions broadcast to the lanes                 j + 10
row vote, y into the column syndromes                  j + 11
A2 written to the accumulator copy                     j + 12
=====================================================  ==========

After the last read of a pass (cycle 255 of the pass) the column syndromes
are complete at 266. They shift into the four solvers in cycles 267 to 298,
the results return in 271 to 302, and every decision entry is in its lane at
303. The next pass's first read issues at 301 and reaches lane stage 1 at
304, so G = 45 leaves 19 cycles of the 64-cycle budget unused.

A frame with N iterations takes ``N * (256 + G) + 256`` cycles. The next
frame's first read follows the output pass's last read directly, so a frame
at N = 4 takes 4 x 301 + 256 = 1,460 cycles, against the limit of 1,536. At 1.25 GHz the
limit is 12,769 payload bits per 1.229 us, 10.39 Gb/s, and 1,460 cycles give
10.93 Gb/s (9.84 Gb/s at release 2.0's 1.125 GHz). Input needs 256 beats a frame, so
it never limits throughput. The next frame's first pass starts right after the
output pass's last read.

The block gives the first data beat of a frame N x 301 + 11 cycles after the
edge that takes the frame's 256th data beat, when the engine has finished the
previous frame's output pass and ``dec_ready`` is high.

``LANES`` is the number of bit lanes. The architecture allows 32 to 64 with
throughput in proportion. It is 64 (see *Sizing* below).

Micro-architecture
------------------

============================  ==============================================
unit (module)                 function
============================  ==============================================
reset pipeline                ``rst_n`` registered at the port and fanned out
(``cf_reset_pipe``)           through two more register stages
LLR ingress (``cf_ingress``)  stream, configuration beats, frame boundaries,
                              drop count, fill of one LLR buffer, handoff
frame buffers                 four instances, each 256x128 + 256x64 macro
(``cf_frame_buffer``)
decode engine                 pass control, read registers, 64 lanes, row
(``cf_decode_core``)          syndrome, four solvers, chains, status counts
bit lane (``cf_lane``)        lane arithmetic, delay line, two columns'
                              syndromes and decision entries
row syndrome                  XOR trees from 64 lanes into S1, S3, P
(``cf_row_syndrome``)
BCH solver                    pipelined double-error solve with the rule
(``cf_bch_solver``)           above, shared by rows and columns
output stream                 FIFO, status and reset-marker beats,
(``cf_output_stream``)        back-pressure
transmit pass-through         257 bits, exactly two flop stages, no reset
(``cf_tx_pass``)
clock gate                    wrapper of ICGx1_ASAP7_75t_R, test enable on
(``cf_clock_gate``)           ``scan_en``
============================  ==============================================

Lanes
~~~~~

Lane k computes steps 1 to 5 above for column k in half 0 and column 64 + k
in half 1. It keeps the values that the row vote needs (A1, x and the two y
values for a vote of +1 and -1) in a delay line for as many half-rows as the
row solve takes. The lane also holds the column syndromes of its two columns
(15 bits each) and their decision entries (17 bits each: decoded, and for
each of two errors a valid bit and a 7-bit row index). The row index of the
half-row in flight is broadcast to every lane, which compares it with its
entries to form flip_c.

Column syndromes leave the lanes on shift chains between neighboring lanes,
32 entries for each of the four solvers, and decision entries return on a
second chain. Results leave a solver in the order in which syndromes entered
it, so the decision chain is fed from the far end: after 32 shifts every entry
lies in its own column's lane. Clock gates stop the delay line, the syndrome
bank and the decision store while they hold. The output FIFO clocks each of
its entries only in the cycle that writes it (from release 2.0).

Solvers
~~~~~~~

A solver is a pipeline of lookup tables and GF(2^7) arithmetic (logarithms of
S1 and S3, the exponent of S3 / S1^3, the root table of ``Y^2 + Y = c``, and
the index arithmetic). Solver 0 solves the rows during a pass, one row every
two cycles. All four solve the columns in the gap.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

These signals join the units in ``cacao_fec``. ``rst_int_n`` is the reset at
the end of the reset pipeline.

======================  =========  ====================================================
signal                  from       meaning
======================  =========  ====================================================
``frame_full[1:0]``     ingress    LLR buffer b holds an accepted frame not yet released
``frame_desc0/1``       ingress    that frame's descriptor: iterations [2:0], weights
                                   [18:3] (w1 in the low bits), default configuration
                                   [19], dropped count [27:20], frame number [43:28]
``frame_release[1:0]``  engine     one-cycle pulse after the output pass's last read
                                   of buffer b, which ingress may then refill
LLR buffer write port   ingress    ``wr_en``, ``wr_addr[7:0]``, ``wr_data[191:0]``
LLR buffer read port    engine     ``rd_en``, ``rd_addr[7:0]``, data one cycle later
accumulator ports       engine     both ports of both copies
``out_valid``           engine     a beat for the output FIFO: ``out_data[63:0]``,
                                   ``out_status`` marks the status beat
``out_credit``          output     one-cycle pulse for each FIFO entry freed
======================  =========  ====================================================

Frames are accepted into LLR buffers 0, 1, 0, 1 and so on from reset, and the
engine takes them in the same order. The engine latches the descriptor when it
starts a frame, so a refill of the buffer cannot change the frame's status
beat. It issues a read in the output pass only while it holds a credit for
the output FIFO, so back-pressure never stalls the SRAM pipeline. A frame
buffer's write and read ports are never active in the same cycle, which an
assertion in the wrapper checks.

Clocks, resets and modes
------------------------

``clk`` is the only clock. Mode ``func`` runs it at 0.800 ns with
``scan_en`` held at 0. Mode ``shift`` runs it at 10 ns and times ``scan_en``
as an input with its 4 ns budget, because its transition at the end of a
shift must reach every scan flop, clock gate and SRAM enable within the cycle.
Capture uses the functional clock, so ``func`` covers it.

``rst_n`` is synchronous and active low. It is registered at the port and
reaches the control registers through two more register stages, so the reset
takes effect a fixed three cycles after the edge that samples the pin low, and
ends three cycles after the edge that samples it high. The ingress's ready
register also reads the middle stage, so that ``llr_ready`` falls one edge
ahead of the ingress's reset. Datapath registers have no reset. The transmit pass-through has no reset at all.

Scan uses 16 chains of about 700 flops, stitched by location after the first
global placement, with ``scan_in[15:0]`` on the west edge and ``scan_out[15:0]``
on the east. The RTL carries the scan ports, with ``scan_out`` tied low until
the chains are stitched. Clock gates take ``scan_en`` as their test enable.

Sizing
------

The number of lanes is set once after trial synthesis to come nearest 51,000
placed cells. Every count below 64 gives fewer cells, and 64 lanes give
43,418 placed cells, so ``LANES`` is 64. The figures are recorded under
*Trial synthesis and the lane count* in the run records.

Power
-----

The plan's budget was about 45 mW of logic and 32 mW of SRAM, 77 mW in all,
at the typical corner. The sign-off run signoff-08 measured 89.2 mW on the
workload (typical corner, 1.125 GHz, activity from the bench's workload run
on the final netlist):

==========================  ==========  ==========
part                        budget      signoff-08
==========================  ==========  ==========
clock tree and clock gates  \-          9.0 mW
sequential                  \-          15.2 mW
combinational               \-          7.6 mW
logic in all                45 mW       31.8 mW
SRAM macros                 32 mW       57.4 mW
block                       77 mW       89.2 mW
==========================  ==========  ==========

Leakage is 1.0 mW of these. The logic came in under its estimate. The SRAM
part exceeded it: the specification's limits add 5 mW for each 256x128 macro
and 3 mW for each 256x64 macro to the power that the macros' own views give,
and the views give 3.17 mW for each macro on the workload, 25.4 mW for the
eight. The budget had taken the 32 mW as the macros' whole power. Both SRAM
figures rest on typical-only views and are estimates.

Release 2.0 gates each macro's clock with its chip enable and each output
FIFO entry's with its write. The sign-off run signoff-14 measured 79.3 mW on
the same workload: 10.4 mW in the clock tree and gates, 14.5 mW sequential,
7.3 mW combinational, and 47.1 mW in the macros, whose views now give
15.1 mW for the eight (*Cacao-FEC release 2.0: power and clock*).

RTL freeze
----------

The RTL is frozen at commit 4ad5715. The sign-off run on the routed block of
that RTL asked for no change to it. A later change to the RTL needs a reason
from a report, a review or a failing test, named in its commit.

Verification plan
-----------------

The reference model (``model/``) is bit-exact to this specification. It
encodes product-code frames, passes them through a seeded channel that
quantizes to 3-bit LLRs, and decodes them as above. The testbench compares
every output beat with the model's and checks the port rules of *Cacao-FEC
interface*. The cases of the design review and its tests are listed in
*Cacao-FEC design review*.

Release 4.0
-----------

Release 4.0 is release 3.2's function built from its own sources. Release
3.2 added the converged iteration to release 3.1 in metal only, from spare
cells, and kept its RTL, model, bench and cases as patches over release
3.1's. Release 4.0 folds those patches into the sources and lays the block
out again from synthesis on, with a fresh spare pool. Its outline, pins,
timing windows and abstract are release 1.0's, and every mask is new. This
plan was reviewed once before the layout runs (*Cacao-FEC design review*,
section Release 4.0 plan review), and the findings' fixes are written in.

What is folded
~~~~~~~~~~~~~~

===================  ==========================================================
part                 release 4.0
===================  ==========================================================
RTL                  ``cf_decode_core``: ``rows_clean``, ``cols_clean`` and
                     ``converged[2:0]``, which feed ``status_word[7:5]``
model                ``decode_frame_status`` and its tests at each edge of the
                     field
case generator       the ``converged`` family of 15 frames
bench and cases      the specification's locked bench and beat files, which are
                     release 3.2's (the field printed, 4,096 expected beats,
                     ``converged_0`` added and three expected files changed)
bench runs           release 3.2's twelve (*Cacao-FEC verification plan*,
                     section Release 4.0)
planted faults       release 3.1's sixteen, of which the drop-count fault is
                     planted over the new status word, and the converged test
                     without the column solves
===================  ==========================================================

The patch set leaves the head, and release 3.2's commit keeps it. The field,
its edges and its reset are given in *Cacao-FEC interface*, section
Converged iteration, and in this specification under Status of a frame.

What is laid out again
~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` builds the release from synthesis on in a clean checkout,
at 8 threads, with the plans of release 3.1 unchanged:

* the floorplan, macro placement and pin plan of *Cacao-FEC floorplan, pins,
  power grid and clock*, so that the abstract stays release 1.0's;
* the power grid on M8 and M9;
* the clock tree plan of release 3.0 (SLVT tree, sized gates and the leaf
  trim that takes either side of the mean), with two settings of the tree
  builder changed after the first layout run, below;
* the spare pool plan of *Cacao-FEC release 3.1: spare cells for metal-only
  fixes* (147 clusters, 2,438 cells, placed after global placement);
* the repair stages, which read the output budgets as sign-off times them.

The first layout run (route-18) put one branch of the clock tree a level
deeper than the rest, for 1,309 of the 11,814 registers, and the tree
builder delayed every other branch to its own skew limit of 15 ps, so the
mean register arrival at SS came to 248.7 ps, over the 240 ps goal. The
release gives the builder a skew limit of 25 ps, the spread limit, and
leaves of 44 sinks instead of 40. The leaf trim then narrows the spread as
before, and every register sits at one depth (route-19, run record
release40-01).

Every script finds its objects by query: the lanes' registers, the ingress
and output FIFO registers, the slices and the pass-through by their RTL
names, and the pins by the pin plan. None names a generated cell or net, so
the new registers need no edit in the flow. The five new flops are decode
control registers (``u_core.*``) and are stitched into the chains by
location, which gives 11,591 chain flops where release 3.1 had 11,586: 16
chains of 724 or 725 flops.

Figures expected to move
~~~~~~~~~~~~~~~~~~~~~~~~

The netlist changes in one corner of the control, but global placement,
the tree and routing run again on all of it, so every figure moves by the
noise of a new placement. The record allows 2% on each main figure; a move
beyond that is explained from a report of the release run.

====================  =================  ===================================================
figure                release 3.2        expected in release 4.0
====================  =================  ===================================================
placed cells          47,284             within 2% of 47,284: five flops and the gates of
                                         their cones from the new synthesis, where release
                                         3.2 used 100 spares, plus the repair cells of a
                                         new placement
status path           +94.4 ps into      above 0 at SS, like every path; the new paths run
                      ``converged`` at   from the solver entry registers through the clean
                      SS (spares)        rule (``columns_clean``, a gate term) into
                                         ``converged``, ``rows_clean`` and ``cols_clean``,
                                         and from ``converged`` through the status word to
                                         the output data register, and are reported by
                                         name
hold cells            1,330              moved by the new placement and tree, since the
                                         chains are stitched anew by location and every
                                         hop and port path is timed again; reported by
                                         class and stage
power (TT, workload)  83.74 mW           about 83.8 mW: five flops and their clock, the
                                         pool's tied inputs as before
mean arrival, spread  226.8, 19.6 ps     within 240 and 25 ps at SS, moved by the tree
                                         builder's new leaf clusters
setup, hold           +41.2, +9.8 ps     above 0 in both modes, moved by placement
====================  =================  ===================================================

ECO stage on the new base
~~~~~~~~~~~~~~~~~~~~~~~~~

The metal-only ECO stage serves the next fix on release 4.0's routed
database. Its targets, files and folder are named for that use (``make
metal-eco``, ``eco/``, ``build/metal_eco`` and the level
``cacao_fec_metal_eco``), its configuration includes the block's limits,
and its frozen start is release 4.0's final DEF. A patch that names
generated gates is written at run time by a generator that finds them by
query in the start netlist, so the trial, the hold test and the overflow
test run on any release's layout. The release runs them on release 4.0's
layout with the configuration's frozen, equiv, slack, routing, drc and lvs
items, as run eco2-01 did on release 3.1. ECO 1's cones are mapped onto the
new pool by the mapping alone, and the share within reach is recorded
beside release 3.1's 781 of 781.

Release checks
~~~~~~~~~~~~~~

* ``make signoff`` with ``--record``, then with ``--release`` from a clean
  checkout of the release commit, rebuilding the layout byte for byte;
  SIGNOFF PASS with nothing pending, or the item pending with its best
  figure and its reason.
* Equivalence of the final netlist against the folded RTL, the 16 chains
  shifted in simulation with their lengths, the seventeen planted faults,
  coverage and mutants on the locked bench.
* Every target of release 3.2: setup at SS at 0.800 ns and hold at FF in
  both modes, at most 87.0 mW, mean arrival at most 240 ps and spread at
  most 25 ps at SS, 1,460 frame cycles, the abstract LEF equal to release
  1.0's, static drop within 3%, SLVT within 35%, slices within 2 um, the
  pass-through at two stages, the pool check, no unloaded cell outside the
  listed pool, hold cells by class, placed cells against about 51,000.
* DRC on all of the die's 360 windows, or as near as further draws of
  sign-off's DRC (72 windows a draw) reach, with the windows that remain
  named.
* The power on the workload with its split, the clock arrival and spread
  at SS with FF beside, hold cells by class and stage, the worst paths into
  the converged registers, and the four-state simulation after reset.
* The layout's run record with its pictures (final layout, clock tree,
  spare pool), and a table of release 4.0 against release 3.2.
* The release's final DEF and GDS held by their sha256, from which every
  metal-only ECO starts.
* The views of release 4.0's own layout, the view check and the abstract
  check, and the integration notes and the README's tables.
* ``signoff run ... --only lock`` at the commits of releases 3.1 and 3.2,
  whose bench and beat files are release 3.1's at the locked paths, so the
  lock check is expected to fail there, as it does at releases 1.0 and 1.1.

Release 5.0
-----------

Release 5.0 adds a derivative level, ``cacao_fec_sq``: release 4.0's RTL,
bench, model and function laid out in a square die of the block's area at
48% utilization, with the block's pin orders on each edge, the block's
timing windows and its limits at 0.800 ns. Its die may be at most
35,100 um2, and its width over its height lies from 0.99 to 1.01. Its plan
(outline, macros, lane array, pass-through bands, pins, grid, clock, spare
pool, scan and what both levels share) is *Cacao-FEC release 5.0: the
square-outline derivative*. The block ``cacao_fec`` stays as released, and
its layout is rebuilt byte for byte from the same checkout, in which both
levels sign off.
