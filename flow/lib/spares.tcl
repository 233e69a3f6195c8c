# spare cell pool: clusters of a fixed mix, inputs tied low, outputs open, placed on free sites and fixed

proc spare_master {kind} {
    set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_R]
    if {$master eq "NULL"} {
        error "no cell $kind for the spare pool"
    }
    return $master
}

# register locations by name pattern, in microns
proc register_points {pattern} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lassign [$inst getLocation] x y
            lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
    if {![llength $points]} {
        error "no register matches $pattern"
    }
    return $points
}

proc centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

# centroids of equal shares of the points, taken in order of one coordinate
proc share_centroids {points count {axis 0}} {
    set sorted [lsort -real -index $axis $points]
    set total [llength $sorted]
    set found {}
    for {set share 0} {$share < $count} {incr share} {
        lappend found [centroid [lrange $sorted [expr {$share * $total / $count}] [expr {($share + 1) * $total / $count - 1}]]]
    }
    return $found
}

# k-means from shares in y, a fixed number of rounds so that the result does not depend on convergence
proc group_centroids {points count} {
    set centers [share_centroids $points $count 1]
    for {set round 0} {$round < 20} {incr round} {
        set members [lrepeat $count {}]
        foreach point $points {
            lassign $point x y
            set nearest 0
            set best Inf
            for {set index 0} {$index < $count} {incr index} {
                lassign [lindex $centers $index] center_x center_y
                set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $index
                }
            }
            lset members $nearest [concat [lindex $members $nearest] [list $point]]
        }
        for {set index 0} {$index < $count} {incr index} {
            if {[llength [lindex $members $index]]} {
                lset centers $index [centroid [lindex $members $index]]
            }
        }
    }
    return $centers
}

# cluster targets as {region name x y mix}
proc spare_cluster_sites {lanes spine_clusters control_clusters output_clusters} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set sites {}

    # lane strips, two clusters each, staggered between even and odd lanes
    set array [register_points {u_core.g_lane*}]
    set west [tcl::mathfunc::min {*}[lmap point $array {lindex $point 0}]]
    set east [tcl::mathfunc::max {*}[lmap point $array {lindex $point 0}]]
    set width [expr {$east - $west}]
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set lane_y [lindex [centroid [register_points "u_core.g_lane\\\[$lane\\\].*"]] 1]
        set offsets [expr {$lane % 2 ? {0.375 0.875} : {0.125 0.625}}]
        foreach offset $offsets side {w e} {
            lappend sites [list lane lane${lane}$side [expr {$west + $offset * $width}] $lane_y]
        }
    }

    # spine, evenly over the height of the lane array
    set south [tcl::mathfunc::min {*}[lmap point $array {lindex $point 1}]]
    set north [tcl::mathfunc::max {*}[lmap point $array {lindex $point 1}]]
    set spine_x [expr {($west + $east) / 2}]
    for {set index 0} {$index < $spine_clusters} {incr index} {
        set y [expr {$south + ($index + 0.5) * ($north - $south) / $spine_clusters}]
        lappend sites [list spine spine$index $spine_x $y]
    }

    # control and configuration
    set index 0
    foreach point [group_centroids [register_points {u_ingress.*}] $control_clusters] {
        lappend sites [list control control$index {*}$point]
        incr index
    }

    # output FIFO and status beat
    set index 0
    foreach point [group_centroids [register_points {u_output.*}] [expr {$output_clusters - 2}]] {
        lappend sites [list output output$index {*}$point]
        incr index
    }

    # the decoded stream's pins, at the channel between the east macro columns
    set columns {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend columns [list [$box xMin] [$box xMax]]
        }
    }
    set columns [lsort -integer -unique -index 0 $columns]
    set channel_x [expr {double([lindex $columns end-1 1] + [lindex $columns end 0]) / 2 / $dbu}]
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[string match dec_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lappend pins [list $channel_x [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
        }
    }
    if {![llength $pins]} {
        error "the decoded stream has no output pins"
    }
    foreach point [group_centroids $pins 2] {
        lappend sites [list output output$index {*}$point]
        incr index
    }
    return [lmap site $sites {clear_of_macros $site 1.08 3.0}]
}

# A centroid can fall inside a macro, where no row stands, and the cluster then strings out along the
# macro's edge. Such a site moves out through the nearest edge of the macro and its halo, by the margin.
proc clear_of_macros {site halo margin} {
    lassign $site region cluster x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x0 [expr {double([$box xMin]) / $dbu - $halo}]
        set y0 [expr {double([$box yMin]) / $dbu - $halo}]
        set x1 [expr {double([$box xMax]) / $dbu + $halo}]
        set y1 [expr {double([$box yMax]) / $dbu + $halo}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
            continue
        }
        set exits [list [list [expr {$x - $x0}] [expr {$x0 - $margin}] $y] [list [expr {$x1 - $x}] [expr {$x1 + $margin}] $y] \
            [list [expr {$y - $y0}] $x [expr {$y0 - $margin}]] [list [expr {$y1 - $y}] $x [expr {$y1 + $margin}]]]
        set core [[ord::get_db_block] getCoreArea]
        set exits [lmap exit $exits {
            lassign $exit distance exit_x exit_y
            expr {$exit_x * $dbu > [$core xMin] && $exit_x * $dbu < [$core xMax]
                && $exit_y * $dbu > [$core yMin] && $exit_y * $dbu < [$core yMax] ? $exit : [continue]}
        }]
        lassign [lindex [lsort -real -index 0 $exits] 0] distance x y
        puts [format "spare cluster %s moved out of %s by %.2f um" $cluster [$inst getName] [expr {$distance + $margin}]]
    }
    list $region $cluster $x $y
}

# free site nearest a point over every row, fixed there; returns the distance in microns
proc place_nearest {inst x y} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set want_x [expr {round($x * $dbu)}]
    set want_y [expr {round($y * $dbu)}]
    set width [[$inst getMaster] getWidth]
    set rows [lsort -integer -command [list apply {{target a b} {
        expr {abs($a - $target) - abs($b - $target)}
    }} $want_y] [dict keys $::scripted::rows]]
    set best {}
    foreach row_y $rows {
        if {[llength $best] && abs($row_y - $want_y) >= [lindex $best 0]} {
            break
        }
        foreach segment [dict get $::scripted::rows $row_y] {
            lassign $segment low high orient site
            set start [expr {$low + round(double($want_x - $low) / $site) * $site}]
            for {set step 0} {$step < 2000} {incr step} {
                set reach [expr {$step * $site}]
                if {[llength $best] && hypot($reach, $row_y - $want_y) >= [lindex $best 0]} {
                    break
                }
                foreach left [list [expr {$start + $reach}] [expr {$start - $reach}]] {
                    if {$left < $low || $left + $width > $high} {
                        continue
                    }
                    if {[scripted::free $row_y $left [expr {$left + $width}]]} {
                        set cost [expr {hypot($left - $want_x, $row_y - $want_y)}]
                        if {![llength $best] || $cost < [lindex $best 0]} {
                            set best [list $cost $left $row_y $orient]
                        }
                    }
                }
            }
        }
    }
    if {![llength $best]} {
        error "no free site for [$inst getName]"
    }
    lassign $best cost left row_y orient
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    scripted::take $inst
    return [expr {$cost / $dbu}]
}

# the pool, before detailed placement
proc insert_spare_pool {sites mixes clock_net} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    scripted::load_rows fixed
    set clock [$block findNet $clock_net]
    set report {}
    set worst 0.0
    foreach site $sites {
        lassign $site region cluster x y
        set kinds [dict get $mixes $region]
        set cells {}
        foreach {kind count} $kinds {
            for {set index 0} {$index < $count} {incr index} {
                lappend cells [odb::dbInst_create $block [spare_master $kind] spare_${cluster}_[string tolower $kind]_$index]
            }
        }

        # one tie cell for every 32 inputs
        set inputs {}
        foreach inst $cells {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && ![string equal [[$iterm getMTerm] getName] CLK]} {
                    lappend inputs $iterm
                }
            }
        }
        set ties {}
        for {set first 0} {$first < [llength $inputs]} {incr first 32} {
            set tie [odb::dbInst_create $block [spare_master TIELOx1] spare_${cluster}_tie_[llength $ties]]
            set net [odb::dbNet_create $block spare_${cluster}_low_[llength $ties]]
            [$tie findITerm L] connect $net
            foreach iterm [lrange $inputs $first [expr {$first + 31}]] {
                $iterm connect $net
            }
            lappend ties $tie
        }
        foreach inst $cells {
            set pin [$inst findITerm CLK]
            if {$pin ne "NULL"} {
                $pin connect $clock
            }
        }

        # each cell on the free site nearest the cluster's center, so that the cluster stays compact
        foreach inst [concat $cells $ties] {
            set worst [expr {max($worst, [place_nearest $inst $x $y])}]
        }
        dict incr report $region [llength [concat $cells $ties]]
    }
    return [list $report $worst]
}

# spare gates and ties kept from repair; the flops only once the tree is built, since the tree builder stops on
# a dont-touch sink
proc protect_spare_pool {{flops 0}} {
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set flop [string match SDFH* [[$inst getMaster] getName]]
        if {[string match spare_* $name] && $flop == $flops} {
            set_dont_touch $name
            incr kept
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[string match spare_*_low_* [$net getName]]} {
            set_dont_touch [$net getName]
        }
    }
    return $kept
}
