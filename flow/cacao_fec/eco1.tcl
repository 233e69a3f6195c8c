source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/eco_patch.tcl

set out $::env(FLOW_DIR)
set reports $out/reports
file mkdir $reports
set prefix $::env(ECO_PREFIX)

# release database
set ::clock_tree_built 1
read_platform
read_db $::env(ECO_START)
read_constraints $::env(SDC_FUNC)
source $::env(FLOW_BLOCK)/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set start {}
set fillers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
        lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    } else {
        dict set start [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
    }
}
puts "start: [dict size $start] cells, [llength $fillers] fillers"

source $::env(ECO_PATCH)

# new gates and flops
remove_fillers
global_route -start_incremental
foreach gate $eco_gates {
    lassign $gate name master pins
    eco::connect [eco::create $name $master] $pins
}
set new_flops {}
foreach flop $eco_new_flops {
    lassign $flop name master clock pins
    set inst [eco::create $name [eco::scan_master $master]]
    eco::connect $inst $pins
    dict set new_flops $name $clock
}

# changed registers take their new cones
set old_nets {}
foreach register $eco_changed {
    lassign $register name pins
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "changed register $name is not in the start database"
    }
    foreach {pin reference} $pins {
        set iterm [$inst findITerm $pin]
        eco::touch [$iterm getNet]
        lappend old_nets [[$iterm getNet] getName]
        eco::cut [$iterm getNet]
        $iterm disconnect
        $iterm connect [eco::net_of $reference]
    }
}
eco::sweep $old_nets

# registers that the patched RTL no longer has leave their chains, and their cones go with them
set old_nets {}
set removed_outputs {}
set chains {}
set chain_of {}
foreach line [split [string trim [read [open $::env(ECO_CHAINS_IN)]]] "\n"] {
    lassign $line chain name
    dict lappend chains $chain $name
    dict set chain_of $name $chain
}
foreach name $eco_removed {
    set plain [string map {\\ {}} $name]
    set inst [$block findInst $name]
    set chain [dict get $chain_of $plain]
    set order [dict get $chains $chain]
    set position [lsearch -exact $order $plain]
    set hop [[$inst findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst && [[$iterm getMTerm] getName] eq "SI"} {
            $iterm disconnect
            $iterm connect $hop
        }
    }
    lappend removed_outputs [$output getName]
    eco::touch $hop
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            eco::touch $net
            eco::cut $net
            lappend old_nets [$net getName]
        }
    }
    lappend eco::removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    dict set chains $chain [lreplace $order $position $position]
    dict unset chain_of $plain
}
eco::sweep $old_nets
foreach name $removed_outputs {
    if {[$block findNet $name] ne "NULL"} {
        error "the output $name of a removed register is still read"
    }
}
puts "eco: [llength $eco::added] cells added, [llength $eco::removed] removed"

# A lane's difference flop is a lane register, so it takes the free site nearest the head of its delay line
# within the lane's strip, as the slice script places the others. The rest start at the mean of their pins.
source $::env(FLOW_LIB)/placement.tcl
scripted::load_rows
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sites [open $out/slice_sites.txt w]
set release_sites [open $::env(ECO_SITES_IN)]
puts -nonewline $sites [read $release_sites]
close $release_sites
set lane_array_y $::env(LANE_ARRAY_Y)
set strip_height $::env(LANE_STRIP_HEIGHT)
set lane_flops {}
foreach inst $eco::added {
    if {[regexp {^u_core\.g_lane\\?\[(\d+)\\?\]\.u_lane\.diff} [$inst getName] -> lane]} {
        set head [$block findInst "u_core.g_lane\[$lane\].u_lane.delay_x\[0\]\$_DFF_P_"]
        lassign [$head getLocation] x y
        set strip_low [expr {round(($lane_array_y + $lane * $strip_height) * $dbu)}]
        set strip_high [expr {round(($lane_array_y + ($lane + 1) * $strip_height) * $dbu)}]
        eco::place_in_band $inst $x $y $strip_low $strip_high
        lassign [$inst getLocation] x y
        puts $sites [format "%s %.4f %.4f" [string map {\\ {}} [$inst getName]] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        lappend lane_flops $inst
    }
}
close $sites
eco::initial_places [lmap inst $eco::added {expr {$inst in $lane_flops ? [continue] : $inst}}]

# each new flop on the leaf net of the nearest register that shares its clock
dict for {clock siblings} $eco_clock_siblings {
    set sibling_insts($clock) [lmap name $siblings {$block findInst $name}]
}
set scan_enable [[$block findBTerm scan_en] getNet]
dict for {name clock} $new_flops {
    set inst [$block findInst $name]
    set sibling [eco::nearest $inst $sibling_insts($clock)]
    set leaf [[$sibling findITerm CLK] getNet]
    [$inst findITerm CLK] connect $leaf
    eco::touch $leaf
    set enable [[$sibling findITerm SE] getNet]
    [$inst findITerm SE] connect $enable
    eco::touch $enable
}

# scan: each new flop after the nearest flop of a chain with room, so that the lengths stay within one
set total [expr {[dict size $chain_of] + [dict size $new_flops]}]
set count [dict size $chains]
set base [expr {$total / $count}]
set extra [expr {$total % $count}]
dict for {chain names} $chains {
    set room($chain) [expr {$base - [llength $names]}]
    if {$room($chain) < 0} {
        error "chain $chain is longer than the balanced length $base"
    }
}
set candidates {}
dict for {name chain} $chain_of {
    lappend candidates [$block findInst $name]
}
foreach name [lsort [dict keys $new_flops]] {
    set inst [$block findInst $name]
    set ranked [lsort -real -index 1 [lmap other $candidates {list $other [eco::distance $inst $other]}]]
    set placed 0
    foreach entry $ranked {
        set anchor [lindex $entry 0]
        set chain [dict get $chain_of [string map {\\ {}} [$anchor getName]]]
        if {$room($chain) > 0 || ($room($chain) == 0 && $extra > 0 && ![info exists longer($chain)])} {
            if {$room($chain) == 0} {
                incr extra -1
                incr room($chain)
                set longer($chain) 1
            }
            incr room($chain) -1
            set placed 1
            break
        }
    }
    if {!$placed} {
        error "no chain has room for $name"
    }

    # between the anchor and its successor, or ahead of the anchor at the chain's end
    set order [dict get $chains $chain]
    set position [lsearch -exact $order [string map {\\ {}} [$anchor getName]]]
    if {$position == [llength $order] - 1} {
        incr position -1
    }
    set successor [$block findInst [lindex $order [expr {$position + 1}]]]
    set hop [[$successor findITerm SI] getNet]
    eco::touch $hop
    eco::cut $hop
    [$successor findITerm SI] disconnect
    [$inst findITerm SI] connect $hop
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan"]
        [$inst findITerm QN] connect $output
    }
    [$successor findITerm SI] connect $output
    eco::touch $output
    dict set chains $chain [linsert $order [expr {$position + 1}] $name]
    dict set chain_of $name $chain
}
set order_file [open $out/scan_chains.txt w]
dict for {chain names} [lsort -stride 2 -integer -index 0 $chains] {
    foreach name $names {
        puts $order_file "$chain [string map {\\ {}} $name]"
    }
}
close $order_file

# legalize the new cells only
proc lock_start {status} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::start $name] && [lindex [dict get $::start $name] 3] eq "PLACED"} {
            $inst setPlacementStatus $status
        }
    }
}
lock_start LOCKED
detailed_placement

# repair on new cells and nets alone, which legalizes as it goes, so the start cells stay locked
proc touch_start {flag} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start [$inst getName]]} {
            $inst setDoNotTouch $flag
        }
    }
}
touch_start 1

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 20 -skip_pin_swap
free_scan_enable
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin 8
set_dont_use $::env(HOLD_CELLS)
hold_scan_enable
touch_start 0
detailed_placement
lock_start PLACED

# what moved, what was added and resized
set moved {}
set resized {}
set added_names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        lappend added_names $name
        continue
    }
    lassign [dict get $start $name] master x y status
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getPlacementStatus] ne $status} {
        lappend moved $name
    }
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $name
    }
}
if {[llength $moved]} {
    error "start cells moved: [lmap name [lrange $moved 0 4] {list $name [dict get $start $name] [[$block findInst $name] getLocation] [[$block findInst $name] getPlacementStatus]}]"
}

# wires of every net whose pins changed; the router goes on from what is left of the others
foreach name $added_names {
    foreach iterm [[$block findInst $name] getITerms] {
        eco::touch [$iterm getNet]
    }
}
foreach name [dict keys $eco::touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
    -output_drc $reports/eco1.drc.rpt -verbose 1
check_antennas -report_file $reports/eco1.antenna.rpt

# release fillers back under their names where no new cell stands, new fill in the rest
set taken {}
foreach name $added_names {
    set box [[$block findInst $name] getBBox]
    lappend taken [list [$box yMin] [$box xMin] [$box xMax]]
}
set restored 0
set dropped {}
foreach filler $fillers {
    lassign $filler name master x y orient
    set width [[$db findMaster $master] getWidth]
    set free 1
    foreach box $taken {
        lassign $box row_y left right
        if {$row_y == $y && $x < $right && $x + $width > $left} {
            set free 0
            break
        }
    }
    if {!$free} {
        lappend dropped $name
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix ${prefix}FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
save_stage final

# the record of the change
set channel [open $reports/eco1.changes.rpt w]
puts $channel "cells added [llength $added_names]"
puts $channel "cells removed [llength $eco::removed]"
puts $channel "cells resized [llength $resized]"
puts $channel "cells moved [llength $moved]"
puts $channel "nets with changed pins [dict size $eco::touched], of which [dict size $eco::cut] lost pins"
puts $channel "fillers restored $restored, removed [llength $dropped]"
foreach name [lsort $added_names] {
    puts $channel "added [string map {\\ {}} $name] [[[$block findInst $name] getMaster] getName]"
}
foreach entry $eco::removed {
    lassign $entry name master
    puts $channel "removed [string map {\\ {}} $name] $master"
}
foreach name $resized {
    puts $channel "resized $name"
}
foreach name $dropped {
    puts $channel "filler removed $name"
}
close $channel

extract_wires final
read_constraints $::env(SDC_FUNC)
check_constrained final
report_stage_timing final

# hand-off netlist and constraints
write_verilog -remove_cells {FILLER* TAPCELL* ${prefix}FILLER*} $out/final.v
write_sdc $out/final.sdc
