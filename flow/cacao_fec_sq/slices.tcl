# The derivative's lane array and pass-through bands (specification, Release 5.0, Lane array and
# Pass-through bands); the slices are placed by the library's script.
set lanes 64
set spine_width 16.0
set array_gap 2.0

# lane strips over the core's height between the bands: three rows over the south edge for stage 2, and four
# under the north edge for stage 1 and its buffers
set array_y [expr {$core_y0 + 3 * $row_height}]
set array_height [expr {$core_y1 - 4 * $row_height - $array_y}]

# each pass-through stage in three rows, bit modulo 3 giving the row counted from the edge
set pass_rows 3

# the inserted buffer, not the inverter behind it, is the fixed drive cell over a macro column
set drive_by_buffer 1

source $::env(FLOW_LIB)/stages/slices.tcl
