proc read_platform {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
}

# Sign-off takes an output's reference register at its late arrival for setup and its early one for
# hold, where the router times it as a capture clock, up to 24 ps tighter at SS. Repairs therefore see
# such a delay restated from the clock edge by that arrival (the slow corner's late, the fast corner's early).
proc output_delay_from_edge {args} {
    set at [lsearch -exact $args -reference_pin]
    if {$at < 0} {
        return [::flow::set_output_delay {*}$args]
    }
    set pin [lindex $args $at+1]
    set args [lreplace $args $at $at+1]
    set sides {}
    foreach side {max min} {
        set index [lsearch -exact $args -$side]
        if {$index >= 0} {
            lappend sides $side
            set args [lreplace $args $index $index]
        }
    }
    if {![llength $sides]} {
        set sides {max min}
    }
    set delay_at -1
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word eq "-clock"} {
            incr index
        } elseif {[string is double -strict $word]} {
            set delay_at $index
            break
        }
    }
    if {$delay_at < 0} {
        error "set_output_delay $args: no delay"
    }
    foreach side $sides {
        set arrival [get_property $pin arrival_${side}_rise]
        if {![string is double -strict $arrival]} {
            error "no clock arrival at [get_full_name $pin]"
        }
        set words [lreplace $args $delay_at $delay_at [expr {[lindex $args $delay_at] - $arrival}]]
        ::flow::set_output_delay -$side {*}$words
    }
}

# a query that matches nothing stops the stage
proc read_constraints {sdc {outputs ""}} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query ::flow::$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::flow::QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    if {$outputs eq "-outputs_from_edge"} {
        rename ::set_output_delay ::flow::set_output_delay
        interp alias {} ::set_output_delay {} output_delay_from_edge
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::flow::$query ::$query
    }
    if {$outputs eq "-outputs_from_edge"} {
        interp alias {} ::set_output_delay {}
        rename ::flow::set_output_delay ::set_output_delay
    }
    if {$failed} {
        error "$sdc: $message"
    }
}

# with -tree the port delays count from the mean register arrival
proc open_stage {name {tree ""}} {
    set ::clock_tree_built [expr {$tree eq "-tree"}]
    read_platform
    read_db $::env(FLOW_DIR)/$name.odb
    read_constraints $::env(SDC_FUNC) -outputs_from_edge
    source $::env(FLOW_BLOCK)/setup.tcl
}

proc save_stage {name} {
    write_db $::env(FLOW_DIR)/$name.odb
    write_def $::env(FLOW_DIR)/$name.def
    file mkdir $::env(FLOW_DIR)/reports
    set reports $::env(FLOW_DIR)/reports/$name
    report_design_area > $reports.area.rpt
}

proc report_stage_timing {name} {
    set reports $::env(FLOW_DIR)/reports/$name
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $reports.setup.rpt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $reports.hold.rpt
    report_tns -digits 1 > $reports.summary.rpt
    report_wns -digits 1 >> $reports.summary.rpt
    report_worst_slack -max -digits 1 >> $reports.summary.rpt
    report_worst_slack -min -digits 1 >> $reports.summary.rpt
    set channel [open $reports.summary.rpt a]
    foreach corner {slow fast} {
        foreach {check delay} {setup max hold min} {
            with_output_to_variable text {report_checks -path_delay $delay -corner $corner -digits 1}
            set slack none
            regexp {(-?[0-9.]+)\s+slack} $text -> slack
            puts $channel "$corner $check $slack"
        }
    }
    close $channel
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.rpt
}

# scan_en free for repair, timed as in the shift mode so that its tree gets hold repair
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay 0 {*}[at_mean_arrival clk] [get_ports scan_en]
}

proc hold_scan_enable {} {
    set_case_analysis 0 [get_ports scan_en]
}

# extracted wires reach the timer through a SPEF
proc extract_wires {name} {
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
    write_spef $::env(FLOW_DIR)/$name.spef
    read_spef $::env(FLOW_DIR)/$name.spef
}
