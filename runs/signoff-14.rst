signoff-14: release 2.0's figures, recorded
============================================

signoff-14 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit bf7b6f8 with an empty build folder, in 39 minutes. The flow
built route-09 with the ECO stage's clock trim (final DEF sha256
3127dd46baccf94a...), and the sign-off command wrote its figures to
``runs/signoff.csv``::

    PASS  bench        15 of 15 items passed
    PASS  slack        36 of 36 items passed, 312 s
    PASS  power        3 of 3 items passed, 1113 s
    PASS  drc          3 of 3 items passed, 1511 s
    PASS  mutants      2 of 2 items passed, 1622 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       15 of 15 items passed, 292 s
    SIGNOFF PASS cacao_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every own check and self-test passed after it, among them::

    CLOCK PASS mean 234.5 ps within 240.0 ps, spread 19.7 ps within 25.0 ps
    the clock check rejects a delay chain ahead of one register as expected
    the abstract equals release 1.0's
    the abstract check rejects a moved pin as expected
    slvt_pct: 3.50
    pass-through check: PASS

The view check of the Liberty models, the scan shift through all 16 chains
(724 and 725 flops), the model, unit and four-state tests passed too.

Figures
-------

==========================================  ==============  ==============
figure                                      release 1.1     release 2.0
==========================================  ==============  ==============
power on the workload (TT)                  89.5 mW         79.3 mW
mean clock arrival, SS / FF                 311.6 / 175.6   234.5 / 160.1
                                            ps              ps
register arrival spread, SS / FF            20.7 / 17.2 ps  19.7 / 21.8 ps
worst setup, func SS                        +61.5 ps        +123.0 ps
worst hold, FF                              +8.4 ps         +9.8 ps
shift setup SS, hold FF                     +5.19 ns,       +5.30 ns,
                                            +8.4 ps         +9.8 ps
static drop                                 2.79%           2.10%
placed cells                                46,307          45,334
SLVT share                                  0.29%           3.50%
==========================================  ==============  ==============

The worst setup path at SS runs from ``tx_in_data[233]`` to
``u_tx.stage1_data[233]`` (+123.0 ps, +253.7 ps at FF), and the worst hold
path at FF from ``u_tx.stage2_data[115]`` to the scan input of
``u_core.g_lane[0].u_lane.delay_a1[3]`` (+9.8 ps; +29.1 ps at SS, from
``delay_x[0]`` to ``delay_a1[6]`` of lane 47).

Power by class, against release 1.1 in run record power-01:

.. code-block:: text

   ===========================  ======  ========  =========  =======  ======
   class                         cells  internal  switching  leakage   total
   ===========================  ======  ========  =========  =======  ======
   clock level 0                     1     0.018      0.009    0.000   0.027
   clock level 1                     1     0.017      0.045    0.000   0.061
   clock level 2                    12     0.245      0.089    0.001   0.335
   clock level 3                    27     0.251      0.196    0.001   0.448
   clock level 4                    47     0.367      0.429    0.002   0.798
   clock level 4, below a gate       8     0.116      0.040    0.001   0.157
   clock level 5                   114     0.613      1.255    0.003   1.870
   clock level 5, below a gate      84     0.870      0.649    0.006   1.526
   clock level 6, below a gate     653     2.933      1.553    0.032   4.517
   clock gates (ICG)               276     0.441      0.235    0.010   0.686
   registers                     11586    12.757      1.766    0.005  14.528
   hold cells                     2222     0.214      0.410    0.000   0.624
   combinational logic           30303     2.117      4.511    0.007   6.636
   macros, view                      8    13.962      0.096    1.031  15.089
   macros, fixed by the limits       8                                32.000
   fill and tap                 590363     0.000      0.000    0.000   0.000
   ---------------------------  ------  --------  ---------  -------  ------
   total                        635705    34.922     11.283    1.098  79.303
   report.json power_mw                                        1.098  79.303
   ===========================  ======  ========  =========  =======  ======

The macros' views fell from 25.4 to 15.1 mW, since the gated macros see an
edge only in their access cycles (ce_in 0.66 and 0.49, clk toggles at those
shares). The output FIFO's registers fell from 1.1 to 0.3 mW. The clock
network rose from 9.0 to 10.4 mW. The tree builder put up to 6.5 buffers below
each of the lanes' 64 delay gates (5.0 in release 1.1) to balance the gated
branches against the free ones, and these draw 4.8 mW; the gates' own power
rose from 0.4 to 0.7 mW with their sizes. The SLVT clock cells and the larger
gates add 0.06 mW of leakage.

.. code-block:: text

   ===================  =====  ======  ========  ===========
   unit                  bits   power  clock on  change mean
   ===================  =====  ======  ========  ===========
   u_core lanes          8256   9.740    0.5609       0.1837
   u_core control        1182   2.029    1.0000       0.1786
   u_tx                   514   1.189    1.0000       0.4994
   u_ingress              401   0.679    1.0000       0.1626
   u_core solvers         336   0.510    1.0000       0.0943
   u_output               862   0.319    0.1076       0.0130
   u_core row syndrome     30   0.055    1.0000       0.2287
   u_reset                  5   0.007    1.0000       0.0002
   -------------------  -----  ------  --------  -----------
   total                11586  14.528
   ===================  =====  ======  ========  ===========

.. code-block:: text

   =================  ============================
   class                        levels  cells  cell types                                                                                                           first instance
   ===========================  ======  =====  ===================================================================================================================  ============================
   clock level 0                     0      1  1 BUFx24_ASAP7_75t_SL                                                                                                clkbuf_0_clk
   clock level 1                     1      1  1 BUFx24_ASAP7_75t_SL                                                                                                clk_root3593
   clock level 2                     2     12  12 BUFx16f_ASAP7_75t_SL                                                                                              clkbuf_leaf_0_clk_core3593
   clock level 3                     3     27  1 BUFx12f_ASAP7_75t_L, 20 BUFx12f_ASAP7_75t_SL, 5 BUFx16f_ASAP7_75t_SL, 1 BUFx8_ASAP7_75t_SL                         clkbuf_3_0__f_clk_core3593
   clock level 4                     4     47  1 BUFx12f_ASAP7_75t_R, 39 BUFx12f_ASAP7_75t_SL, 4 BUFx16f_ASAP7_75t_SL, 3 BUFx8_ASAP7_75t_SL                         clkbuf_4_0__f_clk_core3593
   clock level 4, below a gate       4      8  8 BUFx24_ASAP7_75t_SL                                                                                                clkbuf_0__12378_
   clock level 5                     5    114  1 BUFx12f_ASAP7_75t_SL, 2 BUFx16f_ASAP7_75t_SL, 2 BUFx6f_ASAP7_75t_SL, 2 BUFx8_ASAP7_75t_L, 107 BUFx8_ASAP7_75t_SL   clkbuf_leaf_100_clk_core3593
   clock level 5, below a gate       5     84  12 BUFx12f_ASAP7_75t_SL, 1 BUFx16f_ASAP7_75t_SL, 3 BUFx24_ASAP7_75t_L, 64 BUFx24_ASAP7_75t_SL, 4 BUFx8_ASAP7_75t_SL  clkbuf_0__12355_
   clock level 6, below a gate       6    653  148 BUFx12f_ASAP7_75t_SL, 128 BUFx24_ASAP7_75t_SL, 2 BUFx6f_ASAP7_75t_SL, 375 BUFx8_ASAP7_75t_SL                     clkbuf_0__12431_
   clock gates (ICG)            3 to 5    276  135 ICGx2_ASAP7_75t_SL, 9 ICGx3_ASAP7_75t_SL, 119 ICGx4_ASAP7_75t_SL, 13 ICGx5_ASAP7_75t_SL                          u_acc_buf0.u_mag_gate.u_icg
   ===========================  ======  =====  ===================================================================================================================  ============================

   Registers by group, in mW with leakage. The clock is enabled in every cycle on an ungated branch, and in the share given by the ENA probability of the driving clock gate on a gated one. Data changes are Q or QN toggles per cycle of each bit, as a mean and a maximum over the group. The share of cycles in which any bit of a group changes cannot be derived from per-pin toggle rates, because they do not tell whether the bits change in the same cycles.

   ==========================================  ===================  ====  =====  =====  ========  ===========  ==========
   group                                       unit                 bits  power  gated  clock on  change mean  change max
   ==========================================  ===================  ====  =====  =====  ========  ===========  ==========
   u_core.g_lane[*].u_lane.delay_a1            u_core lanes         1536  2.406    yes    0.8410       0.2105      0.3585
   u_core.g_lane[*].u_lane.delay_x             u_core lanes          512  1.057    yes    0.8410       0.4148      0.4456
   u_core.g_lane[*].u_lane.delay_up            u_core lanes          512  1.044    yes    0.8410       0.4125      0.4388
   u_core.g_lane[*].u_lane.delay_down          u_core lanes          512  1.035    yes    0.8410       0.4124      0.4440
   u_core.g_lane[*].u_lane.syndrome1           u_core lanes          960  0.977    yes    0.4115       0.1650      0.2041
   u_core.g_lane[*].u_lane.syndrome0           u_core lanes          960  0.975    yes    0.4115       0.1653      0.1996
   u_tx.stage2_data                            u_tx                  256  0.595     no    1.0000       0.4998      0.5202
   u_tx.stage1_data                            u_tx                  256  0.590     no    1.0000       0.4999      0.5203
   u_core.llr_rd_q                             u_core control        192  0.422     no    1.0000       0.4115      0.4433
   u_ingress.buffer_wr_data                    u_ingress             192  0.385     no    1.0000       0.3057      0.3165
   u_core.g_lane[*].u_lane.l1_threshold        u_core lanes          192  0.374     no    1.0000       0.2608      0.4425
   u_core.g_lane[*].u_lane.accumulator_new     u_core lanes          192  0.371     no    1.0000       0.2864      0.4376
   u_core.g_lane[*].u_lane.l1_accumulator      u_core lanes          192  0.361     no    1.0000       0.2364      0.3569
   u_core.acc_rd_q                             u_core control        192  0.350     no    1.0000       0.2359      0.3565
   u_core.group_row_entry                      u_core control        136  0.201     no    1.0000       0.0681      0.0833
   u_core.g_lane[*].u_lane.entry1              u_core lanes         1088  0.164    yes    0.0823       0.0160      0.0244
   u_core.g_lane[*].u_lane.l1_sign             u_core lanes           64  0.162     no    1.0000       0.4101      0.4376
   u_core.g_lane[*].u_lane.entry0              u_core lanes         1088  0.162    yes    0.0823       0.0160      0.0244
   u_core.g_lane[*].u_lane.l1_previous         u_core lanes           64  0.145     no    1.0000       0.4187      0.4501
   u_core.out_data                             u_core control         64  0.135     no    1.0000       0.4153      0.4456
   u_core.g_solver[*].u_solver.entry           u_core solvers         68  0.102     no    1.0000       0.0804      0.1296
   u_core.group_row_index                      u_core control         56  0.102     no    1.0000       0.1167      0.4115
   u_output.dec_data                           u_output               64  0.092     no    1.0000       0.0830      0.0889
   u_core.g_lane[*].u_lane.last_row            u_core lanes           64  0.089     no    1.0000       0.0064      0.0064
   u_core.g_lane[*].u_lane.l1_flip             u_core lanes           64  0.088     no    1.0000       0.0029      0.0064
   u_core.g_lane[*].u_lane.shift               u_core lanes           64  0.086     no    1.0000       0.0051      0.0051
   u_core.g_lane[*].u_lane.first_row           u_core lanes           64  0.084     no    1.0000       0.0066      0.0066
   u_core.g_lane[*].u_lane.l1_decoded          u_core lanes           64  0.083     no    1.0000       0.0055      0.0432
   u_core.g_lane[*].u_lane.diff                u_core lanes           64  0.077    yes    0.8410       0.0192      0.0309
   u_core.status_word                          u_core control         48  0.065     no    1.0000       0.0000      0.0005
   u_core.group_limits                         u_core control         48  0.065     no    1.0000       0.0003      0.0003
   u_core.group_previous_limits                u_core control         48  0.063     no    1.0000       0.0009      0.0013
   u_ingress.frame_desc0                       u_ingress              44  0.060     no    1.0000       0.0000      0.0002
   u_ingress.frame_desc1                       u_ingress              44  0.060     no    1.0000       0.0000      0.0002
   u_core.group_count                          u_core control         32  0.046     no    1.0000       0.0298      0.1122
   u_core.g_solver[*].u_solver.single_index_3  u_core solvers         28  0.045     no    1.0000       0.1188      0.2453
   u_core.g_solver[*].u_solver.log_s3_1        u_core solvers         28  0.045     no    1.0000       0.1371      0.2414
   u_core.g_solver[*].u_solver.minus3log_s1_1  u_core solvers         28  0.044     no    1.0000       0.1350      0.2408
   u_core.g_solver[*].u_solver.single_index_2  u_core solvers         28  0.043     no    1.0000       0.1188      0.2453
   u_core.g_solver[*].u_solver.ratio_log_2     u_core solvers         28  0.043     no    1.0000       0.0734      0.0932
   u_core.g_solver[*].u_solver.single_index_1  u_core solvers         28  0.043     no    1.0000       0.1188      0.2453
   u_core.group_syndrome_enable                u_core control         16  0.042     no    1.0000       0.6610      0.6636
   u_core.g_solver[*].u_solver.root0_3         u_core solvers         28  0.040     no    1.0000       0.0610      0.0833
   u_core.g_solver[*].u_solver.root1_3         u_core solvers         28  0.040     no    1.0000       0.0548      0.0739
   u_ingress.frame_setup                       u_ingress              28  0.038     no    1.0000       0.0000      0.0002
   u_core.u_row_syndrome.half0_q               u_core row syndrome    15  0.034     no    1.0000       0.4101      0.4469
   u_core.token_half                           u_core control         10  0.031     no    1.0000       0.8230      0.8230
   u_ingress.config_fields                     u_ingress              16  0.030     no    1.0000       0.3072      0.3141
   u_core.group_half                           u_core control          8  0.028     no    1.0000       0.8230      0.8230
   u_core.group_vote_half                      u_core control          8  0.025     no    1.0000       0.8230      0.8230
   u_ingress.config_weights                    u_ingress              16  0.022     no    1.0000       0.0000      0.0002
   u_core.frame_weights                        u_core control         16  0.022     no    1.0000       0.0000      0.0002
   u_core.frame_number                         u_core control         16  0.022     no    1.0000       0.0000      0.0005
   u_ingress.frame_number                      u_ingress              16  0.021     no    1.0000       0.0001      0.0006
   u_core.u_row_syndrome.syndrome              u_core row syndrome    15  0.021     no    1.0000       0.0473      0.0511
   u_core.corrected                            u_core control         15  0.021     no    1.0000       0.0111      0.0624
   u_output.g_entry[6].entry_q                 u_output               65  0.017    yes    0.0138       0.0068      0.0088
   u_output.g_entry[0].entry_q                 u_output               65  0.017    yes    0.0138       0.0069      0.0090
   u_output.g_entry[1].entry_q                 u_output               65  0.017    yes    0.0138       0.0068      0.0084
   u_output.g_entry[5].entry_q                 u_output               65  0.017    yes    0.0138       0.0068      0.0084
   u_output.g_entry[11].entry_q                u_output               65  0.017    yes    0.0137       0.0067      0.0084
   u_output.g_entry[8].entry_q                 u_output               65  0.017    yes    0.0137       0.0066      0.0082
   u_output.g_entry[3].entry_q                 u_output               65  0.017    yes    0.0138       0.0068      0.0084
   u_output.g_entry[4].entry_q                 u_output               65  0.017    yes    0.0138       0.0068      0.0085
   u_output.g_entry[9].entry_q                 u_output               65  0.017    yes    0.0137       0.0069      0.0085
   u_output.g_entry[2].entry_q                 u_output               65  0.017    yes    0.0138       0.0067      0.0087
   u_output.g_entry[7].entry_q                 u_output               65  0.017    yes    0.0138       0.0067      0.0084
   u_output.g_entry[10].entry_q                u_output               65  0.017    yes    0.0137       0.0065      0.0082
   u_core.slot                                 u_core control          8  0.015     no    1.0000       0.2050      0.8230
   u_core.read_copy                            u_core control         12  0.015     no    1.0000       0.0026      0.0026
   u_core.read_buffer                          u_core control         12  0.015     no    1.0000       0.0005      0.0005
   u_core.acc_rd_addr                          u_core control          8  0.014     no    1.0000       0.2050      0.8230
   u_core.acc_wr_addr                          u_core control          8  0.014     no    1.0000       0.1640      0.6584
   u_core.llr_rd_addr                          u_core control          8  0.014     no    1.0000       0.2050      0.8230
   u_core.row_token                            u_core control         11  0.014     no    1.0000       0.0051      0.0051
   u_ingress.beat_count                        u_ingress               9  0.013     no    1.0000       0.0364      0.1646
   u_core.token_last_row                       u_core control          9  0.012     no    1.0000       0.0064      0.0064
   u_core.token_first_row                      u_core control          9  0.012     no    1.0000       0.0066      0.0066
   u_ingress.buffer_wr_addr                    u_ingress               8  0.011     no    1.0000       0.0410      0.1646
   u_core.rows_ok                              u_core control          8  0.011     no    1.0000       0.0206      0.0823
   u_core.group_next_last                      u_core control          8  0.011     no    1.0000       0.0064      0.0064
   u_core.stage1_row_index                     u_core control          7  0.011     no    1.0000       0.1167      0.4115
   u_core.frame_dropped                        u_core control          8  0.011     no    1.0000       0.0000      0.0000
   u_ingress.dropped_count                     u_ingress               8  0.011     no    1.0000       0.0000      0.0000
   u_core.cols_ok                              u_core control          8  0.011     no    1.0000       0.0051      0.0206
   u_core.group_entry_enable                   u_core control          8  0.011     no    1.0000       0.0051      0.0051
   u_core.group_next_shift                     u_core control          8  0.011     no    1.0000       0.0051      0.0051
   u_core.beat_count                           u_core control          7  0.011     no    1.0000       0.0714      0.3147
   u_core.group_delay_enable                   u_core control          8  0.010     no    1.0000       0.0055      0.0055
   u_core.issue_row_index                      u_core control          7  0.010     no    1.0000       0.1167      0.4115
   u_core.group_next_first                     u_core control          8  0.010     no    1.0000       0.0066      0.0066
   u_core.group_output_pass                    u_core control          8  0.010     no    1.0000       0.0013      0.0013
   u_core.group_first                          u_core control          8  0.010     no    1.0000       0.0013      0.0013
   u_core.gap_count                            u_core control          6  0.009     no    1.0000       0.0385      0.1181
   u_core.column_step                          u_core control          6  0.008     no    1.0000       0.0402      0.1233
   u_core.issue_limits                         u_core control          6  0.008     no    1.0000       0.0003      0.0003
   u_core.stage1_limits                        u_core control          6  0.008     no    1.0000       0.0003      0.0003
   u_core.stage1_previous_limits               u_core control          6  0.008     no    1.0000       0.0009      0.0013
   u_core.issue_previous_limits                u_core control          6  0.008     no    1.0000       0.0009      0.0013
   u_core.g_solver[*].u_solver.parity_3        u_core solvers          4  0.007     no    1.0000       0.1617      0.1968
   u_core.g_solver[*].u_solver.parity_1        u_core solvers          4  0.007     no    1.0000       0.1617      0.1968
   u_output.fill                               u_output                5  0.007     no    1.0000       0.0005      0.0026
   u_core.g_solver[*].u_solver.parity_2        u_core solvers          4  0.007     no    1.0000       0.1617      0.1968
   u_output.write_index                        u_output                4  0.006     no    1.0000       0.0758      0.1652
   u_core.status_token                         u_core control          4  0.006     no    1.0000       0.0013      0.0013
   u_ingress.config_count                      u_ingress               3  0.006     no    1.0000       0.3051      0.3070
   u_output.read_index                         u_output                4  0.006     no    1.0000       0.0758      0.1652
   u_core.g_solver[*].u_solver.roots_3         u_core solvers          4  0.006     no    1.0000       0.0834      0.1045
   u_core.g_solver[*].u_solver.s1_zero_3       u_core solvers          4  0.005     no    1.0000       0.0392      0.0760
   u_core.g_solver[*].u_solver.s3_zero_3       u_core solvers          4  0.005     no    1.0000       0.0403      0.0770
   u_core.credits                              u_core control          4  0.005     no    1.0000       0.0049      0.0103
   u_core.g_solver[*].u_solver.s3_zero_2       u_core solvers          4  0.005     no    1.0000       0.0403      0.0770
   u_core.g_solver[*].u_solver.s3_zero_1       u_core solvers          4  0.005     no    1.0000       0.0403      0.0770
   u_core.g_solver[*].u_solver.s1_zero_2       u_core solvers          4  0.005     no    1.0000       0.0392      0.0760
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
   u_core.phase                                u_core control          2  0.003     no    1.0000       0.0053      0.0055
   u_core.count_token                          u_core control          2  0.003     no    1.0000       0.0013      0.0013
   u_ingress.held                              u_ingress               2  0.003     no    1.0000       0.0006      0.0006
   u_ingress.frame_full                        u_ingress               2  0.003     no    1.0000       0.0006      0.0006
   u_core.acc_rd_en                            u_core control          2  0.003     no    1.0000       0.0026      0.0026
   u_core.acc_wr_en                            u_core control          2  0.003     no    1.0000       0.0026      0.0026
   u_core.llr_rd_en                            u_core control          2  0.003     no    1.0000       0.0032      0.0032
   u_tx.stage2_valid                           u_tx                    1  0.002     no    1.0000       0.3827      0.3827
   u_tx.stage1_valid                           u_tx                    1  0.002     no    1.0000       0.3827      0.3827
   u_core.solver_column                        u_core control          1  0.002     no    1.0000       0.0051      0.0051
   u_core.next_buffer                          u_core control          1  0.001     no    1.0000       0.0006      0.0006
   u_ingress.first_seen                        u_ingress               1  0.001     no    1.0000       0.0013      0.0013
   u_output.dec_status                         u_output                1  0.001     no    1.0000       0.0016      0.0016
   u_output.dec_last                           u_output                1  0.001     no    1.0000       0.0016      0.0016
   u_core.issue_status                         u_core control          1  0.001     no    1.0000       0.0013      0.0013
   u_core.status_pending                       u_core control          1  0.001     no    1.0000       0.0013      0.0013
   u_core.out_status                           u_core control          1  0.001     no    1.0000       0.0013      0.0013
   u_reset.rst_output_n                        u_reset                 1  0.001     no    1.0000       0.0002      0.0002
   u_ingress.config_default                    u_ingress               1  0.001     no    1.0000       0.0002      0.0002
   u_reset.port_rst_n                          u_reset                 1  0.001     no    1.0000       0.0002      0.0002
   u_output.marker_pending                     u_output                1  0.001     no    1.0000       0.0003      0.0003
   u_reset.rst_ingress_n                       u_reset                 1  0.001     no    1.0000       0.0002      0.0002
   u_reset.rst_core_n                          u_reset                 1  0.001     no    1.0000       0.0002      0.0002
   u_ingress.drop_seen                         u_ingress               1  0.001     no    1.0000       0.0000      0.0000
   u_reset.middle_rst_n                        u_reset                 1  0.001     no    1.0000       0.0002      0.0002
   u_ingress.config_seen                       u_ingress               1  0.001     no    1.0000       0.0000      0.0000
   u_core.column_result                        u_core control          1  0.001     no    1.0000       0.0013      0.0013
   u_core.frame_default                        u_core control          1  0.001     no    1.0000       0.0002      0.0002
   u_core.column_running                       u_core control          1  0.001     no    1.0000       0.0051      0.0051
   u_core.out_valid                            u_core control          1  0.001     no    1.0000       0.0026      0.0026
   u_output.out_credit                         u_output                1  0.001     no    1.0000       0.0026      0.0026
   u_output.dec_valid                          u_output                1  0.001     no    1.0000       0.0029      0.0029
   u_core.issue_first                          u_core control          1  0.001     no    1.0000       0.0013      0.0013
   u_core.stage1_first                         u_core control          1  0.001     no    1.0000       0.0013      0.0013
   u_core.issue_out                            u_core control          1  0.001     no    1.0000       0.0013      0.0013
   u_ingress.fill_select                       u_ingress               1  0.001     no    1.0000       0.0006      0.0006
   u_core.issue_row                            u_core control          1  0.001     no    1.0000       0.0051      0.0051
   u_core.column_final                         u_core control          1  0.001     no    1.0000       0.0011      0.0011
   u_core.acc_last                             u_core control          1  0.001     no    1.0000       0.0026      0.0026
   u_core.issue_copy                           u_core control          1  0.001     no    1.0000       0.0026      0.0026
   u_core.write_copy                           u_core control          1  0.001     no    1.0000       0.0026      0.0026
   u_ingress.llr_ready                         u_ingress               1  0.001     no    1.0000       0.0011      0.0011
   u_core.frame_buffer                         u_core control          1  0.001     no    1.0000       0.0005      0.0005
   u_core.issue_buffer                         u_core control          1  0.001     no    1.0000       0.0005      0.0005
   ==========================================  ===================  ====  =====  =====  ========  ===========  ==========

   Registers by unit, in mW with leakage, with the mean clock enable and data change per bit.

   ===================  =====  ======  ========  ===========
   unit                  bits   power  clock on  change mean
   ===================  =====  ======  ========  ===========
   u_core lanes          8256   9.740    0.5609       0.1837
   u_core control        1182   2.029    1.0000       0.1786
   u_tx                   514   1.189    1.0000       0.4994
   u_ingress              401   0.679    1.0000       0.1626
   u_core solvers         336   0.510    1.0000       0.0943
   u_output               862   0.319    0.1076       0.0130
   u_core row syndrome     30   0.055    1.0000       0.2287
   u_reset                  5   0.007    1.0000       0.0002
   -------------------  -----  ------  --------  -----------
   total                11586  14.528
   ===================  =====  ======  ========  ===========

   Macros, power in mW from instances.tsv. Accesses and writes per frame are the ce_in and we_in probabilities times 1460 cycles per frame.

   =================  ===============  ========  =========  =======  ======  ======  ========  ======  =============
   instance           cell             internal  switching  leakage   ce_in   we_in  accesses  writes  clk toggles/s
   =================  ===============  ========  =========  =======  ======  ======  ========  ======  =============
   u_acc_buf0.u_mag   fakeram_256x128     1.995      0.012    0.129  0.6584  0.3292       961     481    1.48292e+09
   u_acc_buf0.u_sign  fakeram_256x64      1.995      0.006    0.129  0.6584  0.3292       961     481    1.48292e+09
   u_acc_buf1.u_mag   fakeram_256x128     1.995      0.014    0.129  0.6584  0.3292       961     481    1.48292e+09
   u_acc_buf1.u_sign  fakeram_256x64      1.995      0.010    0.129  0.6584  0.3292       961     481    1.48292e+09
   u_llr_buf0.u_mag   fakeram_256x128     1.496      0.025    0.129  0.4938  0.0823       721     120    1.11219e+09
   u_llr_buf0.u_sign  fakeram_256x64      1.496      0.009    0.129  0.4938  0.0823       721     120    1.11219e+09
   u_llr_buf1.u_mag   fakeram_256x128     1.496      0.016    0.129  0.4938  0.0823       721     120    1.11219e+09
   u_llr_buf1.u_sign  fakeram_256x64      1.496      0.004    0.129  0.4938  0.0823       721     120    1.11219e+09
   =================  ===============  ========  =========  =======  ======  ======  ========  ======  =============

Clock arrival by level
----------------------

At SS:

.. code-block:: text

   level  cells  arrival min/mean/max   cell delay wire delay    wire um  masters
       0      1  14.8/14.8/14.8               27.2       14.8      116.9  BUFx24_ASAP7_75t_SL 1
       1      1  53.9/53.9/53.9               33.8       11.9      425.0  BUFx24_ASAP7_75t_SL 1
       2     12  101.0/119.7/135.9            29.8       32.0      498.2  BUFx16f_ASAP7_75t_SL 12
       3     43  137.6/144.6/165.8            30.5        5.0      719.6  BUFx12f_ASAP7_75t_L 1, BUFx12f_ASAP7_75t_SL 20, BUFx16f_ASAP7_75t_SL 5, BUFx8_ASAP7_75t_SL 1, ICGx2_ASAP7_75t_SL 8, ICGx4_ASAP7_75t_SL 8
       4    123  158.4/165.5/179.1            19.7        1.3     2405.9  BUFx12f_ASAP7_75t_R 1, BUFx12f_ASAP7_75t_SL 39, BUFx16f_ASAP7_75t_SL 4, BUFx24_ASAP7_75t_SL 8, BUFx8_ASAP7_75t_SL 3, ICGx3_ASAP7_75t_SL 1, ICGx4_ASAP7_75t_SL 67
       5    390  176.7/191.9/207.4            23.7        1.8    13013.6  BUFx12f_ASAP7_75t_SL 13, BUFx16f_ASAP7_75t_SL 3, BUFx24_ASAP7_75t_L 3, BUFx24_ASAP7_75t_SL 64, BUFx6f_ASAP7_75t_SL 2, BUFx8_ASAP7_75t_L 2, BUFx8_ASAP7_75t_SL 111, ICGx2_ASAP7_75t_SL 127, ICGx3_ASAP7_75t_SL 8, ICGx4_ASAP7_75t_SL 44, ICGx5_ASAP7_75t_SL 13
       6    653  198.8/209.4/224.1            23.6        2.3    15601.4  BUFx12f_ASAP7_75t_SL 148, BUFx24_ASAP7_75t_SL 128, BUFx6f_ASAP7_75t_SL 2, BUFx8_ASAP7_75t_SL 375
   trunk: clk -> clkbuf_0_clk (BUFx24_ASAP7_75t_SL) -> clk_root3593 (BUFx24_ASAP7_75t_SL)
   trunk branches at clk_root3593/Y into 12 loads: wire 163.0 um, delay 87.7 ps from the port

   register clock pins     count      min     mean      max   spread  leaf wire
   all                     11586    225.0    234.5    244.6     19.7        1.1
   behind a clock gate      8012    225.0    234.4    244.6     19.6        0.9
   on buffers only          3574    225.0    234.9    243.0     18.1        1.7
   levels above the registers: 6 for 3574, 7 for 8012

   macro clock pin                      master            arrival  levels
   u_acc_buf0.u_mag/clk                 fakeram_256x128     216.0       4
   u_acc_buf0.u_sign/clk                fakeram_256x64      218.5       4
   u_acc_buf1.u_mag/clk                 fakeram_256x128     214.8       4
   u_acc_buf1.u_sign/clk                fakeram_256x64      217.9       4
   u_llr_buf0.u_mag/clk                 fakeram_256x128     232.7       4
   u_llr_buf0.u_sign/clk                fakeram_256x64      235.7       4
   u_llr_buf1.u_mag/clk                 fakeram_256x128     232.0       4
   u_llr_buf1.u_sign/clk                fakeram_256x64      234.7       4

At FF:

.. code-block:: text

   level  cells  arrival min/mean/max   cell delay wire delay    wire um  masters
       0      1  8.0/8.0/8.0                  16.2        8.0      116.9  BUFx24_ASAP7_75t_SL 1
       1      1  36.1/36.1/36.1               21.5       11.9      425.0  BUFx24_ASAP7_75t_SL 1
       2     12  71.0/91.0/108.3              18.6       33.3      498.2  BUFx16f_ASAP7_75t_SL 12
       3     43  95.2/103.1/127.2             17.4        5.4      719.6  BUFx12f_ASAP7_75t_L 1, BUFx12f_ASAP7_75t_SL 20, BUFx16f_ASAP7_75t_SL 5, BUFx8_ASAP7_75t_SL 1, ICGx2_ASAP7_75t_SL 8, ICGx4_ASAP7_75t_SL 8
       4    123  108.3/114.8/128.5            12.2        1.5     2405.9  BUFx12f_ASAP7_75t_R 1, BUFx12f_ASAP7_75t_SL 39, BUFx16f_ASAP7_75t_SL 4, BUFx24_ASAP7_75t_SL 8, BUFx8_ASAP7_75t_SL 3, ICGx3_ASAP7_75t_SL 1, ICGx4_ASAP7_75t_SL 67
       5    390  119.8/132.6/147.9            14.4        2.0    13013.6  BUFx12f_ASAP7_75t_SL 13, BUFx16f_ASAP7_75t_SL 3, BUFx24_ASAP7_75t_L 3, BUFx24_ASAP7_75t_SL 64, BUFx6f_ASAP7_75t_SL 2, BUFx8_ASAP7_75t_L 2, BUFx8_ASAP7_75t_SL 111, ICGx2_ASAP7_75t_SL 127, ICGx3_ASAP7_75t_SL 8, ICGx4_ASAP7_75t_SL 44, ICGx5_ASAP7_75t_SL 13
       6    653  134.5/143.5/158.2            14.9        2.4    15601.4  BUFx12f_ASAP7_75t_SL 148, BUFx24_ASAP7_75t_SL 128, BUFx6f_ASAP7_75t_SL 2, BUFx8_ASAP7_75t_SL 375
   trunk: clk -> clkbuf_0_clk (BUFx24_ASAP7_75t_SL) -> clk_root3593 (BUFx24_ASAP7_75t_SL)
   trunk branches at clk_root3593/Y into 12 loads: wire 163.0 um, delay 57.7 ps from the port

   register clock pins     count      min     mean      max   spread  leaf wire
   all                     11586    149.5    160.0    171.4     21.8        1.2
   behind a clock gate      8012    150.7    159.7    171.4     20.7        1.0
   on buffers only          3574    149.5    160.8    170.6     21.1        1.9
   levels above the registers: 6 for 3574, 7 for 8012

   macro clock pin                      master            arrival  levels
   u_acc_buf0.u_mag/clk                 fakeram_256x128     144.2       4
   u_acc_buf0.u_sign/clk                fakeram_256x64      147.1       4
   u_acc_buf1.u_mag/clk                 fakeram_256x128     143.5       4
   u_acc_buf1.u_sign/clk                fakeram_256x64      146.8       4
   u_llr_buf0.u_mag/clk                 fakeram_256x128     160.7       4
   u_llr_buf0.u_sign/clk                fakeram_256x64      163.8       4
   u_llr_buf1.u_mag/clk                 fakeram_256x128     160.1       4
   u_llr_buf1.u_sign/clk                fakeram_256x64      163.1       4

The mean arrival at SS fell from 311.6 to 234.5 ps: 88 ps to the first branch
where release 1.1 took 100 ps, and six SLVT levels of about 24 ps where
release 1.1 had seven RVT levels of about 38 ps. The accumulator macros are
clocked 16 to 20 ps before the register mean at SS and 13 to 16 ps at FF, the
LLR macros at the mean (release 1.1: 13 to 23 ps and 8 to 10 ps early). The
picture ``cacao_fec_clock.png`` (``make picture-clock``) shows the tree over
route-09's final layout, each level in its own color and the gates as larger
squares.

Hold cells by class
-------------------

.. code-block:: text

   stage clock
   class        mode   endpoints failing worst ps skew ps buffers
   scan hop     shift          2       2     -3.8    39.1      20
   scan port    shift          5       5    -27.8    28.1       0
   functional   func           1       0      4.8    40.3      24
   macro input  func         196     136    -23.6    27.9     380
   port         func         433     411    -24.4    15.4     376
   total                     637     554                      800
   stage groute
   scan hop     shift          0       0        -       -      41
   scan port    shift         12      10    -10.9    29.7       1
   functional   func           0       0        -       -      55
   macro input  func           0       0        -       -     203
   port         func         320      46    -10.0    21.4     613
   total                     332      56                      913
   stage eco
   scan hop     shift          0       0        -       -       1
   functional   func           0       0        -       -       1
   macro input  func           0       0        -       -       5
   port         func           0       0        -       -      43
   total                       0       0                       50

Hold repair added 1,763 cells: 800 at the clock stage, 913 at global routing
and 50 at the ECO stage. Counted as release 1.1's 915 was, at the clock and
ECO stages only, that is 850. Release 1.1's own netlist held 1,961 cells
named by hold repair, since the repair at global routing, which release 1.1
neither counted nor let use the delay cells, added about a thousand buffers.
Release 2.0's netlist holds 1,783 such cells, all but 5 of them delay cells,
and 439 port buffers that the repair turned into delay cells.

The classes that stay, and why:

* Input ports (1,032). The port budgets allow a minimum input delay of 0
  from the mean arrival, so each input path needs the flop's hold time, the
  8 ps uncertainty and the derates on the whole insertion inside the block.
  The shorter tree cut the derate term by about 8 ps at SS and 2 ps at FF,
  where hold binds, so the class shrank only a little.
* Macro inputs (588). The macros ask 50 ps of hold at every input. The LLR
  macros are now clocked at the register mean rather than 13 to 23 ps early,
  so this class grew (212 cells at the clock and ECO stages of release 1.0).
* Functional paths (80) and scan hops (62), where the clock trim and the
  tree's gated branches leave neighbors up to 40 ps apart.

What was not checked: glitch power (the activity has no cell delays), and
SRAM figures beyond their typical view, which are estimates. The DRC deck ran
on 72 of the die's 360 windows.

A weakness that the power script found: 16 ``BUFx2`` cells, which drove the
``scan_out`` ports from tie cells before the chains were stitched, stay in
the layout with no load, with their three tie cells. They draw no power and
have been there since release 1.0; the scan stitch does not remove them.
