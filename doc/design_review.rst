Cacao-FEC design review
=======================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
reading of the plan against the requirements added cases D1 to D3. Each
finding below gives the failing case, its severity, the fix that the
specification now carries, and the test or run that covers it. Bench runs are
named as the sign-off command names them, by their plusargs (*Cacao-FEC
verification plan*). Every bench run also checks the pass-through and the
port levels in reset. Each serious finding is also planted as a fault in a copy
of the RTL, which the named bench run must fail (*Cacao-FEC verification plan*,
section Planted faults).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Syndrome registers have no reset. A reset at row 60 of a pass leaves
       rows 0 to 59 in every column, and the next frame's first pass has no
       gap before it, so a clean column ends with a non-zero syndrome and
       gets false votes. After power-up every column is unknown.
     - serious
     - The first row of every pass loads the column syndromes instead of
       accumulating.
     - bench run ``test=reset_pass``, which catches planted fault
       ``syndrome_first_row_accumulates``; the four-state simulation
   * - R2
     - A Horner update over all 128 rows gives row 0 the weight alpha^127 = 1,
       the same as the parity row, so errors in rows 0 and 127 look alike.
     - serious
     - Index i in 0 to 126 has locator alpha^(126 - i). Index 127 is the
       overall parity and enters only P, in rows and columns.
     - model unit tests (positions 0, 126, 127); bench run ``test=directed``,
       which catches planted fault ``locator_over_128_rows``
   * - R3
     - Syndromes leave a 32-entry chain nearest-first. Decision entries fed in
       at the solver end land in mirror order, so each lane applies another
       column's votes.
     - serious
     - The decision chain is fed from the far end, so each entry lands in
       its own column's lane.
     - bench run ``test=directed`` (a different pattern in every column),
       which catches planted fault ``decision_chain_near_end``
   * - R4
     - A bit sent as 1 and received at L = +3 with all weights 1.0 is
       corrected in every pass, but A saturates at -3 and sign(3 - 3) keeps
       the channel sign, so the error leaves the block.
     - serious
     - The output pass sends y_prev xor flip for decoded columns and y_prev
       (the row pass's x) for failed ones.
     - model unit test; bench run ``test=directed``, which catches planted
       fault ``output_pass_row_decision``
   * - R5
     - The LLR source is not reset with the block. After a reset during beat
       100 the source goes on with beat 101, which would land in word 0, so
       every later frame mixes two channel frames.
     - serious
     - A frame ends only at ``llr_last``. A frame whose ``llr_last`` is not
       its 256th beat is dropped and counted, and beats past the 256th are
       discarded.
     - bench runs ``test=framing``, ``test=stalls,cases=framing,seed=3`` and
       ``test=reset_input``, which each catch planted fault
       ``frame_by_beat_count``
   * - R6
     - A reset of the decoder alone would blank the pass-through for its
       duration, and ``dec_last`` and ``dec_status`` had no reset.
     - serious
     - The pass-through has no reset and follows its input exactly two
       cycles later at all times. ``dec_last`` and ``dec_status`` are low in
       reset.
     - pass-through assertion in every bench run, which catches planted
       fault ``pass_through_reset``; the four-state simulation, which
       catches planted fault ``status_not_reset``
   * - R7
     - The kit's fakeram model makes read data unknown at an edge with the
       chip enable low. A model that keeps the data would hide a read lost on
       a stall.
     - minor
     - The project's macro models change only the write rule. The engine
       issues an output-pass read only with a credit for the output FIFO, so
       a stall never reaches the SRAM pipeline.
     - bench run ``test=backpressure,cases=config``
   * - R8
     - With ``scan_en`` constant in both modes its paths to the scan flops,
       clock gates and SRAM enables are never timed.
     - minor
     - Mode ``shift`` times ``scan_en`` as an input with its 4 ns budget.
       Only ``func`` holds it.
     - shift-mode timing at SS and FF in the sign-off run, and run
       review-findings (``scan_en`` setup +5,268 ps, hold +21.4 ps)
   * - R9
     - The pass-through's middle segment runs about 145 um, and over a macro
       column 126 um of M7 has no buffer site.
     - minor
     - The budget is 145 um, and each stage-1 flop above a macro column
       drives its wire through a scripted buffer beside it.
     - run review-findings: stage 1 to 2 at SS, setup +388 ps, slew
       117 ps
   * - R10
     - At FF a flop beside an SRAM input gives about 54 ps of clock-to-output
       after the early derate, against 50 ps of hold plus 8 ps of
       uncertainty.
     - minor
     - The macros' clock pins hang on the register tree one buffer level
       above the leaves.
     - run review-findings: hold at FF on every macro input, +10.5 ps
   * - R11
     - Only M6 crosses a macro column horizontally, and unmuxed accumulator
       reads plus the decoded stream would take about 80% of it.
     - minor
     - The accumulator reads are muxed in the east channel.
     - global-route crossings over the macro columns, at most 15% of the
       M6 tracks (run review-findings)
   * - D1
     - After a reset the iteration count and weights had no defined value,
       and the source has no reason to send them again, so every later frame
       could be decoded wrongly or the pass counter could hang.
     - serious
     - The reset configuration is N = 4 with every weight 1.0. It stays in
       force until a configuration beat replaces it, and the status flag
       ``default_cfg`` marks each frame decoded with it.
     - bench runs ``test=config`` and ``test=reset_input``, the second of
       which catches planted fault ``config_not_reset``
   * - D2
     - A reset during the output pass leaves a partial frame on the decoded
       stream with no status beat, so a sink that was not reset joins it to
       the next frame.
     - serious
     - After every reset the first decoded beat is a marker status beat, and
       the sink discards the data beats since the previous status beat.
     - bench run ``test=reset_output,cases=reset_pass``. Planted fault
       ``no_reset_marker`` fails the first-cycle check of every run.
   * - D3
     - A dropped-frame count reported in the next status beat in time can
       land on a frame accepted before the drop, depending on the source's
       pauses.
     - serious
     - The count is stored with the next accepted frame at its first beat
       and reported only in that frame's status beat. It is 8 bits and
       saturates at 255.
     - bench run ``test=framing``, which catches planted fault
       ``drop_count_at_status``

ECO 1 plan review
-----------------

The plan of *Cacao-FEC ECO 1: corrected-bit count* was reviewed once before
its patch was written, by a reviewer who had only the requirements, the
change request and the plan, and who worked concrete cases through it: a
frame with ``dec_ready`` high, long back-pressure at a frame's end, two frames
back to back, resets in the output pass and before the status beat, the
counting bounds, row passes, scan, the ECO stage, and timing. The findings
and what now covers each:

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Two flops between ``status_fire`` and ``issue_status``. With
       ``dec_ready`` low for over 1,300 cycles at a frame's end, the next
       frame decodes and waits at the full FIFO. When credits return, its
       first beat reaches the head a cycle before the status beat, and its
       second meets the status beat there.
     - serious
     - ``last_out`` passes through ``status_wait[2:1]`` before it sets
       ``status_pending``, so the status beat is issued two cycles later and
       no read can pass it. RTL assertions: the status beat never meets a
       data beat or a count at the head.
     - bench run ``test=backpressure,cases=config``, which holds
       ``dec_ready`` low for 2,000 cycles at three frame ends and failed on a
       copy with the reviewed delay; planted fault ``count_token_early``
   * - E2
     - New flops take the clock of the nearest neighbour. ``group_count``
       beside the lanes would take a lane's gated clock and miss beats that
       a gap follows.
     - serious
     - Each new flop takes its clock leaf from a register that shares its
       clock net in the patched netlist.
     - gate-level runs of the sign-off command on the ECO's final netlist;
       the ``equiv`` and ``rtl`` proofs, item clocks
   * - E3
     - Nothing proves the ECO's final netlist, which holds the copied
       cones, chosen clock nets and the scan stitching.
     - moderate
     - The sign-off configuration of the ECO proves the final netlist
       against the new synthesized netlist and against the patched RTL.
     - ``equiv`` and ``rtl`` of the ECO's sign-off; gate-level runs
   * - E4
     - ``output_bit`` is no register, so the cone of ``diff`` reaches back
       into the lane.
     - moderate
     - The cone ends at the three stage-1 registers behind ``output_bit``
       and at ``l1_sign``: four gates a lane.
     - the stage's patch summary (530 gates in all) and the goal on cells
       added
   * - E5
     - Changed registers found by comparing two syntheses' structure.
     - moderate
     - Changed registers are the planned ones, and the stage stops if the
       new netlist adds, changes or drops any other. A trial of the
       structural comparison flagged 2,807 registers.
     - the stage's register check, which found ``out_data[63]`` and the
       ``status_word`` bits that synthesis drops, now in the plan;
       ``equiv`` and ``rtl``
   * - E6
     - New loads land on release nets whose drivers repair may not touch.
     - moderate
     - The paths into the new registers and the release's worst paths are
       read at both corners in both modes.
     - the ECO's run record; ``slack`` of the ECO's sign-off
   * - E7
     - Removing the wires of nets that only gained pins reroutes clock
       leaves and release nets.
     - moderate
     - A trial that kept those wires left 439 nets open, so every net whose
       pins changed is routed again. The bound on rerouted nets allows for
       the neighbours that the router moves.
     - ``parasitics``, ``clocks`` and ``slack`` of the ECO's sign-off; the
       frozen layers M8 and M9; the goal on nets rerouted
   * - E8
     - 122 flops over chains of 717 and 718 do not give 725 and 726, and
       nearest-flop joining does not keep the lengths within one.
     - moderate
     - Lengths follow from the chain description after the removed
       registers: 724 and 725. A flop joins the nearest flop among chains
       with room. Hold on the new hops is repaired with ``scan_en`` free.
     - own scan shift check on the ECO's netlist; the run record's shift
       paths
   * - E9
     - ``diff`` is a lane register without a scripted site.
     - moderate
     - It takes the free site nearest ``delay_x[0]`` within its lane's
       strip, fixed, and joins the slice sites.
     - own slice-site check on the ECO's layout
   * - E10
     - The frozen table and the removed fill are not planned.
     - moderate
     - The frozen table excepts each removed cell and added flop. The
       sign-off command's placement comparison does not count fill.
     - ``frozen`` of the ECO's sign-off
   * - E11
     - Decoding never flips most of a frame, so the count's upper bits and
       carries are never reached.
     - moderate
     - A unit test forces the lanes' ``diff`` flops to reach 8,192, 8,448
       and 16,384.
     - ``make unit``, test ``count``
   * - E12
     - The plan contradicted itself on resets and on the clear against the
       add.
     - minor
     - The plan as built says which registers are reset, and that the add
       and the clear never meet (an RTL assertion).
     - the RTL assertions, in every bench run
   * - E13
     - The gathering path's budget was assumed, not derived.
     - minor
     - Derived in the plan, about 480 ps of 888.9 ps.
     - the ECO's run record, worst ``beat_count`` path
   * - E14
     - Parts of the change request are missing from the plan: the frozen
       table, bounds, faults, coverage, power, CI, views, notes, release.
     - moderate
     - The plan as built, its sign-off section and the ECO's run record
       cover them.
     - the ECO's sign-off run and run record

Release 2.0 plan review
-----------------------

The plan of *Cacao-FEC release 2.0: power and clock* was reviewed once before
the change, by a reviewer who had only the requirements, the change request
and the plan, and who worked concrete cases through it: a frame across the
64-cycle gap, a reset in mid-pass, back-pressure at the output, scan shift and
capture, the first macro access after a gate opens, and the timing budgets of
the clock plan at both corners. The gap, the reset for the macros,
back-pressure, scan and the first access worked through without a fault. The
findings and what covers each:

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A macro gate fed two levels above the registers sees the edge about
       60 ps before the registers that launch its enable, so the enable has
       less than the whole cycle.
     - moderate
     - Measured, no change needed: on the trial layout the worst setup slack
       at a macro gate's enable was +165 ps at SS, and +306 ps at a macro's
       ``ce_in``.
     - sign-off timing, which checks every gate's enable at SS; run record
       release2-01
   * - P2
     - Hold binds at FF, where the shorter tree cuts the derate term by about
       6 ps, not 12, and an earlier macro clock by fewer picoseconds covers
       less of the macros' 50 ps hold.
     - moderate
     - The hold cells are counted by class at every stage from the trial
       layouts, and the run record gives how early the macros are clocked at
       SS and at FF beside release 1.1's.
     - ``make hold-classes``; run record signoff-14
   * - P3
     - SLVT clock cells raise the SLVT share, which the change request lists
       among the figures to keep.
     - moderate
     - Kept: the clock cells stay SLVT, since LVT cells gave a mean of 228 ps
       and a spread of 39 ps in a trial. The share rises from 0.29% to about
       2.4%, within the specification's 35%, and the extra leakage is in the
       power figure.
     - ``make check-slvt``; sign-off power
   * - P4
     - With the FIFO full and a reset in mid-pass, the entry gates stay
       closed, so an entry bit with a reset would keep its old value.
     - moderate
     - No entry bit has a reset, in release 1.1 or now. The head's status
       flag leaves only under ``pop``, which needs a non-zero fill, so an
       unknown entry never reaches a control output. The four-state
       simulation passes on the gated RTL.
     - ``make xprop``; bench runs ``test=reset_output`` and
       ``test=backpressure``
   * - P5
     - The power table did not add up: 1.2 mW of the macros (leakage and
       switching) had no row.
     - minor
     - The plan as built gives the row.
     - run record release2-01
   * - P6
     - The expected clock figures came from a trial at a 25 ps skew limit,
       whose spread was 27 ps.
     - minor
     - Trials at the 15 ps limit are in the run record, with the mean and
       spread at SS and hold at FF, and the release's figures at both
       corners in signoff-14.
     - run record release2-01
   * - P7
     - The set over which the spread is measured was not defined; the
       macro pins are clocked early on purpose.
     - minor
     - The clock check measures the registers' clock pins only, gated ones
       included, and reports the macros apart.
     - ``make check-clock``
   * - P8
     - The hold baseline of 1,961 differs from the change request's 915.
     - minor
     - Both counting rules are reported, by class and by stage.
     - run record signoff-14
   * - P9
     - With the macro's output held between accesses, a mutant that reads it
       a cycle late after a pass's last read sees the right word, where the
       unknown word of release 1.1 exposed it.
     - minor
     - The mutants and the two new planted faults ran on the gated RTL before
       layout: the same four survivors as release 1.1, both faults caught.
       The weakness is listed in the verification plan. From release 3.0
       the engine's unit test runs against macro models that poison their
       output outside the cycle after a read, and ``make unit-selftest``
       shows it failing on a planted late read.
     - sign-off mutants and faults; ``make unit``, ``make unit-selftest``
   * - P10
     - The plan left out buffer sizes and spacing, the trunk, the split of
       the 312 ps, the FIFO's report line, the FIFO gates' size and which
       macros get gates.
     - minor
     - The plan as built gives them.
     - *Cacao-FEC release 2.0: power and clock*

Release 3.0 plan review
-----------------------

The plan of *Cacao-FEC release 3.0: the 1.25 GHz speed grade* was reviewed
once before the change, by a reviewer who had only the requirements, the
change request and the plan, and who worked concrete cases through it: a
frame across the 64-cycle gap, a frame of four iterations and the output
pass, a port path at each edge against its budget, hold at FF after the new
layout, scan shift and capture, and the static drop at the higher current.
The frame count (1,460 cycles, 1.168 us, 10.93 Gb/s, and 10.39 Gb/s at the
1,536-cycle bound), the setup arithmetic (123.0 - 88.9 = +34.1 ps), the port
windows, the power arithmetic and the SLVT and clock margins worked through
without a fault. The findings and what covers each:

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - R1
     - The plan gave only some classes of the measurement: the
       pass-through's middle segment, the macros, the syndrome gathering,
       the flip masks, the decision store and the count had no figure, and
       neither the histogram, the split of the period nor FF by mode was
       given.
     - serious
     - The plan gives every class at SS and FF in both modes from the
       measurement, which also holds the histogram, the split and the worst
       path of each class in full.
     - run record timing-01; ``make timing-classes``
   * - R2
     - The gap's 45 cycles were given as a total, without the steps and
       the margin of each.
     - moderate
     - The plan lists each step with its cycle and its worst setup slack at
       0.800 ns. Frame cycles are measured by the sign-off bench, with a
       goal of at most 1,536.
     - run record timing-01 (``flow/lib/gap_stages.py``); goal
       ``bench_max_frame_cycles``
   * - R3
     - Expected slack was not given class by class, and the input ports
       gained 29.7 ps under an action of "none".
     - moderate
     - The plan gives each class of the trial with its worst path, and
       names the gain on the ports: synthesis and repair at the new period
       sized the port buffers and chose shorter hold delay cells.
     - run record release3-01
   * - R4
     - The reference arrival that the port budgets count from was not
       stated, nor the output ports of the trial.
     - moderate
     - The plan states the reference arrival at each corner and gives every
       port class, inputs and outputs, at SS and FF. The 400 ps budget of
       ``rst_n`` is the specification's limit for the other functional
       ports.
     - run records timing-01 and release3-01
   * - R5
     - Hold at FF after the new synthesis, placement, tree and trim was
       asserted from release 2.0's layout.
     - serious
     - Hold repair runs after the trim in the ECO stage. Hold cells are
       counted by class at each stage and the worst hold at FF is given per
       mode for the release layout.
     - sign-off run record of release 3.0; ``make hold-classes``
   * - R6
     - The power estimate rested on the macros' 32.0 mW being fixed, and the
       trial's figure below the estimate was not explained.
     - moderate
     - The 32.0 mW is the specification's fixed power per macro, which does
       not scale with the clock; the views' power on the clock pin does. The
       split by class is given beside release 2.0's, and the SRAM figures are
       marked as estimates.
     - ``make power-breakdown`` in the sign-off run record
   * - R7
     - The drop given for the trial did not rise with the current.
     - moderate
     - The plan gave the VDD rail. The drop is reported per rail: VSS rose
       from 2.10 to 2.18% and VDD from 2.01 to 2.09% at 79.3 and 83.0 mW,
       with each instance's power at 0.800 ns.
     - sign-off ``ir`` item; run record release3-01
   * - R8
     - The clock arrival and spread at FF were not given.
     - minor
     - Given at SS and FF by ``make clock-levels``.
     - sign-off run record of release 3.0
   * - R9
     - The shift simulation, hold in mode ``shift`` at FF and the scan
       outputs after the buffers' removal were not planned.
     - minor
     - Planned: the shift simulation of the 16 chains (own check), hold of
       mode ``shift`` at FF (sign-off), and the scan outputs in the timing
       classes of both modes.
     - ``check-scan-shift``; sign-off ``slack``; ``make timing-classes``
   * - R10
     - Views, integration notes, the abstract comparison, equivalence and
       the note on rebuilding release 2.0 were not in the plan.
     - minor
     - The plan has a section on sign-off, views and the release.
     - ``make views``, ``make view-check``, ``make check-abstract``, sign-off
       ``equiv``
   * - R11
     - The plan cited its review before the review existed.
     - minor
     - The citation stands now that this section holds the findings.
     - this section

Release 3.1 plan review
-----------------------

The plan of *Cacao-FEC release 3.1: spare cells for metal-only fixes* was
reviewed once before the flow changed, by a reviewer who had only the
requirements, the change request and the plan, and who worked concrete
cases through it: ECO 1's change mapped onto the pool by kind and place, a
fix in the status beat's logic near the east edge, a fix in one lane, a
spare flop brought onto the clock tree in metal, scan shift and capture
with the spares out of the chains, equivalence and structure with the pool,
and utilization, static drop and leakage with the pool. The pool's totals by
kind, its area (248.6 um2 in the reviewed version), the tie counts, the
chain lengths and the wire delays worked through without a fault. The
findings and what covers each:

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - S1
     - ECO 1's central part did not fit within reach of the spine: 62 full
       adders against 60 in the spine and output FIFO clusters, and XOR2,
       AND2, inverters, NOR2 and buffers short there too.
     - serious
     - Two more output clusters, and a full adder and a third inverter in
       every lane cluster after a first mapping of ECO 1 stopped for want of
       inverters and a full adder west of the spine. The ECO stage's mapping
       of ECO 1's cones onto the release layout takes all 781 within reach.
     - the plan's section ECO 1 on the pool; run record release31-01
   * - S2
     - The fit was argued from totals and per strip, not within a reach,
       which was undefined; the position of ``delay_x[0]`` was not given, and
       a lane cluster had one XOR2 where lanes need two.
     - serious
     - Reach defined as 40 um from a delay budget with the weakest spare;
       ``delay_x[0]`` at x = 101.8 um with the three lane columns within
       reach; two XOR2 a lane cluster; the fit is taken from the mapping
       itself, not from totals.
     - the plan; run record release31-01; ``make eco2-overflow-test``
   * - S3
     - The hold of a used spare flop was said to be that of any register on
       its leaf, while hold depends on the new path, and the ECO stage had no
       timing or hold repair.
     - serious
     - The stage times the result at SS and FF and mends hold misses on new
       paths with spare BUFx2 as delays, stopping if a miss remains.
     - ``eco2/holdtest``, a short path into a spare flop (run record
       eco2-01)
   * - S4
     - A used spare flop off the chains breaks full scan.
     - serious
     - The stage stitches each used spare flop into the nearest chain hop
       in metal (SI, SE and the next flop's SI).
     - ``eco2/holdtest`` with ``make eco2-scan-shift`` (run record
       eco2-01)
   * - S5
     - A status field of 16 flops and an adder exceeded the output clusters.
     - moderate
     - Three clusters at the output FIFO and the spine clusters within reach
       of the status registers; the fit is given by unit.
     - the plan's section Fixes by unit
   * - S6
     - A fix near the east edge had no budget against the output ports'
       slack.
     - moderate
     - Two clusters in the east channel at the decoded stream's pins; a
       port-side fix is judged by the stage's timing against the port budget.
     - the plan; the ECO stage's timing
   * - S7
     - Wire delay was estimated with a BUFx2, not the weakest spare, and
       for register distances, not the longest new net.
     - moderate
     - Delays given with a NAND2x1 at SS and for the longest new wire of
       ECO 1 on the pool.
     - the plan's section ECO 1 on the pool
   * - S8
     - The net the spare flops join, release 3.0's arrival, spread and power,
       and the FF figures were not stated.
     - moderate
     - ``clk``, the ungated root, is named; release 3.0's figures are given,
       and the release run measures mean and spread at SS and FF.
     - ``make check-clock``, ``make clock-levels`` in the run record
   * - S9
     - Leakage, the pool's flavor, the SLVT share and the static drop with
       the pool were not given.
     - moderate
     - RVT pool; SLVT share and drop estimated in the plan, leakage and drop
       measured.
     - ``make power-breakdown``; sign-off ``ir``; ``check-slvt``
   * - S10
     - The continuous-integration flow was taken to stop before the pool is
       inserted.
     - moderate
     - The pool is placed in the place stage, which the continuous-integration
       flow runs with the equivalence proof and the early sign-off run.
     - ``make ci``
   * - S11
     - The check table asserted the sign-off command's treatment of the pool
       without its notes on spares.
     - moderate
     - The notes are cited, and the release run shows each check's result.
     - sign-off run record of release 3.1
   * - S12
     - The spare flops had no dont-touch, so a repair could resize or remove
       them.
     - moderate
     - The flops become dont-touch once the tree is built.
     - the pool check on the final layout
   * - S13
     - Logic that an ECO replaces and leaves in place would fail the
       unloaded check.
     - moderate
     - Replaced cells have their inputs moved to a spare tie and are listed
       by name for the ECO's unloaded check (``--listed-file``), whose bad
       input also lists a loaded and a missing cell.
     - run record eco2-01
   * - S14
     - The column of ECO 1's kinds did not sum to 530, and the place of the
       hold and slew cells was not given.
     - minor
     - The kinds are listed in full; eco1-01 records the hold and slew cells'
       count only, which the plan says.
     - the plan's section Basis
   * - S15
     - The distance table left out 5 registers.
     - minor
     - The reset pipeline's row is added.
     - the plan's distance table
   * - S16
     - The trial's run record, the lock copy and the meaning of "no fill
       removed" were not in the plan.
     - minor
     - Added: the run record's contents, the lock's new file, filler cells
       kept and metal fill redone.
     - run record eco2-01; ``signoff lock``
   * - S17
     - The plan did not list the tools notes, route-11 and route-12, the
       integration notes, the view check, the clean-checkout runs, the
       README tables and the time of continuous integration.
     - minor
     - A section on findings and one on sign-off and the release list them.
     - the release's run records and README

ECO 2 plan review
-----------------

The plan of *Cacao-FEC ECO 2: the converged iteration* was reviewed once
before the ECO was run, by a reviewer who had only the requirements, the
change request, the plan, the source patches with the patched RTL and model,
the cones and the mapping. The reviewer worked the field at each edge
against the model, traced the RTL's cycles, evaluated the cone netlist
against the patched RTL's next-state equations over 300,000 random vectors
(no mismatch), and checked the mapping's figures, the clean-solve rule
against the model, the status beat's wait and the FIFO, the marker and the
reset. The RTL, the cones and the mapping's counts worked through without a
fault. The findings and what covers each:

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - E1
     - The touched area for DRC was a hand-drawn box, x = 97 to 131 um and
       y = 30 to 94 um, which left out 27 of the 105 used spares (they span
       x = 70.2 to 133.5 um and y = 21.2 to 129.5 um) and the wires to
       release registers.
     - serious
     - The touched area comes from the routed ECO database: every wire of
       every rerouted net and every used spare (``flow/lib/drc_windows.py``
       on the run's window files).
     - the ECO's run record, DRC windows
   * - E2
     - The hold estimate left out the ten new scan connections, which have
       no cell, and argued from two cells per path.
     - serious
     - The plan gives each hop's skew at FF from signoff-19's database (at
       most +3.2 ps) against the release's own hops, and names the free
       BUFx2 near each hop cluster. The ECO stage times hold at FF in both
       modes on every touched net and mends a miss with a spare buffer.
     - the ECO stage's hold rounds; the sign-off run's hold at FF, mode
       ``shift``
   * - E3
     - The sink guidance read 0 as the worst and said the mean sees the
       link degrade. In the model, frames that decode right can report 0
       (a repeated correction), so the mean of the field falls as noise
       rises.
     - serious
     - The interface says that 0 means no clean iteration, ranks below N,
       and may come with right data; a monitor counts frames at 0 or takes
       0 as N + 1. The plan's table gains the repeated-correction case.
     - the interface, section Converged iteration; the bench cases
   * - E4
     - The patched model's unit test of the status fields failed, and no
       model test covered the field.
     - minor
     - The patch set updates the test and adds model tests at each edge.
     - ``make model-test-eco2``
   * - E5
     - The cones' depth was given as 2 to 9 cells; the ``converged`` cones
       are 11 deep, and the path with the most new wire has 10 cells and
       187 um.
     - minor
     - The plan gives both and budgets the worst path against 775 ps.
     - the ECO stage's setup check on touched paths; the sign-off run
   * - E6
     - The added load on the 47 release nets that the cones read was not
       addressed, ``group_entry_enable[0]`` among them.
     - minor
     - Those nets count as touched, so they are rerouted and every path
       through them is timed.
     - the ECO stage's timing of touched nets
   * - E7
     - The clusters used were described as odd lanes' west clusters only,
       and the count of the others was off by one.
     - minor
     - Corrected, with the span of the used spares.
     - the plan's section Spares
   * - E8
     - The kind substitution (DFFHQNx1 in the cones, SDFHx1 spares), the
       scan constraint of the proof and the names of the used spare flops
       were not stated.
     - minor
     - Stated: the proof runs in functional mode with ``scan_en`` at 0 and
       matches the renamed registers by function.
     - the sign-off run's equiv and rtl items
   * - E9
     - The released gates have constant outputs, against a claim of no new
       constant output, and ``moved_loads`` of 0 was unexplained.
     - minor
     - Both explained; the released gates are listed by name for the
       unloaded check.
     - ``make eco2-own-checks``; the sign-off run's structure item
   * - E10
     - Chain lengths were not given per chain, and the inversion that each
       added SDFHx1 brings was not mentioned.
     - minor
     - Per-chain lengths and the parity change of chains 5, 7 and 10 are
       given; the chain file carries the order.
     - the scan check on the ECO's netlist
   * - E11
     - The hold figures used a 20 ps spread where the leaves span 14.8 ps,
       left out the 8 ps uncertainty, and gave no list of short paths.
     - minor
     - Corrected, with the 22 two-cell pairs named by group.
     - the plan's section Hold at FF
   * - E12
     - The three-cycle wait and the output FIFO were not argued.
     - minor
     - The plan gives the argument; the back-pressure runs of the new
       cases hold the status beat.
     - the bench's back-pressure and stall runs on the new cases
   * - E13
     - The planted faults that apply were not listed, and ECO 2's patch
       might not apply over a faulted copy.
     - minor
     - The plan lists them; a patch that fails to apply is a build failure
       in the fault run, not a catch.
     - the sign-off run's faults item
   * - E14
     - The mapping ran on route-17 and the hold estimate on signoff-19.
     - note
     - Both are release 3.1's final database (route-17's DEF, signed off by
       signoff-19), which the frozen item takes as its start.
     - the frozen item
   * - E15
     - Two spares 23.9 um apart both joined chain 8 at 2.97 um from lane 35
       flops.
     - note
     - Checked on the layout: lane 35's strip spans the array, and its
       delay flops stand at x = 104.4 and 128.3 um, next to each spare.
     - none needed
   * - E16
     - The 73 ps figure is a placement estimate.
     - note
     - The run record gives the routed figures.
     - the ECO's run record
   * - E17
     - The first row update of the next pass comes nine cycles after the
       decode ends, not eight, and the RTL comment's 47 cycles should be 48.
     - note
     - Both reworded.
     - the plan; the RTL patch
   * - E18
     - The mask check should compare drawing layers only.
     - note
     - The mask check prints each layer's purpose (drawing, pin, label), and
       a pin or label layer counts with its metal's mask, so no layer
       without a mask of its own is listed as one.
     - ``make check-masks``

Release 4.0 plan review
-----------------------

The plan of release 4.0 (*Cacao-FEC specification*, section Release 4.0)
was reviewed once, before the release's layout run, by a reviewer who had
only the requirements, the change request and the chapter. The reviewer
worked the converged logic's paths at SS and FF, the pool's clusters against
a new placement, the lock and the record at the commits of releases 3.1 and
3.2, and the ECO stage's configuration on a new start. The findings and what
covers each:

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - R1
     - The chapter gave no tests for the weaknesses that release 3.2 listed:
       the field's reset on its own, ``valid1`` told apart from ``valid0``,
       and the engine's unit test on frames that report 1 to 4. It did not
       say which run catches the converged fault.
     - serious
     - Six runs of the engine's unit test, each seen to fail on its planted
       copy (*Cacao-FEC verification plan*, section Release 4.0). The
       converged fault is caught by the two runs of the converged family.
     - ``make unit``, ``make unit-selftest``; the faults item of the release
       run
   * - R2
     - The verification plan did not say what each bench run covers, nor
       that no run puts back-pressure on the configuration cases or stalls
       on the workload.
     - moderate
     - The verification plan lists the twelve runs. Both missing runs run
       outside the locked bench.
     - ``make bench-extra``, in CI
   * - R3
     - The 50 ps target on the status path was not derived and nothing
       measured it by name.
     - moderate
     - The target is dropped, since setup at SS at 0.800 ns is the bar. The
       worst paths into ``converged``, ``rows_clean``, ``cols_clean`` and
       status bits [7:5] are reported by RTL name at SS and FF in both
       modes, and a group without a path fails.
     - ``make converged-paths`` on the release run
   * - R4
     - The leg from ``converged`` through the status word to the output
       beat was left out.
     - moderate
     - The same report covers ``status_word[7:5]`` and ``out_data[7:5]``,
       and the port paths of ``dec_data`` are in the timing classes.
     - ``make converged-paths``, ``make timing-classes``
   * - R5
     - The hold estimate argued from five new hops, but stitching by
       location orders every chain anew, and "a few tens" exceeds 2% of
       1,330.
     - moderate
     - The estimate is restated. Hold cells are reported by class and stage
       against release 3.2, and every class that grows is explained from
       the reports.
     - ``make hold-classes``; the layout's run record
   * - R6
     - The pool is placed by query on a new placement, so its clusters can
       move, and nothing compares them with release 3.1's.
     - moderate
     - The pool check holds each cluster's count and mix. The run record
       compares each cluster's center with route-17's.
     - ``make check-spare-pool``; the layout's run record
   * - R7
     - ECO 1's reach had no fixed count, so a smaller set of cones would
       look complete.
     - moderate
     - The mapping goes on past misses (``--keep-going``) and prints the
       gates and flops mapped of the cones' total by kind, with each miss.
       The record gives the count beside release 3.1's 781.
     - ``make metal-eco-eco1-reach``
   * - R8
     - The record's 2% compares the release run with the recording run of
       the same commit, not release 4.0 with release 3.2, and the chapter
       did not say what the record holds at release 4.0.
     - moderate
     - The run record compares release 4.0 with release 3.2 in a table,
       slacks in ps. The record holds the rows of ``cacao_fec`` from the
       recording run, committed before the release run, and no longer the
       rows of ``cacao_fec_eco2``.
     - the layout's run record; ``runs/signoff.csv``
   * - R9
     - The byte-for-byte rebuild and the ECO stage's frozen start were
       asserted and not checked, so a later flow change could move the start
       without a failure.
     - serious
     - The release's final DEF and GDS hashes are committed, and the ECO
       stage refuses a start whose DEF differs from them.
     - ``make check-release-layout``; the release run from a clean checkout
   * - R10
     - "Expected to fail" accepts any failure of the lock check at the old
       commits.
     - moderate
     - The run record lists the lock check's lines at both commits; only
       the bench and beat files may fail there. The lock check passes at the
       head.
     - ``signoff run ... --only lock`` at 0f5b398, 311aa41 and the head
   * - R11
     - The ECO stage's tests could pass on an empty patch, and the chapter
       gave no expected results.
     - serious
     - The trial's generator stops when it finds no gate, the mapping stops
       on an empty patch, and the run record gives each test's expected and
       seen results. The mask check keeps its self-test and the ECO
       configuration its moved-cell fault. The old ECO 2 configuration and
       targets are gone.
     - the ECO stage's run record; ``make check-masks-selftest``
   * - R12
     - Nothing showed that the folded function equals release 3.2's.
     - moderate
     - The RTL at the head equals, byte for byte, release 3.1's RTL with
       release 3.2's ``rtl.patch`` applied, and so do the model, generator,
       bench and cases with their patches.
     - a diff of the two trees, in the layout's run record
   * - R13
     - DRC coverage had no number of draws or rule to stop, and the record,
       the README row and the listing script's failing input were missing.
     - moderate
     - Further draws are chosen from seeds by the windows they draw, until
       every window with cells is checked or the time runs out, and the
       windows that remain are named.
     - ``make drc-windows``, ``make check-drc-windows-selftest``; the DRC run
       record
   * - R14
     - Several items of the change request were missing from the checks
       (pictures, power split, FF arrival, views, notes, README).
     - minor
     - Added to the release checks.
     - the release's run records and documents
   * - R15
     - The placed-cell estimate left out the released gates and the new
       synthesis.
     - minor
     - The estimate is given from the new synthesis in the run record.
     - the layout's run record
   * - R16
     - 4,096 expected beats cannot be a whole number of frames.
     - minor
     - It is the size of the bench's expected-beat memory for one beat
       file, not a frame count, and every beat of a file is compared.
     - the locked bench
   * - R17
     - The chapter called the spares' inputs open.
     - minor
     - Wrong word: every spare input is tied low, which the pool check
       holds.
     - ``make check-spare-pool``

Release 5.0 plan review
-----------------------

The plan of the square-outline derivative (*Cacao-FEC release 5.0: the
square-outline derivative*) was reviewed once by a reviewer who had only the
requirements, the change request and the chapter, after trials sq-01 to
sq-03 and before the derivative's recorded layout run. The reviewer worked
the outline arithmetic against both goals, the pass-through rows and the
middle segment, the broadcasts and the gather at SS, the tracks over the
columns, the pin pitch, the grid's drop with the new sources and the pool's
clusters. The findings and what covers each:

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - Q1
     - The 1.62 um margin left the die's side at 3,892.5 pitches of M4 and
       M5, so instances abutted north to south would hold their west and
       east pins half a track apart, and it left no room for another
       double row under the area goal.
     - moderate
     - The margin is 1.08 um: the die's side is 185.76 um, 3,870 pitches,
       34,507 um2, and one more double row would fit within 35,100 um2.
     - the utilization and floorplan checks on the derivative's outline,
       the view check of its abstract, the sign-off goals ``die_area_um2``
       and ``die_aspect``
   * - Q2
     - The lanes beyond the columns' height reach the buffers over up to
       28 um more wire, and the chapter gave no figure for those paths.
     - minor
     - The chapter names them and says that the macros' views are typical
       only.
     - ``make timing-classes`` on the derivative's sign-off run (macro
       classes), run record signoff-24
   * - Q3
     - The stack counts, the M6 wire width and the rail resistance behind
       some track and drop figures were not given, so those figures could
       not be recomputed.
     - minor
     - Not added. The figures were counted on the trial's layout, and the
       busiest column needs 232 of its 1,638 free M6 tracks.
     - global routing without overflow and the routing check of the
       derivative's sign-off run
   * - Q4
     - The tracks that the pass-through wires over the columns take in the
       channels were not counted, since only one of them crosses a column.
     - moderate
     - The chapter gives the route of the 98 wires that the drive cells
       over the columns drive (1 down a whole column, 77 for 20 to 100 um,
       20 for less).
     - global routing without overflow, the pass-through classes of
       ``make timing-classes``
   * - Q5
     - The chapter put the broadcasts' slack on their length, which its own
       table contradicts.
     - minor
     - The slack is put on the logic and the clock arrivals at each end,
       and sign-off's derates are named as left out.
     - ``make timing-classes`` on the derivative's sign-off run
   * - Q6
     - No port path was timed, though the clock arrives earlier and the
       west and east pins spread further.
     - moderate
     - A section on ports and macros gives release 4.0's windows and the
       pass-through's budget inside the block.
     - the sign-off command's port and slack items; ``make
       timing-classes`` by port class, run record signoff-24
   * - Q7
     - The slice script fixes the inverter behind each drive buffer over a
       column, not the buffer, and repair then shrinks the buffer.
     - moderate
     - The derivative's slice settings fix the inserted BUFx4
       (``drive_by_buffer``), and the script stops on any other cell. The
       block keeps its release layout, whose cells the floorplan chapter
       now states.
     - the slice site check; ``make check-release-layout`` for the block
   * - Q8
     - The chapter did not say where the taps stand in the bands, nor what
       causes the largest shift.
     - moderate
     - The taps' x are given, and the 0.70 um shift is a flop moved off a
       tap.
     - the slice site and pass-through checks
   * - Q9
     - The chapter stated no share of the 3% for the level above, and no
       feed assumption for abutted instances.
     - moderate
     - Both are stated, and the integration notes give the share from the
       measured drop.
     - the sign-off command's ir item on the derivative, the integration
       notes
   * - Q10
     - The leaf trim ended above its aim in sq-01, the trim's and the
       check's figures come from different timers, and the registers'
       levels moved.
     - moderate
     - The chapter explains the levels and the timers. In sq-04 the trim
       reaches 17.5 ps, so its settings stay.
     - ``make check-clock`` and ``make clock-levels`` on the derivative's
       sign-off run
   * - Q11
     - One quarter of the lane clusters lies on the spine's east edge.
     - minor
     - Kept, since they are as near their lanes as the others; the chapter
       says so.
     - ECO 1's cones mapped onto the derivative's pool (run record meco-02)
   * - Q12
     - The pool's fix was shown by the distance to its target, not by the
       pool check, and the block's rebuild named no run.
     - minor
     - The chapter gives the pool check's pass and the block's rebuild.
     - ``make check-spare-pool`` on the derivative; ``make
       check-release-layout``, run record sq-01
   * - Q13
     - A core of the same area that is not square keeps the utilization, so
       a utilization check alone would not catch the fault.
     - moderate
     - The utilization check holds the die's and the core's aspect and
       coordinates too; the chapter says which test catches the fault.
     - the faults item of the derivative's sign-off run
       (``die_not_square``), the ``die_aspect`` goal
   * - Q14
     - The trials came before the review, and the outline took its cell
       area from the trial's log rather than release 4.0's netlist.
     - minor
     - The chapter names the trials, and the two netlists are equal by
       sha256.
     - run record sq-01
   * - Q15
     - Small slips: ``clk`` at an unrounded slot, a sum of 133 and 79 given
       as 200, guide counts read as equal.
     - minor
     - Corrected.
     - the chapter
