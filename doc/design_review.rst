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
