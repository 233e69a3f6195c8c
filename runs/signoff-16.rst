signoff-16: release 3.0's figures, recorded
============================================

signoff-16 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit 45cca0c with an empty build folder, in 38 minutes. The flow
built route-13 again byte for byte (final DEF sha256 d628eab8a94985ca...),
and the sign-off command wrote its figures to ``runs/signoff.csv``::

    PASS  equiv        6 of 6 items passed, 260 s
    PASS  bench        15 of 15 items passed, 314 s
    PASS  slack        36 of 36 items passed, 458 s
    PASS  power        3 of 3 items passed, 692 s
    PASS  ir           2 of 2 items passed, 989 s
    PASS  drc          3 of 3 items passed, 1258 s
    PASS  mutants      2 of 2 items passed, 1344 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       15 of 15 items passed, 242 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=82.875 period_ns=0.8 setup_slack_ns=0.046059 hold_slack_ns=0.01141 ...
    SIGNOFF PASS cacao_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every own check and self-test passed after it, among them::

    slvt_pct: 4.01
    unloaded cells: 0
    unloaded check: PASS
    the unloaded check rejects its bad input as expected
    scan shift check: PASS
    view check: PASS
    the abstract equals release 1.0's
    CLOCK PASS mean 231.0 ps within 240.0 ps, spread 17.5 ps within 25.0 ps
    CLOCK FAIL spread 168.2 ps over the limit 25.0 ps
    the clock check rejects a delay chain ahead of one register as expected
    the poisoned macro models reject the late read as expected, and the holding ones pass it
    XPROP PASS: control outputs known for 257 cycles from reset

The scan shift ran through all 16 chains (724 and 725 flops). The model and
unit tests passed, the engine's frames with the poisoned macro models among
them.

Figures
-------

==========================================  ===============  ===============
figure                                      release 2.0      release 3.0
                                            (signoff-14)     (signoff-16)
==========================================  ===============  ===============
clock                                       1.125 GHz        1.25 GHz
worst setup, func, SS                       +123.0 ps        +46.1 ps
worst setup, func, FF                       +253.7 ps        +167.6 ps
worst hold, FF, both modes                  +9.8 ps          +11.4 ps
worst hold, SS, both modes                  +29.1 ps         +28.6 ps
shift setup, SS                             +5.30 ns         +5.30 ns
power on the workload (TT)                  79.3 mW          82.9 mW
mean clock arrival, SS / FF                 234.5 / 160.1    231.0 / 154.4
                                            ps               ps
register arrival spread, SS / FF            19.7 / 21.8 ps   17.5 / 22.7 ps
static drop, VSS (VDD)                      2.10% (2.01%)    2.18% (2.09%)
placed cells                                45,334           45,066
SLVT share                                  3.50%            4.01%
hold repair cells, all stages               1,763            1,359
frame cycles (bench workload)               1,460            1,460
==========================================  ===============  ===============

The worst setup path at SS runs from ``tx_in_data[175]`` to
``u_tx.stage1_data[175]`` (+46.1 ps): the input external delay of 490 ps,
then two HB2xp67 and one HB1xp67 delay cells for hold around the input
buffer, 181 ps of cells in all. The worst setup path between registers is
the row solve's first stage, ``u_core.u_row_syndrome.syndrome[10]`` to
``u_core.g_solver[0].u_solver.log_s3_1[0]`` (+71.7 ps, 11 cells). The worst
hold path at FF, in both modes, runs from ``u_ingress.first_seen`` to the
scan input of ``u_ingress.config_iterations[1]`` (+11.4 ps); at SS it is
+28.6 ps. Mode ``shift`` has +5,297.3 ps of setup at SS, bound by
``scan_en``.

Timing by class before and after
--------------------------------

Release 2.0's layout at 0.800 ns (timing-01) against release 3.0's
(``make timing-classes`` on this run), worst slack in ps of each class in
mode ``func``:

.. code-block:: text

   ======================================  ===============  ==============  ==============  =============
   class                                   setup, SS                        hold, FF
                                           timing-01        signoff-16      timing-01       signoff-16
   ======================================  ===============  ==============  ==============  =============
   LLR, reset and scan input ports         +34.6            +63.6           +17.3           +14.3
   LLR ready and scan outputs              +119.7           +121.1          +48.6           +49.8
   decoded stream ready input              +64.0            +97.7           +36.7           +35.0
   decoded stream outputs                  +104.3           +105.6          +95.2           +73.2
   pass-through, port to stage 1           +34.1            +46.1           +18.2           +17.5
   pass-through, stage 1 to stage 2        +361.3           +315.4          +56.1           +52.9
   pass-through, stage 2 to port           +117.9           +120.1          +42.8           +46.8
   macro reads                             +308.0           +327.1
   macro writes                            +163.8           +230.9          +20.6           +19.0
   clock gate enables                      +146.6           +209.5          +69.1           +65.7
   scan inputs of the flops (SI)           +61.6            +109.6          +9.8            +11.4
   lanes (delay line, vote, accumulators)  +57.9            +82.0           +25.6           +20.2
   row syndrome                            +61.9            +89.1           +42.2           +39.1
   column syndrome bank and gathering      +66.6            +102.9          +29.4           +27.1
   solvers                                 +66.4            +71.7           +15.6           +16.1
   decision store                          +455.5           +398.6          +22.4           +23.0
   corrected-bit count                     +103.9           +138.5          +28.8           +33.6
   output FIFO                             +132.2           +340.5          +36.5           +30.3
   control and configuration               +36.6            +75.8           +22.4           +19.6
   transpose and flip masks                                                 +35.8           +39.4
   ======================================  ===============  ==============  ==============  =============

The input ports gained 12 to 29 ps and the register classes 5 to 39 ps from
synthesis and repair at the new period. Hold moved by at most 22 ps, on the
decoded outputs, which keep +73.2 ps. The classes at SS (setup) and FF (hold) in full:

.. code-block:: text

   class                                      ends  fail   worst  launch   cell   wire stages capture  worst path
   LLR, reset and scan input ports             232     0    63.6   648.5  241.1    6.8      3   217.6  llr_data[0] -> u_ingress.buffer_wr_data[0]$_DFF_P_/D
   LLR ready and scan outputs                   17     0   121.1   357.3  132.0   13.1      2   248.5  u_core.g_lane[38].u_lane.delay_x[7]$_DFF_P_/QN -> scan_out[9]
   decoded stream ready input                   78     0    97.7   603.5  239.0   17.5      9   210.4  dec_ready -> u_output.fill[1]$_DFFE_PP_/D
   decoded stream outputs                       67     0   105.6   348.4  187.3   27.2      3   248.5  u_output.dec_data[0]$_DFFE_PP_/QN -> dec_data[0]
   pass-through, port to stage 1               257     0    46.1   738.5  180.7    1.6      4   209.6  tx_in_data[175] -> u_tx.stage1_data[175]$_DFF_P_/D
   pass-through, stage 1 to stage 2            257     0   315.4   348.6  288.1   16.6      3   217.4  u_tx.stage1_data[32]$_DFF_P_/QN -> u_tx.stage2_data[32]$_DFF_P_/D
   pass-through, stage 2 to port               257     0   120.1   342.0   69.9    1.6      2   248.5  u_tx.stage2_data[102]$_DFF_P_/QN -> tx_out_data[102]
   macro reads                                  69     0   327.1   480.8  139.5    4.8      3   213.5  u_llr_buf0.u_sign/rd_out[21] -> u_core.llr_rd_q[149]$_DFF_P_/D
   macro writes                                848     0   230.9   339.0  368.7    5.0      6   207.1  u_ingress.buffer_wr_en[0]$_SDFF_PP0_/QN -> u_llr_buf0.u_mag/addr_in[4]
   clock gate enables                          276     0   209.5   361.7  294.6   13.5      5   143.7  u_ingress.buffer_wr_en[1]$_SDFF_PP0_/QN -> u_llr_buf1.u_sign_gate.u_icg/ENA
   scan inputs of the flops (SI)             11586     0   109.6   648.5  201.7    5.0      3   215.3  scan_in[1] -> u_core.llr_rd_q[10]$_DFF_P_/SI
   lanes (delay line, vote, accumulators)     4096     0    82.0   362.3  520.1    4.0     11   213.3  u_core.g_lane[44].u_lane.l1_previous$_DFF_P_/QN -> u_core.g_lane[44].u_lane.delay_x[0]$_DFF_P_/D
   row syndrome                                 30     0    89.1   343.0  524.4   10.2      9   210.6  u_core.g_lane[51].u_lane.delay_x[0]$_DFF_P_/QN -> u_core.u_row_syndrome.syndrome[14]$_DFFE_PP_/D
   column syndrome bank and gathering         1920     0   102.9   360.9  490.0    4.0     10   207.3  u_core.group_row_entry[36]$_DFF_P_/QN -> u_core.g_lane[18].u_lane.syndrome0[7]$_DFF_P_/D
   solvers                                     336     0    71.7   343.2  542.1    8.4     11   206.7  u_core.u_row_syndrome.syndrome[10]$_DFFE_PP_/QN -> u_core.g_solver[0].u_solver.log_s3_1[0]$_DFF_P_/D
   decision store                             2176     0   398.6   349.9  194.9    9.9      3   218.0  u_core.g_solver[0].u_solver.entry[16]$_DFF_P_/QN -> u_core.g_lane[15].u_lane.entry1[16]$_DFF_P_/D
   corrected-bit count                         159     0   138.5   397.6  430.5    1.4      9   208.8  u_core.g_lane[30].u_lane.diff$_DFF_P_/QN -> u_core.group_count[14]$_DFF_P_/D
   output FIFO                                 784     0   340.5   371.6  269.6    2.6      4   209.2  u_core.out_valid$_DFF_P_/QN -> u_output.write_index[3]$_DFFE_PP_/D
   control and configuration                  1192     0    75.8   376.8  508.6    2.9     10   209.3  u_core.group_count[0]$_DFF_P_/QN -> u_core.beat_count[5]$_DFF_P_/D

   endpoints 24637, failing 0, worst 46.1 ps, period 800.0 ps

.. code-block:: text

   class                                      ends  fail   worst  launch   cell   wire stages capture  worst path
   LLR, reset and scan input ports             232     0    14.3   143.3   31.5    7.0      1   159.1  llr_data[110] -> u_ingress.buffer_wr_data[164]$_DFF_P_/D
   LLR ready and scan outputs                   17     0    49.8   174.6   25.3    1.2      1   143.3  u_tx.stage2_valid$_DFF_P_/QN -> scan_out[0]
   decoded stream ready input                   34     0    35.0   143.3   59.2   15.4      4   167.0  dec_ready -> u_output.dec_data[28]$_DFFE_PP_/D
   decoded stream outputs                       67     0    73.2   178.9   35.5   10.1      2   143.3  u_output.dec_data[10]$_DFFE_PP_/QN -> dec_data[10]
   pass-through, port to stage 1               257     0    17.5   143.3   64.4    0.5      3   176.3  tx_in_data[238] -> u_tx.stage1_data[238]$_DFF_P_/D
   pass-through, stage 1 to stage 2            257     0    52.9   182.8   35.1    9.6      2   169.3  u_tx.stage1_data[58]$_DFF_P_/QN -> u_tx.stage2_data[58]$_DFF_P_/D
   pass-through, stage 2 to port               257     0    46.8   167.6   29.4    1.0      2   143.3  u_tx.stage2_data[152]$_DFF_P_/QN -> tx_out_data[152]
   macro writes                                848     0    19.0   189.6   41.7    5.3      2   166.9  u_ingress.buffer_wr_en[1]$_SDFF_PP0_/QN -> u_llr_buf1.u_sign/we_in
   clock gate enables                          276     0    65.7   176.3   19.0    2.6      1   144.8  u_core.group_syndrome_enable[12]$_DFF_P_/QN -> u_core.g_lane[52].u_lane.u_syndrome0_gate.u_icg/ENA
   scan inputs of the flops (SI)             11586     0    11.4   174.2    0.0    0.1      0   170.2  u_ingress.first_seen$_SDFF_PP0_/QN -> u_ingress.config_iterations[1]$_DFFE_PP_/SI
   lanes (delay line, vote, accumulators)     3988     0    20.2   180.6   22.3    0.2      1   174.8  u_core.g_lane[60].u_lane.delay_a1[23]$_DFF_P_/QN -> u_core.g_lane[60].u_lane.accumulator_new[0]$_DFF_P_/D
   row syndrome                                 30     0    39.1   182.6   17.0    0.2      1   163.1  u_core.u_row_syndrome.half0_q[14]$_DFF_P_/QN -> u_core.u_row_syndrome.syndrome[14]$_DFFE_PP_/D
   column syndrome bank and gathering         1920     0    27.1   189.5   11.7    0.7      1   171.8  u_core.g_lane[47].u_lane.syndrome0[14]$_DFF_P_/QN -> u_core.g_lane[46].u_lane.syndrome1[14]$_DFF_P_/D
   solvers                                     336     0    16.1   180.0    7.1    0.2      1   163.2  u_core.g_solver[1].u_solver.single_index_1[1]$_DFF_P_/QN -> u_core.g_solver[1].u_solver.single_index_2[1]$_DFF_P_/D
   transpose and flip masks                    108     0    39.4   187.8   25.6    0.7      2   168.2  u_core.g_lane[16].u_lane.entry0[16]$_DFF_P_/QN -> u_core.g_lane[16].u_lane.l1_decoded$_DFF_P_/D
   decision store                             2176     0    23.0   180.0   22.1    0.1      2   174.8  u_core.g_lane[36].u_lane.entry0[16]$_DFF_P_/QN -> u_core.g_lane[35].u_lane.entry1[16]$_DFF_P_/D
   corrected-bit count                         159     0    33.6   180.3   20.2    0.2      2   162.2  u_core.frame_dropped[7]$_DFFE_PP_/QN -> u_core.status_word[15]$_DFFE_PP_/D
   output FIFO                                 828     0    30.3   177.7   23.3    1.4      1   170.4  u_core.out_data[58]$_DFF_P_/QN -> u_output.g_entry[10].entry_q[58]$_DFF_P_/D
   control and configuration                  1261     0    19.6   179.6    6.4    0.1      1   161.8  u_core.token_half[6]$_DFF_P_/QN -> u_core.token_half[7]$_DFF_P_/D

   endpoints 24637, failing 0, worst 11.4 ps, period 800.0 ps

Power
-----

Power by class at TT on the workload at 1.25 GHz (``make power-breakdown``):

.. code-block:: text

   ===========================  ======  ========  =========  =======  ======
   class                         cells  internal  switching  leakage   total
   ===========================  ======  ========  =========  =======  ======
   clock level 0                     1     0.020      0.009    0.000   0.029
   clock level 1                     1     0.018      0.054    0.000   0.072
   clock level 2                    14     0.246      0.058    0.001   0.304
   clock level 3                    16     0.155      0.214    0.000   0.369
   clock level 4                    38     0.336      0.484    0.001   0.822
   clock level 5                   100     0.632      1.388    0.002   2.023
   clock level 5, below a gate      75     0.933      0.601    0.005   1.539
   clock level 6, below a gate     566     2.579      1.676    0.028   4.283
   clock level 7, below a gate       4     0.000      0.000    0.000   0.001
   clock gates (ICG)               276     0.520      0.260    0.010   0.790
   registers                     11586    14.136      1.784    0.004  15.924
   hold cells                     2001     0.220      0.399    0.000   0.619
   combinational logic           30388     2.351      5.095    0.010   7.456
   macros, view                      8    15.498      0.113    1.031  16.642
   macros, fixed by the limits       8                                32.000
   fill and tap                 591738     0.000      0.000    0.000   0.000
   ---------------------------  ------  --------  ---------  -------  ------
   total                        636812    37.645     12.136    1.094  82.875
   report.json power_mw                                        1.094  82.875
   ===========================  ======  ========  =========  =======  ======

Against release 2.0 at 1.125 GHz: clock network and gates 10.2 mW (10.4),
registers 15.9 mW (14.5), combinational logic and hold cells 8.1 mW (7.3),
macros 48.6 mW (47.1: the views 16.6 against 15.1, and the limits' fixed
32.0). The registers and the macro views rose by about 10%, with the clock;
the clock network fell, with 100 fewer buffers below the gates (645 against
745). Leakage is 1.09 mW (1.10). The macro figures rest on the views'
typical corner and are estimates, and glitches are not counted.

Clock arrival by level
----------------------

``make clock-levels`` at SS:

.. code-block:: text

   tree levels (wire: routed length of the nets that the level drives)
   level  cells  arrival min/mean/max   cell delay wire delay    wire um  masters
       0      1  13.0/13.0/13.0               26.7       13.0      104.1  BUFx24_ASAP7_75t_SL 1
       1      1  49.9/49.9/49.9               34.0       10.2      467.9  BUFx24_ASAP7_75t_SL 1
       2     14  93.2/114.4/131.1             25.1       30.5      307.4  BUFx12f_ASAP7_75t_SL 13, BUFx8_ASAP7_75t_SL 1
       3     24  119.9/134.6/155.9            40.0        1.7      752.3  BUFx12f_ASAP7_75t_R 3, BUFx12f_ASAP7_75t_SL 5, BUFx16f_ASAP7_75t_L 1, BUFx16f_ASAP7_75t_R 1, BUFx16f_ASAP7_75t_SL 3, BUFx24_ASAP7_75t_L 1, BUFx24_ASAP7_75t_SL 1, BUFx8_ASAP7_75t_SL 1, ICGx2_ASAP7_75t_SL 8
       4    113  143.9/157.0/174.7            21.8        2.8     2076.8  BUFx12f_ASAP7_75t_L 2, BUFx12f_ASAP7_75t_SL 26, BUFx16f_ASAP7_75t_SL 3, BUFx24_ASAP7_75t_SL 1, BUFx8_ASAP7_75t_SL 6, ICGx3_ASAP7_75t_SL 1, ICGx4_ASAP7_75t_L 2, ICGx4_ASAP7_75t_R 2, ICGx4_ASAP7_75t_SL 66, ICGx5_ASAP7_75t_L 1, ICGx5_ASAP7_75t_SL 3
       5    368  161.9/186.4/200.0            25.0        2.9    12614.5  BUFx12f_ASAP7_75t_L 1, BUFx12f_ASAP7_75t_SL 2, BUFx16f_ASAP7_75t_R 1, BUFx16f_ASAP7_75t_SL 4, BUFx24_ASAP7_75t_L 4, BUFx24_ASAP7_75t_R 11, BUFx24_ASAP7_75t_SL 59, BUFx8_ASAP7_75t_L 1, BUFx8_ASAP7_75t_SL 92, ICGx2_ASAP7_75t_SL 125, ICGx3_ASAP7_75t_SL 4, ICGx4_ASAP7_75t_SL 63, ICGx5_ASAP7_75t_SL 1
       6    566  179.6/206.2/216.3            24.4        2.1    14759.7  BUFx12f_ASAP7_75t_L 1, BUFx12f_ASAP7_75t_R 2, BUFx12f_ASAP7_75t_SL 76, BUFx24_ASAP7_75t_SL 129, BUFx6f_ASAP7_75t_SL 40, BUFx8_ASAP7_75t_SL 318
       7      4  202.6/203.3/203.6            26.9        1.4      147.4  BUFx8_ASAP7_75t_SL 4


   register clock pins     count      min     mean      max   spread  leaf wire
   all                     11586    221.9    231.0    239.4     17.5        1.3
   behind a clock gate      8012    222.8    231.7    239.4     16.7        1.0
   on buffers only          3574    221.9    229.4    238.7     16.8        1.9
   levels above the registers: 6 for 3574, 7 for 7947, 8 for 65

   macro clock pin                      master            arrival  levels
   u_acc_buf0.u_mag/clk                 fakeram_256x128     211.1       4
   u_acc_buf0.u_sign/clk                fakeram_256x64      213.2       4
   u_acc_buf1.u_mag/clk                 fakeram_256x128     209.6       4
   u_acc_buf1.u_sign/clk                fakeram_256x64      212.5       4
   u_llr_buf0.u_mag/clk                 fakeram_256x128     222.3       4
   u_llr_buf0.u_sign/clk                fakeram_256x64      225.4       4
   u_llr_buf1.u_mag/clk                 fakeram_256x128     221.5       4
   u_llr_buf1.u_sign/clk                fakeram_256x64      224.5       4

and at FF:

.. code-block:: text

   tree levels (wire: routed length of the nets that the level drives)
   level  cells  arrival min/mean/max   cell delay wire delay    wire um  masters
       0      1  7.1/7.1/7.1                  16.0        7.1      104.1  BUFx24_ASAP7_75t_SL 1
       1      1  33.1/33.1/33.1               21.5       10.1      467.9  BUFx24_ASAP7_75t_SL 1
       2     14  63.9/86.4/104.3              15.3       31.8      307.4  BUFx12f_ASAP7_75t_SL 13, BUFx8_ASAP7_75t_SL 1
       3     24  80.5/96.4/119.5              21.4        1.9      752.3  BUFx12f_ASAP7_75t_R 3, BUFx12f_ASAP7_75t_SL 5, BUFx16f_ASAP7_75t_L 1, BUFx16f_ASAP7_75t_R 1, BUFx16f_ASAP7_75t_SL 3, BUFx24_ASAP7_75t_L 1, BUFx24_ASAP7_75t_SL 1, BUFx8_ASAP7_75t_SL 1, ICGx2_ASAP7_75t_SL 8
       4    113  95.8/106.9/123.6             13.2        3.1     2076.8  BUFx12f_ASAP7_75t_L 2, BUFx12f_ASAP7_75t_SL 26, BUFx16f_ASAP7_75t_SL 3, BUFx24_ASAP7_75t_SL 1, BUFx8_ASAP7_75t_SL 6, ICGx3_ASAP7_75t_SL 1, ICGx4_ASAP7_75t_L 2, ICGx4_ASAP7_75t_R 2, ICGx4_ASAP7_75t_SL 66, ICGx5_ASAP7_75t_L 1, ICGx5_ASAP7_75t_SL 3
       5    368  108.3/126.6/142.3            15.0        3.1    12614.5  BUFx12f_ASAP7_75t_L 1, BUFx12f_ASAP7_75t_SL 2, BUFx16f_ASAP7_75t_R 1, BUFx16f_ASAP7_75t_SL 4, BUFx24_ASAP7_75t_L 4, BUFx24_ASAP7_75t_R 11, BUFx24_ASAP7_75t_SL 59, BUFx8_ASAP7_75t_L 1, BUFx8_ASAP7_75t_SL 92, ICGx2_ASAP7_75t_SL 125, ICGx3_ASAP7_75t_SL 4, ICGx4_ASAP7_75t_SL 63, ICGx5_ASAP7_75t_SL 1
       6    566  124.0/138.7/149.5            15.2        2.1    14759.7  BUFx12f_ASAP7_75t_L 1, BUFx12f_ASAP7_75t_R 2, BUFx12f_ASAP7_75t_SL 76, BUFx24_ASAP7_75t_SL 129, BUFx6f_ASAP7_75t_SL 40, BUFx8_ASAP7_75t_SL 318
       7      4  139.2/139.9/140.3            16.8        1.5      147.4  BUFx8_ASAP7_75t_SL 4


   register clock pins     count      min     mean      max   spread  leaf wire
   all                     11586    143.1    154.4    165.8     22.7        1.4
   behind a clock gate      8012    146.0    155.1    165.8     19.8        1.1
   on buffers only          3574    143.1    152.9    165.2     22.1        2.1
   levels above the registers: 6 for 3574, 7 for 7947, 8 for 65

   macro clock pin                      master            arrival  levels
   u_acc_buf0.u_mag/clk                 fakeram_256x128     141.2       4
   u_acc_buf0.u_sign/clk                fakeram_256x64      143.9       4
   u_acc_buf1.u_mag/clk                 fakeram_256x128     140.2       4
   u_acc_buf1.u_sign/clk                fakeram_256x64      143.4       4
   u_llr_buf0.u_mag/clk                 fakeram_256x128     152.4       4
   u_llr_buf0.u_sign/clk                fakeram_256x64      155.8       4
   u_llr_buf1.u_mag/clk                 fakeram_256x128     151.8       4
   u_llr_buf1.u_sign/clk                fakeram_256x64      155.1       4

The leaf trim of the ECO stage changed 92 clock cells: 57 took a
neighboring SLVT size (most of them leaves made BUFx6f), 35 were made LVT or
RVT, and 15 of the 92 are clock gates. No skew is used on purpose.

Hold cells by class
-------------------

=================  ===========  ==========================
class              release 2.0  release 3.0 (clock, groute,
                                eco)
=================  ===========  ==========================
input ports        1,032        710 (335, 375, 0)
macro inputs       588          536 (357, 179, 0)
functional         80           62 (19, 43, 0)
scan hops          62           51 (17, 29, 5)
scan port          1            0
all                1,763        1,359 (728, 626, 5)
=================  ===========  ==========================

No class grew. The tree reaches the registers 3.5 ps earlier at SS and
5.7 ps earlier at FF than release 2.0's, which leaves the inputs less to
cover; the cause was not traced class by class. The netlist holds 2,001 delay and hold cells, since 296 of the
input buffers on the ports are delay cells (``input*``), as in release 2.0.

Layout
------

``runs/cacao_fec_final.png`` and ``runs/cacao_fec_clock.png`` are made by
``make picture-final`` and ``make picture-clock`` from this run's final DEF
(route-13).

Not checked
-----------

As for release 2.0: the SRAM figures are estimates from typical-only views,
there is one extraction corner, the sign-off DRC ran on 72 of the die's 360
windows, the kit has no antenna rules, and the macros have no layout. The
power leaves out glitches.

Weaknesses of the layout and flow, found by reading the reports and scripts:

* The worst setup path, a pass-through input at +46.1 ps, came 14 ps under
  the plan's +60 ps: the hold delay cells on the port take part of its
  181 ps of cells at SS.
* The leaf trim works on late arrivals at SS on the flow's extraction; the
  FF spread (22.7 ps) is not trimmed.
* The flow's stages load both corners and read one extraction
  (``read_spef`` without ``-corner``), so the repair at FF works on the same
  parasitics as at SS, where the sign-off command extracts each corner. The
  flow's final hold at FF (+11.6 ps) came within 0.2 ps of sign-off's on
  this layout; paths were not compared one by one.
