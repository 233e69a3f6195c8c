# The block's layout settings: the library's, unchanged.
source $::env(FLOW_LIB)/stages/setup.tcl
