# The trial changes no function. The lane 8 gate _42043_ (AO221x1, Y = A1 A2 + B1 B2 + C) is rebuilt as an
# AO22x1 for the two products and an OR2x2 for the sum, and its two loads move to the OR2x2. It was chosen
# because all its inputs but C come straight from lane 8's registers, and its paths have 355 ps of setup
# slack at SS on release 3.1's extracted layout, more than the spares' RVT drive and wires can take.
set eco_gates {
    {trial_products AO22x1_ASAP7_75t_R {A1 {reg {u_core.g_lane[8].u_lane.l1_previous$_DFF_P_} QN} A2 {reg {u_core.g_lane[8].u_lane.l1_flip$_DFF_P_} QN} B1 {reg {u_core.g_lane[8].u_lane.l1_previous$_DFF_P_} QN} B2 {reg {u_core.g_lane[8].u_lane.l1_decoded$_DFF_P_} QN} Y {new eco2_trial_products}}}
    {trial_sum OR2x2_ASAP7_75t_R {A {new eco2_trial_products} B {net _14451_} Y {new eco2_trial_sum}}}
}
set eco_moved {
    {{new eco2_trial_sum} {{_42044_ B} {_67009_ B}}}
}
