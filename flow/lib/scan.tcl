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

        set port [$block findBTerm "$out_prefix\[$chain\]"]
        set old [$port getNet]
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach pin [$driver getITerms] {
                if {[$pin getSigType] ni {POWER GROUND} && [$pin getNet] ne "NULL"} {
                    incr used
                }
            }
            if {!$used} {
                odb::dbInst_destroy $driver
            }
        }
        $port disconnect
        odb::dbNet_destroy $old
        $port connect $previous
        $previous rename "$out_prefix\[$chain\]"
    }
    close $order
    return $total
}
