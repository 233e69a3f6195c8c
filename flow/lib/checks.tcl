proc check_constrained {name} {
    set report $::env(FLOW_DIR)/reports/$name.constraints.rpt
    report_worst_slack -max > /dev/null
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -generated_clocks -loops > $report
    set channel [open $report]
    set text [string trim [join [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\[(INFO|WARNING) }] \n]]
    close $channel
    if {$text ne ""} {
        error "timing is incomplete, see $report:\n[join [lrange [split $text \n] 0 9] \n]"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![$inst isFixed]} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        foreach edge $edges {
            if {$edge % $grid} {
                lappend faults "$name is off the manufacturing grid"
                break
            }
        }
        foreach {other other_edges} $boxes {
            lassign $other_edges x1 y1 x2 y2
            if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $edges
    }
    if {[llength $faults]} {
        error "illegal macros:\n[join $faults \n]"
    }
}

proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    set first {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                continue
            }
            if {[$iterm getNet] eq "NULL"} {
                incr open
                if {[llength $first] < 10} {
                    lappend first "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open} {
        error "$open supply pins are unconnected, such as [join $first {, }]"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            check_power_grid -net [$net getName] -floorplanning -error_file $::env(FLOW_DIR)/reports/[$net getName].grid.rpt
        }
    }
}
