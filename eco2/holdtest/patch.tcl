# Exercises the stage's hold repair and scan stitching. A new flop copies the lane 19 register delay_a1[4],
# which sits 0.4 um from lane 19's spare flop, so the copy maps onto that spare. The spare's clock arrives
# about 40 ps after the register's at FF, so this short path and the spare's scan input from its chain hop
# have little or no hold slack. The copy drives nothing but its place in the chain.
set eco_new_flops {
    {holdtest_copy DFFHQNx1_ASAP7_75t_R clk {D {reg {u_core.g_lane[19].u_lane.delay_a1[4]$_DFF_P_} QN} QN {new eco2_holdtest_copy}}}
}
