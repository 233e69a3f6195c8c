place-03: the placed design of the present RTL
==============================================

Synthesis of the RTL at b9bacc8 with ``LANES`` = 64 gives 39,786 cells, of
which 11,400 registers. After the scan swap, port buffers and repair, the
placed design holds 43,418 cells besides 4,378 tap and end cells and the
eight macros. Of these 246 are SLVT (0.6%) and 993 LVT.

::

    core 226.368 x 141.480 um, first estimate 140.940 um high
    slices: 128 lane fields, 3 rows a strip, 45 columns at 2.48 um
    pass-through placed with 82 buffers, largest shift from the slot 0.90 um
    scan flops stitched: 11400
    [INFO GPL-0047] Routing estimate: top 1% at 0.861 of the target, top 5% 0.775 horizontal, 0.448 vertical
    [INFO GPL-1019] Final overflow: 0.0999
    Design area 15619 um^2 49% utilization.

Setup at SS with ideal clocks, 25 ps of uncertainty and the 5% derates meets
with 16.0 ps to spare. The worst paths, by end:

=======  ======  ==============================================  ============================================
Slack    Cells   Start                                           End
=======  ======  ==============================================  ============================================
+16.0    11      ``dec_ready`` (355 ps outside)                  ``u_output.fill[4]``
+57.2    19      ``u_ingress.frame_number[0]``                   ``u_ingress.frame_number[15]``
+73.1    16      ``u_core.group_previous_weight[13]``            ``u_core.g_lane[31].u_lane.l1_previous``
+87.8    4       ``u_output.dec_data[5]``                        ``dec_data[5]``
+92.2    9       ``llr_valid`` (400 ps outside)                  ``u_ingress.beat_count[7]``
+100.6   17      ``u_core.g_solver[0].u_solver.minus3log_s1_1``  ``u_core.g_solver[0].u_solver.ratio_log_2``
+102.4   15      ``u_core.g_lane[21].u_lane.l1_previous``        ``u_core.g_lane[21].u_lane.delay_x[0]``
+104.7   16      ``u_core.g_lane[0].u_lane.syndrome0[11]``       ``u_core.g_solver[0].u_solver.log_s3_1``
=======  ======  ==============================================  ============================================

The worst path is the decoded stream's back-pressure: ``dec_ready`` enters at
355 ps and passes a chain of five full adders into the output FIFO's fill
count. It has the least room of all port paths and will lose the clock
tree's skew. Moving the fill count's update off ``dec_ready`` (a registered
ready, or a count that only adds or subtracts one) would take the adders off
that path. The weight broadcast from the spine to the lanes comes next at
73 ps.

Not checked at this stage: hold (the clock is ideal), the shift mode, the
routed wires and the fast corner.
