set report_lines {}

proc say {text} {
    lappend ::report_lines $text
    puts $text
}

proc write_report {} {
    if {[info exists ::env(CLOCK_REPORT)]} {
        set channel [open $::env(CLOCK_REPORT) w]
        puts $channel [join $::report_lines \n]
        close $channel
    }
}

proc fail {text} {
    say "CLOCK FAIL $text"
    write_report
    exit 1
}

# arrival of the rising clock edge, midway between the early and late derated times
proc arrival {pin sense} {
    set early [get_property $pin arrival_min_$sense]
    set late [get_property $pin arrival_max_$sense]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
        fail "no clock arrival at [get_full_name $pin] ($sense)"
    }
    expr {($early + $late) / 2}
}

proc stats {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# routed length by layer in database units, from the centerline of each segment, and vias by cut layer
proc routed_wire {net} {
    set lengths {}
    set vias {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return [list $lengths $vias]
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        set point [$path cget -point]
        set from [list [$point getX] [$point getY]]
        while {[$paths getNextShape $step]} {
            set point [$step cget -point]
            set to [list [$point getX] [$point getY]]
            set shape [$step cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                dict incr vias [[[$via getBottomLayer] getUpperLayer] getName]
            } else {
                set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
                dict incr lengths [[$step cget -layer] getName] $length
            }
            set from $to
        }
    }
    list $lengths $vias
}

# several corners loaded together give the fast corner slow delays, so a session loads one
if {![llength $::env(REVIEW_LIBS)]} {
    fail "no Liberty file given"
}
foreach lib $::env(REVIEW_LIBS) {
    read_liberty $lib
}
foreach lef $::env(REVIEW_LEFS) {
    read_lef $lef
}
read_def $::env(REVIEW_DEF)
read_spef $::env(REVIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REVIEW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set clocks [all_clocks]
if {[llength $clocks] != 1} {
    fail "expected one clock, found [llength $clocks]"
}
set clock [lindex $clocks 0]
set port [lindex [get_property $clock sources] 0]
set port_name [get_full_name $port]
say "clock [get_full_name $clock] from port $port_name at $::env(CLOCK_CORNER)"
say "arrival of the rising edge in ps, midway between the early and late derated times"

# register and macro clock pins that the walk must reach
set expected {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set expected [get_full_name $pin] 1
}
if {![dict size $expected]} {
    fail "no register clock pin found"
}

# walk from the port through buffers, inverters and clock gates, level 0 being the cells that the port drives
set root_net [[$block findBTerm $port_name] getNet]
if {$root_net eq "NULL"} {
    fail "port $port_name drives no net"
}
set port_arrival [arrival $port rise]
set front [list [list [get_nets [$root_net getName]] $port rise -1 0]]
set registers {}
set macros {}
while {[llength $front]} {
    set next {}
    foreach entry $front {
        lassign $entry net driver sense level gated
        set driver_arrival [arrival $driver $sense]
        set db_net [sta::sta_to_db_net $net]
        set name [$db_net getName]
        if {$level >= 0 && [llength [$db_net getBTerms]]} {
            fail "clock net $name reaches a port"
        }
        set net_db($name) $db_net
        set net_level($name) $level
        set net_driver($name) [list [get_full_name $driver] $driver_arrival]
        set net_cells($name) {}
        set loads [get_pins -of_objects $net -filter "direction != output"]
        set net_loads($name) [llength $loads]
        foreach pin $loads {
            set pin_name [get_full_name $pin]
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set pin_arrival [arrival $pin $sense]
            set wire_delay [expr {$pin_arrival - $driver_arrival}]
            set depth [expr {$level + 1}]
            if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
                if {![dict exists $expected $pin_name]} {
                    fail "the clock reaches $pin_name, which is no clock pin of the macro"
                }
                lappend macros [list $pin_name $master $pin_arrival $depth]
                dict unset expected $pin_name
                continue
            }
            if {[dict exists $expected $pin_name]} {
                lappend registers [list $pin_name $pin_arrival $depth $gated $wire_delay]
                dict unset expected $pin_name
                continue
            }
            set library_cell [get_lib_cells -of_objects $cell]
            set inverting [get_property $library_cell is_inverter]
            set gate [string match ICG* $master]
            if {!$inverting && !$gate && ![get_property $library_cell is_buffer]} {
                fail "unknown cell [get_full_name $cell] ($master) on the clock at $pin_name"
            }
            if {$gate && ![get_property $pin is_clock]} {
                fail "the clock reaches $pin_name, which is no clock pin of the gate"
            }
            set outputs [get_pins -of_objects $cell -filter "direction == output"]
            if {[llength $outputs] != 1} {
                fail "clock cell [get_full_name $cell] has [llength $outputs] outputs"
            }
            set output [lindex $outputs 0]
            set output_sense [expr {$inverting ? ($sense eq "rise" ? "fall" : "rise") : $sense}]
            set cell_delay [expr {[arrival $output $output_sense] - $pin_arrival}]
            dict lappend levels $depth [list $master $pin_arrival $cell_delay $wire_delay]
            set output_net [get_nets -quiet -of_objects $output]
            if {[llength $output_net]} {
                lappend net_cells($name) [list [get_full_name $cell] $master [get_full_name $output_net]]
                lappend next [list $output_net $output $output_sense $depth [expr {$gated || $gate}]]
            }
        }
    }
    set front $next
}
if {![llength $registers]} {
    fail "no register reached from $port_name"
}
if {[dict size $expected]} {
    fail "[dict size $expected] clock pins not reached from $port_name, such as [lindex [dict keys $expected] 0]"
}

# routed length of every clock net
set lengths {}
set vias {}
set unrouted 0
foreach name [array names net_db] {
    lassign [routed_wire $net_db($name)] by_layer by_cut
    if {![dict size $by_layer]} {
        incr unrouted
    }
    set net_length($name) [expr {double([tcl::mathop::+ 0 {*}[dict values $by_layer]]) / $dbu}]
    dict for {layer length} $by_layer {
        dict incr lengths $layer $length
    }
    dict for {cut count} $by_cut {
        dict incr vias $cut $count
    }
}

# levels
say ""
say "tree levels (wire: routed length of the nets that the level drives)"
say [format "%5s %6s  %-22s %10s %10s %10s  %s" level cells "arrival min/mean/max" "cell delay" "wire delay" "wire um" masters]
foreach depth [lsort -integer [dict keys $levels]] {
    set cells [dict get $levels $depth]
    set counts {}
    foreach cell $cells {
        dict incr counts [lindex $cell 0]
    }
    set wire 0.0
    foreach name [array names net_level] {
        if {$net_level($name) == $depth} {
            set wire [expr {$wire + $net_length($name)}]
        }
    }
    lassign [stats [lmap cell $cells {lindex $cell 1}]] low average high
    say [format "%5d %6d  %-22s %10.1f %10.1f %10.1f  %s" $depth [llength $cells] \
        [format "%.1f/%.1f/%.1f" $low $average $high] \
        [mean [lmap cell $cells {lindex $cell 2}]] [mean [lmap cell $cells {lindex $cell 3}]] $wire \
        [join [lmap {master count} [lsort -stride 2 -index 0 $counts] {list $master $count}] ", "]]
}

# trunk up to the first net with more than one load
set name [$root_net getName]
set trunk [list $port_name]
set trunk_length 0.0
while {$net_loads($name) == 1 && [llength $net_cells($name)] == 1} {
    lassign [lindex $net_cells($name) 0] cell master output_net
    lappend trunk "$cell ($master)"
    set trunk_length [expr {$trunk_length + $net_length($name)}]
    set name $output_net
}
lassign $net_driver($name) branch branch_arrival
say ""
say "trunk: [join $trunk { -> }]"
say [format "trunk branches at %s into %d loads: wire %.1f um, delay %.1f ps from the port" \
    $branch $net_loads($name) $trunk_length [expr {$branch_arrival - $port_arrival}]]

# register clock pins
say ""
say [format "%-22s %6s %8s %8s %8s %8s %10s" "register clock pins" count min mean max spread "leaf wire"]
set summary {}
foreach {label kinds} {all {0 1} "behind a clock gate" 1 "on buffers only" 0} {
    set times {}
    set wires {}
    foreach register $registers {
        lassign $register pin_name time depth gated wire_delay
        if {$gated in $kinds} {
            lappend times $time
            lappend wires $wire_delay
        }
    }
    if {![llength $times]} {
        say [format "%-22s %6d" $label 0]
        continue
    }
    lassign [stats $times] low average high
    say [format "%-22s %6d %8.1f %8.1f %8.1f %8.1f %10.1f" $label [llength $times] $low $average $high \
        [expr {$high - $low}] [mean $wires]]
    if {$label eq "all"} {
        set summary [list $average [expr {$high - $low}] $low $high]
    }
}
set depths {}
foreach register $registers {
    dict incr depths [lindex $register 2]
}
say "levels above the registers: [join [lmap {depth count} [lsort -stride 2 -integer $depths] {format {%d for %d} $depth $count}] {, }]"

# macro clock pins
say ""
say [format "%-36s %-16s %8s %7s" "macro clock pin" master arrival levels]
foreach macro [lsort -index 0 $macros] {
    lassign $macro pin_name master time depth
    say [format "%-36s %-16s %8.1f %7d" $pin_name $master $time $depth]
}

# extracted resistance of the clock nets
set wanted {}
foreach name [array names net_db] {
    dict set wanted [string map {\\ {}} $name] $name
}
set found {}
set resistance 0.0
set scale 1.0
set current ""
set section ""
set channel [open $::env(REVIEW_SPEF)]
while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "*"} {
        set words [split $line]
        switch -- [lindex $words 0] {
            *R_UNIT {
                set scale [expr {[lindex $words 1] * ([lindex $words 2] eq "KOHM" ? 1000.0 : 1.0)}]
            }
            *NAME_MAP - *PORTS - *CONN - *CAP - *END {
                set section [lindex $words 0]
            }
            *D_NET {
                set key [lindex $words 1]
                set plain [string map {\\ {}} $key]
                if {[info exists spef_name($key)]} {
                    set current $spef_name($key)
                } elseif {[dict exists $wanted $plain]} {
                    set current $plain
                } else {
                    set current ""
                }
                set section *D_NET
            }
            *RES {
                set section *RES
            }
            default {
                if {$section eq "*NAME_MAP"} {
                    set plain [string map {\\ {}} [lindex $words 1]]
                    if {[dict exists $wanted $plain]} {
                        set spef_name([lindex $words 0]) $plain
                    }
                }
            }
        }
    } elseif {$section eq "*RES" && $current ne ""} {
        set words [regexp -inline -all {\S+} $line]
        if {[llength $words] == 4} {
            set resistance [expr {$resistance + [lindex $words 3] * $scale}]
            dict set found $current 1
        }
    }
}
close $channel
if {![dict size $found]} {
    fail "no clock net found in $::env(REVIEW_SPEF)"
}
set extracted_length 0.0
dict for {plain _} $found {
    set extracted_length [expr {$extracted_length + $net_length([dict get $wanted $plain])}]
}
set total_length [expr {double([tcl::mathop::+ 0 {*}[dict values $lengths]]) / $dbu}]

# the RC file's own layer and via values, read in a separate interpreter so that none is applied
proc record_layer_rc {args} {
    set options [dict create {*}$args]
    set layer [expr {[dict exists $options -layer] ? [dict get $options -layer] : [dict get $options -via]}]
    dict set ::layer_resistance $layer [expr {[dict get $options -resistance] * [sta::unit_scale resistance]}]
}
set layer_resistance {}
interp create rc_reader
interp alias rc_reader set_layer_rc {} record_layer_rc
interp alias rc_reader set_wire_rc {} list
rc_reader eval [list source $::env(RC_FILE)]
interp delete rc_reader
set layered 0.0
dict for {layer length} $lengths {
    if {![dict exists $layer_resistance $layer]} {
        fail "the RC file has no value for $layer"
    }
    set layered [expr {$layered + [dict get $layer_resistance $layer] * $length / $dbu}]
}
set via_resistance 0.0
dict for {cut count} $vias {
    if {![dict exists $layer_resistance $cut]} {
        fail "the RC file has no value for $cut"
    }
    set via_resistance [expr {$via_resistance + [dict get $layer_resistance $cut] * $count}]
}

# the clock wire resistance that the flow's setup leaves for estimates
set channel [open $::env(FLOW_BLOCK)/setup.tcl]
set setup [read $channel]
close $channel
source $::env(FLOW_BLOCK)/setup.tcl
set estimate [expr {[est::wire_clk_resistance [sta::cmd_scene]] * 1e-6}]

say ""
say [format "clock nets: %d, routed %.1f um from the database's wires, %d without wires" \
    [array size net_db] $total_length $unrouted]
say "routed length by layer: [join [lmap {layer length} [lsort -stride 2 -index 0 $lengths] {format {%s %.1f um} $layer [expr {double($length) / $dbu}]}] {, }]"
say "vias by cut layer: [join [lmap {cut count} [lsort -stride 2 -index 0 $vias] {list $cut $count}] {, }]"
say ""
say [format "%-48s %10s %10s" "clock net resistance" ohm ohm/um]
say [format "%-48s %10.0f %10.2f" "extracted, [dict size $found] nets, vias included" $resistance [expr {$resistance / $extracted_length}]]
say [format "%-48s %10.0f %10.2f" "RC file by layer over the routed wires" $layered [expr {$layered / $total_length}]]
say [format "%-48s %10.0f %10.2f" "RC file by layer, with its via values" [expr {$layered + $via_resistance}] \
    [expr {($layered + $via_resistance) / $total_length}]]
if {[regexp -line {^set_wire_rc -clock -layer (\S+)} $setup -> clock_layer]} {
    set named [dict get $layer_resistance $clock_layer]
    say [format "%-48s %10.0f %10.2f" "RC file, $clock_layer alone as the setup names it" [expr {$named * $total_length}] $named]
}
say [format "%-48s %10.0f %10.2f" "loaded for clock estimates after the flow's setup" [expr {$estimate * $total_length}] $estimate]

# limits on the register clock pins
lassign $summary mean_arrival spread earliest latest
say ""
say [format "register clock pins: mean %.1f ps, spread %.1f ps (%.1f to %.1f)" $mean_arrival $spread $earliest $latest]
set failures {}
set met {}
foreach {variable value label} [list CLOCK_MAX_MEAN_PS $mean_arrival mean CLOCK_MAX_SPREAD_PS $spread spread] {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        continue
    }
    set limit $::env($variable)
    if {![string is double -strict $limit]} {
        fail "$variable is no number: $limit"
    }
    if {$value > $limit} {
        lappend failures [format "%s %.1f ps over the limit %.1f ps" $label $value $limit]
    } else {
        lappend met [format "%s %.1f ps within %.1f ps" $label $value $limit]
    }
}
foreach failure $failures {
    say "CLOCK FAIL $failure"
}
if {[llength $failures]} {
    write_report
    exit 1
}
if {[llength $met]} {
    say "CLOCK PASS [join $met {, }]"
}
write_report
