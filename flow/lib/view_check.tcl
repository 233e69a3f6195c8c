source $::env(FLOW_LIB)/stage.tcl

set side $::env(VIEW_SIDE)
set corner $::env(VIEW_CORNER)
set cell $::env(VIEW_NAME)
set views $::env(FLOW_DIR)/views
set work $::env(FLOW_DIR)/view_check
set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

# Figures of every port in ps, from the clock edge at the input of the driving cell on clk: the setup and
# hold that an input needs at its pin, and the latest and earliest arrival at an output under its load.
proc port_figures {} {
    set figures {}
    foreach port [all_inputs -no_clocks] {
        foreach delay {max min} {
            set end [lindex [find_timing_paths -from $port -path_delay $delay] 0]
            if {$end eq "" || ![$end is_check]} {
                continue
            }
            set start [[lindex [$end points] 0] arrival]
            set clock [$end target_clk_arrival]
            set required [$end data_required_time]
            if {$delay eq "max"} {
                set uncertainty [expr {$clock + [$end check_crpr] - [$end margin] - $required}]
                set figure [expr {[$end target_clk_time] - $uncertainty - $start - [$end slack]}]
                dict set figures [get_full_name $port] setup [ps $figure]
            } else {
                set uncertainty [expr {$required - $clock - [$end margin] + [$end check_crpr]}]
                set figure [expr {$start - [$end slack] - [$end target_clk_time] - $uncertainty}]
                dict set figures [get_full_name $port] hold [ps $figure]
            }
        }
    }
    foreach port [all_outputs] {
        foreach {delay kind} {max latest min earliest} {
            set end [lindex [find_timing_paths -to $port -path_delay $delay] 0]
            if {$end ne ""} {
                dict set figures [get_full_name $port] $kind [ps [$end data_arrival_time]]
            }
        }
    }
    return $figures
}

# the block: the final layout and its extracted wires
if {$side eq "block"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib $libs {
        read_liberty $lib
    }
    read_db $::env(FLOW_DIR)/final.odb
    read_spef $::env(FLOW_DIR)/final.spef

    # The tree counts as not built, so that the port delays count from the clock edge at clk, as they must
    # for a model that has no registers of its own.
    set ::clock_tree_built 0
    read_constraints $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]

    # at_mean_arrival measures the mean register arrival only once the tree is marked built
    set channel [open $work/block_$corner.txt w]
    set ::clock_tree_built 1
    puts $channel "clk mean_arrival [format %.1f [mean_clock_arrival clk]]"
    dict for {port kinds} [port_figures] {
        dict for {kind value} $kinds {
            puts $channel "$port $kind $value"
        }
    }
    close $channel
    exit
}

# the model: the abstract and one corner's Liberty model as one cell in an empty top
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $views/$cell.lef
foreach lib [concat $libs $views/${cell}_$corner.lib] {
    read_liberty $lib
}
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
    error "$views/$cell.lef: no macro $cell"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set report [open $work/$corner.rpt w]
set failed 0

# pins by edge, supply straps and port directions
set edges {}
set supplies {}
set ports {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    if {!$supply} {
        dict set ports $name [string tolower [$mterm getIoType]]
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {$supply} {
                dict lappend supplies "$name on $layer" $x
            } elseif {[$box xMin] == 0} {
                dict lappend edges west [list $name $layer $y]
            } elseif {[$box xMax] == [$master getWidth]} {
                dict lappend edges east [list $name $layer $y]
            } elseif {[$box yMin] == 0} {
                dict lappend edges south [list $name $layer $x]
            } elseif {[$box yMax] == [$master getHeight]} {
                dict lappend edges north [list $name $layer $x]
            } else {
                dict lappend edges inside [list $name $layer $x]
            }
        }
    }
}

if {$corner eq "slow"} {
    puts $report "abstract $views/$cell.lef"

    # outline against the die of the final DEF
    set def [open $::env(FLOW_DIR)/final.def]
    while {[gets $def line] >= 0} {
        regexp {UNITS DISTANCE MICRONS (\d+)} $line -> units
        if {[regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
            break
        }
    }
    close $def
    set die_width [expr {double($x1 - $x0) / $units}]
    set die_height [expr {double($y1 - $y0) / $units}]
    set verdict [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001 ? "held" : "MISS"}]
    puts $report [format "outline %.3f x %.3f um, die of the final DEF %.3f x %.3f um: %s" \
        $width $height $die_width $die_height $verdict]
    set failed [expr {$failed || $verdict ne "held"}]

    # signal pins against the pin plan, south to north and west to east
    set plan {
        west {M4 {{scan_in 0 7} {llr_data 0 95} llr_valid llr_ready llr_cfg clk llr_last rst_n scan_en
            {llr_data 96 191} {scan_in 8 15}}}
        east {M4 {{scan_out 0 7} {dec_data 0 31} dec_valid dec_ready dec_status dec_last {dec_data 32 63}
            {scan_out 8 15}}}
        north {M5 {{tx_in_data 0 255} tx_in_valid}}
        south {M5 {{tx_out_data 0 255} tx_out_valid}}
    }
    dict for {edge entry} $plan {
        lassign $entry layer items
        set expected {}
        foreach item $items {
            if {[llength $item] == 3} {
                lassign $item base first last
                for {set bit $first} {$bit <= $last} {incr bit} {
                    lappend expected "$base\[$bit\]"
                }
            } else {
                lappend expected $item
            }
        }
        set pins [lsort -real -index 2 [expr {[dict exists $edges $edge] ? [dict get $edges $edge] : {}}]]
        set layers [lsort -unique [lmap pin $pins {lindex $pin 1}]]
        set order [lmap pin $pins {lindex $pin 0}]
        set verdict [expr {$order eq $expected && $layers eq $layer ? "held" : "MISS"}]
        puts $report [format "%-5s edge: %3d pins on %s, plan %3d on %s, in the plan's order: %s" \
            $edge [llength $pins] [join $layers ,] [llength $expected] $layer $verdict]
        if {$verdict ne "held"} {
            set failed 1
            foreach found $order wanted $expected {
                if {$found ne $wanted} {
                    puts $report "  first difference: $found where the plan has $wanted"
                    break
                }
            }
        }
    }
    if {[dict exists $edges inside]} {
        puts $report "pins on no edge: [lmap pin [dict get $edges inside] {lindex $pin 0}]"
        set failed 1
    }

    # each tx_out bit under its tx_in bit
    set north {}
    foreach pin [dict get $edges north] {
        dict set north [lindex $pin 0] [lindex $pin 2]
    }
    set offset 0.0
    foreach pin [dict get $edges south] {
        lassign $pin name layer x
        set offset [expr {max($offset, abs($x - [dict get $north [string map {tx_out tx_in} $name]]))}]
    }
    puts $report [format "largest offset in x of a tx_out pin from its tx_in pin: %.3f um" $offset]

    dict for {key xs} $supplies {
        set xs [lsort -real $xs]
        set pitch [expr {([lindex $xs end] - [lindex $xs 0]) / max(1, [llength $xs] - 1)}]
        puts $report [format "supply %s: %d straps, centers from x = %.2f to %.2f um, pitch %.2f um" \
            $key [llength $xs] [lindex $xs 0] [lindex $xs end] $pitch]
    }

    # obstructions by layer
    set shapes {}
    set areas {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
        dict incr shapes $layer
        dict set areas $layer [expr {([dict exists $areas $layer] ? [dict get $areas $layer] : 0.0) + $area}]
    }
    dict for {layer count} $shapes {
        puts $report [format "obstruction on %-6s %4d shapes over %5.1f%% of the outline" \
            $layer $count [expr {100.0 * [dict get $areas $layer] / $width / $height}]]
    }
    puts $report ""
}

# an empty top with the block as its only cell, every port wired straight through
set directions {}
set bits {}
foreach {name direction} $ports {
    regexp {^(\w+)(?:\[(\d+)\])?$} $name -> base bit
    dict set directions $base $direction
    dict lappend bits $base $bit
}
set top [open $work/${cell}_top.v w]
puts $top "module ${cell}_top ([join [dict keys $directions] {, }]);"
dict for {base direction} $directions {
    if {[lindex [dict get $bits $base] 0] eq ""} {
        puts $top "  $direction $base;"
    } else {
        puts $top "  $direction \[[tcl::mathfunc::max {*}[dict get $bits $base]]:0\] $base;"
    }
}
puts $top "  $cell u_block ([join [lmap base [dict keys $directions] {string cat .$base ($base)}] {, }]);"
puts $top "endmodule"
close $top
read_verilog $work/${cell}_top.v
link_design ${cell}_top

# The same constraints as the block, derates included, since the model's arcs carry none of their own.
set ::clock_tree_built 0
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# one input and one output of each interface, then the largest difference of each figure over all ports
set block {}
set channel [open $work/block_$corner.txt]
while {[gets $channel line] >= 0} {
    lassign $line port kind value
    dict set block $port $kind $value
}
close $channel
set mean_arrival [dict get $block clk mean_arrival]
dict unset block clk
set model [port_figures]

puts $report "Liberty model ${cell}_$corner.lib against the flat block, in ps"
puts $report [format "%-14s %-18s %-9s %8s %8s %8s" interface port figure model block difference]
# the pass-through bits with the least setup and output hold slack in sign-off
set chosen {
    "LLR stream" llr_valid "LLR stream" llr_ready "decoded stream" dec_ready "decoded stream" dec_valid
    pass-through tx_in_data[43] pass-through tx_out_data[198] reset rst_n
}
foreach {interface port} $chosen {
    foreach kind {setup hold latest earliest} {
        if {![dict exists $block $port $kind]} {
            continue
        }
        set value none
        set difference ""
        if {[dict exists $model $port $kind]} {
            set value [dict get $model $port $kind]
            set difference [format %+.1f [expr {$value - [dict get $block $port $kind]}]]
        }
        puts $report [format "%-14s %-18s %-9s %8s %8.1f %8s" \
            $interface $port $kind $value [dict get $block $port $kind] $difference]
    }
}
puts $report ""

set worst {}
set over {}
dict for {port kinds} $block {
    dict for {kind value} $kinds {
        if {![dict exists $model $port $kind]} {
            lappend over "$port $kind: no path in the model"
            continue
        }
        set difference [expr {[dict get $model $port $kind] - $value}]
        if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 1])} {
            dict set worst $kind [list $port $difference]
        }
        if {abs($difference) > 5} {
            lappend over [format "%s %s: %+.1f" $port $kind $difference]
        }
    }
}
dict for {port kinds} $model {
    dict for {kind value} $kinds {
        if {![dict exists $block $port $kind]} {
            lappend over "$port $kind: no path in the block"
        }
    }
}
puts $report "over all [dict size $block] timed ports:"
dict for {kind entry} $worst {
    puts $report [format "  %-9s largest difference %+6.1f at %s" $kind [lindex $entry 1] [lindex $entry 0]]
}
puts $report "  [llength $over] figures differ by more than 5 ps or lack a path on one side"
foreach line [lrange $over 0 19] {
    puts $report "    $line"
}

# insertion delay of the model at the slew that reaches clk, against the block's mean register arrival
proc tree_path {text kind slew} {
    set start [string first "timing_type : $kind;" $text [string first {pin("clk")} $text]]
    regexp -start $start {cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)} $text -> template values
    regexp -start [string first "lu_table_template($template)" $text] {index_1\("([^"]*)"\)} $text -> index
    set index [split $index ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    lassign [lrange $index [expr {$i - 1}] $i] x0 x1
    lassign [lrange $values [expr {$i - 1}] $i] y0 y1
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}
set channel [open $views/${cell}_$corner.lib]
set text [read $channel]
close $channel
set slew [get_property [get_pins u_block/clk] slew_max_rise]
puts $report ""
puts $report [format "clock insertion of the model at a slew of %.1f ps at clk: %.1f to %.1f ps" $slew \
    [tree_path $text min_clock_tree_path $slew] [tree_path $text max_clock_tree_path $slew]]
puts $report [format "mean clock arrival at the block's registers: %.1f ps" $mean_arrival]

if {[llength $over]} {
    set failed 1
}
puts $report [expr {$failed ? "view check: FAIL" : "view check: PASS"}]
close $report
exit $failed
