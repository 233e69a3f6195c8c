power-01: where release 1.1's power and clock arrival go
=========================================================

power-01 reads release 1.1's layout (eco1-01, final DEF sha256 f36691fb...)
as a sign-off run saw it, before any change for release 2.0. The run is a
development sign-off run of that DEF, with the same RTL, bench and
constraints as signoff-11. It passed every check but the record, which it was
not asked to write, and gave the same power, 89.50 mW. Two project scripts
read its folder:

* ``make power-breakdown POWER_RUN=...`` (``flow/lib/power_breakdown.py``)
  sorts the per-instance power of the workload at TT by class, register group,
  macro and clock gate, and reads the toggle rates and enable probabilities
  of the same workload run. The classes add up to the run's power figure to
  0.0001 mW, and the clock, register and combinational groups to the run's
  own split.
* ``make clock-levels CLOCK_RUN=...`` (``flow/lib/clock_levels.tcl``) walks
  the clock network from the pin at SS and at FF, each in a session of its
  own, with the run's Liberty and parasitics. Its register mean equals the
  sign-off figure to 0.1 ps at both corners.

Power by class
--------------

.. code-block:: text

   ===========================  ======  ========  =========  =======  ======
   class                         cells  internal  switching  leakage   total
   ===========================  ======  ========  =========  =======  ======
   clock level 0                     1     0.011      0.008    0.000   0.019
   clock level 1                     1     0.011      0.007    0.000   0.018
   clock level 2                     2     0.016      0.040    0.000   0.056
   clock level 3                    13     0.100      0.181    0.000   0.281
   clock level 4                    46     0.280      0.356    0.000   0.635
   clock level 5                    42     0.270      0.371    0.000   0.641
   clock level 5, below a gate      64     0.610      0.651    0.000   1.261
   clock level 6                   133     0.817      1.528    0.000   2.344
   clock level 6, below a gate     448     1.807      1.569    0.000   3.376
   clock gates (ICG)               256     0.254      0.155    0.000   0.409
   registers                     11586    13.557      1.808    0.006  15.371
   hold cells                     1985     0.325      0.246    0.000   0.570
   combinational logic           31730     2.326      4.820    0.003   7.149
   macros, view                      8    24.235      0.098    1.031  25.364
   macros, fixed by the limits       8                                32.000
   fill and tap                 584398     0.000      0.000    0.000   0.000
   ---------------------------  ------  --------  ---------  -------  ------
   total                        630713    44.620     11.835    1.041  89.496
   report.json power_mw                                        1.041  89.496
   ===========================  ======  ========  =========  =======  ======

The macros take 57.4 mW, of which 32.0 mW is the fixed power that the
specification adds for each macro and 24.2 mW the clock pins' energy. Their
view charges 1.345 pJ on each rising and each falling clock edge whatever the
chip enable does, so a macro draws 3.03 mW in every cycle, accessed or not.
Logic takes 32.1 mW, and the clock network 9.0 mW of it. Below the 64 delay
gates of the lanes the tree builder put a BUFx24 and four smaller buffers for
49 registers each, and the buffers below gates draw 4.6 mW of the 9.0.

Macros
------

.. code-block:: text

   =================  ==========================================
   class                        levels  cells  cell types                                                             first instance
   ===========================  ======  =====  =====================================================================  ==========================================
   clock level 0                     0      1  1 BUFx24_ASAP7_75t_R                                                   clkbuf_0_clk
   clock level 1                     1      1  1 BUFx24_ASAP7_75t_R                                                   clk_root3685
   clock level 2                     2      2  2 BUFx16f_ASAP7_75t_R                                                  clkbuf_1_0__f_clk_core3685
   clock level 3                     3     13  1 BUFx12f_ASAP7_75t_R, 12 BUFx16f_ASAP7_75t_R                          clkbuf_3_0__f_clk_core3685
   clock level 4                     4     46  24 BUFx12f_ASAP7_75t_R, 13 BUFx16f_ASAP7_75t_R, 9 BUFx8_ASAP7_75t_R    clkbuf_4_0_0_clk_core3685
   clock level 5                     5     42  13 BUFx12f_ASAP7_75t_R, 20 BUFx16f_ASAP7_75t_R, 9 BUFx8_ASAP7_75t_R    clkbuf_5_0__f_clk_core3685
   clock level 5, below a gate       5     64  64 BUFx24_ASAP7_75t_R                                                  clkbuf_0__12249_
   clock level 6                     6    133  130 BUFx12f_ASAP7_75t_R, 2 BUFx16f_ASAP7_75t_R, 1 BUFx8_ASAP7_75t_R    clkbuf_leaf_100_clk_core3685
   clock level 6, below a gate       6    448  188 BUFx12f_ASAP7_75t_R, 192 BUFx24_ASAP7_75t_R, 68 BUFx8_ASAP7_75t_R  clkbuf_0__12313_
   clock gates (ICG)            4 to 5    256  256 ICGx1_ASAP7_75t_R                                                  u_core.g_lane[0].u_lane.u_delay_gate.u_icg
   ===========================  ======  =====  =====================================================================  ==========================================

   Registers by group, in mW with leakage. The clock is enabled in every cycle on an ungated branch, and in the share given by the ENA probability of the driving clock gate on a gated one. Data changes are Q or QN toggles per cycle of each bit, as a mean and a maximum over the group. The share of cycles in which any bit of a group changes cannot be derived from per-pin toggle rates, because they do not tell whether the bits change in the same cycles.

   ==========================================  ===================  ====  =====  =====  ========  ===========  ==========
   group                                       unit                 bits  power  gated  clock on  change mean  change max
   ==========================================  ===================  ====  =====  =====  ========  ===========  ==========
   u_core.g_lane[*].u_lane.delay_a1            u_core lanes         1536  2.396    yes    0.8410       0.2106      0.3591
   u_core.g_lane[*].u_lane.delay_down          u_core lanes          512  1.055    yes    0.8410       0.4132      0.4427
   u_core.g_lane[*].u_lane.delay_x             u_core lanes          512  1.055    yes    0.8410       0.4152      0.4459
   u_core.g_lane[*].u_lane.delay_up            u_core lanes          512  1.033    yes    0.8410       0.4133      0.4401
   u_output.entries                            u_output              780  0.998     no    1.0000       0.0067      0.0090
   u_core.g_lane[*].u_lane.syndrome1           u_core lanes          960  0.977    yes    0.4115       0.1650      0.2041
   u_core.g_lane[*].u_lane.syndrome0           u_core lanes          960  0.974    yes    0.4115       0.1653      0.1996
   u_tx.stage2_data                            u_tx                  256  0.619     no    1.0000       0.4998      0.5202
   u_tx.stage1_data                            u_tx                  256  0.592     no    1.0000       0.4999      0.5203
   u_core.llr_rd_q                             u_core control        192  0.420     no    1.0000       0.4131      0.4451
   u_ingress.buffer_wr_data                    u_ingress             192  0.386     no    1.0000       0.3057      0.3165
   u_core.g_lane[*].u_lane.accumulator_new     u_core lanes          192  0.378     no    1.0000       0.2865      0.4376
   u_core.g_lane[*].u_lane.l1_threshold        u_core lanes          192  0.370     no    1.0000       0.2622      0.4451
   u_core.g_lane[*].u_lane.l1_accumulator      u_core lanes          192  0.361     no    1.0000       0.2379      0.3593
   u_core.acc_rd_q                             u_core control        192  0.354     no    1.0000       0.2378      0.3593
   u_core.group_row_entry                      u_core control        136  0.202     no    1.0000       0.0681      0.0833
   u_core.g_lane[*].u_lane.l1_sign             u_core lanes           64  0.165     no    1.0000       0.4117      0.4403
   u_core.g_lane[*].u_lane.entry1              u_core lanes         1088  0.163    yes    0.0823       0.0160      0.0244
   u_core.g_lane[*].u_lane.entry0              u_core lanes         1088  0.160    yes    0.0823       0.0160      0.0244
   u_core.g_lane[*].u_lane.l1_previous         u_core lanes           64  0.156     no    1.0000       0.4203      0.4515
   u_core.out_data                             u_core control         64  0.139     no    1.0000       0.4157      0.4459
   u_core.group_row_index                      u_core control         56  0.102     no    1.0000       0.1167      0.4115
   u_core.g_solver[*].u_solver.entry           u_core solvers         68  0.102     no    1.0000       0.0804      0.1296
   u_output.dec_data                           u_output               64  0.092     no    1.0000       0.0830      0.0889
   u_core.g_lane[*].u_lane.last_row            u_core lanes           64  0.089     no    1.0000       0.0064      0.0064
   u_core.g_lane[*].u_lane.l1_flip             u_core lanes           64  0.088     no    1.0000       0.0029      0.0064
   u_core.g_lane[*].u_lane.shift               u_core lanes           64  0.086     no    1.0000       0.0051      0.0051
   u_core.g_lane[*].u_lane.first_row           u_core lanes           64  0.084     no    1.0000       0.0066      0.0066
   u_core.g_lane[*].u_lane.l1_decoded          u_core lanes           64  0.083     no    1.0000       0.0055      0.0432
   u_core.g_lane[*].u_lane.diff                u_core lanes           64  0.076    yes    0.8410       0.0191      0.0283
   u_core.status_word                          u_core control         48  0.065     no    1.0000       0.0000      0.0005
   u_core.group_limits                         u_core control         48  0.065     no    1.0000       0.0003      0.0003
   u_core.group_previous_limits                u_core control         48  0.063     no    1.0000       0.0009      0.0013
   u_ingress.frame_desc0                       u_ingress              44  0.060     no    1.0000       0.0000      0.0002
   u_ingress.frame_desc1                       u_ingress              44  0.060     no    1.0000       0.0000      0.0002
   u_core.group_count                          u_core control         32  0.046     no    1.0000       0.0302      0.1125
   u_core.g_solver[*].u_solver.single_index_3  u_core solvers         28  0.045     no    1.0000       0.1188      0.2453
   u_core.g_solver[*].u_solver.log_s3_1        u_core solvers         28  0.045     no    1.0000       0.1371      0.2414
   u_core.group_syndrome_enable                u_core control         16  0.044     no    1.0000       0.6610      0.6636
   u_core.g_solver[*].u_solver.minus3log_s1_1  u_core solvers         28  0.044     no    1.0000       0.1350      0.2408
   u_core.g_solver[*].u_solver.ratio_log_2     u_core solvers         28  0.043     no    1.0000       0.0734      0.0932
   u_core.g_solver[*].u_solver.single_index_2  u_core solvers         28  0.043     no    1.0000       0.1188      0.2453
   u_core.g_solver[*].u_solver.single_index_1  u_core solvers         28  0.043     no    1.0000       0.1188      0.2453
   u_core.g_solver[*].u_solver.root0_3         u_core solvers         28  0.041     no    1.0000       0.0610      0.0833
   u_core.g_solver[*].u_solver.root1_3         u_core solvers         28  0.040     no    1.0000       0.0548      0.0739
   u_ingress.frame_setup                       u_ingress              28  0.038     no    1.0000       0.0000      0.0002
   u_core.u_row_syndrome.half0_q               u_core row syndrome    15  0.034     no    1.0000       0.4105      0.4466
   u_core.group_half                           u_core control          8  0.031     no    1.0000       0.8230      0.8230
   u_core.token_half                           u_core control         10  0.031     no    1.0000       0.8230      0.8230
   u_ingress.config_fields                     u_ingress              16  0.030     no    1.0000       0.3072      0.3141
   u_core.group_vote_half                      u_core control          8  0.026     no    1.0000       0.8230      0.8230
   u_ingress.config_weights                    u_ingress              16  0.022     no    1.0000       0.0000      0.0002
   u_core.frame_weights                        u_core control         16  0.022     no    1.0000       0.0000      0.0002
   u_core.frame_number                         u_core control         16  0.022     no    1.0000       0.0000      0.0005
   u_ingress.frame_number                      u_ingress              16  0.021     no    1.0000       0.0001      0.0006
   u_core.u_row_syndrome.syndrome              u_core row syndrome    15  0.021     no    1.0000       0.0473      0.0511
   u_core.corrected                            u_core control         15  0.021     no    1.0000       0.0111      0.0624
   u_core.acc_rd_addr                          u_core control          8  0.016     no    1.0000       0.2050      0.8230
   u_core.read_copy                            u_core control         12  0.015     no    1.0000       0.0026      0.0026
   u_core.read_buffer                          u_core control         12  0.015     no    1.0000       0.0005      0.0005
   u_core.llr_rd_addr                          u_core control          8  0.015     no    1.0000       0.2050      0.8230
   u_core.acc_wr_addr                          u_core control          8  0.014     no    1.0000       0.1640      0.6584
   u_core.row_token                            u_core control         11  0.014     no    1.0000       0.0051      0.0051
   u_core.slot                                 u_core control          8  0.014     no    1.0000       0.2050      0.8230
   u_ingress.beat_count                        u_ingress               9  0.013     no    1.0000       0.0364      0.1646
   u_core.token_last_row                       u_core control          9  0.012     no    1.0000       0.0064      0.0064
   u_core.token_first_row                      u_core control          9  0.012     no    1.0000       0.0066      0.0066
   u_ingress.buffer_wr_addr                    u_ingress               8  0.011     no    1.0000       0.0410      0.1646
   u_core.group_next_last                      u_core control          8  0.011     no    1.0000       0.0064      0.0064
   u_core.rows_ok                              u_core control          8  0.011     no    1.0000       0.0206      0.0823
   u_core.frame_dropped                        u_core control          8  0.011     no    1.0000       0.0000      0.0000
   u_ingress.dropped_count                     u_ingress               8  0.011     no    1.0000       0.0000      0.0000
   u_core.cols_ok                              u_core control          8  0.011     no    1.0000       0.0051      0.0206
   u_core.group_entry_enable                   u_core control          8  0.011     no    1.0000       0.0051      0.0051
   u_core.group_next_shift                     u_core control          8  0.011     no    1.0000       0.0051      0.0051
   u_core.stage1_row_index                     u_core control          7  0.011     no    1.0000       0.1167      0.4115
   u_core.group_delay_enable                   u_core control          8  0.010     no    1.0000       0.0055      0.0055
   u_core.issue_row_index                      u_core control          7  0.010     no    1.0000       0.1167      0.4115
   u_core.group_next_first                     u_core control          8  0.010     no    1.0000       0.0066      0.0066
   u_core.group_output_pass                    u_core control          8  0.010     no    1.0000       0.0013      0.0013
   u_core.group_first                          u_core control          8  0.010     no    1.0000       0.0013      0.0013
   u_core.beat_count                           u_core control          7  0.010     no    1.0000       0.0712      0.3157
   u_core.gap_count                            u_core control          6  0.009     no    1.0000       0.0385      0.1181
   u_core.column_step                          u_core control          6  0.009     no    1.0000       0.0402      0.1233
   u_core.stage1_limits                        u_core control          6  0.008     no    1.0000       0.0003      0.0003
   u_core.issue_limits                         u_core control          6  0.008     no    1.0000       0.0003      0.0003
   u_core.stage1_previous_limits               u_core control          6  0.008     no    1.0000       0.0009      0.0013
   u_core.issue_previous_limits                u_core control          6  0.008     no    1.0000       0.0009      0.0013
   u_output.fill                               u_output                5  0.007     no    1.0000       0.0005      0.0026
   u_core.g_solver[*].u_solver.parity_3        u_core solvers          4  0.007     no    1.0000       0.1617      0.1968
   u_core.g_solver[*].u_solver.parity_1        u_core solvers          4  0.007     no    1.0000       0.1617      0.1968
   u_core.g_solver[*].u_solver.parity_2        u_core solvers          4  0.006     no    1.0000       0.1617      0.1968
   u_ingress.config_count                      u_ingress               3  0.006     no    1.0000       0.3051      0.3070
   u_output.write_index                        u_output                4  0.006     no    1.0000       0.0758      0.1652
   u_output.read_index                         u_output                4  0.006     no    1.0000       0.0758      0.1652
   u_core.g_solver[*].u_solver.roots_3         u_core solvers          4  0.006     no    1.0000       0.0834      0.1045
   u_core.status_token                         u_core control          4  0.005     no    1.0000       0.0013      0.0013
   u_core.credits                              u_core control          4  0.005     no    1.0000       0.0049      0.0103
   u_core.g_solver[*].u_solver.s3_zero_3       u_core solvers          4  0.005     no    1.0000       0.0403      0.0770
   u_core.g_solver[*].u_solver.s1_zero_3       u_core solvers          4  0.005     no    1.0000       0.0392      0.0760
   u_core.g_solver[*].u_solver.s3_zero_1       u_core solvers          4  0.005     no    1.0000       0.0403      0.0770
   u_core.g_solver[*].u_solver.s1_zero_2       u_core solvers          4  0.005     no    1.0000       0.0392      0.0760
   u_core.g_solver[*].u_solver.s3_zero_2       u_core solvers          4  0.005     no    1.0000       0.0403      0.0770
   u_core.g_solver[*].u_solver.s1_zero_1       u_core solvers          4  0.005     no    1.0000       0.0392      0.0760
   u_core.g_solver[*].u_solver.single_3        u_core solvers          4  0.005     no    1.0000       0.0240      0.0574
   u_core.out_token                            u_core control          4  0.005     no    1.0000       0.0013      0.0013
   u_core.frame_iterations                     u_core control          3  0.004     no    1.0000       0.0001      0.0002
   u_ingress.config_iterations                 u_ingress               3  0.004     no    1.0000       0.0001      0.0002
   u_core.iteration                            u_core control          3  0.004     no    1.0000       0.0017      0.0026
   u_core.stage1_half                          u_core control          1  0.003     no    1.0000       0.8230      0.8230
   u_ingress.accept_seen                       u_ingress               2  0.003     no    1.0000       0.0006      0.0006
   u_core.issue_half                           u_core control          1  0.003     no    1.0000       0.8230      0.8230
   u_core.status_wait                          u_core control          2  0.003     no    1.0000       0.0013      0.0013
   u_core.frame_release                        u_core control          2  0.003     no    1.0000       0.0006      0.0006
   u_core.release_stage                        u_core control          2  0.003     no    1.0000       0.0006      0.0006
   u_ingress.buffer_wr_en                      u_ingress               2  0.003     no    1.0000       0.0006      0.0006
   u_core.count_token                          u_core control          2  0.003     no    1.0000       0.0013      0.0013
   u_core.phase                                u_core control          2  0.003     no    1.0000       0.0053      0.0055
   u_ingress.held                              u_ingress               2  0.003     no    1.0000       0.0006      0.0006
   u_ingress.frame_full                        u_ingress               2  0.003     no    1.0000       0.0006      0.0006
   u_core.acc_wr_en                            u_core control          2  0.003     no    1.0000       0.0026      0.0026
   u_core.acc_rd_en                            u_core control          2  0.003     no    1.0000       0.0026      0.0026
   u_core.llr_rd_en                            u_core control          2  0.003     no    1.0000       0.0032      0.0032
   u_tx.stage2_valid                           u_tx                    1  0.002     no    1.0000       0.3827      0.3827
   u_tx.stage1_valid                           u_tx                    1  0.002     no    1.0000       0.3827      0.3827
   u_reset.rst_core_n                          u_reset                 1  0.002     no    1.0000       0.0002      0.0002
   u_core.next_buffer                          u_core control          1  0.002     no    1.0000       0.0006      0.0006
   u_core.solver_column                        u_core control          1  0.001     no    1.0000       0.0051      0.0051
   u_ingress.first_seen                        u_ingress               1  0.001     no    1.0000       0.0013      0.0013
   u_reset.rst_ingress_n                       u_reset                 1  0.001     no    1.0000       0.0002      0.0002
   u_output.dec_last                           u_output                1  0.001     no    1.0000       0.0016      0.0016
   u_core.status_pending                       u_core control          1  0.001     no    1.0000       0.0013      0.0013
   u_output.dec_status                         u_output                1  0.001     no    1.0000       0.0016      0.0016
   u_core.out_status                           u_core control          1  0.001     no    1.0000       0.0013      0.0013
   u_reset.port_rst_n                          u_reset                 1  0.001     no    1.0000       0.0002      0.0002
   u_core.issue_status                         u_core control          1  0.001     no    1.0000       0.0013      0.0013
   u_reset.rst_output_n                        u_reset                 1  0.001     no    1.0000       0.0002      0.0002
   u_ingress.config_default                    u_ingress               1  0.001     no    1.0000       0.0002      0.0002
   u_reset.middle_rst_n                        u_reset                 1  0.001     no    1.0000       0.0002      0.0002
   u_output.marker_pending                     u_output                1  0.001     no    1.0000       0.0003      0.0003
   u_ingress.drop_seen                         u_ingress               1  0.001     no    1.0000       0.0000      0.0000
   u_ingress.config_seen                       u_ingress               1  0.001     no    1.0000       0.0000      0.0000
   u_core.column_result                        u_core control          1  0.001     no    1.0000       0.0013      0.0013
   u_core.frame_default                        u_core control          1  0.001     no    1.0000       0.0002      0.0002
   u_core.column_running                       u_core control          1  0.001     no    1.0000       0.0051      0.0051
   u_output.dec_valid                          u_output                1  0.001     no    1.0000       0.0029      0.0029
   u_core.out_valid                            u_core control          1  0.001     no    1.0000       0.0026      0.0026
   u_output.out_credit                         u_output                1  0.001     no    1.0000       0.0026      0.0026
   u_core.issue_first                          u_core control          1  0.001     no    1.0000       0.0013      0.0013
   u_core.stage1_first                         u_core control          1  0.001     no    1.0000       0.0013      0.0013
   u_core.issue_out                            u_core control          1  0.001     no    1.0000       0.0013      0.0013
   u_ingress.fill_select                       u_ingress               1  0.001     no    1.0000       0.0006      0.0006
   u_core.issue_row                            u_core control          1  0.001     no    1.0000       0.0051      0.0051
   u_core.acc_last                             u_core control          1  0.001     no    1.0000       0.0026      0.0026
   u_core.issue_copy                           u_core control          1  0.001     no    1.0000       0.0026      0.0026
   u_core.column_final                         u_core control          1  0.001     no    1.0000       0.0011      0.0011
   u_core.write_copy                           u_core control          1  0.001     no    1.0000       0.0026      0.0026
   u_ingress.llr_ready                         u_ingress               1  0.001     no    1.0000       0.0011      0.0011
   u_core.issue_buffer                         u_core control          1  0.001     no    1.0000       0.0005      0.0005
   u_core.frame_buffer                         u_core control          1  0.001     no    1.0000       0.0005      0.0005
   ==========================================  ===================  ====  =====  =====  ========  ===========  ==========

   Registers by unit, in mW with leakage, with the mean clock enable and data change per bit.

   ===================  =====  ======  ========  ===========
   unit                  bits   power  clock on  change mean
   ===================  =====  ======  ========  ===========
   u_core lanes          8256   9.747    0.5609       0.1839
   u_core control        1182   2.042    1.0000       0.1792
   u_tx                   514   1.215    1.0000       0.4994
   u_output               862   1.115    1.0000       0.0130
   u_ingress              401   0.681    1.0000       0.1626
   u_core solvers         336   0.508    1.0000       0.0943
   u_core row syndrome     30   0.055    1.0000       0.2289
   u_reset                  5   0.007    1.0000       0.0002
   -------------------  -----  ------  --------  -----------
   total                11586  15.371
   ===================  =====  ======  ========  ===========

   Macros, power in mW from instances.tsv. Accesses and writes per frame are the ce_in and we_in probabilities times 1460 cycles per frame.

   =================  ===============  ========  =========  =======  ======  ======  ========  ======  =============
   instance           cell             internal  switching  leakage   ce_in   we_in  accesses  writes  clk toggles/s
   =================  ===============  ========  =========  =======  ======  ======  ========  ======  =============
   u_acc_buf0.u_mag   fakeram_256x128     3.029      0.009    0.129  0.6584  0.3292       961     481    2.25225e+09
   u_acc_buf0.u_sign  fakeram_256x64      3.029      0.005    0.129  0.6584  0.3292       961     481    2.25225e+09
   u_acc_buf1.u_mag   fakeram_256x128     3.029      0.014    0.129  0.6584  0.3292       961     481    2.25225e+09
   u_acc_buf1.u_sign  fakeram_256x64      3.029      0.010    0.129  0.6584  0.3292       961     481    2.25225e+09
   u_llr_buf0.u_mag   fakeram_256x128     3.029      0.025    0.129  0.4938  0.0823       721     120    2.25225e+09
   u_llr_buf0.u_sign  fakeram_256x64      3.029      0.011    0.129  0.4938  0.0823       721     120    2.25225e+09
   u_llr_buf1.u_mag   fakeram_256x128     3.029      0.016    0.129  0.4938  0.0823       721     120    2.25225e+09
   u_llr_buf1.u_sign  fakeram_256x64      3.029      0.006    0.129  0.4938  0.0823       721     120    2.25225e+09
   =================  ===============  ========  =========  =======  ======  ======  ========  ======  =============

For each frame the function needs 1,536 accesses of an LLR buffer (256
writes, and 1,280 reads for four iterations and the output pass) and 2,048 of
the accumulator copies (1,024 reads in iterations 2 to 4 and the output pass,
1,024 writes in iterations 1 to 4). The two LLR buffers take turns by frame
and the two copies by pass, so the counts above give 1,442 and 1,922 accesses
a frame, 94% of the need in both, since the workload's window also holds its
first frame's fill. No access beyond the function's was found. The macros are
idle in 51% (LLR) and 34% (accumulator) of the cycles, and their clock runs in
all of them.

Registers and clock gates
-------------------------

The largest register groups, with the share of cycles in which their clock
is on and in which their data changes (per bit, mean and largest):

.. code-block:: text

   ==========================================  ==========================================
   class                        levels  cells  cell types                                                             first instance
   ===========================  ======  =====  =====================================================================  ==========================================
   clock level 0                     0      1  1 BUFx24_ASAP7_75t_R                                                   clkbuf_0_clk
   clock level 1                     1      1  1 BUFx24_ASAP7_75t_R                                                   clk_root3685
   clock level 2                     2      2  2 BUFx16f_ASAP7_75t_R                                                  clkbuf_1_0__f_clk_core3685
   clock level 3                     3     13  1 BUFx12f_ASAP7_75t_R, 12 BUFx16f_ASAP7_75t_R                          clkbuf_3_0__f_clk_core3685
   clock level 4                     4     46  24 BUFx12f_ASAP7_75t_R, 13 BUFx16f_ASAP7_75t_R, 9 BUFx8_ASAP7_75t_R    clkbuf_4_0_0_clk_core3685
   clock level 5                     5     42  13 BUFx12f_ASAP7_75t_R, 20 BUFx16f_ASAP7_75t_R, 9 BUFx8_ASAP7_75t_R    clkbuf_5_0__f_clk_core3685
   clock level 5, below a gate       5     64  64 BUFx24_ASAP7_75t_R                                                  clkbuf_0__12249_
   clock level 6                     6    133  130 BUFx12f_ASAP7_75t_R, 2 BUFx16f_ASAP7_75t_R, 1 BUFx8_ASAP7_75t_R    clkbuf_leaf_100_clk_core3685
   clock level 6, below a gate       6    448  188 BUFx12f_ASAP7_75t_R, 192 BUFx24_ASAP7_75t_R, 68 BUFx8_ASAP7_75t_R  clkbuf_0__12313_
   clock gates (ICG)            4 to 5    256  256 ICGx1_ASAP7_75t_R                                                  u_core.g_lane[0].u_lane.u_delay_gate.u_icg
   ===========================  ======  =====  =====================================================================  ==========================================

   Registers by group, in mW with leakage. The clock is enabled in every cycle on an ungated branch, and in the share given by the ENA probability of the driving clock gate on a gated one. Data changes are Q or QN toggles per cycle of each bit, as a mean and a maximum over the group. The share of cycles in which any bit of a group changes cannot be derived from per-pin toggle rates, because they do not tell whether the bits change in the same cycles.

   ==========================================  ===================  ====  =====  =====  ========  ===========  ==========
   group                                       unit                 bits  power  gated  clock on  change mean  change max
   ==========================================  ===================  ====  =====  =====  ========  ===========  ==========
   u_core.g_lane[*].u_lane.delay_a1            u_core lanes         1536  2.396    yes    0.8410       0.2106      0.3591
   ==========================================  ===================  ====  =====  =====  ========  ===========  ==========

.. code-block:: text

   ===================  =====  ======  ========  ===========
   unit                  bits   power  clock on  change mean
   ===================  =====  ======  ========  ===========
   u_core lanes          8256   9.747    0.5609       0.1839
   u_core control        1182   2.042    1.0000       0.1792
   u_tx                   514   1.215    1.0000       0.4994
   u_output               862   1.115    1.0000       0.0130
   u_ingress              401   0.681    1.0000       0.1626
   u_core solvers         336   0.508    1.0000       0.0943
   u_core row syndrome     30   0.055    1.0000       0.2289
   u_reset                  5   0.007    1.0000       0.0002
   -------------------  -----  ------  --------  -----------
   total                11586  15.371
   ===================  =====  ======  ========  ===========

.. code-block:: text

   ==============================================  =====  ======  ======  =======  ========  =========  =======  ==========  ============
   gate                                            gates     ENA  lowest  highest  GCLK/CLK  registers  buffers  gate power  buffer power
   ==============================================  =====  ======  ======  =======  ========  =========  =======  ==========  ============
   u_core.g_lane[*].u_lane.u_delay_gate.u_icg         64  0.8410  0.8410   0.8410    0.8410       49.0      5.0       0.142         3.576
   u_core.g_lane[*].u_lane.u_syndrome0_gate.u_icg     64  0.4115  0.4115   0.4115    0.4115       15.0      1.0       0.113         0.470
   u_core.g_lane[*].u_lane.u_syndrome1_gate.u_icg     64  0.4115  0.4115   0.4115    0.4115       15.0      1.0       0.114         0.469
   u_core.g_lane[*].u_lane.u_entry_gate.u_icg         64  0.0823  0.0823   0.0823    0.0823       34.0      1.0       0.039         0.123
   ==============================================  =====  ======  ======  =======  ========  =========  =======  ==========  ============

Only the lanes are gated. The output FIFO's 780 entry bits draw 1.0 mW with
their clock always on, while a bit changes in 0.7% of the cycles: each entry
is written once in twelve beats. The pass-through (1.2 mW) must follow its
input in every cycle, and the lanes' stage-1 registers, the read registers
and the row entries change in a quarter to half of the cycles, so gating them
saves little.

Clock arrival by level
----------------------

At SS:

.. code-block:: text

   level  cells  arrival min/mean/max   cell delay wire delay    wire um  masters
       0      1  9.6/9.6/9.6                  38.2        9.6       93.7  BUFx24_ASAP7_75t_R 1
       1      1  57.4/57.4/57.4               42.2        9.7       60.8  BUFx24_ASAP7_75t_R 1
       2      2  101.8/102.1/102.5            39.5        2.6      345.9  BUFx16f_ASAP7_75t_R 2
       3     13  145.0/147.9/150.7            44.4        6.2      737.5  BUFx12f_ASAP7_75t_R 1, BUFx16f_ASAP7_75t_R 12
       4    110  190.9/195.3/200.0            35.7        3.2     1178.8  BUFx12f_ASAP7_75t_R 24, BUFx16f_ASAP7_75t_R 13, BUFx8_ASAP7_75t_R 9, ICGx1_ASAP7_75t_R 64
       5    298  224.8/233.8/246.9            36.0        1.2     8200.8  BUFx12f_ASAP7_75t_R 13, BUFx16f_ASAP7_75t_R 20, BUFx24_ASAP7_75t_R 64, BUFx8_ASAP7_75t_R 9, ICGx1_ASAP7_75t_R 192
       6    581  262.6/273.3/285.7            37.4        2.5    19646.8  BUFx12f_ASAP7_75t_R 318, BUFx16f_ASAP7_75t_R 2, BUFx24_ASAP7_75t_R 192, BUFx8_ASAP7_75t_R 69
   trunk: clk -> clkbuf_0_clk (BUFx24_ASAP7_75t_R) -> clk_root3685 (BUFx24_ASAP7_75t_R)
   trunk branches at clk_root3685/Y into 2 loads: wire 117.4 um, delay 99.6 ps from the port

   register clock pins     count      min     mean      max   spread  leaf wire
   all                     11586    302.6    311.5    323.3     20.7        1.4
   behind a clock gate      7232    304.0    312.4    319.9     15.9        1.4
   on buffers only          4354    302.6    310.1    323.3     20.7        1.5
   levels above the registers: 7 for 11586

At FF:

.. code-block:: text

   level  cells  arrival min/mean/max   cell delay wire delay    wire um  masters
       0      1  5.1/5.1/5.1                  19.5        5.1       93.7  BUFx24_ASAP7_75t_R 1
       1      1  33.8/33.8/33.8               24.5        9.3       60.8  BUFx24_ASAP7_75t_R 1
       2      2  60.8/61.1/61.4               19.7        2.7      345.9  BUFx16f_ASAP7_75t_R 2
       3     13  84.0/87.1/89.9               22.6        6.3      737.5  BUFx12f_ASAP7_75t_R 1, BUFx16f_ASAP7_75t_R 12
       4    110  107.9/112.8/117.6            17.9        3.5     1178.8  BUFx12f_ASAP7_75t_R 24, BUFx16f_ASAP7_75t_R 13, BUFx8_ASAP7_75t_R 9, ICGx1_ASAP7_75t_R 64
       5    298  124.7/134.1/143.2            17.9        1.4     8200.8  BUFx12f_ASAP7_75t_R 13, BUFx16f_ASAP7_75t_R 20, BUFx24_ASAP7_75t_R 64, BUFx8_ASAP7_75t_R 9, ICGx1_ASAP7_75t_R 192
       6    581  147.9/154.4/164.6            19.4        2.6    19646.8  BUFx12f_ASAP7_75t_R 318, BUFx16f_ASAP7_75t_R 2, BUFx24_ASAP7_75t_R 192, BUFx8_ASAP7_75t_R 69
   trunk: clk -> clkbuf_0_clk (BUFx24_ASAP7_75t_R) -> clk_root3685 (BUFx24_ASAP7_75t_R)
   trunk branches at clk_root3685/Y into 2 loads: wire 117.4 um, delay 58.3 ps from the port

   register clock pins     count      min     mean      max   spread  leaf wire
   all                     11586    168.5    175.6    185.7     17.2        1.6
   behind a clock gate      7232    168.5    174.8    178.3      9.8        1.5
   on buffers only          4354    170.6    176.8    185.7     15.1        1.7
   levels above the registers: 7 for 11586

The 312 ps at SS go to seven buffer levels of about 40 ps each, a third of
it in the trunk: the pin's buffer drives 94 um to the root at the core's
center, which reaches the first branch 100 ps after the pin. Every cell of the
tree is RVT, and the lanes' gates are ICGx1, each followed by one or two
buffer levels. The macros' clock pins sit one level above the registers and
arrive 13 to 23 ps before the register mean at SS and 8 to 10 ps at FF.

The clock nets' resistance, at SS (the three corners share one extraction):

.. code-block:: text

   clock net resistance                                    ohm     ohm/um
   extracted, 1007 nets, vias included                 1235396      40.79
   RC file by layer over the routed wires               614668      20.29
   RC file by layer, with its via values               1292978      42.69
   RC file, M5 alone as the setup names it              584575      19.30
   loaded for clock estimates after the flow's setup     427015      14.10

The clock stage estimates the clock wires at 14.1 ohm/um, a mean over the
clock layers M4 to M7, while the routed clock nets extract at 40.8 ohm/um with
their vias, half of which are the V1 and V2 cuts of pin access.

What was not measured: glitches (the activity comes from a simulation without
delays), and power at other corners. Every macro figure rests on the typical
view and is an estimate.
