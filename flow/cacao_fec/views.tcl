source $::env(FLOW_LIB)/stage.tcl

# libraries of one corner only
set corner $::env(VIEW_CORNER)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}] {
    read_liberty $lib
}
read_db $::env(FLOW_DIR)/final.odb
read_spef $::env(FLOW_DIR)/final.spef

# the constraints without set_driving_cell
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set design $::env(DESIGN)
write_timing_model -library_name ${design}_$corner $::env(FLOW_DIR)/views/${design}_$corner.lib
