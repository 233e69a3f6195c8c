read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and M5 to M7 only, or cells and macros alone
set options {}
set hidden {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M8 Layers/M9 Nets/Power Nets/Ground}
if {[info exists ::env(PICTURE_CELLS_ONLY)]} {
    lappend hidden Layers/M5 Layers/M6 Layers/M7
}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
