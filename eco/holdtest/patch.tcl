# Exercises the stage's hold repair and scan stitching. A new flop copies the lane 19 register delay_a1[4],
# which stands a few um from lane 19's west spare flop, so the copy maps onto that spare. A spare flop's leaf
# can be clocked later than its neighbor's, so this short path and the spare's scan input from its chain hop
# have little hold slack. The copy drives nothing but its place in the chain. Register names are kept by
# synthesis, so the patch holds on every layout of the same RTL.
set eco_new_flops {
    {holdtest_copy DFFHQNx1_ASAP7_75t_R clk {D {reg {u_core.g_lane[19].u_lane.delay_a1[4]$_DFF_P_} QN} QN {new eco_holdtest_copy}}}
}
