# Pins of either level, on the kit's tracks: the level's pins.tcl gives each edge's order and sources this file.
# sizes in microns
set pin_length 0.5
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

proc place_side {side names low high} {
    global pin_length die_x1 die_y1
    set step [expr {($high - $low) / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {$low + ($index + 0.5) * $step}]
        switch $side {
            west {
                set y [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
                place_pin -pin_name $name -layer M4 -location [list [expr {$pin_length / 2}] $y] -pin_size [list $pin_length 0.024]
            }
            east {
                set y [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
                place_pin -pin_name $name -layer M4 -location [list [expr {$die_x1 - $pin_length / 2}] $y] -pin_size [list $pin_length 0.024]
            }
            north {
                set x [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
                place_pin -pin_name $name -layer M5 -location [list $x [expr {$die_y1 - $pin_length / 2}]] -pin_size [list 0.024 $pin_length]
            }
            south {
                set x [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
                place_pin -pin_name $name -layer M5 -location [list $x [expr {$pin_length / 2}]] -pin_size [list 0.024 $pin_length]
            }
        }
        incr index
    }
}

# each edge's pins spread evenly along the core's span of that edge, in the orders that the level's pins.tcl
# gives
place_side west $west_pins $core_y0 $core_y1
place_side east $east_pins $core_y0 $core_y1
place_side north $north_pins $core_x0 $core_x1
place_side south $south_pins $core_x0 $core_x1

set placed 0
foreach bterm [$block getBTerms] {
    if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ne "NONE"} {
        incr placed
    }
}
if {$placed != [llength [$block getBTerms]]} {
    error "[expr {[llength [$block getBTerms]] - $placed}] ports have no pin"
}
