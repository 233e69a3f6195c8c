# The derivative's layout settings: the library's, as the block's.
source $::env(FLOW_LIB)/stages/setup.tcl
