# The lane array's slices and the pass-through bands of either level, from the figures that the level's
# slices.tcl sets: lanes, spine_width, array_gap, array_y and array_height (the strips' span), pass_rows.
set strip [expr {$array_height / $lanes}]

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc is_register {inst} {
    string match {SDFH*} [[$inst getMaster] getName]
}

# lane fed by a read register, through its fan-out cone
proc lane_of {inst} {
    set found {}
    set visited {}
    set front [list $inst]
    for {set depth 0} {$depth < 8 && [llength $front] && [llength $visited] < 400} {incr depth} {
        set next {}
        foreach cell $front {
            foreach output [$cell getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$output getNet] getITerms] {
                    set reader [$load getInst]
                    if {![$load isInputSignal] || [dict exists $visited $reader]} {
                        continue
                    }
                    dict set visited $reader 1
                    if {[regexp {^u_core\.g_lane\[(\d+)\]\.u_lane\.} [plain_name $reader] -> lane]} {
                        dict incr found $lane
                    } elseif {![is_register $reader] && ![[$reader getMaster] isBlock]} {
                        lappend next $reader
                    }
                }
            }
        }
        set front $next
    }
    if {![dict size $found]} {
        error "[plain_name $inst] reaches no lane"
    }
    lindex [lsort -stride 2 -index 1 -integer -decreasing $found] 0
}

# lane registers by field
set fields {}
set read_registers {llr_rd_q {} acc_rd_q {}}
foreach inst [$block getInsts] {
    if {![is_register $inst]} {
        continue
    }
    set name [plain_name $inst]
    if {[regexp {^u_core\.g_lane\[(\d+)\]\.u_lane\.(.+)$} $name -> lane field]} {
        dict set fields $field $lane $inst
    } elseif {[regexp {^u_core\.(llr_rd_q|acc_rd_q)\[(\d+)\]} $name -> word bit]} {
        dict lappend read_registers $word $inst
    }
}
dict for {field members} $fields {
    if {[dict size $members] != $lanes} {
        error "field $field has [dict size $members] lanes"
    }
}

# read register fields, in bit order within each lane
foreach word {llr_rd_q acc_rd_q} {
    set word_fields {}
    set named [lmap inst [dict get $read_registers $word] {list [plain_name $inst] $inst}]
    foreach pair [lsort -dictionary -index 0 $named] {
        dict lappend word_fields [lane_of [lindex $pair 1]] [lindex $pair 1]
    }
    set count [llength [dict get $word_fields 0]]
    for {set index 0} {$index < $count} {incr index} {
        set members {}
        for {set lane 0} {$lane < $lanes} {incr lane} {
            if {![dict exists $word_fields $lane] || [llength [dict get $word_fields $lane]] != $count} {
                error "$word does not give every lane $count bits"
            }
            dict set members $lane [lindex [dict get $word_fields $lane] $index]
        }
        dict set read_fields $word $index $members
    }
}

# lane field order from a placement by wire length
global_placement -skip_nesterov_place
set order {}
dict for {field members} $fields {
    set sum 0.0
    dict for {lane inst} $members {
        set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
    }
    lappend order [list $field [expr {$sum / $lanes}]]
}
set order [lmap entry [lsort -real -index 1 $order] {lindex $entry 0}]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus NONE
    }
}

# slice columns, west to east
set west_edge [expr {[lindex $columns 4] + $ram_width + $array_gap}]
set east_edge [expr {[lindex $columns 7] - $array_gap}]
set flop_width [expr {double([[[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] getWidth]) / $dbu}]
set llr_count [dict size [dict get $read_fields llr_rd_q]]
set acc_count [dict size [dict get $read_fields acc_rd_q]]
set usable [expr {$east_edge - $west_edge - $spine_width}]
set rows_per_slice [expr {min(6, max(2, int(ceil(1.3 * ([llength $order] + $llr_count + $acc_count) * $flop_width / $usable))))}]
set lane_columns [expr {int(ceil(double([llength $order]) / $rows_per_slice))}]
set all_columns [expr {$lane_columns + int(ceil(double($llr_count) / $rows_per_slice)) + int(ceil(double($acc_count) / $rows_per_slice))}]
set pitch [expr {$usable / $all_columns}]
puts [format "slices: %d lane fields, %d rows a strip, %d columns at %.2f um" [llength $order] $rows_per_slice $all_columns $pitch]

set slots {}
for {set index 0} {$index < $llr_count} {incr index} {
    lappend slots [list llr_rd_q $index]
}
foreach field $order {
    lappend slots [list lane $field]
}
for {set index 0} {$index < $acc_count} {incr index} {
    lappend slots [list acc_rd_q $index]
}

scripted::load_rows
set worst 0.0
set slot 0
set west_columns [expr {($all_columns + 1) / 2}]
foreach entry $slots {
    lassign $entry kind field
    set column [expr {$slot / $rows_per_slice}]
    set row [expr {$slot % $rows_per_slice}]
    set x [expr {$west_edge + ($column + 0.5) * $pitch - $flop_width / 2}]
    if {$column >= $west_columns} {
        set x [expr {$x + $spine_width}]
    }
    set members [expr {$kind eq "lane" ? [dict get $fields $field] : [dict get $read_fields $kind $field]}]
    set insts {}
    set ys {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        lappend insts [dict get $members $lane]
        lappend ys [expr {[snap_up [expr {$array_y + $lane * $strip}] $row_height] + $row * $row_height}]
    }
    set worst [expr {max($worst, [place_scripted_column $insts $x $ys])}]
    incr slot
}
puts [format "lane slices placed, largest shift from the slot %.2f um" $worst]

# pass-through bands, bit modulo pass_rows giving the row counted from the edge
set pass_through {}
foreach inst [$block getInsts] {
    if {[regexp {^u_tx\.(stage[12])_(?:data\[(\d+)\]|valid)} [plain_name $inst] -> stage bit] && [is_register $inst]} {
        if {$bit eq ""} {
            set bit 256
        }
        dict set pass_through $stage $bit $inst
    }
}
set worst 0.0
set buffered 0
set top_row [expr {$core_y1 - $row_height}]
set bottom_row $core_y0
foreach stage {stage1 stage2} port_prefix {tx_in tx_out} {
    if {[dict size [dict get $pass_through $stage]] != 257} {
        error "the pass-through has [dict size [dict get $pass_through $stage]] $stage registers"
    }
    for {set bit 0} {$bit <= 256} {incr bit} {
        set inst [dict get $pass_through $stage $bit]
        set port [expr {$bit < 256 ? "${port_prefix}_data\[$bit\]" : "${port_prefix}_valid"}]
        set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        set x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu - $flop_width / 2}]
        if {$stage eq "stage1"} {
            set y [expr {$top_row - ($bit % $pass_rows) * $row_height}]
        } else {
            set y [expr {$bottom_row + ($bit % $pass_rows) * $row_height}]
        }
        set worst [expr {max($worst, [place_scripted $inst $x $y])}]

        if {$stage ne "stage1"} {
            continue
        }
        # no cell can stand under the wire across a macro column, so the flop gets a buffer beside it
        set over_column 0
        foreach {wrapper column_x orient} $columns {
            if {$x + $flop_width > $column_x && $x < $column_x + $ram_width} {
                set over_column 1
            }
        }
        if {!$over_column} {
            continue
        }
        set net [[$inst findITerm QN] getNet]
        insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name tx_drive_$bit -net_name tx_span_$bit
        set buffer [lindex [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm getInst}] $inst] 0]

        # The buffer drives the flop's old net, so the first cell found there is the inverter between the
        # stages, which release 4.0's block fixes in place of the buffer. A level that sets drive_by_buffer
        # fixes the buffer itself, found on the flop's new output net.
        if {[info exists drive_by_buffer] && $drive_by_buffer} {
            set buffer [lindex [lsearch -all -inline -not [lmap iterm [[[$inst findITerm QN] getNet] getITerms] {$iterm getInst}] $inst] 0]
            if {![string match BUFx4* [[$buffer getMaster] getName]]} {
                error "the drive cell of [plain_name $inst] is [[$buffer getMaster] getName], not the inserted buffer"
            }
        }
        place_scripted $buffer [expr {$x + $flop_width / 2}] [expr {$top_row - $pass_rows * $row_height}]
        set_dont_touch [$buffer getName]
        incr buffered
    }
}
puts [format "pass-through placed with %d buffers, largest shift from the slot %.2f um" $buffered $worst]

# scripted sites for the routed check
set sites [open $::env(FLOW_DIR)/slice_sites.txt w]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        puts $sites [format "%s %.4f %.4f" [plain_name $inst] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
close $sites
