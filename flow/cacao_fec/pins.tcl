# The block's pin plan (floorplan chapter, Pins); the library's pin script spreads each edge over the
# core's span of that edge.
proc ports {pattern from to} {
    set names {}
    for {set bit $from} {$bit <= $to} {incr bit} {
        lappend names "$pattern\[$bit\]"
    }
    return $names
}

# west, south to north, clk in the middle
set west_pins [concat \
    [ports scan_in 0 7] [ports llr_data 0 95] \
    llr_valid llr_ready llr_cfg clk llr_last rst_n scan_en \
    [ports llr_data 96 191] [ports scan_in 8 15]]

# east, south to north
set east_pins [concat \
    [ports scan_out 0 7] [ports dec_data 0 31] \
    dec_valid dec_ready dec_status dec_last \
    [ports dec_data 32 63] [ports scan_out 8 15]]

# pass-through in bit order, each output under its input
set north_pins [concat [ports tx_in_data 0 255] tx_in_valid]
set south_pins [concat [ports tx_out_data 0 255] tx_out_valid]

source $::env(FLOW_LIB)/stages/pins.tcl
