# Hand-off views of one corner (VIEW_CORNER), in a session with that corner's libraries alone: with both loaded
# the fast model would take the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set views $::env(FLOW_DIR)/views
file mkdir $views

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(FLOW_DIR)/final.odb
read_spef $::env(FLOW_DIR)/final.spef

# The constraints without set_driving_cell, whose delay would count into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(DESIGN)_$corner $views/$::env(DESIGN)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
