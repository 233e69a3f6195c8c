# The derivative's floorplan figures (specification, Release 5.0, Outline and Macros), in microns; the stage
# itself is the library's.
set row_height 0.27
set ram_width 16.72
set mag_height 84.0
set sign_height 42.0
set macro_grid 2.16
set tap_distance 25.0
set halo 1.08

# stop when the netlist no longer fits: cells and taps grow about 12% up to the routed block
set growth 1.12
set max_utilization 0.485

# the block's four frame buffer columns, each pair facing across a channel of 14 um, the outer columns flush
# with the core's west and east edges; the columns stand on the 2.16 um grid, centered in the core's height
set columns {
    u_llr_buf0 1.080 MY
    u_llr_buf1 31.806 R0
    u_acc_buf0 137.214 MY
    u_acc_buf1 167.960 R0
}
set column_y 30.24
set sign_y 114.48

source $::env(FLOW_LIB)/stages/floorplan.tcl
