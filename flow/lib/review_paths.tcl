foreach lib $::env(REVIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(REVIEW_ODB)
read_spef $::env(REVIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REVIEW_SDC)
set_propagated_clock [all_clocks]
puts "== $::env(REVIEW_TITLE)"

proc worst {kind args} {
    set paths [find_timing_paths -path_delay $kind {*}$args -group_path_count 1]
    if {[llength $paths] == 0} {
        return "no path"
    }
    set path [lindex $paths 0]
    return [format "%.1f ps to %s" [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
}

# scan_en to the scan flops, clock gates and frame buffer enables
puts "scan_en setup: [worst max -from [get_ports scan_en]]"
puts "scan_en hold: [worst min -from [get_ports scan_en]]"

# the pass-through's middle segment, stage 1 to stage 2
set stage2 [get_pins -of_objects [get_cells u_tx.stage2_*] -filter "name == D"]
puts "pass-through stage 1 to 2 setup: [worst max -to $stage2]"
set largest 0.0
foreach pin $stage2 {
    set slew [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {$fall > $slew} {
        set slew $fall
    }
    if {$slew > $largest} {
        set largest $slew
        set largest_pin [get_full_name $pin]
    }
}
# the slew property is in the SDC's unit, ps
puts [format "pass-through stage 2 data slew, largest: %.1f ps at %s" $largest $largest_pin]

# hold at every frame buffer macro input
set macro_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram_256x*"] -filter "direction == input"]
puts "frame buffer inputs hold: [worst min -to $macro_inputs]"
puts "frame buffer inputs setup: [worst max -to $macro_inputs]"
