foreach lib $::env(REVIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(REVIEW_ODB)
read_spef $::env(REVIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REVIEW_SDC)
set_propagated_clock [all_clocks]

proc worst {kind pins} {
    set paths [find_timing_paths -path_delay $kind -to $pins -group_path_count 1]
    if {[llength $paths] == 0} {
        return [list "no path" "" ""]
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    list [format "%+.1f" [expr {[$path slack] * 1e12}]] $start [get_full_name [$path pin]]
}

# register groups, a line each: a label, then instance patterns
set groups {}
set channel [open $::env(REVIEW_GROUPS)]
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
        continue
    }
    lassign [split $line |] label patterns
    lappend groups [string trim $label] $patterns
}
close $channel
set pin_name [expr {$::env(REVIEW_MODE) eq "shift" ? "SI" : "D"}]
foreach {label patterns} $groups {
    set pins [get_pins -quiet [lmap pattern $patterns {string cat $pattern "/$pin_name"}]]
    if {![llength $pins]} {
        error "no pins for $label"
    }
    foreach kind {max min} {
        lassign [worst $kind $pins] slack start end
        puts [format "%-6s %-3s %-6s %-18s %8s  %s -> %s" $::env(REVIEW_MODE) $::env(REVIEW_CORNER) \
            [expr {$kind eq "max" ? "setup" : "hold"}] $label $slack $start $end]
    }
}
