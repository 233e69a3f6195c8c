review-findings: the layout findings of the design review on route-07
=====================================================================

The design review's findings R8 to R11 each name a layout run. They were
read on the final layout of route-07 (RTL 4ad5715) with the parasitics that
sign-off run signoff-07 extracted, in one timing session for each mode and
corner (``make review-paths``, which runs ``flow/lib/review_paths.tcl`` with
the derates and uncertainty of the constraints)::

    == shift SS
    scan_en setup: 5268.5 ps to u_llr_buf0.u_sign/ce_in
    scan_en hold: 33.6 ps to u_output.entries[11][51]$_DFFE_PP_/SE
    == shift FF
    scan_en setup: 5598.4 ps to u_core.g_lane[32].u_lane.delay_a1[12]$_DFF_P_/SE
    scan_en hold: 21.4 ps to u_core.frame_weights[13]$_DFFE_PP_/SE
    == func SS
    pass-through stage 1 to 2 setup: 388.4 ps to u_tx.stage2_data[21]$_DFF_P_/D
    pass-through stage 2 data slew, largest: 116.8 ps at u_tx.stage2_data[32]$_DFF_P_/D
    frame buffer inputs hold: 80.2 ps to u_llr_buf1.u_mag/wd_in[85]
    == func FF
    frame buffer inputs hold: 10.5 ps to u_llr_buf1.u_mag/wd_in[109]

=======  =====================================================  ==============================
id       what the review asked for                              result
=======  =====================================================  ==============================
R8       ``scan_en`` timed in mode ``shift`` at SS and FF       setup +5,268 ps, hold +21.4 ps;
                                                                in ``func`` it has no path
R9       pass-through middle segment at SS, slew and timing     setup +388 ps, slew 117 ps
                                                                (the review feared 306 ps)
R10      hold at FF on every frame buffer macro input           +10.5 ps, all inputs met
R11      global-route crossings of the macro columns on M6      at most 15% of the 1,972
                                                                tracks (see Routing in the
                                                                floorplan chapter)
=======  =====================================================  ==============================

The SRAM timing rests on the macros' typical-only views with a 10% derate,
so the R10 figure is an estimate. The hold figure of the whole block at FF
is +8.4 ps, on a flop path, not at a macro.
