timing-01: release 2.0's layout at 0.800 ns
============================================

timing-01 times release 2.0's routed layout (route-10, final DEF sha256
3127dd46...) at the 1.25 GHz speed grade before any change for release 3.0.
It reads the layout and parasitics of release 2.0's release run signoff-15
(the run's ``layout/final.odb`` and ``parasitics/SS.spef`` and ``FF.spef``,
from a clean checkout of eafdbd7) with release 3.0's constraints, in which
mode ``func`` has a period of 800 ps and every other constraint is
release 2.0's. ``make timing-classes TIMING_RUN=...`` runs
``flow/lib/timing_classes.tcl`` once for each mode, corner and check, each
in a session of its own, with the run's Liberty list. It takes the worst path
to each of the 24,637 endpoints of mode ``func`` (36,499 in ``shift``),
sorts it into a class by its start and end point, and reports the worst path
of each class in full; ``flow/lib/timing_classes.py`` adds up the classes,
splits each worst path and lists the stages of the three tightest. ``flow/lib/gap_stages.py`` reads the same endpoint
table by register group for the schedule's steps.

No endpoint fails in either mode at either corner. The worst setup path at
SS is a port path, ``tx_in_data[233]`` to ``u_tx.stage1_data[233]``, at
+34.1 ps (release 2.0 at 0.889 ns: +123.0 ps, the same path), and hold at FF
is release 2.0's +9.8 ps, since hold does not depend on the period. Register
to register, the least margin is +36.6 ps at SS, in the control unit
(``u_core.group_count[9]`` to ``u_core.beat_count[5]``, 13 stages). No class
needs an RTL change.

Columns
-------

``ends`` counts the endpoints whose worst path falls in the class and
``fail`` those with negative slack. The worst path of the class is split into
``launch``, its arrival at the start point (for a register the clock arrival
and clock to output, for a macro the clock arrival and access time, for an
input port the external delay after the reference arrival that the port
budgets count from), ``cell`` and ``wire``, the cell and wire delays of the
data path after the start point, ``stages``, its cells, and ``capture``, the
clock arrival at the capturing register. All times are in ps, with the
derates of the constraints.

Setup at SS, mode func
----------------------

.. code-block:: text

   class                                      ends  fail   worst  launch   cell   wire stages capture  worst path
   LLR, reset and scan input ports             232     0    34.6   653.6  268.0    8.6      9   219.2  llr_cfg -> u_ingress.beat_count[7]$_DFFE_PP_/D
   LLR ready and scan outputs                   17     0   119.7   388.1  110.9    9.9      2   253.6  u_core.acc_rd_q[90]$_DFF_P_/QN -> scan_out[11]
   decoded stream ready input                   77     0    64.0   608.6  280.0   17.2      9   214.4  dec_ready -> u_output.fill[1]$_DFFE_PP_/D
   decoded stream outputs                       67     0   104.3   366.8  185.2   17.3      3   253.6  u_output.dec_data[2]$_DFFE_PP_/QN -> dec_data[2]
   pass-through, port to stage 1               257     0    34.1   743.6  196.8    1.4      4   219.9  tx_in_data[233] -> u_tx.stage1_data[233]$_DFF_P_/D
   pass-through, stage 1 to stage 2            257     0   361.3   353.2  243.5   13.8      3   219.7  u_tx.stage1_data[21]$_DFF_P_/QN -> u_tx.stage2_data[21]$_DFF_P_/D
   pass-through, stage 2 to port               257     0   117.9   340.1   79.4    1.2      2   253.6  u_tx.stage2_data[224]$_DFF_P_/QN -> tx_out_data[224]
   macro reads                                  73     0   308.0   488.8  132.3   22.7      2   214.7  u_llr_buf0.u_mag/rd_out[127] -> u_core.llr_rd_q[127]$_DFF_P_/D
   macro writes                                848     0   163.8   354.2  431.0    3.6      5   215.7  u_ingress.buffer_wr_en[1]$_SDFF_PP0_/QN -> u_llr_buf1.u_mag/ce_in
   clock gate enables                          276     0   146.6   354.2  389.7    7.3      6   152.7  u_ingress.buffer_wr_en[1]$_SDFF_PP0_/QN -> u_llr_buf1.u_sign_gate.u_icg/ENA
   scan inputs of the flops (SI)             11586     0    61.6   653.6  239.3   10.9      2   219.5  scan_in[7] -> u_core.llr_rd_q[158]$_DFF_P_/SI
   lanes (delay line, vote, accumulators)     4096     0    57.9   358.4  556.4    4.0     11   209.2  u_core.g_lane[54].u_lane.l1_flip$_DFF_P_/QN -> u_core.g_lane[54].u_lane.delay_x[0]$_DFF_P_/D
   row syndrome                                 30     0    61.9   341.9  567.8    6.9     10   224.0  u_core.g_lane[44].u_lane.delay_x[0]$_DFF_P_/QN -> u_core.u_row_syndrome.syndrome[13]$_DFFE_PP_/D
   column syndrome bank and gathering         1920     0    66.6   365.4  532.2    7.4      9   214.5  u_core.group_vote_half[0]$_DFF_P_/QN -> u_core.g_lane[2].u_lane.syndrome0[7]$_DFF_P_/D
   solvers                                     336     0    66.4   356.0  556.2   12.9     11   207.3  u_core.g_lane[16].u_lane.syndrome0[11]$_DFF_P_/QN -> u_core.g_solver[1].u_solver.log_s3_1[4]$_DFF_P_/D
   decision store                             2176     0   455.5   384.5  100.5    7.8      1   221.6  u_core.g_solver[0].u_solver.entry[0]$_DFF_P_/QN -> u_core.g_lane[15].u_lane.entry1[0]$_DFF_P_/D
   corrected-bit count                         159     0   103.9   394.1  495.7    2.3     19   218.9  u_core.count_token[2]$_DFF_P_/QN -> u_core.corrected[14]$_DFF_P_/D
   output FIFO                                 785     0   132.2   357.5  449.7   37.5     12   209.0  u_output.read_index[0]$_DFFE_PP_/QN -> u_output.dec_data[35]$_DFFE_PP_/D
   control and configuration                  1188     0    36.6   340.5  609.0    1.8     13   222.3  u_core.group_count[9]$_DFF_P_/QN -> u_core.beat_count[5]$_DFF_P_/D

   endpoints 24637, failing 0, worst 34.1 ps, period 800.0 ps
   endpoint slack histogram, 25 ps bins
         25 to     50 ps     20 #
         50 to     75 ps    191 #
         75 to    100 ps    259 #
        100 to    125 ps    406 #
        125 to    150 ps    637 #
        150 to    175 ps    475 #
        175 to    200 ps    351 #
        200 to    225 ps    482 #
        225 to    250 ps    322 #
        250 to    275 ps    228 #
        275 to    300 ps    390 #
        300 to    325 ps    401 #
        325 to    350 ps    283 #
        350 to    375 ps    317 #
        375 to    400 ps    395 #
        400 to    425 ps    544 #
        425 to    450 ps    396 #
        450 to    475 ps    233 #
        475 to    500 ps    482 #
        500 to    525 ps    803 #
        525 to    550 ps    407 #
        550 to    575 ps   1134 ##
        575 to    600 ps   2023 ####
        600 to    625 ps   4676 ###########
        625 to    650 ps   6744 ################
        650 to    675 ps   1781 ####
        675 to    700 ps    257 #

The worst paths of the three tightest classes, stage by stage:

.. code-block:: text

   worst path of pass-through, port to stage 1, 34.1 ps
      arrival    incr  pin (cell)
        743.6          tx_in_data[233] (cacao_fec)
        744.8     1.2  input3129/A (HB2xp67_ASAP7_75t_R)
        799.8    55.0  input3129/Y (HB2xp67_ASAP7_75t_R)
        799.9     0.1  hold4228/A (HB3xp67_ASAP7_75t_R)
        876.2    76.3  hold4228/Y (HB3xp67_ASAP7_75t_R)
        876.2     0.0  hold4718/A (HB1xp67_ASAP7_75t_R)
        909.9    33.7  hold4718/Y (HB1xp67_ASAP7_75t_R)
        909.9     0.0  hold5400/A (HB1xp67_ASAP7_75t_R)
        941.7    31.8  hold5400/Y (HB1xp67_ASAP7_75t_R)
        941.8     0.1  u_tx.stage1_data[233]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     capture clock at 219.9 ps, required 975.9 ps, slack 34.1 ps

   worst path of LLR, reset and scan input ports, 34.6 ps
      arrival    incr  pin (cell)
        653.6          llr_cfg (cacao_fec)
        659.0     5.4  input2769/A (BUFx4_ASAP7_75t_R)
        707.1    48.1  input2769/Y (BUFx4_ASAP7_75t_R)
        708.7     1.6  _45374_/A (INVx1_ASAP7_75t_R)
        722.9    14.2  _45374_/Y (INVx1_ASAP7_75t_R)
        723.0     0.1  hold5218/A (HB1xp67_ASAP7_75t_R)
        752.8    29.8  hold5218/Y (HB1xp67_ASAP7_75t_R)
        752.8     0.0  _45375_/C (AND3x2_ASAP7_75t_SL)
        787.3    34.5  _45375_/Y (AND3x2_ASAP7_75t_SL)
        787.9     0.6  _55466_/A1 (AOI21x1_ASAP7_75t_SL)
        814.9    27.0  _55466_/Y (AOI21x1_ASAP7_75t_SL)
        815.2     0.3  _55467_/B (AND2x2_ASAP7_75t_SL)
        852.0    36.8  _55467_/Y (AND2x2_ASAP7_75t_SL)
        852.3     0.3  rebuffer2625/A (INVx1_ASAP7_75t_SL)
        871.5    19.2  rebuffer2625/Y (INVx1_ASAP7_75t_SL)
        871.7     0.2  _55485_/B3 (AO332x1_ASAP7_75t_L)
        906.5    34.8  _55485_/Y (AO332x1_ASAP7_75t_L)
        906.6     0.1  _55486_/B (AND2x2_ASAP7_75t_L)
        930.2    23.6  _55486_/Y (AND2x2_ASAP7_75t_L)
        930.2     0.0  u_ingress.beat_count[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
     capture clock at 219.2 ps, required 964.9 ps, slack 34.6 ps

   worst path of control and configuration, 36.6 ps
      arrival    incr  pin (cell)
        340.5          u_core.group_count[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        341.6     1.1  _44683_/A (FAx1_ASAP7_75t_R)
        383.9    42.3  _44683_/CON (FAx1_ASAP7_75t_R)
        383.9     0.0  _44693_/A (INVx1_ASAP7_75t_L)
        404.8    20.9  _44693_/Y (INVx1_ASAP7_75t_L)
        404.9     0.1  _44694_/CI (FAx1_ASAP7_75t_R)
        507.1   102.2  _44694_/SN (FAx1_ASAP7_75t_R)
        507.2     0.1  _44696_/B (FAx1_ASAP7_75t_R)
        581.7    74.5  _44696_/CON (FAx1_ASAP7_75t_R)
        627.2    45.5  _44696_/SN (FAx1_ASAP7_75t_R)
        627.3     0.1  _44697_/CI (FAx1_ASAP7_75t_R)
        696.8    69.5  _44697_/CON (FAx1_ASAP7_75t_R)
        742.4    45.6  _44697_/SN (FAx1_ASAP7_75t_R)
        742.5     0.1  _44707_/B (AND3x1_ASAP7_75t_L)
        777.5    35.0  _44707_/Y (AND3x1_ASAP7_75t_L)
        777.6     0.1  _44708_/CI (FAx1_ASAP7_75t_R)
        809.7    32.1  _44708_/CON (FAx1_ASAP7_75t_R)
        809.7     0.0  _44712_/A (INVx1_ASAP7_75t_L)
        831.1    21.4  _44712_/Y (INVx1_ASAP7_75t_L)
        831.2     0.1  _44713_/CI (FAx1_ASAP7_75t_R)
        878.1    46.9  _44713_/CON (FAx1_ASAP7_75t_R)
        878.2     0.1  _44716_/CI (FAx1_ASAP7_75t_R)
        922.3    44.1  _44716_/CON (FAx1_ASAP7_75t_R)
        951.3    29.0  _44716_/SN (FAx1_ASAP7_75t_R)
        951.3     0.0  u_core.beat_count[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     capture clock at 222.3 ps, required 987.9 ps, slack 36.6 ps

Hold at FF, mode func
---------------------

.. code-block:: text

   class                                      ends  fail   worst  launch   cell   wire stages capture  worst path
   LLR, reset and scan input ports             231     0    17.3   147.6   52.3    3.5      3   170.5  llr_data[166] -> u_ingress.buffer_wr_data[111]$_DFF_P_/D
   LLR ready and scan outputs                   17     0    48.6   177.7   25.4    1.1      1   147.6  u_tx.stage2_valid$_DFF_P_/QN -> scan_out[0]
   decoded stream ready input                   15     0    36.7   147.6   59.2   11.6      4   166.0  dec_ready -> u_output.dec_data[31]$_DFFE_PP_/D
   decoded stream outputs                       67     0    95.2   180.2   57.0   13.6      3   147.6  u_output.dec_data[30]$_DFFE_PP_/QN -> dec_data[30]
   pass-through, port to stage 1               257     0    18.2   147.6   53.8    0.6      3   168.2  tx_in_data[77] -> u_tx.stage1_data[77]$_DFF_P_/D
   pass-through, stage 1 to stage 2            257     0    56.1   184.7   43.6   11.9      4   178.7  u_tx.stage1_data[11]$_DFF_P_/QN -> u_tx.stage2_data[11]$_DFF_P_/D
   pass-through, stage 2 to port               257     0    42.8   167.9   29.3    1.2      2   147.6  u_tx.stage2_data[131]$_DFF_P_/QN -> tx_out_data[131]
   macro writes                                848     0    20.6   203.6   36.8    2.9      2   172.4  u_ingress.buffer_wr_data[41]$_DFF_P_/QN -> u_llr_buf0.u_mag/wd_in[41]
   clock gate enables                          276     0    69.1   180.8   17.8    1.3      1   143.8  u_core.group_syndrome_enable[12]$_DFF_P_/QN -> u_core.g_lane[53].u_lane.u_syndrome0_gate.u_icg/ENA
   scan inputs of the flops (SI)             11586     0     9.8   174.5    0.0    0.8      0   170.4  u_tx.stage2_data[115]$_DFF_P_/QN -> u_core.g_lane[0].u_lane.delay_a1[3]$_DFF_P_/SI
   lanes (delay line, vote, accumulators)     3972     0    25.6   186.4   20.6    0.5      2   173.7  u_core.g_lane[57].u_lane.delay_a1[23]$_DFF_P_/QN -> u_core.g_lane[57].u_lane.accumulator_new[0]$_DFF_P_/D
   row syndrome                                 30     0    42.2   197.1   16.7    0.3      2   181.6  u_core.u_row_syndrome.half0_q[14]$_DFF_P_/QN -> u_core.u_row_syndrome.syndrome[14]$_DFFE_PP_/D
   column syndrome bank and gathering         1920     0    29.4   185.0   22.0    0.2      2   174.1  u_core.g_lane[28].u_lane.syndrome1[14]$_DFF_P_/QN -> u_core.g_lane[28].u_lane.syndrome0[14]$_DFF_P_/D
   solvers                                     336     0    15.6   182.0    7.1    0.3      1   166.1  u_core.g_solver[3].u_solver.single_index_1[4]$_DFF_P_/QN -> u_core.g_solver[3].u_solver.single_index_2[4]$_DFF_P_/D
   transpose and flip masks                    124     0    35.8   178.7   24.5    0.8      2   168.9  u_core.g_lane[48].u_lane.entry0[16]$_DFF_P_/QN -> u_core.g_lane[48].u_lane.l1_decoded$_DFF_P_/D
   decision store                             2176     0    22.4   184.0   22.2    0.6      2   180.7  u_core.g_lane[44].u_lane.entry0[11]$_DFF_P_/QN -> u_core.g_lane[43].u_lane.entry1[11]$_DFF_P_/D
   corrected-bit count                         159     0    28.8   186.7   31.0    0.8      2   181.3  u_core.g_lane[43].u_lane.diff$_DFF_P_/QN -> u_core.group_count[20]$_DFF_P_/D
   output FIFO                                 847     0    36.5   188.2    7.5    0.2      1   168.2  u_output.dec_data[12]$_DFFE_PP_/QN -> u_output.dec_data[12]$_DFFE_PP_/D
   control and configuration                  1262     0    22.4   193.0    6.4    0.2      1   179.6  u_core.issue_previous_limits[3]$_DFF_P_/QN -> u_core.stage1_previous_limits[3]$_DFF_P_/D

   endpoints 24637, failing 0, worst 9.8 ps, period 800.0 ps
   endpoint slack histogram, 25 ps bins
          0 to     25 ps   3752 #########
         25 to     50 ps  14601 ###################################
         50 to     75 ps   4802 ###########
         75 to    100 ps    956 ##
        100 to    125 ps    452 #
        125 to    150 ps     70 #
        150 to    175 ps      4 #

The worst hold paths of the three tightest classes:

.. code-block:: text

   worst path of scan inputs of the flops (SI), 9.8 ps
      arrival    incr  pin (cell)
        174.5          u_tx.stage2_data[115]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        175.3     0.8  u_core.g_lane[0].u_lane.delay_a1[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
     capture clock at 170.4 ps, required 165.5 ps, slack 9.8 ps

   worst path of solvers, 15.6 ps
      arrival    incr  pin (cell)
        182.0          u_core.g_solver[3].u_solver.single_index_1[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        182.2     0.2  _46451_/A (INVx1_ASAP7_75t_R)
        189.3     7.1  _46451_/Y (INVx1_ASAP7_75t_R)
        189.4     0.1  u_core.g_solver[3].u_solver.single_index_2[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     capture clock at 166.1 ps, required 173.7 ps, slack 15.6 ps

   worst path of LLR, reset and scan input ports, 17.3 ps
      arrival    incr  pin (cell)
        147.6          llr_data[166] (cacao_fec)
        149.8     2.2  input2843/A (HB1xp67_ASAP7_75t_R)
        172.0    22.2  input2843/Y (HB1xp67_ASAP7_75t_R)
        173.1     1.1  hold4716/A (HB1xp67_ASAP7_75t_R)
        190.4    17.3  hold4716/Y (HB1xp67_ASAP7_75t_R)
        190.5     0.1  hold5137/A (HB1xp67_ASAP7_75t_R)
        203.3    12.8  hold5137/Y (HB1xp67_ASAP7_75t_R)
        203.4     0.1  u_ingress.buffer_wr_data[111]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     capture clock at 170.5 ps, required 186.1 ps, slack 17.3 ps

The other checks
----------------

Setup at FF and hold at SS in mode ``func``:

.. code-block:: text

   class                                      ends  fail   worst  launch   cell   wire stages capture  worst path
   LLR and control input ports                 232     0   189.3   572.5  144.1    6.3      9   152.6  llr_cfg -> u_ingress.beat_count[7]$_DFFE_PP_/D
   LLR ready and scan outputs                   17     0   250.5   233.1   54.4    9.5      2   172.5  u_core.acc_rd_q[90]$_DFF_P_/QN -> scan_out[11]
   decoded stream ready input                   78     0   215.7   527.5  151.1   14.4      9   143.5  dec_ready -> u_output.fill[1]$_DFFE_PP_/D
   decoded stream outputs                       67     0   271.1   220.3   78.3   22.8      3   172.5  u_output.dec_data[12]$_DFFE_PP_/QN -> dec_data[12]
   pass-through, port to stage 1               257     0   164.8   662.5   88.0    1.0      4   150.5  tx_in_data[233] -> u_tx.stage1_data[233]$_DFF_P_/D
   pass-through, stage 1 to stage 2            257     0   580.8   215.6   91.6   18.0      3   138.9  u_tx.stage1_data[166]$_DFF_P_/QN -> u_tx.stage2_data[166]$_DFF_P_/D
   pass-through, stage 2 to port               257     0   203.6   218.5   34.2    1.2      2   172.5  u_tx.stage2_data[27]$_DFF_P_/QN -> tx_out_data[27]
   macro reads                                 384     0   400.4   415.6   88.1   12.2      3   152.5  u_llr_buf0.u_sign/rd_out[1] -> u_core.llr_rd_q[129]$_DFF_P_/D
   macro writes                                848     0   458.7   223.7  187.8   13.6      6   151.1  u_ingress.buffer_wr_en[1]$_SDFF_PP0_/QN -> u_llr_buf1.u_sign/addr_in[5]
   clock gate enables                          276     0   468.0   223.7  177.1    7.9      6   117.1  u_ingress.buffer_wr_en[1]$_SDFF_PP0_/QN -> u_llr_buf1.u_sign_gate.u_icg/ENA
   scan inputs of the flops (SI)             11586     0   236.1   572.5   97.1   10.5      2   153.3  scan_in[7] -> u_core.llr_rd_q[158]$_DFF_P_/SI
   lanes (delay line, vote, accumulators)     4096     0   418.4   236.5  248.0    4.9     12   142.8  u_core.g_lane[5].u_lane.l1_accumulator[0]$_DFF_P_/QN -> u_core.g_lane[5].u_lane.delay_x[0]$_DFF_P_/D
   row syndrome                                 30     0   411.7   236.0  264.3    7.1      8   146.0  u_core.g_lane[34].u_lane.delay_x[0]$_DFF_P_/QN -> u_core.u_row_syndrome.syndrome[4]$_DFFE_PP_/D
   column syndrome bank and gathering         1920     0   428.2   224.0  257.5    8.4      9   146.1  u_core.group_vote_half[0]$_DFF_P_/QN -> u_core.g_lane[2].u_lane.syndrome0[7]$_DFF_P_/D
   solvers                                     336     0   409.2   216.0  281.0    2.4     15   141.7  u_core.g_solver[3].u_solver.minus3log_s1_1[0]$_DFF_P_/QN -> u_core.g_solver[3].u_solver.ratio_log_2[5]$_DFF_P_/D
   decision store                             2176     0   627.8   236.2   42.0    5.5      1   153.4  u_core.g_solver[0].u_solver.entry[8]$_DFF_P_/QN -> u_core.g_lane[15].u_lane.entry1[8]$_DFF_P_/D
   corrected-bit count                         159     0   413.8   219.6  296.8    4.5     19   153.6  u_core.status_token[4]$_DFF_P_/QN -> u_core.corrected[14]$_DFF_P_/D
   output FIFO                                 784     0   569.1   235.3  119.4    1.6      5   146.3  u_output.write_index[0]$_DFFE_PP_/QN -> u_output.write_index[3]$_DFFE_PP_/D
   control and configuration                   877     0   413.6   221.5  295.9    2.4     13   155.9  u_core.group_count[9]$_DFF_P_/QN -> u_core.beat_count[5]$_DFF_P_/D

   endpoints 24637, failing 0, worst 164.8 ps, period 800.0 ps

.. code-block:: text

   class                                      ends  fail   worst  launch   cell   wire stages capture  worst path
   LLR and control input ports                 231     0    61.5   215.4   99.1   16.5      2   253.2  llr_data[65] -> u_ingress.buffer_wr_data[149]$_DFF_P_/D
   LLR ready and scan outputs                   17     0   108.8   279.9   51.2    1.1      1   215.4  u_tx.stage2_valid$_DFF_P_/QN -> scan_out[0]
   decoded stream ready input                   46     0    80.7   215.4  113.8   14.1      4   245.5  dec_ready -> u_output.dec_data[31]$_DFFE_PP_/D
   decoded stream outputs                       67     0   197.1   288.6  118.1   13.8      3   215.4  u_output.dec_data[30]$_DFFE_PP_/QN -> dec_data[30]
   pass-through, port to stage 1               257     0    68.4   215.4  120.3    0.9      3   251.4  tx_in_data[77] -> u_tx.stage1_data[77]$_DFF_P_/D
   pass-through, stage 1 to stage 2            257     0   141.8   297.0   93.0   11.4      4   259.3  u_tx.stage1_data[245]$_DFF_P_/QN -> u_tx.stage2_data[245]$_DFF_P_/D
   pass-through, stage 2 to port               257     0   103.4   263.8   61.8    1.3      2   215.4  u_tx.stage2_data[131]$_DFF_P_/QN -> tx_out_data[131]
   macro reads                                 160     0   174.5   396.5   36.6    1.2      1   258.6  u_acc_buf1.u_mag/rd_out[0] -> u_core.acc_rd_q[0]$_DFF_P_/D
   macro writes                                848     0    97.2   312.1   47.6   13.0      1   229.4  u_core.g_lane[61].u_lane.accumulator_new[0]$_DFF_P_/QN -> u_acc_buf1.u_mag/wd_in[122]
   clock gate enables                          276     0   147.3   287.4   36.8    1.1      1   207.1  u_core.group_syndrome_enable[12]$_DFF_P_/QN -> u_core.g_lane[53].u_lane.u_syndrome0_gate.u_icg/ENA
   scan inputs of the flops (SI)             11586     0    29.1   258.5    0.0    0.1      0   250.6  u_core.g_lane[47].u_lane.delay_x[0]$_DFF_P_/QN -> u_core.g_lane[47].u_lane.delay_a1[6]$_DFF_P_/SI
   lanes (delay line, vote, accumulators)     3968     0    68.7   284.0   15.5    0.2      1   250.9  u_core.g_lane[40].u_lane.delay_a1[6]$_DFF_P_/QN -> u_core.g_lane[40].u_lane.delay_a1[9]$_DFF_P_/D
   row syndrome                                 30     0   105.4   309.1   35.7    0.2      2   259.9  u_core.u_row_syndrome.half0_q[14]$_DFF_P_/QN -> u_core.u_row_syndrome.syndrome[14]$_DFFE_PP_/D
   column syndrome bank and gathering         1920     0    80.4   300.8   19.5    0.3      1   252.7  u_core.g_lane[31].u_lane.syndrome1[14]$_DFF_P_/QN -> u_core.g_lane[31].u_lane.syndrome0[14]$_DFF_P_/D
   solvers                                     336     0    58.0   291.6   16.6    0.2      1   246.3  u_core.g_solver[3].u_solver.single_index_1[4]$_DFF_P_/QN -> u_core.g_solver[3].u_solver.single_index_2[4]$_DFF_P_/D
   transpose and flip masks                    128     0    90.1   285.3   50.7    0.7      2   252.1  u_core.g_lane[48].u_lane.entry0[16]$_DFF_P_/QN -> u_core.g_lane[48].u_lane.l1_decoded$_DFF_P_/D
   decision store                             2176     0    67.9   298.2   20.7    0.2      1   261.2  u_core.g_lane[8].u_lane.entry0[16]$_DFF_P_/QN -> u_core.g_lane[7].u_lane.entry1[16]$_DFF_P_/D
   corrected-bit count                         159     0    97.1   292.7   70.2    0.3      2   259.2  u_core.g_lane[40].u_lane.diff$_DFF_P_/QN -> u_core.group_count[20]$_DFF_P_/D
   output FIFO                                 816     0    90.7   297.0   17.6    0.2      1   244.9  u_output.dec_data[12]$_DFFE_PP_/QN -> u_output.dec_data[12]$_DFFE_PP_/D
   control and configuration                  1102     0    61.9   274.8   27.1    0.4      1   256.5  u_core.slot[1]$_DFFE_PP_/QN -> u_core.issue_row_index[0]$_DFF_P_/D

   endpoints 24637, failing 0, worst 29.1 ps, period 800.0 ps

Mode ``shift`` (100 MHz) times both the shift and the capture paths, since
``scan_en`` is free there. Its setup is bound by ``scan_en`` at +5,302.4 ps
(SS) and +5,564.8 ps (FF), and its hold at FF is mode ``func``'s +9.8 ps:

.. code-block:: text

   class                                      ends  fail   worst  launch   cell   wire stages capture  worst path
   LLR, reset and scan input ports             232     0  5634.6  4254.0  268.0    8.0      9   219.2  llr_cfg -> u_ingress.beat_count[7]$_DFFE_PP_/D
   scan enable                               11594     0  5302.4  4254.0  506.0   63.0     10   216.1  scan_en -> u_core.g_lane[35].u_lane.delay_a1[1]$_DFF_P_/SE
   LLR ready and scan outputs                   17     0  5719.7   388.1  110.9    9.9      2   253.6  u_core.acc_rd_q[90]$_DFF_P_/QN -> scan_out[11]
   decoded stream ready input                   78     0  5619.0  4254.0  279.0   18.0      9   214.4  dec_ready -> u_output.fill[1]$_DFFE_PP_/D
   decoded stream outputs                       67     0  5659.3   366.8  185.2   17.3      3   253.6  u_output.dec_data[2]$_DFFE_PP_/QN -> dec_data[2]
   pass-through, port to stage 1               257     0  5724.1  4254.0  197.0    1.0      4   219.9  tx_in_data[233] -> u_tx.stage1_data[233]$_DFF_P_/D
   pass-through, stage 1 to stage 2            257     0  9561.3   353.2  243.5   13.8      3   219.7  u_tx.stage1_data[21]$_DFF_P_/QN -> u_tx.stage2_data[21]$_DFF_P_/D
   pass-through, stage 2 to port               257     0  5807.9   340.1   79.4    1.2      2   253.6  u_tx.stage2_data[224]$_DFF_P_/QN -> tx_out_data[224]
   macro reads                                  73     0  9508.0   488.8  132.3   22.7      2   214.7  u_llr_buf0.u_mag/rd_out[127] -> u_core.llr_rd_q[127]$_DFF_P_/D
   macro writes                                840     0  9366.1   354.2  421.1   13.5      6   218.0  u_ingress.buffer_wr_en[1]$_SDFF_PP0_/QN -> u_llr_buf1.u_sign/addr_in[5]
   clock gate enables                          552     0  5304.8  4254.0  475.0   52.0     11   152.7  scan_en -> u_llr_buf1.u_sign_gate.u_icg/ENA
   scan inputs of the flops (SI)             11586     0  5661.6  4254.0  239.0   11.0      2   219.5  scan_in[7] -> u_core.llr_rd_q[158]$_DFF_P_/SI
   lanes (delay line, vote, accumulators)     4096     0  9257.9   358.4  556.4    4.0     11   209.2  u_core.g_lane[54].u_lane.l1_flip$_DFF_P_/QN -> u_core.g_lane[54].u_lane.delay_x[0]$_DFF_P_/D
   row syndrome                                 30     0  9261.9   341.9  567.8    6.9     10   224.0  u_core.g_lane[44].u_lane.delay_x[0]$_DFF_P_/QN -> u_core.u_row_syndrome.syndrome[13]$_DFFE_PP_/D
   column syndrome bank and gathering         1920     0  9266.6   365.4  532.2    7.4      9   214.5  u_core.group_vote_half[0]$_DFF_P_/QN -> u_core.g_lane[2].u_lane.syndrome0[7]$_DFF_P_/D
   solvers                                     336     0  9266.4   356.0  556.2   12.9     11   207.3  u_core.g_lane[16].u_lane.syndrome0[11]$_DFF_P_/QN -> u_core.g_solver[1].u_solver.log_s3_1[4]$_DFF_P_/D
   decision store                             2176     0  9655.5   384.5  100.5    7.8      1   221.6  u_core.g_solver[0].u_solver.entry[0]$_DFF_P_/QN -> u_core.g_lane[15].u_lane.entry1[0]$_DFF_P_/D
   corrected-bit count                         159     0  9303.9   394.1  495.7    2.3     19   218.9  u_core.count_token[2]$_DFF_P_/QN -> u_core.corrected[14]$_DFF_P_/D
   output FIFO                                 784     0  9539.8   393.0  257.0    1.4      5   216.8  u_output.write_index[0]$_DFFE_PP_/QN -> u_output.write_index[3]$_DFFE_PP_/D
   control and configuration                  1188     0  9236.6   340.5  609.0    1.8     13   222.3  u_core.group_count[9]$_DFF_P_/QN -> u_core.beat_count[5]$_DFF_P_/D

   endpoints 36499, failing 0, worst 5302.4 ps, period 10000.0 ps

.. code-block:: text

   class                                      ends  fail   worst  launch   cell   wire stages capture  worst path
   LLR, reset and scan input ports             231     0    17.3   147.6   52.3    3.5      3   170.5  llr_data[166] -> u_ingress.buffer_wr_data[111]$_DFF_P_/D
   scan enable                               11586     0    28.2   147.6   64.1    8.0      3   178.8  scan_en -> u_ingress.buffer_wr_data[63]$_DFF_P_/SE
   LLR ready and scan outputs                   17     0    48.6   177.7   25.4    1.1      1   147.6  u_tx.stage2_valid$_DFF_P_/QN -> scan_out[0]
   decoded stream ready input                   15     0    36.7   147.6   59.2   11.6      4   166.0  dec_ready -> u_output.dec_data[31]$_DFFE_PP_/D
   decoded stream outputs                       67     0    95.2   180.2   57.0   13.6      3   147.6  u_output.dec_data[30]$_DFFE_PP_/QN -> dec_data[30]
   pass-through, port to stage 1               257     0    18.2   147.6   53.8    0.6      3   168.2  tx_in_data[77] -> u_tx.stage1_data[77]$_DFF_P_/D
   pass-through, stage 1 to stage 2            257     0    56.1   184.7   43.6   11.9      4   178.7  u_tx.stage1_data[11]$_DFF_P_/QN -> u_tx.stage2_data[11]$_DFF_P_/D
   pass-through, stage 2 to port               257     0    42.8   167.9   29.3    1.2      2   147.6  u_tx.stage2_data[131]$_DFF_P_/QN -> tx_out_data[131]
   macro writes                                848     0    20.6   203.6   36.8    2.9      2   172.4  u_ingress.buffer_wr_data[41]$_DFF_P_/QN -> u_llr_buf0.u_mag/wd_in[41]
   clock gate enables                          552     0    69.1   180.8   17.8    1.3      1   143.8  u_core.group_syndrome_enable[12]$_DFF_P_/QN -> u_core.g_lane[53].u_lane.u_syndrome0_gate.u_icg/ENA
   scan inputs of the flops (SI)             11586     0     9.8   174.5    0.0    0.8      0   170.4  u_tx.stage2_data[115]$_DFF_P_/QN -> u_core.g_lane[0].u_lane.delay_a1[3]$_DFF_P_/SI
   lanes (delay line, vote, accumulators)     3972     0    25.6   186.4   20.6    0.5      2   173.7  u_core.g_lane[57].u_lane.delay_a1[23]$_DFF_P_/QN -> u_core.g_lane[57].u_lane.accumulator_new[0]$_DFF_P_/D
   row syndrome                                 30     0    42.2   197.1   16.7    0.3      2   181.6  u_core.u_row_syndrome.half0_q[14]$_DFF_P_/QN -> u_core.u_row_syndrome.syndrome[14]$_DFFE_PP_/D
   column syndrome bank and gathering         1920     0    29.4   185.0   22.0    0.2      2   174.1  u_core.g_lane[28].u_lane.syndrome1[14]$_DFF_P_/QN -> u_core.g_lane[28].u_lane.syndrome0[14]$_DFF_P_/D
   solvers                                     336     0    15.6   182.0    7.1    0.3      1   166.1  u_core.g_solver[3].u_solver.single_index_1[4]$_DFF_P_/QN -> u_core.g_solver[3].u_solver.single_index_2[4]$_DFF_P_/D
   transpose and flip masks                    124     0    35.8   178.7   24.5    0.8      2   168.9  u_core.g_lane[48].u_lane.entry0[16]$_DFF_P_/QN -> u_core.g_lane[48].u_lane.l1_decoded$_DFF_P_/D
   decision store                             2176     0    22.4   184.0   22.2    0.6      2   180.7  u_core.g_lane[44].u_lane.entry0[11]$_DFF_P_/QN -> u_core.g_lane[43].u_lane.entry1[11]$_DFF_P_/D
   corrected-bit count                         159     0    28.8   186.7   31.0    0.8      2   181.3  u_core.g_lane[43].u_lane.diff$_DFF_P_/QN -> u_core.group_count[20]$_DFF_P_/D
   output FIFO                                 847     0    36.5   188.2    7.5    0.2      1   168.2  u_output.dec_data[12]$_DFFE_PP_/QN -> u_output.dec_data[12]$_DFFE_PP_/D
   control and configuration                  1262     0    22.4   193.0    6.4    0.2      1   179.6  u_core.issue_previous_limits[3]$_DFF_P_/QN -> u_core.stage1_previous_limits[3]$_DFF_P_/D

   endpoints 36499, failing 0, worst 9.8 ps, period 10000.0 ps

The half-row schedule and the gap
---------------------------------

The steps of a half-row and of the 64-cycle gap (*Cacao-FEC design plan*,
Schedule and throughput) keep their cycles at the new clock, since none
changes. Each step's registers and their worst setup slack at SS:

.. code-block:: text

   step                                                    cycle   ends  worst ps  endpoint
   read issued, address at the macro                           j     80     146.6  u_llr_buf1.u_sign_gate.u_icg/ENA
   macro output in the read register                       j + 2    384     165.3  u_core.llr_rd_q[152]$_DFF_P_/D
   lane stage 1 (y_prev, Vc, A1)                           j + 3    640     118.3  u_core.g_lane[13].u_lane.l1_flip$_DFF_P_/D
   hard input x at the head of the delay line              j + 4    384      57.9  u_core.g_lane[54].u_lane.delay_x[0]$_DFF_P_/D
   row syndrome of both halves                             j + 5     30      61.9  u_core.u_row_syndrome.syndrome[13]$_DFFE_PP_/D
   row solve, four solver stages                  j + 6 to j + 9     84      68.2  u_core.g_solver[0].u_solver.root0_3[0]$_DFF_P_/D
   error positions broadcast to the lanes                 j + 10    192     366.2  u_core.group_row_entry[135]$_DFF_P_/D
   row vote, y into the column syndromes                  j + 11   2112      66.6  u_core.g_lane[2].u_lane.syndrome0[7]$_DFF_P_/D
   A2 written to the accumulator copy                     j + 12    388     350.1  u_acc_buf0.u_sign/we_in
   column solves on four solvers                      267 to 302    336      66.4  u_core.g_solver[1].u_solver.log_s3_1[4]$_DFF_P_/D
   decision entries into the lanes                    271 to 303   2176     455.5  u_core.g_lane[15].u_lane.entry1[0]$_DFF_P_/D

The gap stays 45 cycles, 36.0 ns at 0.800 ns, and 19 cycles of the 64-cycle
budget stay unused. The tightest steps are the head of the delay line
(+57.9 ps) and the row syndrome (+61.9 ps).

Where the period goes
---------------------

The port classes are the tightest because their budgets stay in ps while
the period falls: an input has 800 - 400 = 400 ps on the LLR stream and
310 ps on the pass-through from the reference arrival, against 489 and
399 ps at 0.889 ns. On the pass-through's worst path the 490 ps external
delay and the 253.6 ps reference arrival take 743.6 ps; the 196.8 ps of
cells are four delay cells, the port's input buffer among them, that hold
repair chose for the minimum budget of 0 at FF, and the stage-1 register's
clock arrives at 219.9 ps. On the control path, 340.5 ps of launch (clock
arrival and clock to output) and 609.0 ps of cells, most of them a chain of
RVT full adders in the sum of the group counts, meet a capture at 222.3 ps. Wire takes
under 40 ps on every class's worst path, and clock arrival 209 to 254 ps at
both ends, so the period goes to the logic and, on the ports, to the hold
delay cells.
