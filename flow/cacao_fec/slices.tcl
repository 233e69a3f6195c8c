# The block's lane array and pass-through bands (floorplan chapter, Lane array and Pass-through bands);
# the slices are placed by the library's script.
set lanes 64
set spine_width 16.0
set array_gap 2.0

# lane strips over the height of the macro columns
set array_y $column_y
set array_height [expr {[snap_up $mag_height $macro_grid] + $sign_height}]

# each pass-through stage in two rows, even bits nearest the edge
set pass_rows 2

source $::env(FLOW_LIB)/stages/slices.tcl
