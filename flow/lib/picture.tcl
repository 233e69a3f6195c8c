read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and M5 to M7 only
set options {}
foreach control {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M8 Layers/M9 Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
