# The block's floorplan figures (floorplan chapter), in microns; the stage itself is the library's.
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

# frame buffer columns, each pair facing across its channel: x of the column, orientation, and the y of
# the 256x128 macros and of the 256x64 macros above them
set columns {
    u_llr_buf0 2.160 MY
    u_llr_buf1 32.886 R0
    u_acc_buf0 187.110 MY
    u_acc_buf1 217.856 R0
}
set column_y 10.80
set sign_y 95.04

source $::env(FLOW_LIB)/stages/floorplan.tcl
