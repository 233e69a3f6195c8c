# The derivative's power grid figures (specification, Release 5.0, Power grid), in microns: the block's grid
# over the square core; the grid is the library's.
# M9 straps of each net every 10 um from 4 um east of the core's west edge, over the whole core
set m9_width 1.6
set m9_pitch 10.0
set m9_offset 4.0
# via stacks to M9: four columns of cuts at 0.128 um
set stack_pitch 0.128
set stack_columns 4
# M8 straps over the macros only
set m8_width 1.6
set m8_pitch 10.0
set m8_offset 2.0

source $::env(FLOW_LIB)/stages/pdn.tcl
