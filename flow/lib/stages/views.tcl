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

# the model under the level's name
set name $::env(VIEW_NAME)
set path $::env(VIEW_FILE)
write_timing_model -library_name ${name}_$corner -cell_name $name $path

# the cell's area is the outline's, not the sum of its instances
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set channel [open $path]
set text [read $channel]
close $channel
if {[regsub -all {area : [0-9.]+;} $text "area : $area;" text] != 1} {
    error "$path: no single cell area to replace"
}
set channel [open $path w]
puts -nonewline $channel $text
close $channel
