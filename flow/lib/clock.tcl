proc is_clock_buffer {inst} {
    regexp {^(BUF|CKINV|INV|ICG)} [[$inst getMaster] getName]
}

# leaf nets of a built tree, through buffers and clock gates
proc tree_leaves {root_name} {
    set block [ord::get_db_block]
    set leaves {}
    set front [list [$block findNet $root_name]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_clock_buffer $inst]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                } elseif {[string match SDF* [[$inst getMaster] getName]]} {
                    dict set leaves [$net getName] 1
                }
            }
        }
        set front $next
    }
    dict keys $leaves
}

proc input_of {inst} {
    lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0
}

# each pin gets its own copy of a buffer above its nearest leaf, levels above the registers
proc hang_on_tree {root_name pins {levels 1}} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set leaves [tree_leaves $root_name]
    set parents {}
    foreach name $leaves {
        set driver [[$block findNet $name] getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|CKINV|INV)} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set leaf [$driver getInst]
        set parent $leaf
        for {set level 0} {$level < $levels} {incr level} {
            set above [[[input_of $parent] getNet] getFirstOutput]
            if {$above eq "NULL" || ![regexp {^BUF} [[[$above getInst] getMaster] getName]]} {
                set parent {}
                break
            }
            set parent [$above getInst]
        }
        if {$parent eq ""} {
            continue
        }
        lappend parents [list [$leaf getLocation] $parent]
    }
    if {![llength $parents]} {
        error "the tree below $root_name has no buffers above its leaves"
    }
    set hung {}
    set index 0
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        set best {}
        foreach entry $parents {
            lassign $entry location parent
            set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $parent]
            }
        }
        set parent [lindex $best 1]
        set copy [odb::dbInst_create $block [$parent getMaster] clkbuf_macro_$index]
        [input_of $copy] connect [[input_of $parent] getNet]
        set net [odb::dbNet_create $block clknet_macro_$index]
        $net setSigType CLOCK
        [$copy findITerm Y] connect $net
        $pin connect $net
        set macro [[$pin getInst] getBBox]
        set outward [expr {$x > ([$macro xMin] + [$macro xMax]) / 2 ? 2 : -2}]
        $copy setLocation [expr {$x + $outward * $dbu}] $y
        $copy setPlacementStatus PLACED
        lappend hung $pin [$parent getName]
        incr index
    }
    return $hung
}

# latency and skew of the tree at each corner
proc report_clock_tree {name} {
    set report $::env(FLOW_DIR)/reports/$name.tree.rpt
    set text ""
    foreach corner {slow fast} {
        append text "corner $corner\n"
        with_output_to_variable latency {report_clock_latency -corner $corner -digits 1}
        with_output_to_variable setup_skew {report_clock_skew -setup -corner $corner -digits 1}
        with_output_to_variable hold_skew {report_clock_skew -hold -corner $corner -digits 1}
        append text $latency $setup_skew $hold_skew
    }
    set channel [open $report w]
    puts -nonewline $channel $text
    close $channel
}

# the copies that lie beyond the root, seen from the clk pin, move onto a buffer of their own beside the root
proc split_far_copies {copies root} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set pin_x [[[$block findBTerm clk] getBBox] xCenter]
    lassign [$root getLocation] root_x root_y
    set trunk [[input_of $root] getNet]
    set far {}
    foreach copy $copies {
        lassign [$copy getLocation] x y
        if {abs($x - $pin_x) > abs($root_x - $pin_x)} {
            lappend far $copy
        }
    }
    if {![llength $far]} {
        return {}
    }
    set buffer [odb::dbInst_create $block [$root getMaster] clkbuf_macro_far]
    [input_of $buffer] connect $trunk
    set net [odb::dbNet_create $block clknet_macro_far]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach copy $far {
        set input [input_of $copy]
        $input disconnect
        $input connect $net
    }
    set side [expr {$root_x > $pin_x ? 1 : -1}]
    $buffer setLocation [expr {$root_x + $side * 4 * $dbu}] $root_y
    $buffer setPlacementStatus PLACED
    return [lmap copy $far {$copy getName}]
}
