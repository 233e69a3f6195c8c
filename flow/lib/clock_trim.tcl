# registers' clock pins by the leaf buffer that drives them
proc leaf_pins {} {
    set leaves {}
    foreach pin [get_pins -hierarchical */CLK] {
        set cell [get_cells -of_objects $pin]
        if {![string match SDFH* [get_property $cell ref_name]]} {
            continue
        }
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $pin
    }
    return $leaves
}

# each register's late clock arrival, by leaf
proc leaf_arrivals {pins} {
    set leaves {}
    dict for {name leaf_pins} $pins {
        foreach pin $leaf_pins {
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival]} {
                error "no clock arrival at [get_full_name $pin]"
            }
            dict lappend leaves $name $arrival
        }
    }
    return $leaves
}

proc arrival_range {leaves} {
    set all [lsort -real [concat {*}[dict values $leaves]]]
    list [lindex $all 0] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [lindex $all end]
}

# how far the registers lie outside a window around their mean, squared and summed
proc arrival_excess {leaves window} {
    set all [concat {*}[dict values $leaves]]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set excess 0.0
    foreach arrival $all {
        set outside [expr {abs($arrival - $mean) - $window}]
        if {$outside > 0} {
            set excess [expr {$excess + $outside * $outside}]
        }
    }
    return $excess
}

# resize, one at a time, the leaf buffer of the earliest or the latest register, and keep each change
# that brings the registers closer to a window of the target's width around their mean; the tree is
# balanced on estimated wires, so this runs on the extracted layout
# the masters next to a clock cell's: the other flavors of its footprint and the sizes next to it
proc clock_cell_neighbors {master} {
    if {![regexp {^((?:BUF|ICG)x[0-9a-z]+)_ASAP7_75t_(SL|L|R)$} $master -> size flavor]} {
        return {}
    }
    set sizes [expr {[string match ICG* $size] ? {ICGx2 ICGx3 ICGx4 ICGx5} : {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}}]
    set neighbors {}
    foreach other {SL L R} {
        if {$other ne $flavor} {
            lappend neighbors ${size}_ASAP7_75t_$other
        }
    }
    set index [lsearch -exact $sizes $size]
    foreach other [list [expr {$index - 1}] [expr {$index + 1}]] {
        if {$index >= 0 && $other >= 0 && $other < [llength $sizes]} {
            lappend neighbors [lindex $sizes $other]_ASAP7_75t_$flavor
        }
    }
    return $neighbors
}

# the leaf buffer and the clock cells above it, nearest first
proc clock_cells_above {inst levels} {
    set cells [list $inst]
    for {set level 1} {$level < $levels} {incr level} {
        set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK} ? $iterm : [continue]}}] 0]
        if {$input eq "" || [$input getNet] eq "NULL"} {
            break
        }
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set inst [$driver getInst]
        lappend cells $inst
    }
    return $cells
}

# one step at a time, the cells at and above the leaf of the earliest or the latest register are tried in
# the flavors and sizes next to theirs, and the change that brings the registers closest to a window of
# the target's width around their mean is kept; the tree is balanced on estimated wires, so this runs on
# the extracted layout
proc trim_clock_leaves {target steps} {
    set block [ord::get_db_block]
    set tried {}
    set kept 0
    set window [expr {$target / 2.0}]
    set pins [leaf_pins]
    set leaves [leaf_arrivals $pins]
    set excess [arrival_excess $leaves $window]
    lassign [arrival_range $leaves] low mean high
    puts [format "clock leaves: %.1f to %.1f ps, spread %.1f ps" $low $high [expr {$high - $low}]]
    for {set step 0} {$step < $steps && $high - $low > $target} {incr step} {
        set choice {}
        dict for {name arrivals} $leaves {
            set arrivals [lsort -real $arrivals]
            foreach side {1 0} {
                if {[dict exists $tried $name,$side]} {
                    continue
                }
                set key [expr {$side ? [lindex $arrivals end] - $mean : $mean - [lindex $arrivals 0]}]
                if {![llength $choice] || $key > [lindex $choice 1]} {
                    set choice [list $name $key $side]
                }
            }
        }
        if {![llength $choice]} {
            break
        }
        lassign $choice name key late
        dict set tried $name,$late 1
        set best {}
        foreach inst [clock_cells_above [$block findInst $name] 3] {
            set master [[$inst getMaster] getName]
            foreach changed [clock_cell_neighbors $master] {
                $inst swapMaster [[ord::get_db] findMaster $changed]
                set trial [leaf_arrivals $pins]
                set trial_excess [arrival_excess $trial $window]
                if {$trial_excess < $excess && (![llength $best] || $trial_excess < [lindex $best 0])} {
                    set best [list $trial_excess $inst $changed $trial]
                }
                $inst swapMaster [[ord::get_db] findMaster $master]
            }
        }
        if {[llength $best]} {
            lassign $best excess inst changed leaves
            $inst swapMaster [[ord::get_db] findMaster $changed]
            lassign [arrival_range $leaves] low mean high
            incr kept
            puts [format "  %s to %s: %.1f to %.1f ps" [$inst getName] $changed $low $high]
        }
    }
    puts [format "clock leaves: %.1f to %.1f ps, spread %.1f ps, %d resized" $low $high [expr {$high - $low}] $kept]
    return $kept
}
