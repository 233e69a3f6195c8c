# sizes in microns
set pin_length 0.5
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

proc ports {pattern from to} {
    set names {}
    for {set bit $from} {$bit <= $to} {incr bit} {
        lappend names "$pattern\[$bit\]"
    }
    return $names
}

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

# pin ranges fixed with the outline

# west, south to north, clk in the middle
set west [concat \
    [ports scan_in 0 7] [ports llr_data 0 95] \
    llr_valid llr_ready llr_cfg clk llr_last rst_n scan_en \
    [ports llr_data 96 191] [ports scan_in 8 15]]
place_side west $west 1.350 146.610

# east, south to north
set east [concat \
    [ports scan_out 0 7] [ports dec_data 0 31] \
    dec_valid dec_ready dec_status dec_last \
    [ports dec_data 32 63] [ports scan_out 8 15]]
place_side east $east 1.350 146.610

# pass-through in bit order, each output under its input
place_side north [concat [ports tx_in_data 0 255] tx_in_valid] 2.160 234.576
place_side south [concat [ports tx_out_data 0 255] tx_out_valid] 2.160 234.576

set placed 0
foreach bterm [$block getBTerms] {
    if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ne "NONE"} {
        incr placed
    }
}
if {$placed != [llength [$block getBTerms]]} {
    error "[expr {[llength [$block getBTerms]] - $placed}] ports have no pin"
}
