# plain flops to scan flops of the same drive and flavor
proc swap_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} {
            continue
        }
        set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        if {$scan eq "NULL"} {
            error "no scan flop for [[$inst getMaster] getName]"
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $scan $name]
        dict for {pin net} $nets {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SE] connect $enable
        incr swapped
    }
    return $swapped
}

# chains in bands from south to north, each band west to east
proc stitch_scan_chains {count in_prefix out_prefix order_file} {
    set order [open $order_file w]
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    set flops [lsort -integer -index 2 $flops]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set band [lsort -integer -index 1 [lrange $flops $first $last]]

        # a flop that drives a port cannot end a chain, since its net would become scan_out
        for {set tail [expr {[llength $band] - 1}]} {$tail > 0} {incr tail -1} {
            set net [[[lindex $band $tail 0] findITerm QN] getNet]
            if {$net eq "NULL" || ![llength [$net getBTerms]]} {
                break
            }
        }
        set band [concat [lreplace $band $tail $tail] [list [lindex $band $tail]]]

        set previous [[$block findBTerm "$in_prefix\[$chain\]"] getNet]
        foreach entry $band {
            set inst [lindex $entry 0]
            puts $order "$chain [string map {\\ {}} [$inst getName]]"
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
            }
            set previous [$output getNet]
        }

        # the buffer and tie cell that synthesis put on the port go once nothing else uses them
        set port [$block findBTerm "$out_prefix\[$chain\]"]
        set old [$port getNet]
        $port disconnect
        remove_unloaded_drivers [$old getName]
        $port connect $previous
        $previous rename "$out_prefix\[$chain\]"
    }
    close $order
    return $total
}

# nets left without loads go, and their buffer, inverter or tie drivers with them, back through the fan-in
proc remove_unloaded_drivers {name} {
    set block [ord::get_db_block]
    set pending [list $name]
    while {[llength $pending]} {
        set next {}
        foreach name [lsort -unique $pending] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [llength [$net getBTerms]]} {
                continue
            }
            if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [regexp {^(BUF|INV|TIE)} [[[$driver getInst] getMaster] getName]]} {
                foreach iterm [[$driver getInst] getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend next [[$iterm getNet] getName]
                    }
                }
                odb::dbInst_destroy [$driver getInst]
            }
            odb::dbNet_destroy $net
        }
        set pending $next
    }
}

proc buffer_input {inst} {
    lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0
}

proc is_data_buffer {inst} {
    regexp {^BUF} [[$inst getMaster] getName]
}

# Once the tree stands, each chain takes a band of leaf clusters from south to north, the clusters in the band
# from west to east, so that consecutive flops mostly share a leaf and scan hops need no hold repair.
proc restitch_scan_chains {count in_prefix out_prefix order_file} {
    set block [ord::get_db_block]

    # chain ends behind the port buffers
    for {set chain 0} {$chain < $count} {incr chain} {
        set net [[$block findBTerm "$in_prefix\[$chain\]"] getNet]
        while {![llength [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getName] eq "SI" ? $iterm : [continue]}}]]} {
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [is_data_buffer [$iterm getInst]] ? $iterm : [continue]}}]
            if {[llength $loads] != 1} {
                error "$in_prefix\[$chain\] reaches no scan input"
            }
            set net [[[lindex $loads 0] getInst] findITerm Y]
            set net [$net getNet]
        }
        set heads($chain) $net
        # back through the buffers that serve the port alone
        set net [[$block findBTerm "$out_prefix\[$chain\]"] getNet]
        while 1 {
            set input [buffer_input [[$net getFirstOutput] getInst]]
            set upstream [$input getNet]
            set driver [[$upstream getFirstOutput] getInst]
            set loads [lmap iterm [$upstream getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {![is_data_buffer $driver] || [llength $loads] != 1 || [llength [$upstream getBTerms]]} {
                break
            }
            set net $upstream
        }
        set tails($chain) $input
    }

    # old hops
    set flops {}
    set old_nets {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        set input [$inst findITerm SI]
        if {[$input getNet] ne "NULL"} {
            dict set old_nets [[$input getNet] getName] 1
            $input disconnect
        }
        lappend flops $inst
    }
    for {set chain 0} {$chain < $count} {incr chain} {
        dict set old_nets [[$tails($chain) getNet] getName] 1
        $tails($chain) disconnect
    }

    # leaf clusters, south to north by their centers
    set clusters {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        dict lappend clusters [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
    }
    set centers {}
    dict for {leaf members} $clusters {
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            set sum_x [expr {$sum_x + [lindex $member 1]}]
            set sum_y [expr {$sum_y + [lindex $member 2]}]
        }
        lappend centers [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }
    set sequence {}
    foreach center [lsort -real -index 2 $centers] {
        foreach member [lsort -integer -index 1 [dict get $clusters [lindex $center 0]]] {
            lappend sequence [list [lindex $member 0] [lindex $center 1]]
        }
    }

    # equal bands, west to east by cluster
    set total [llength $sequence]
    set order [open $order_file w]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set previous $heads($chain)
        foreach entry [lsort -real -index 1 [lrange $sequence $first $last]] {
            set inst [lindex $entry 0]
            puts $order "$chain [string map {\\ {}} [$inst getName]]"
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
            }
            set previous [$output getNet]
        }
        $tails($chain) connect $previous
    }
    close $order

    # buffers and nets left without loads
    set pending [dict keys $old_nets]
    while {[llength $pending]} {
        set next {}
        foreach name $pending {
            set net [$block findNet $name]
            if {$net eq "NULL" || [llength [$net getBTerms]]} {
                continue
            }
            if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [is_data_buffer [$driver getInst]]} {
                lappend next [[[buffer_input [$driver getInst]] getNet] getName]
                odb::dbInst_destroy [$driver getInst]
                odb::dbNet_destroy $net
            } elseif {$driver eq "NULL" || [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
                if {$driver ne "NULL"} {
                    $driver disconnect
                }
                odb::dbNet_destroy $net
            }
        }
        set pending $next
    }
    return $total
}
