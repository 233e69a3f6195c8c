# The block's last repairs on the routed layout (floorplan chapter, ECO); the stage is the library's.
# The leaf trim resizes leaf buffers until the registers' arrivals lie within 18 ps, in at most 120 steps.
set trim_target 18.0
set trim_steps 120

source $::env(FLOW_LIB)/stages/eco.tcl
