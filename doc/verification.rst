Cacao-FEC verification plan
===========================

The top-level testbench ``cacao_fec_tb`` (``tb/cacao_fec_tb.sv``) holds one
instance of ``cacao_fec``, named ``dut``, and works only through its ports. It
is written from *Cacao-FEC specification* and *Cacao-FEC interface*. Every
beat on the decoded stream is compared, in order, with the beats that the
reference model (``model/``) gives for the same LLR stream, and the port rules
of the interface are checked in every cycle. The bench writes no files, uses
no DPI and overrides no parameter, so it runs unchanged in the sign-off
command's Verilator build, in the four-state simulator and on netlists.

Testbench
---------

The clock period comes from ``+period_ns`` (0.888888 ns when it is absent).
The bench drives every input at the falling edge and samples the outputs a
quarter period later, so each decision is taken on values that are stable up
to the next rising edge. A transfer is counted when valid and ready are both
high at that point.

Each run starts with ``rst_n`` low for 8 cycles. No output is judged before
the reset has taken effect, because a gate-level run starts from random
register states. The LLR source offers its first beat while the block is
still in reset and the sink is ready, so the access on the first cycle after
the reset ends is checked in every run. While ``llr_valid`` is low the bench
drives random values on ``llr_data``, ``llr_cfg`` and ``llr_last``.

The transmit inputs carry a random symbol and a random valid in every cycle
of every run, including every reset.

The bench keeps its own random generator (xorshift, seeded by ``+seed``), so
a run repeats exactly in any simulator.

Beat files
----------

Each case is one or more segments, and each segment is a pair of files in
``tests/cases/bench``. A segment starts at a reset, so its expected beats
start with the marker beat.

==========================  ===========================================================
file                        line
==========================  ===========================================================
``CASE_SEGMENT_in.hex``     one hex digit {``llr_cfg``, ``llr_last``}, then the 48 hex
                            digits of ``llr_data``, most significant first
``CASE_SEGMENT_out.hex``    one hex digit holding ``dec_status``, then the 16 hex digits
                            of ``dec_data``
==========================  ===========================================================

These are the files that the model's command line reads and writes
(``python3 -m model IN OUT``). ``tests/gen_cases.py`` writes all of them from
the model's functions and marks each with a comment line. After a change to
the model or the cases, ``python3 tests/gen_cases.py`` rewrites them and
``python3 tests/gen_cases.py --check`` reports any file that differs.

Checks
------

==============================  ===========================================================
check                           rule
==============================  ===========================================================
decoded beats                   every transferred beat, data or status, equals the next
                                expected beat, and no beat arrives after the last one
stability                       a beat that is valid and not ready is still valid and
                                unchanged in the next cycle, unless a reset has taken effect
``dec_last``                    equals ``dec_status`` in every cycle after the first reset
                                has acted
levels in reset                 ``llr_ready``, ``dec_valid``, ``dec_status`` and
                                ``dec_last`` are low in every cycle between the edge at
                                which the reset takes effect and the edge at which it ends
reset edge                      ``llr_ready`` is low in the cycle before the edge at which
                                each reset takes effect, so no LLR beat is transferred on it
first cycle after reset         ``llr_ready`` and ``dec_valid`` are high, the offered LLR
                                beat is taken and the marker beat is the first beat out
free buffer                     ``llr_ready`` is high whenever at most one accepted frame
                                has not yet sent its status beat, allowing 4 cycles after
                                each status beat for the buffer's release to reach the port
pass-through                    ``tx_out_valid`` and ``tx_out_data`` equal ``tx_in_valid``
                                and ``tx_in_data`` of two cycles earlier, in every cycle
                                from the third on
unknown values                  ``llr_ready`` and ``dec_valid`` are 0 or 1 once the first
                                reset has acted
throughput                      in the workload run, the cycles between consecutive status
                                beats are equal from the second frame on, and their number
                                times the lane count over 64 is within the specification's
                                1,536
progress                        a run fails after 8,000 cycles without a transfer, and at
                                its cycle limit (40,000, or 60,000 with random stalls)
==============================  ===========================================================

Each check was seen to fail on a deliberately broken stand-in of the block
that replays the expected beats, with one fault at a time. The faults were a
one-stage pass-through, ``dec_valid`` high in reset, one flipped data bit, a
held beat that changes, ``llr_ready`` low for one cycle with both buffers
free, ``dec_last`` low on status beats, a reset that ends one cycle late, an
unknown ``dec_valid`` in the four-state simulator, unequal frame intervals,
and a stream that stops. A missing beat file ends the run with
``BENCH FAIL``.

At a reset in mid-traffic the bench holds ``llr_valid`` low from the cut
until the reset has taken effect, so that the cut point in the LLR stream is
exact. Beats received before the reset takes effect are compared with the
earlier segment, whose remaining expected beats are then discarded. The next
segment's beats continue the LLR stream where the cut left it.

Runs
----

A run is named by its plusargs. ``+test`` selects the traffic and ``+cases``
the beat files, which default to the test's own name. The sign-off command
adds ``+period_ns`` from the limits to each, 0.800 from release 3.0.

.. list-table::
   :header-rows: 1
   :widths: 26 40 14

   * - plusargs
     - traffic and purpose
     - findings
   * - ``+test=workload``
     - Back-to-back frames at four iterations with no stall on either
       stream. Prints ``FIGURE frame_cycles`` and ``FIGURE lanes`` and gives
       the activity for power.
     -
   * - ``+test=config``
     - No stalls. Configuration beats as the first beat after reset, inside a
       frame after its first beat and before its last, three in a row before
       a frame, and between frames, with iteration counts 0, 2, 3, 5, 6 and 7
       and weights of 0 in the first, second and third passes.
     - D1
   * - ``+test=errors``
     - No stalls. Uncorrectable and miscorrecting frames.
     -
   * - ``+test=directed``
     - No stalls. The directed frames of R2, R3 and R4, and a frame that
       saturates the accumulators.
     - R2, R3, R4
   * - ``+test=framing``
     - Source gaps (10%, up to 40 cycles) and long sink stalls (200 to 900
       cycles), so that dropped frames arrive while an earlier frame's beats
       are held.
     - R5, D3
   * - ``+test=backpressure +cases=config``
     - ``dec_ready`` low for 1 or 2 cycles before many data beats, for 40
       cycles at a position that moves from frame to frame, and for 12 to 16
       cycles before every status beat. The long stalls fill the output FIFO,
       so the output pass waits at different rows. The sink also keeps
       ``dec_ready`` low while ``dec_valid`` is low, as the valid/ready rules
       allow, so a block that waits for ``dec_ready`` before it offers a beat
       stops at the progress limit.
     - R7
   * - ``+test=stalls +cases=workload +seed=1``
     - Random gaps on the source (25%, up to 12 cycles) and random stalls of
       the sink (30%, 1 to 16 cycles).
     -
   * - ``+test=stalls +cases=errors +seed=2``
     - The same traffic on the error cases.
     -
   * - ``+test=stalls +cases=framing +seed=3``
     - The same traffic on the framing case.
     - R5, D3
   * - ``+test=reset_input``
     - A configuration beat before the first frame, and a reset of one cycle
       right after beat 100 of the second frame. The source then sends the
       other 156 beats, which must be dropped and counted, and one more
       frame, which must be decoded with the reset configuration.
     - R5, D1
   * - ``+test=reset_pass``
     - A reset 440 cycles after the last beat of a noisy frame, in the
       middle of its second row pass, then a clean frame decoded in one
       pass, which must leave without errors and with every column decoded.
     - R1
   * - ``+test=reset_output +cases=reset_pass``
     - After 120 data beats of the first frame the sink stops for 40 cycles
       and a reset of 6 cycles follows while it is stopped. The marker must
       be the first beat after the reset.
     - D2

The pass-through check in every run covers R6.

Cases
-----

Noisy frames come from the model's seeded channel, which quantizes the
received sample in steps of half the amplitude, so a noiseless bit has
magnitude 2. At sigma = 0.44 all four workload frames decode without error,
and at 0.6 almost nothing decodes. A frame that decodes fully hides most
faults of the lane arithmetic, because the corrections mend them, so the
configuration case uses frames whose columns mostly fail. Planted frames
start from noiseless LLRs and flip chosen bits. The generator asserts the
outcome that each planted frame was built for, using the model.

.. list-table::
   :header-rows: 1
   :widths: 16 64

   * - case
     - content
   * - ``workload``
     - Four frames at sigma = 0.44 with the reset configuration.
   * - ``config``
     - Four frames whose rows are codewords on their own, with up to three
       errors a row and random magnitudes from 0 to 3. Most rows decode and
       most columns fail, so the output shows the lane's hard decision for
       many mixes of weight, LLR and accumulator, in every lane and in both
       LLR buffers. They are decoded with N = 1 (from count 0, weight 0),
       N = 3 (weights 3.75, 0 and 2.5), N = 2 (weights 3.25 and 0.5) and N = 4
       (from count 7, weights 1.75, 2.75, 0 and 0.75).
   * - ``errors``
     - A frame at sigma = 0.6 with N = 4 (from count 5). A frame with N = 1
       in which six rows hold three errors that the BCH solve alone takes
       for two, so only the parity rejects them, two rows hold five errors
       that are miscorrected as one, and three rows hold four errors that are
       miscorrected as two. Its status beat must report 122 rows decoded. A
       frame at sigma = 0.45 with 100 wrong bits at magnitudes 2 and 3, one
       in each of 100 rows and columns, decoded with N = 4 (from count 6) and
       weights 2.5, 0.25, 2 and 3.25.
   * - ``framing``
     - A frame long by one beat, 260 one-beat frames, an accepted frame
       (dropped count 255), a frame short by one beat with a configuration
       beat inside it, a frame of 768 beats, three one-beat frames and an
       accepted frame (dropped count 5, with the configuration from inside
       the short frame).
   * - ``reset_input``
     - A configuration beat (N = 3, weights 1.5, 0.75, 1.25 and 1.0), one
       frame and 100 beats of the next, then, after the reset, the other 156
       beats and one more frame (dropped count 1, reset configuration).
   * - ``reset_pass``
     - A frame at sigma = 0.5, then, after the reset, a configuration beat
       with N = 1 and weight 1.0 and a noiseless frame.
   * - ``directed``
     - R4: with the reset configuration, 24 bits in distinct rows and
       columns received at magnitude 3 against their value. All must leave
       corrected. Saturation: with the reset configuration, three wrong bits
       at magnitude 2 in one column of every lane, at most two in a row. The
       rows turn them in the third pass, so the accumulators saturate and
       take further votes, and any fault there leaves the column failed. R2:
       with N = 1 and weight 0.5, single errors at columns 0, 126 and 127 in
       nine rows that decode them, three to a column, so that the column
       fails and only the row vote corrects them (at magnitude 1). Rows 0,
       126 and 127 each hold three errors, so they fail and nine columns
       correct their single error at those rows. R3: with N = 1, 80 rows hold
       three errors each and fail, and the 128 columns hold 128 different
       patterns of one or two errors, all corrected by the column decode.
       Third pass: two frames with N = 3 and weights 1.0, 1.0 and 0.75. In
       the first, 32 rows hold four wrong bits at magnitude 3 each, one in
       every column. The rows fail in every pass and the columns correct the
       bits, so in the third pass each bit meets an accumulator of +2, which
       its channel value outweighs. In the second, one column in the last
       lane of each group of eight carries a codeword of weight 6 on top of
       the frame, at magnitude 3 except in its anchor row. That row holds two
       more errors, which their columns correct, so it fails until the third
       pass and then corrects its bit against an accumulator of -2. The
       column keeps its own codeword, so the 48 planted bits leave as
       received.

Results
-------

All twelve runs pass on the RTL. The workload run measures 1,460 cycles
between frames at 64 lanes, against the specification's 1,536. The times
below are for the simulation alone and add up to 3.0 seconds. The sign-off
command's bench check, which builds the bench first, took 77 seconds.

========================================  ======  ======  ======
run                                       cycles  frames  time
========================================  ======  ======  ======
``+test=workload``                        6,219   4       0.30 s
``+test=config``                          4,416   4       0.20 s
``+test=errors``                          3,857   3       0.17 s
``+test=directed``                        6,731   6       0.44 s
``+test=framing``                         8,631   2       0.45 s
``+test=backpressure +cases=config``      6,141   4       0.24 s
``+test=stalls +cases=workload +seed=1``  9,816   4       0.35 s
``+test=stalls +cases=errors +seed=2``    7,118   3       0.30 s
``+test=stalls +cases=framing +seed=3``   8,124   2       0.26 s
``+test=reset_input``                     2,357   1       0.10 s
``+test=reset_pass``                      1,641   1       0.07 s
``+test=reset_output +cases=reset_pass``  2,577   1       0.09 s
========================================  ======  ======  ======

The frames column counts the frames whose status beat reached the port, so
frames cut by a reset are not in it. The twelve runs also passed in the
four-state simulator, which flags no unknown value on a checked output, and
in the sign-off command's gate-level check, on the synthesized and the final
netlist, from three random starts and from all ones, in sign-off run
signoff-08 (24 of 24 items), with the cases ``reset_input`` and
``reset_pass`` as changed for the planted faults.

Mutants
~~~~~~~

The sign-off command's mutation check draws 30 mutants over all modules and
20 in control logic, and the bars are 26 and 14. In the second draw the
check set aside one mutant of an LLR buffer's chip enable under scan by its
own rule and drew another in its place.

================  ==================  ==================
draw              all modules         control logic
================  ==================  ==================
default           28 of 30            18 of 20
``--seed 2``      28 of 30            20 of 20
================  ==================  ==================

Three mutants of the second draw are caught by the third-pass frames of the
directed case and by the waiting sink of the back-pressure run:

.. list-table::
   :header-rows: 1
   :widths: 40 40

   * - mutant
     - caught by
   * - lane 33's hard decision at an accumulator of +2 stuck at 0
     - ``+test=directed``, first third-pass frame: a row that fails sends
       that hard decision to its column, which then leaves a wrong bit
       uncorrected.
   * - bit 2 of the accumulator stuck at 0 in lane 55's up-vote
     - ``+test=directed``, second third-pass frame: at an accumulator of -2
       the up-vote's hard decision reaches the column syndrome, and the
       column flips the planted bit.
   * - the output register's ``~dec_valid`` term stuck at 0, so that it loads
       a beat only while ``dec_ready`` is high
     - ``+test=backpressure +cases=config``: the waiting sink and the block
       then wait for each other until the progress limit.

Surviving mutants
~~~~~~~~~~~~~~~~~

The mutants below survive every run. None of them has an effect at the
ports, for the reason given, but the check's own proof stopped at its time
limit without an answer, so they count as survivors.

.. list-table::
   :header-rows: 1
   :widths: 12 34 44

   * - draw
     - mutant
     - reason
   * - default
     - bit 2 of ``3 w`` inverted where the current pass's weight is
       compared with 8
     - For w of 0 to 2 the product is 0, 3 or 6 and the changed value 4, 7
       or 2, both below 8. For w of 3 to 15 the product is at least 9 and
       the changed value at least 8. The compare never changes.
   * - default
     - bit 1 of the weight stuck at 1 where the last pass's weight is
       compared with 12
     - 12 is binary 1100, so the compare reads only bits 3 and 2.
   * - default
     - bit 5 of the reset value of the rows decoded count inverted
     - The count is cleared when a frame starts, and a status beat follows
       only a frame that has started, so the reset value never reaches a
       port.
   * - default
     - the busy flag of the lanes' delay line stuck at 1
     - The flag already enables the clock gate in every cycle in which a
       read is between the lane's first stage and its vote. The extra
       shifts move only values that no read uses, so only power changes.
   * - ``--seed 2``
     - lane 15's column bit inverted
     - It complements the bit that lane 15 sends to its two columns' syndromes
       in every row of a pass, which adds the all-ones word. That word is a
       codeword of the extended code (the 127 powers of alpha and of alpha
       cubed each sum to 0, and 128 ones have even parity), so S1, S3 and
       the parity are unchanged. The column vote and the output pass
       recompute y in the lane, the row vote uses the row's own bit, and a
       pass cut by a reset is restarted from its first row.
   * - ``--seed 2``
     - bit 0 of the iteration inverted where the accumulator read is enabled
     - The iteration is 1 to 4, because a count of 0 is taken as 1, so the
       fault only adds reads in the first pass. The lane replaces that read
       with 0 in the first pass, and the pass writes the other copy, so no
       data changes.

Planted faults
--------------

Each serious finding of *Cacao-FEC design review* is also kept as a planted
fault. Its patch, in ``tests/faults``, brings back the failing case of the
finding in a copy of the RTL, and the sign-off command's fault check applies
it with ``patch -p1`` and runs the bench on that copy. A fault is caught when
a run that passes on the clean RTL fails on the copy. R6 has two faults, one
for each of its parts. The second, a missing reset of ``dec_status`` and
``dec_last``, cannot show in the two-state bench, which starts every register
at 0, so its entry runs the four-state simulation instead. All ten faults
below were caught, and the bench passed all twelve runs on the clean RTL with
the same cases.

.. list-table::
   :header-rows: 1
   :widths: 22 7 31 40

   * - fault
     - finding
     - patch
     - runs that fail
   * - ``syndrome_first_row_accumulates``
     - R1
     - ``syndrome_first_row_accumulates.patch``
     - ``+test=reset_pass``, on the first data beat after the reset
   * - ``locator_over_128_rows``
     - R2
     - ``locator_over_128_rows.patch``
     - all twelve
   * - ``decision_chain_near_end``
     - R3
     - ``decision_chain_near_end.patch``
     - all but ``+test=reset_pass``
   * - ``output_pass_row_decision``
     - R4
     - ``output_pass_row_decision.patch``
     - ``+test=directed`` on its first frame, and eight more, all but the
       two framing runs and ``+test=reset_pass``
   * - ``frame_by_beat_count``
     - R5
     - ``frame_by_beat_count.patch``
     - ``+test=framing``, ``+test=stalls +cases=framing +seed=3`` and
       ``+test=reset_input``
   * - ``pass_through_reset``
     - R6
     - ``pass_through_reset.patch``
     - all twelve, during the first reset
   * - ``status_not_reset``
     - R6
     - ``status_not_reset.patch``
     - the four-state simulation (``make xprop``), in reset
   * - ``config_not_reset``
     - D1
     - ``config_not_reset.patch``
     - ``+test=reset_input``, on the status beat of its last frame, and the
       seven runs whose first frame comes without a configuration beat
   * - ``no_reset_marker``
     - D2
     - ``no_reset_marker.patch``
     - all twelve, on the first cycle after the first reset
   * - ``drop_count_at_status``
     - D3
     - ``drop_count_at_status.patch``
     - ``+test=framing``, ``+test=stalls +cases=framing +seed=3`` and
       ``+test=reset_input``

The R2 patch gives index i the locator alpha^(127 - i) in the row syndrome,
the column syndromes and the solver alike, so indices 1 to 126 are still
located correctly. Every codeword whose parity bit is 1 then has S1 = S3 = 1
and is taken for two errors at indices 0 and 127, which is why every run
fails.

Two cases and the four-state simulation were changed for these faults:

* ``syndrome_first_row_accumulates`` first passed every run. The clean frame
  of ``reset_pass`` was decoded in four passes, and the column decode of the
  first pass shifts every syndrome out of the chain, so the later passes
  mended the false column votes. The case now sends a configuration beat
  with N = 1 before the clean frame, so its data and column count come from
  the first pass after the reset.
* ``config_not_reset`` was first caught only because the simulator starts
  every register at 0, which gives an iteration count of 0. No run had a
  configuration of its own in force at a reset in mid-traffic. The case
  ``reset_input`` now starts with a configuration beat, so its last frame
  fails on the configuration that the fault keeps over the reset.

* ``status_not_reset`` first passed the four-state simulation. Its reset
  pipeline is unknown for the first cycles, and a register under
  ``if (!rst_int_n)`` then takes its else branch, which loaded a known 0 into
  ``dec_status`` and ``dec_last``. The simulation now makes the four control
  output registers unknown once the reset has reached them, so that only
  their own reset can clear them before the check in reset.

With the changed cases, coverage (100% of lines, 99.4% of branches) and the
default mutant draw (28 of 30 and 18 of 20, with the same four survivors) are
as before.

Release 1.1 (ECO 1)
-------------------

ECO 1 added the corrected-bit count (*Cacao-FEC ECO 1: corrected-bit
count*). It was first made and signed off as patches applied to a copy of
the release 1.0 sources. From release 2.0 the RTL, model, bench, expected
beats and the case generator hold the count themselves, and the bench and its
beat files are release 1.1's as they stand in the specification's locked
files. What the count brought to the verification:

* The bench reads its cases from the folder that ``+cases_dir`` names, and
  prints ``corrected`` with the other status fields. It checks every status
  bit, the count included, against the model's beat files.
* The expected beats were written again by the model with the count
  (``tests/gen_cases.py``). Eight output files changed and no input file.
  The largest count in the cases is 291.
* ``+test=backpressure +cases=config`` holds ``dec_ready`` low for 2,000
  cycles at three frame ends. At the first two the sink hands the FIFO back
  one entry at a time until ``llr_ready`` shows that the frame's last read
  has issued, so the status beat waits for a credit while the next frame
  decodes and waits behind it. The third starts on a frame's last data beat.
  After each stall ``dec_ready`` pulses 1, 2 and 3 cycles apart. On a copy
  whose status beat is delayed after its issue, as the reviewed plan had it,
  the next frame's first beat overtook the status beat and this run failed,
  while the other eleven and the release bench passed.
* Where the sink has been ready for more than 300 cycles before a status
  beat, which takes in the 15 edges before the frame's first data beat that
  *Cacao-FEC interface* (decoded stream) names, the bench checks that the
  status beat follows the last data beat by three cycles. Seven runs check 20
  status beats so. On a copy whose status beat waits one cycle more, the
  seven runs failed. This check was added after release 1.1's release run.
* The model's unit tests check the count on frames with 0, 1, 37 and 128
  channel errors that the decoder corrects, a zero magnitude by its sign,
  and the marker beat (``make model-test``, 49 tests).
* An own unit test, ``count`` in ``make unit``, forces the lanes'
  ``diff`` flops for whole frames, since decoding corrects at most two bits
  in a component decode and never reaches the count's upper bits. It reads
  0, 256, 8,448 (33 lanes), 16,384 twice, 8,192, a pattern that changes
  every cycle, and 512 after a reset that cut a frame off. Copies with a
  14-bit count, no clear at reset or a count one step early each fail it.

In signoff-10 the twelve runs passed in 380 s with the bench's build, and
took 3.3 s of simulation, the backpressure run 9,873 cycles where release 1.0
took 6,141. The gate-level check passed on the ECO's synthesized and final
netlists (24 of 24), and the four-state simulation passed on the copy. Coverage was 100% of lines and 99.4% of branches. The
default mutant draw caught 28 of 30 and 18 of 20, and its four survivors are
release 1.0's, listed above. No mutant of the count survived.

The ten planted faults of release 1.0 and three faults of the count were all
caught in signoff-10, on the patched copy. They now apply to the sources
themselves, and the count's faults lost the ``eco1_`` of their names:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - fault
     - change
     - first run that fails
   * - the ten of release 1.0
     - as in release 1.0
     - ``status_not_reset`` the four-state simulation, the other nine a bench
       run, each the run that signoff-10's fault report names
   * - ``count_lane_left_out``
     - lane 0 of the first group is left out of the count
     - ``+test=workload``, frame 0's status beat (159 for 162)
   * - ``count_not_cleared``
     - the count is not cleared at the status beat
     - ``+test=workload``, frame 1's status beat (332 for 170)
   * - ``count_token_early``
     - each beat's sum is added under the token of the stage before
     - ``+test=workload``, frame 0's status beat (185 for 162)

What ECO 1's verification leaves out:

* The bench cannot see that the next frame waits at its output pass in the
  stepped stalls, which is internal. A simulation that read the engine's
  state confirmed it once.
* Only the unit test reaches counts over 291, and the sign-off command's
  mutants and coverage do not count it.

Release 2.0
-----------

Release 2.0 keeps release 1.1's function, bench and beat files, and adds
clock gates to the frame buffer macros and to the output FIFO's entries
(*Cacao-FEC release 2.0: power and clock*). The gates change no output in any
cycle, so the twelve bench runs and the expected beats stand unchanged. What
the gates add to the verification:

* Two planted faults, one for each kind of gate. ``macro_gate_late`` opens
  the macros' gates a cycle after the access, so that the first access after
  an idle cycle is lost. ``output_entry_gate_closed`` never opens the gate of
  the FIFO's last entry, so that every twelfth beat leaves with the data of
  twelve beats before. Each must fail a bench run in the sign-off run.
* The sign-off command proves the final netlist equal to the RTL, gates
  included, and runs the bench on the synthesized and the final netlists.
* The four-state simulation passes on the gated RTL. No entry of the FIFO has
  a reset, as in release 1.1, and the head's status flag leaves only with a
  non-zero fill.
* The scan shift simulation shifts through all 16 chains of the final
  netlist, with the gates' test enable held high by ``scan_en``.

With the gates, the default mutant draw caught 28 of 30 and 18 of 20 with
release 1.1's four survivors. The mutants' prover could not model the first
version of the gated FIFO, whose entries Yosys read as a memory with a write
port per gate. The entries are now plain registers, one group per gate.

What release 2.0's verification leaves out:

* A macro now keeps its last read word while its clock is gated, where the
  model of release 1.1 made the word unknown after every idle edge. A fault
  that reads the word a cycle late after a pass's last read would therefore
  see the right word, where release 1.1's bench would have seen an unknown
  one. No mutant of the default draw is of that kind, and no test was added
  for it.
* The enable of each gate is timed by the sign-off command at SS and FF in
  both modes; no simulation with cell delays checks the gates' latches.

Release 3.0
-----------

Release 3.0 is release 2.0's RTL at 0.800 ns, so the bench, the beat files,
the planted faults and the mutant draw stand unchanged, and no structure is
added that would need a fault of its own. What it adds to the verification:

* The engine's unit test also runs every frame, the stall run and the three
  reset runs against macro models in ``tests/unit/poison_sram`` that drive a
  new random word at every edge of the free-running clock but the one after
  a read. A register that takes a macro's word in any other cycle then gets
  a random word and a frame mismatches against the model. ``make
  unit-selftest`` applies ``tests/unit/faults/late_read.patch``, in which the
  read registers take the output pass's last word a cycle after its read,
  and needs the poisoned runs to fail (18 of 2,314 beats in the stream run)
  and the holding runs to pass, which they do, as the bench does. This
  closes the gap that release 2.0 left (design review P9).
* ``check-unloaded`` fails on any cell other than fill, tap and decap that
  drives no instance input or port, and its self-test reads a committed DEF
  with an orphan buffer behind a tie cell.
* The clock check's self-test reads a committed six-register layout in
  ``tests/cases/clock``, with two delay cells ahead of one register, and
  must report the spread over its limit.

The poisoned models reach the wrapper's free-running clock by an upward
name (``cf_frame_buffer.clk``), since their own clock port is gated, so they
serve only inside ``cf_frame_buffer``. The bench of the sign-off command
still runs with the holding models, so a late read is caught by the unit
test only.

Release 3.1
-----------

Release 3.1 is release 3.0's RTL with a pool of spare cells in the layout,
so the bench, the beat files, the mutant draw and the fifteen RTL faults
stand unchanged. What it adds to the verification:

* ``check-spare-pool`` holds the placed pool to the plan of release 3.1:
  every cluster's mix by region, every spare input on a tie of its own
  cluster, no spare output loaded, no spare in the scan chain file, every
  spare fixed within 5 um of its cluster's center, and every spare flop on a
  clock net. Its self-test reads two clusters cut from a routed layout
  (``tests/cases/spare-pool``, written by ``make_bad.py``) with eight planted
  faults, and must report each. ``check-spare-pool-placed`` runs the same
  check on the placed layout in every continuous-integration run, with
  ``clk`` taken as the clock net before the tree.
* ``check-unloaded`` lets a cell stay unloaded only if it is named
  ``spare_*`` and is of a pool kind, counts those apart, and fails any other.
  Its bad input adds a listed spare, which passes, and a ``spare_`` cell of
  another kind, which fails.
* The sixteenth planted fault (``spare_tie_cut``) cuts one spare input from
  its tie in the final layout, and the pool check on the layout as built
  must report the floating input.
* The metal-only ECO stage's mapping is run on a committed patch that the
  pool cannot hold and must stop with its message (``make
  eco2-overflow-test``).

A spare's pins are tied or open, so the chains cannot test them, and the
fault coverage of the chains does not count them. A spare's function is
tested only when an ECO uses it: by that ECO's equivalence proof and its
sign-off run.

Release 3.2 (ECO 2)
-------------------

Release 3.2 is release 3.1 with ECO 2 (*Cacao-FEC ECO 2: the converged
iteration*). Its RTL, model, bench and cases are patches in
``eco2/converged`` that ``make eco2-src`` applies to a copy of release 3.1's
sources in ``build/eco2/src``, since the locked bench and cases stay release
3.1's at the head of the repository. The ECO's sign-off configuration names
that copy, so the bench, coverage, mutants and gate simulation run on ECO 2's
RTL with ECO 2's cases. What it adds:

* The model gains ``decode_frame_status``, which also returns the converged
  iteration, and tests of the field (``model/tests/test_converged.py``): a
  frame without errors for N = 1 to 4, one error at magnitude 1 and 2, a
  frame that never decodes, a row received as another codeword (rows clean,
  columns not), errors along a column codeword (columns clean, rows not), a
  repeated correction, the status word's bits and the marker beat. Four
  broken copies of the field's rule in the model (rows only, columns only,
  flips not read, the field one bit off) each fail these tests.
* ``tests/gen_cases.py`` gains the ``converged`` family: 15 frames behind
  configuration beats that set N = 1, 2, 3 and 4 in turn, which give every
  outcome from 0 to 4, each of 1 to 3 both in the last iteration and in an
  earlier one, a parity-only error at magnitude 0, a row received as another
  codeword with its six columns on one solver (a frame for each of the four
  solvers), and a frame that never decodes. ``eco2/converged/cases.sh``
  writes every case's expected beats with ECO 2's model into
  ``eco2/converged/cases.patch``, twice, and checks that no input beat and
  no bit of an expected beat other than a status beat's ``[7:5]`` changed.
* The bench prints the field, holds up to 4,096 expected beats, and runs the
  family with back-pressure (``+test=backpressure +cases=converged``, which
  holds the status beats) and with random stalls on both streams
  (``+test=stalls +cases=converged +seed=4``). A bench holds twelve runs at
  most, so these replace the back-pressure run of the configuration cases
  and the stall run of the workload cases, which still run in their own
  tests. The reset runs check the marker and the frame after a reset with
  the regenerated beats.
* Over all cases the expected status beats give the field 0 (26 times, two
  of them in frames that a reset cuts off), 1 (3), 2 (4), 3 (2) and 4 (3).
* Planted faults: the converged test without the column solves, which the
  two runs of the family catch; release 3.1's fifteen RTL faults planted in
  the release sources with ECO 2's patches applied over them, the drop-count
  fault as a copy planted over ECO 2's patch, since both change the status
  word's line; the pool's tie cut in the ECO's layout; and a base-layer cell
  moved by a site, which the frozen item catches.
* The own checks run on the ECO's layout (``make eco2-own-checks``): the
  unloaded check with the used spares that must drive a load and the
  released gates listed by name, the pool check with the used spares taken
  out of its tie and chain rules, and the scan check on the new chains. The
  mask check (``make check-masks``) compares release 3.2's GDS with release
  3.1's layer by layer, and its self-test reads a small GDS pair
  (``tests/cases/masks``, written by ``generate.py``) in which a gate moves
  inside a cell, which must fail.

Not covered: the reset of ``converged`` is not tested on its own, since the
frame before every reset in the cases reports 0 and a new frame clears the
field anyway, and the test of ``valid1`` in the clean rule cannot be told
apart from the test of ``valid0``, since the solver never sets ``valid1``
without ``valid0``. The engine's unit tests compare whole status words with
the model, but all their frames report 0.

Release 4.0
-----------

Release 4.0 holds release 3.2's function in its own sources. The model, its
tests and the case generator that release 3.2 kept as patches are the
head's, and the bench and beat files are the specification's locked ones,
which ECO 2's patches gave. The RTL files at the head equal, byte for byte,
release 3.1's RTL with release 3.2's ``rtl.patch`` applied. The patch set
itself is gone from the head, and release 3.2's commit keeps it.

The bench's twelve runs are the project's choice and are release 3.2's:

===========================================  ==================================================
run                                          what it covers
===========================================  ==================================================
``+test=workload``                           the workload frames at full rate, and the frame
                                             cycles (1,460) that the throughput goal reads
``+test=config``                             configuration beats between frames (N, weights)
``+test=errors``                             error patterns up to and beyond the decoder's
                                             reach, failed rows and columns
``+test=directed``                           the design review's directed frames
``+test=framing``                            source gaps of up to 40 cycles and sink gaps of
                                             200 to 900 cycles
``+test=backpressure +cases=converged``      long sink stalls on the converged family, which
                                             hold the status beat of every value 0 to 4
``+test=stalls +cases=converged +seed=4``    random gaps on both streams, converged family
``+test=stalls +cases=errors +seed=2``       random gaps on both streams, error cases
``+test=stalls +cases=framing +seed=3``      random gaps on both streams, framing cases
``+test=reset_input``                        a reset as the last input beat is taken
``+test=reset_pass``                         a reset 440 cycles into decoding
``+test=reset_output +cases=reset_pass``     a reset after 121 output beats, with the sink
                                             stalled
===========================================  ==================================================

No run of the locked bench puts back-pressure on the configuration cases or
random stalls on the workload cases, which release 3.0's bench did. Both run
outside it (``make bench-extra``, below). No run of any bench resets the
block while ``converged`` holds a value, since every frame before a reset in
the cases reports 0, so the engine's unit test covers that.

The block's sign-off configuration plants release 3.1's sixteen faults, with
the drop-count fault planted over the new status word, and the converged
test without the column solves (``converged_rows_only``), which the two runs
of the converged family catch.

Converged iteration in the unit tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine's unit test (``make unit``) compares every beat of the block,
status words whole, with the reference model's. Six of its runs cover the
converged iteration. Their beat files are written by
``tests/unit/engine_frames.py``.

.. list-table::
   :header-rows: 1
   :widths: 24 56

   * - run
     - frames and purpose
   * - ``converged``
     - The converged family of ``tests/gen_cases.py``, 15 frames whose field
       is 0 (7 frames), 1, 2, 3 and 4 (2 frames each). No stall.
   * - ``converged_stalls``
     - The same frames with the sink stalled in half of the cycles.
   * - ``converged_reset_700``, ``converged_reset_1300``
     - A clean frame under the reset configuration, which converges in
       iteration 1 of 4. The reset comes at cycle 700 (iteration 2) or 1300
       (iteration 4), after the engine has recorded 1, which the bench
       checks (``+reset_converged=1``). Then a frame that never converges
       (0) and a frame with a parity-only error at magnitude 0 in row 70 (2).
   * - ``dirty_row``, ``dirty_column``
     - A clean frame at two iterations, with one solver entry of iteration 1
       forced to a value that the solver never gives. The field must be 2
       where the model, which sees no forced entry, gives 1.

Reset of the field
^^^^^^^^^^^^^^^^^^

The reset of ``converged`` cannot be seen at the ports. The register is
read only by the status word, at the last read of the output pass, and by
its own update at the end of a column decode. After a reset the sequencer
leaves IDLE only by ``start_frame``, which clears the register before either
can happen. A frame cut off by a reset sends no status beat, and the marker
beat is a constant of the output stream. The engine's bench therefore reads
the register itself, and it must be 0 in every cycle from the edge at which
a reset takes effect until the reset ends. The copy whose register ignores
the reset passes every beat of the reset runs and fails only this probe.

Forced solver entries
^^^^^^^^^^^^^^^^^^^^^

The solver sets ``valid1`` only with ``valid0``, since a single error with
even parity takes the parity position as its second, so no received frame
tells a clean rule that reads ``valid0`` alone from the correct one. The
bench forces the entry ``0x18500`` (decoded, ``valid1`` at position 5,
``valid0`` clear) on one row result of solver 0 in the row pass of
iteration 1, or on one column entry of solver 1 in the column decode of
iteration 1. Every LLR of the frame is at magnitude 2 under weight 4, so the
entry's vote cannot turn a hard bit and the beats stay the model's. Note
that a forced variable keeps its value after the release until its next
assignment, so one or two entries take it. A rule that reads ``valid1``
alone is caught by received frames, because a parity-only correction has
``valid0`` set and ``valid1`` clear.

Planted copies
^^^^^^^^^^^^^^

``make unit-selftest`` builds a copy of the sources for each patch in
``tests/unit/faults`` and runs the engine's or the reset bench on it, two copies at a
time on two threads each. Each copy must fail the runs written for it, and
the listed runs must pass, which shows the weakness that the new runs close.

.. list-table::
   :header-rows: 1
   :widths: 24 28 16 32

   * - fault
     - runs that must fail
     - runs that must pass
     - observed
   * - ``late_read``
     - poisoned ``stream`` and ``stalls``
     - holding ``stream`` and ``stalls``
     - 18 of 2,314 beats in each
   * - ``converged_not_reset``
     - ``converged_reset_700`` and ``converged_reset_1300``, by the probe
     - every beat of both
     - ``converged 1 at cycle 705 after the reset took effect``, 4 cycles
   * - ``clean_valid0_only``
     - ``dirty_row`` and ``dirty_column``
     - ``converged``
     - the status beat reports 1 for 2
   * - ``clean_valid1_only``
     - ``converged``
     -
     - 12 of 15 status beats, and one in ``stream``
   * - ``converged_iteration_ahead``
     - ``converged`` and ``converged_stalls``
     - ``stream`` and ``stalls``
     - 3 of 15 status beats in each
   * - ``ready_not_early``
     - the reset patterns
     -
     - 26 of 110 checks (Release 6.0)

``make unit`` took 98 seconds (95 before these runs), of which the six runs
take 0.7 seconds of simulation. ``make unit-selftest`` took 117 to 126
seconds (95 with the late read alone).

Runs given up by the bench
^^^^^^^^^^^^^^^^^^^^^^^^^^

The bench of the sign-off command holds twelve runs, so release 3.2 gave
the back-pressure run of the configuration cases and the stall run of the
workload cases to the converged family. ``make bench-extra`` builds the
bench's testbench, sources and macro models with Verilator, as the unit
tests are built, and runs the two at 0.8 ns. Each must print ``BENCH
PASS``. The kit's model of the clock gate cell uses a primitive that
Verilator cannot read, so the unit tests' model of the cell stands in for
it. The build and both runs take 31 seconds.

=========================================  ======  ======  ===========
run                                        cycles  frames  copy with
                                                           the count
                                                           not cleared
=========================================  ======  ======  ===========
``+test=backpressure +cases=config``       9,873   4       3 errors
``+test=stalls +cases=workload +seed=1``   9,816   4       3 errors
=========================================  ======  ======  ===========

In the copy with ``tests/faults/count_not_cleared.patch`` applied, both runs
print ``BENCH FAIL`` with the status beats of frames 1 to 3, whose
corrected-bit count runs on from the frame before, and the target exits
non-zero. This copy was run by hand.

Results of release 4.0
^^^^^^^^^^^^^^^^^^^^^^

In the recorded run signoff-22 the bench passed its twelve runs with 1,460
frame cycles, coverage reached 100% of lines and 99.47% of branches, and
the default mutant draw caught 28 of 30 and 18 of 20, with the four
survivors listed above (Surviving mutants), none of them in the converged
logic. The seventeen planted faults were caught. The unit tests, their
self-test, ``make bench-extra`` and the four-state simulation passed after
the sign-off run.

What release 4.0's verification leaves out:

* The sign-off command's proof of the RTL against the synthesized netlist
  left 8 of 35,962 compare points, bits of the row syndrome's ``half0_q``,
  to 20,000 random cycles. The same note stood in the runs of releases 3.1
  and 3.2 and was not listed there.
* The reset of ``converged`` is seen only by the unit test's probe, since no
  port shows it.
* The forced solver entry of the ``valid1`` test is one the solver never
  gives, so that test checks the clean rule's logic, not a case that a frame
  can reach.

Release 6.0
-----------

Release 6.0 takes ``llr_ready`` low in the cycle before the edge at which a
reset takes effect (*Cacao-FEC interface*, Reset). The bench's reset runs
check it at every reset (check ``reset edge`` above). Its resets are single
low samples, so the unit test ``reset`` in ``make unit`` adds the patterns
that start a second reset right after the first. The source offers a
configuration beat in every cycle, and ``rst_n`` is sampled in the patterns
0, 010, 0110, 01010, 000, 00100 and 01110, with twelve high samples after
each. At every edge the test derives from the samples of the three edges
before it whether the edge resets the ingress, and checks:

* ``llr_ready`` is low in the cycle before each reset edge, so no beat is
  transferred on it;
* ``llr_ready`` is low in the cycle after each reset edge;
* in the first cycle after a low sample that two high ones follow,
  ``llr_ready`` is high and the offered beat is taken, once for every such
  sample (nine in all).

``make unit-selftest`` plants ``tests/unit/faults/ready_not_early.patch``,
in which only the ingress's own reset clears ``llr_ready``, and needs the
test to fail with ``llr_ready high in the cycle before a reset edge``. On
that copy 26 of 110 checks fail, among them the second reset of the pattern
010. The RTL before release 6.0 fails in the same way, and its bench fails
the three reset runs at cycles 372 (``reset_input``), 711 (``reset_pass``)
and 1,645 (``reset_output``).

In the recorded runs of release 6.0 (signoff-26) the bench passed its twelve
runs on both levels with 1,460 frame cycles, coverage reached 100% of lines
and 99.47% of branches, and the default mutant draw caught 28 of 30 and 18
of 20, with the four survivors listed above (Surviving mutants). The
block's seventeen and the derivative's twenty planted faults were caught.
The unit tests with the reset patterns (110 checks), their self-test,
``make bench-extra`` and the four-state simulation passed after both runs.
