namespace eval scripted {
    variable rows {}
    variable taken {}
}

proc scripted::load_rows {{which placed}} {
    variable rows
    variable taken
    set rows {}
    set taken {}
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && ![[$inst getMaster] isBlock]
                && ($which eq "placed" || [$inst getPlacementStatus] in {FIRM LOCKED})} {
            take $inst
        }
    }
}

proc scripted::take {inst} {
    variable taken
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc scripted::free {y x1 x2} {
    variable taken
    if {![dict exists $taken $y]} {
        return 1
    }
    foreach span [dict get $taken $y] {
        if {$x1 < [lindex $span 1] && [lindex $span 0] < $x2} {
            return 0
        }
    }
    return 1
}

# free site nearest a target in microns, returns the shift in microns
proc place_scripted {inst x y {search 40}} {
    set rows $::scripted::rows
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set want_x [expr {round($x * $dbu)}]
    set want_y [expr {round($y * $dbu)}]
    set row_y [lindex [dict keys $rows] 0]
    foreach candidate [dict keys $rows] {
        if {abs($candidate - $want_y) < abs($row_y - $want_y)} {
            set row_y $candidate
        }
    }
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach segment [dict get $rows $row_y] {
        lassign $segment low high orient site
        set start [expr {$low + round(double($want_x - $low) / $site) * $site}]
        for {set step 0} {$step <= $search} {incr step} {
            foreach sign {1 -1} {
                set left [expr {$start + $sign * $step * $site}]
                if {$left < $low || $left + $width > $high} {
                    continue
                }
                if {[scripted::free $row_y $left [expr {$left + $width}]]} {
                    set cost [expr {abs($left - $want_x)}]
                    if {![llength $best] || $cost < [lindex $best 0]} {
                        set best [list $cost $left $orient]
                    }
                    break
                }
            }
            if {[llength $best]} {
                break
            }
        }
    }
    if {![llength $best]} {
        error "no free site near $x $y for [$inst getName]"
    }
    lassign $best cost left orient
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    scripted::take $inst
    return [expr {hypot($left - $want_x, $row_y - $want_y) / $dbu}]
}

# one column of cells at the free x nearest the target
proc place_scripted_column {insts x ys {search 40}} {
    set rows $::scripted::rows
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set want_x [expr {round($x * $dbu)}]
    set width [[[lindex $insts 0] getMaster] getWidth]
    set targets {}
    foreach y $ys {
        set want_y [expr {round($y * $dbu)}]
        set row_y [lindex [dict keys $rows] 0]
        foreach candidate [dict keys $rows] {
            if {abs($candidate - $want_y) < abs($row_y - $want_y)} {
                set row_y $candidate
            }
        }
        lappend targets $row_y
    }
    lassign [lindex [dict get $rows [lindex $targets 0]] 0] low high orient site
    set start [expr {$low + round(double($want_x - $low) / $site) * $site}]
    for {set step 0} {$step <= $search} {incr step} {
        foreach sign {1 -1} {
            set left [expr {$start + $sign * $step * $site}]
            set fits 1
            foreach row_y $targets {
                set inside 0
                foreach segment [dict get $rows $row_y] {
                    lassign $segment low high
                    if {$left >= $low && $left + $width <= $high} {
                        set inside 1
                    }
                }
                if {!$inside || ![scripted::free $row_y $left [expr {$left + $width}]]} {
                    set fits 0
                    break
                }
            }
            if {$fits} {
                foreach inst $insts row_y $targets {
                    foreach segment [dict get $rows $row_y] {
                        lassign $segment low high orient
                        if {$left >= $low && $left + $width <= $high} {
                            $inst setOrient $orient
                        }
                    }
                    $inst setLocation $left $row_y
                    $inst setPlacementStatus FIRM
                    scripted::take $inst
                }
                return [expr {abs($left - $want_x) / double($dbu)}]
            }
        }
    }
    error "no free column near $x for [[lindex $insts 0] getName]"
}
