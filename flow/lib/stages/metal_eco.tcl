source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/checks.tcl

namespace eval metal_eco {
    variable nets {}
    variable touched {}
    variable kept {}
}

# names with brackets are stored escaped
proc metal_eco::escaped {name} {
    if {[string first "\\" $name] >= 0} {
        return $name
    }
    string map {\[ \\[ \] \\]} $name
}

proc metal_eco::inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst [escaped $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "no instance $name in the start database"
    }
    return $inst
}

proc metal_eco::touch {net} {
    variable touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] 1
    }
}

# dont_touch stops every edit of a spare or its tie net, so it is lifted here and set again after the edits
proc metal_eco::free_edit {object} {
    variable kept
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend kept $object
    }
}

proc metal_eco::net_of {reference} {
    variable nets
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        new {
            if {![dict exists $nets $name]} {
                if {[$block findNet $name] ne "NULL"} {
                    error "new net $name is already in the start database"
                }
                dict set nets $name [odb::dbNet_create $block $name]
            }
            return [dict get $nets $name]
        }
        net {
            set net [$block findNet [escaped $name]]
            if {$net eq "NULL"} {
                set net [$block findNet $name]
            }
            if {$net eq "NULL"} {
                error "no net $name in the start database"
            }
            return $net
        }
        reg - macro {
            set iterm [[inst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[string map {\\ {}} $name]_$pin"]
                free_edit [$iterm getInst]
                $iterm connect $net
            }
            return $net
        }
    }
    error "unknown reference $reference"
}

proc metal_eco::attach {iterm net} {
    set old [$iterm getNet]
    free_edit [$iterm getInst]
    if {$old ne "NULL"} {
        free_edit $old
        touch $old
        $iterm disconnect
    }
    free_edit $net
    $iterm connect $net
    touch $net
}

proc metal_eco::pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $name"
    }
    return $iterm
}

proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# constraints of one mode, outputs from their clock edge as in the repair stages
proc metal_eco::mode {name} {
    if {$name eq "shift"} {
        unset_case_analysis [get_ports scan_en]
        read_constraints $::env(SDC_SHIFT) -outputs_from_edge
    } else {
        read_constraints $::env(SDC_FUNC) -outputs_from_edge
    }
}

proc metal_eco::worst {through delay corner} {
    set options [list -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1]
    if {[llength $through]} {
        lappend options -through $through
    }
    set worst none
    foreach path [find_timing_paths {*}$options] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc metal_eco::format_slack {slack} {
    expr {$slack eq "none" ? "none" : [format %.1f $slack]}
}

# worst setup at SS and hold at FF in both modes, of the paths through the given pins or nets
proc metal_eco::report_slacks {label through} {
    set result {}
    foreach mode {func shift} {
        mode $mode
        set setup [worst $through max slow]
        set hold [worst $through min fast]
        puts "metal_eco $label $mode: setup SS [format_slack $setup] ps, hold FF [format_slack $hold] ps"
        dict set result $mode [list $setup $hold]
    }
    mode func
    return $result
}

# sta objects of the touched nets, tie nets left out
proc metal_eco::timed_nets {names} {
    set block [ord::get_db_block]
    set kept {}
    foreach name $names {
        if {![string match spare_*_low_* $name] && [$block findNet $name] ne "NULL"} {
            lappend kept $name
        }
    }
    get_nets $kept
}

# endpoints that miss hold at FF in either mode through the touched nets, with their worst slack
proc metal_eco::hold_misses {through} {
    set misses {}
    if {![llength $through]} {
        return $misses
    }
    foreach mode {func shift} {
        mode $mode
        foreach path [find_timing_paths -through $through -path_delay min -corner fast \
                -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
            set slack [get_property $path slack]
            if {$slack >= 0} {
                continue
            }
            set endpoint [get_full_name [get_property $path endpoint]]
            if {![dict exists $misses $endpoint] || $slack < [dict get $misses $endpoint]} {
                dict set misses $endpoint $slack
            }
        }
    }
    mode func
    return $misses
}

proc metal_eco::center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# a free spare BUFx2 before the endpoint, on a net of its own
proc metal_eco::hold_buffer {endpoint name} {
    set at [string last / $endpoint]
    if {$at < 0} {
        error "hold miss at port $endpoint, which no spare buffer can serve"
    }
    set inst [inst [string range $endpoint 0 $at-1]]
    set iterm [pin $inst [string range $endpoint $at+1 end]]
    lassign [center $inst] x y
    set best {}
    foreach spare [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$spare getName]] || [[$spare getMaster] getName] ne "BUFx2_ASAP7_75t_R"} {
            continue
        }
        if {[[$spare findITerm Y] getNet] ne "NULL"} {
            continue
        }
        lassign [center $spare] spare_x spare_y
        set gap [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {![llength $best] || $gap < [lindex $best 1]} {
            set best [list $spare $gap]
        }
    }
    lassign $best spare gap
    if {![llength $best] || $gap > $::env(METAL_ECO_REACH_UM)} {
        error "no free spare BUFx2 within $::env(METAL_ECO_REACH_UM) um of $endpoint"
    }
    attach [pin $spare A] [$iterm getNet]
    set net [net_of [list new $name]]
    attach [pin $spare Y] $net
    attach $iterm $net
    return [list [$spare getName] $gap]
}

# dont_touch again on what the edits freed
proc metal_eco::keep_again {} {
    variable kept
    foreach object $kept {
        $object setDoNotTouch 1
    }
    set kept {}
}

# reroute only the given nets, inside an incremental global route that the caller opened
proc metal_eco::route {names reports} {
    set block [ord::get_db_block]
    set rerouted 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
        -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
        -output_drc $reports/metal_eco.drc.rpt -verbose 1
    check_antennas -report_file $reports/metal_eco.antenna.rpt
    return $rerouted
}

set ::clock_tree_built 1
read_platform
read_db $::env(METAL_ECO_START)
read_constraints $::env(SDC_FUNC) -outputs_from_edge
source $::env(FLOW_BLOCK)/setup.tcl
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# start layout on extracted wires
extract_wires metal_eco_before
read_constraints $::env(SDC_FUNC) -outputs_from_edge
report_stage_timing metal_eco_before
set before [cell_state]
source $::env(METAL_ECO_ASSIGN)
metal_eco::report_slacks before {}
set rebuilt {}
foreach release $eco_released {
    foreach iterm [[metal_eco::inst [lindex $release 0]] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend rebuilt "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $rebuilt]} {
    metal_eco::report_slacks "before through [join $rebuilt { }]" [get_pins $rebuilt]
}

global_route -start_incremental

# spares leave their ties for the patch's nets
set patch_outputs {}
foreach cell $eco_cells {
    lassign $cell spare gate pins
    set inst [metal_eco::inst $spare]
    if {![string match spare_* [$inst getName]]} {
        error "$spare is no spare cell"
    }
    foreach {name reference} $pins {
        set iterm [metal_eco::pin $inst $name]
        metal_eco::attach $iterm [metal_eco::net_of $reference]
        if {[$iterm isOutputSignal]} {
            lappend patch_outputs "[$inst getName]/$name"
        }
    }
    puts "metal_eco $gate: $spare [[$inst getMaster] getName]"
}

# changed registers, flops after a stitched spare, and moved loads
foreach change [concat $eco_changed $eco_stitched] {
    lassign $change name pins
    set inst [metal_eco::inst $name]
    foreach {pin reference} $pins {
        metal_eco::attach [metal_eco::pin $inst $pin] [metal_eco::net_of $reference]
    }
}
foreach change $eco_stitched {
    puts "metal_eco stitched before [lindex $change 0]"
}
foreach move $eco_moved {
    lassign $move name pin net
    metal_eco::attach [metal_eco::pin [metal_eco::inst $name] $pin] [metal_eco::net_of [list new $net]]
}

# replaced gates stay in place, inputs tied low and outputs open
set released {}
foreach release $eco_released {
    lassign $release name tie
    set inst [metal_eco::inst $name]
    set low [metal_eco::net_of [list net $tie]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            metal_eco::attach $iterm $low
        } else {
            set old [$iterm getNet]
            metal_eco::free_edit $inst
            metal_eco::free_edit $old
            metal_eco::touch $old
            $iterm disconnect
            if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
                dict unset metal_eco::touched [$old getName]
                odb::dbNet_destroy $old
            }
        }
    }
    lappend released [string map {\\ {}} [$inst getName]]
    puts "metal_eco released $name, inputs on $tie"
}
set channel [open $::env(FLOW_DIR)/released.txt w]
puts -nonewline $channel [join [lmap name $released {string cat $name \n}] {}]
close $channel
metal_eco::keep_again

# every new net has one driver
foreach {name net} $metal_eco::nets {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
        error "new net $name has [llength $drivers] drivers"
    }
    if {[llength [$net getITerms]] < 2} {
        puts "metal_eco new net $name has no load"
    }
}

set touched [dict keys $metal_eco::touched]
set rerouted [metal_eco::route $touched $reports]

# hold at FF through the touched nets, one spare buffer before each missing endpoint a round
set hold_buffers {}
set buffered {}
for {set round 1} {1} {incr round} {
    extract_wires metal_eco_round$round
    set misses [metal_eco::hold_misses [metal_eco::timed_nets $touched]]
    dict for {endpoint slack} $misses {
        puts "metal_eco hold miss $endpoint: [format %.1f $slack] ps"
    }
    if {![dict size $misses]} {
        break
    }
    if {$round > 2} {
        error "[dict size $misses] endpoints still miss hold after two rounds of spare buffers"
    }
    global_route -start_incremental
    set metal_eco::touched {}
    set index 0
    dict for {endpoint slack} $misses {
        lassign [metal_eco::hold_buffer $endpoint eco_hold_${round}_$index] spare gap
        puts "metal_eco hold buffer $spare before $endpoint, [format %.1f $gap] um away, slack [format %.1f $slack] ps"
        lappend hold_buffers $spare
        if {![dict exists $buffered $endpoint]} {
            dict set buffered $endpoint $slack
        }
        incr index
    }
    metal_eco::keep_again
    incr rerouted [metal_eco::route [dict keys $metal_eco::touched] $reports]
    set touched [lsort -unique [concat $touched [dict keys $metal_eco::touched]]]
}
puts "hold buffers used: [llength $hold_buffers] [join $hold_buffers { }]"
dict for {endpoint slack} $buffered {
    puts "metal_eco hold at $endpoint was [format %.1f $slack] ps before its buffers"
    metal_eco::report_slacks "at $endpoint" [get_pins $endpoint]
}

# no setup miss on the touched paths
set after_touched [metal_eco::report_slacks "touched nets" [metal_eco::timed_nets $touched]]
dict for {mode slacks} $after_touched {
    set setup [lindex $slacks 0]
    if {$setup ne "none" && $setup < 0} {
        error "a touched path misses setup at SS in mode $mode by [format %.1f [expr {-$setup}]] ps"
    }
}
if {[llength $patch_outputs]} {
    metal_eco::report_slacks "through [join $patch_outputs { }]" [get_pins $patch_outputs]
}
metal_eco::report_slacks after {}

global_connect
check_placement

# base layers as found
set after [cell_state]
set moved 0
set resized 0
set removed 0
dict for {name state} $before {
    if {![dict exists $after $name]} {
        incr removed
        continue
    }
    lassign $state master location orient
    lassign [dict get $after $name] new_master new_location new_orient
    if {$master ne $new_master} {
        incr resized
    }
    if {$location ne $new_location || $orient ne $new_orient} {
        incr moved
    }
}
set added [expr {[dict size $after] - [dict size $before] + $removed}]
puts "cells moved: $moved"
puts "cells added: $added"
puts "cells removed: $removed"
puts "cells resized: $resized"
puts "spares used: [expr {[llength $eco_cells] + [llength $hold_buffers]}]"
set channel [open $::env(FLOW_DIR)/spares_used.txt w]
foreach name [lsort -unique [concat [lmap cell $eco_cells {lindex $cell 0}] $hold_buffers]] {
    puts $channel $name
}
close $channel
puts "gates released: [llength $eco_released]"
puts "nets rerouted: $rerouted"
set channel [open $::env(FLOW_DIR)/nets_rerouted.txt w]
foreach name [lsort $touched] {
    puts $channel $name
}
close $channel
if {$moved || $added || $removed || $resized} {
    save_stage metal_eco_failed
    error "the base layers changed: $moved moved, $added added, $removed removed, $resized resized"
}

save_stage final
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(FLOW_DIR)/final.v

extract_wires final
metal_eco::mode func
check_constrained final
report_stage_timing final

# hand-off constraints, the outputs from their reference register again
read_constraints $::env(SDC_FUNC)
write_sdc $::env(FLOW_DIR)/final.sdc

# worst slack before and after
foreach stage {metal_eco_before final} {
    set channel [open $reports/$stage.summary.rpt]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(slow|fast) (setup|hold) } $line]} {
            puts "$stage $line"
        }
    }
    close $channel
}
