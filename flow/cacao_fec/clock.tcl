# The block's clock tree figures (floorplan chapter, Clock); the stage is the library's.
# The builder delays every branch to its slowest one to keep its skew limit, so at 15 ps a branch one level
# deeper put 20 ps on every register. It gets the spread limit, 25 ps, and the leaf trim does the rest.
# Leaves of 44 sinks keep every register at one depth, and one more behind a clock gate.
set max_skew 25
set max_slew 45
set sink_cluster 44

# macro clock gates three buffer levels above the register leaves, so that the macros are clocked early
set macro_hang_levels 3

# the accumulator macros' copies, east of the root, on a buffer of their own beside it
set macro_far_buffer 1

source $::env(FLOW_LIB)/stages/clock.tcl
