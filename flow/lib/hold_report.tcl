# whether the fan-in of a gate reaches an input port before a register, within a few levels
proc cone_origin {inst} {
    set seen {}
    set front [list $inst]
    for {set level 0} {$level < 8 && [llength $front]} {incr level} {
        set next {}
        foreach gate $front {
            foreach iterm [$gate getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set net [$iterm getNet]
                if {[llength [$net getBTerms]]} {
                    return from_port
                }
                set output [$net getFirstOutput]
                if {$output eq "NULL" || [dict exists $seen [$net getName]]} {
                    continue
                }
                dict set seen [$net getName] 1
                set source [$output getInst]
                if {[string match SDFH* [[$source getMaster] getName]] || [[$source getMaster] isBlock]} {
                    continue
                }
                lappend next $source
            }
        }
        set front $next
    }
    return from_registers
}

# hold endpoints before repair, and the cells that the repair adds, for checks/hold_classes.py
proc hold_before_repair {name margin} {
    with_output_to_variable text {
        report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin \
            -format full_clock -digits 2
    }
    set channel [open $::env(FLOW_DIR)/reports/$name.hold_endpoints.rpt w]
    puts $channel $text
    close $channel
    set ::hold_cells_before {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::hold_cells_before [$inst getName] 1
    }
}

# each new cell with the pin that drives its chain of new cells, and the pins that the chain drives through
# buffers and inverters
proc hold_after_repair {name} {
    set block [ord::get_db_block]
    set channel [open $::env(FLOW_DIR)/reports/$name.hold_cells.txt w]
    foreach inst [$block getInsts] {
        if {[dict exists $::hold_cells_before [$inst getName]]} {
            continue
        }
        set source $inst
        while 1 {
            set net [[lindex [lmap iterm [$source getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
            if {[llength [$net getBTerms]]} {
                set driver "port [[lindex [$net getBTerms] 0] getName]"
                break
            }
            set output [$net getFirstOutput]
            if {![dict exists $::hold_cells_before [[$output getInst] getName]]} {
                set source [$output getInst]
                continue
            }
            set driver "[[[$output getInst] getMaster] getName]/[[$output getMTerm] getName] [[$output getInst] getName]"
            if {![regexp {^(SDFH|BUF)} [[[$output getInst] getMaster] getName]]} {
                append driver " [cone_origin [$output getInst]]"
            }
            break
        }
        set sinks {}
        set front [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
        while {[llength $front]} {
            set next {}
            foreach net $front {
                foreach bterm [$net getBTerms] {
                    lappend sinks "port [$bterm getName]"
                }
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set load [$iterm getInst]
                    if {![dict exists $::hold_cells_before [$load getName]] || [regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
                        lappend next {*}[lmap pin [$load getITerms] {expr {[$pin isOutputSignal] ? [$pin getNet] : [continue]}}]
                    } else {
                        lappend sinks "[[$load getMaster] getName]/[[$iterm getMTerm] getName] [$load getName]"
                    }
                }
            }
            set front $next
        }
        puts $channel "[$inst getName] [[$inst getMaster] getName] | $driver | [join $sinks { ; }]"
    }
    close $channel
}
