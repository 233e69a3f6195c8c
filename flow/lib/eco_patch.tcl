# a functional patch from flow/lib/eco_cones.py, applied to a routed database

namespace eval eco {
    variable nets {}
    variable added {}
    variable removed {}
    variable touched {}
    variable cut {}
}

proc eco::cut {net} {
    variable cut
    if {$net ne "NULL"} {
        dict set cut [$net getName] 1
    }
}

proc eco::touch {net} {
    variable touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] 1
    }
}

# the net behind a reference: new, or an output of a start instance
proc eco::net_of {reference} {
    variable nets
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        new {
            if {![dict exists $nets $name]} {
                dict set nets $name [odb::dbNet_create $block $name]
            }
            return [dict get $nets $name]
        }
        reg - macro {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "no instance $name in the start database"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${name}_$pin"]
                $iterm connect $net
            }
            touch $net
            return $net
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "no port $name"
            }
            touch [$bterm getNet]
            return [$bterm getNet]
        }
    }
    error "unknown reference $reference"
}

# names with brackets are stored escaped, as the start database has them
proc eco::create {name master_name} {
    variable added
    if {[string first "\\" $name] < 0} {
        set name [string map {\[ \\[ \] \\]} $name]
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        error "cannot create $name"
    }
    lappend added $inst
    return $inst
}

proc eco::connect {inst pins} {
    foreach {pin reference} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[$inst getName] has no pin $pin"
        }
        set net [net_of $reference]
        $iterm connect $net
        touch $net
    }
}

# plain flops of synthesis become the scan flops of the start database
proc eco::scan_master {master} {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
        error "no scan flop for $master"
    }
    return SDFHx${drive}_ASAP7_75t_$flavor
}

# gates that drive nothing once the changed registers take their new cones
proc eco::sweep {net_names} {
    variable removed
    set block [ord::get_db_block]
    set pending $net_names
    while {[llength $pending]} {
        set next {}
        foreach name $pending {
            set net [$block findNet $name]
            if {$net eq "NULL" || [llength [$net getBTerms]]} {
                continue
            }
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads]} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                odb::dbNet_destroy $net
                continue
            }
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match SDFH* [$master getName]]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [[$iterm getNet] getName]
                    touch [$iterm getNet]
                    cut [$iterm getNet]
                }
            }
            lappend removed [list [$inst getName] [$master getName]]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
        set pending [lsort -unique $next]
    }
}

proc eco::neighbors {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL} || [llength [$net getITerms]] > 24} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend result [$other getInst]
            }
        }
    }
    return $result
}

# new cells at the mean of the pins that they connect to, relaxed a few times
proc eco::initial_places {insts} {
    set is_new {}
    foreach inst $insts {
        dict set is_new $inst 1
        set links($inst) [neighbors $inst]
    }
    set core [[ord::get_db_block] getCoreArea]
    set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
    foreach inst $insts {
        set where($inst) [list $center_x $center_y]
    }
    for {set round 0} {$round < 30} {incr round} {
        foreach inst $insts {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach other $links($inst) {
                if {[dict exists $is_new $other]} {
                    if {$round == 0} {
                        continue
                    }
                    lassign $where($other) x y
                } else {
                    lassign [center $other] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            if {$count} {
                set where($inst) [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
            }
        }
    }
    foreach inst $insts {
        lassign $where($inst) x y
        set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

proc eco::center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco::distance {a b} {
    lassign [center $a] ax ay
    lassign [center $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# the nearest of a list of instances
proc eco::nearest {inst candidates} {
    set best ""
    set best_distance inf
    foreach other $candidates {
        set d [distance $inst $other]
        if {$d < $best_distance} {
            set best $other
            set best_distance $d
        }
    }
    return $best
}

# the free site nearest a point among the rows that a band of y spans, in database units
proc eco::place_in_band {inst want_x want_y low_y high_y} {
    set width [[$inst getMaster] getWidth]
    set best {}
    dict for {row_y segments} $::scripted::rows {
        if {$row_y < $low_y || $row_y + [[$inst getMaster] getHeight] > $high_y} {
            continue
        }
        foreach segment $segments {
            lassign $segment low high orient site
            set start [expr {$low + round(double($want_x - $low) / $site) * $site}]
            set limit [expr {($high - $low) / $site}]
            for {set step 0} {$step <= $limit} {incr step} {
                set found 0
                foreach sign {1 -1} {
                    set left [expr {$start + $sign * $step * $site}]
                    if {$left < $low || $left + $width > $high} {
                        continue
                    }
                    if {[scripted::free $row_y $left [expr {$left + $width}]]} {
                        set cost [expr {hypot($left - $want_x, $row_y - $want_y)}]
                        if {![llength $best] || $cost < [lindex $best 0]} {
                            set best [list $cost $left $row_y $orient]
                        }
                        set found 1
                    }
                }
                if {$found || ([llength $best] && abs($step * $site) > [lindex $best 0])} {
                    break
                }
            }
        }
    }
    if {![llength $best]} {
        error "no free site in the band for [$inst getName]"
    }
    lassign $best cost left row_y orient
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    scripted::take $inst
    return $cost
}
