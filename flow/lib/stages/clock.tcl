# The clock stage of either level, from the figures that the level's clock.tcl sets.
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/clock.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/hold_report.tcl
source $::env(FLOW_LIB)/spares.tcl
source $::env(LAYOUT_HOOKS)

open_stage place
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# each macro's clock gate beside its clock pin, and off the net until the tree is built
set macro_gate_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro_pin [$inst findITerm clk]
    set gate [[[$macro_pin getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "[$inst getName]/clk is driven by [$gate getName], not by a clock gate"
    }
    lassign [$macro_pin getAvgXY] found x y
    set macro [$inst getBBox]
    set outward [expr {$x > ([$macro xMin] + [$macro xMax]) / 2 ? 4 : -4}]
    $gate setLocation [expr {$x + $outward * $dbu}] $y
    $gate setPlacementStatus PLACED
    set gate_pin [$gate findITerm CLK]
    lappend macro_gate_pins $gate_pin
    $gate_pin disconnect
}
detailed_placement

# clock gates sized for their loads, so that no buffer level is needed below them
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    set size [expr {$loads > 24 ? "ICGx4" : "ICGx2"}]
    $inst swapMaster [[ord::get_db] findMaster ${size}_$::env(CLOCK_VT)]
}
detailed_placement

# root buffer at the core center
set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
set root [insert_buffer -net clk -buffer_cell BUFx24_$::env(CLOCK_VT) -buffer_name clk_root -net_name clk_core \
    -location [list [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}]]]
set root [$block findInst [get_full_name $root]]
detailed_placement
$root setPlacementStatus FIRM
set core_net [[lindex [lmap iterm [$root getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
puts "clock root [$root getName] drives [$core_net getName]"

# one tree below the root, gated branches included, with the level's skew limit, slew aim and leaf size
clock_tree_synthesis \
    -root_buf BUFx24_$::env(CLOCK_VT) \
    -buf_list [lmap size {BUFx8 BUFx12f BUFx16f} {expr {"${size}_$::env(CLOCK_VT)"}}] \
    -sink_clustering_size $sink_cluster -apply_ndr half {*}[tree_limits $max_skew $max_slew]

# macro clock gates the level's number of buffer levels above the register leaves, so that the macros are
# clocked early
set hung [hang_on_tree [$core_net getName] $macro_gate_pins $macro_hang_levels]
foreach {pin parent} $hung {
    puts "[[$pin getInst] getName]/CLK beside $parent"
}

# The macros' copies beyond the root hung on the far end of the trunk, whose wire and load then delayed the
# root by 28 ps (route-20, estimated). With macro_far_buffer set they take a buffer of their own beside it.
if {$macro_far_buffer} {
    set copies [lmap {pin parent} $hung {[[$pin getNet] getFirstOutput] getInst}]
    puts "copies beside the root's own buffer: [split_far_copies $copies $root]"
}

# The builder's buffer at the clk pin drives the root and the macros' copies. Placed rows away from the pin,
# it put a bend into that net, and the root came 16 ps later (route-20), so it goes back onto the pin's row.
set clock_pin [$block findBTerm clk]
foreach iterm [[$clock_pin getNet] getITerms] {
    set port_buffer [$iterm getInst]
    set pin_y [[$clock_pin getBBox] yCenter]
    set height [[$port_buffer getMaster] getHeight]
    lassign [$port_buffer getLocation] x y
    if {abs($y + $height / 2 - $pin_y) > $height} {
        $port_buffer setLocation $x [expr {$pin_y - $height / 2}]
        puts "[$port_buffer getName] moved from y [expr {double($y) / $dbu}] onto the clk pin's row"
    }
}

# chains again, by clock leaf
puts "scan flops restitched: [restitch_scan_chains $::env(SCAN_CHAINS) scan_in scan_out $::env(FLOW_DIR)/scan_chains.txt]"
puts "spare flops kept from repair: [protect_spare_pool 1]"
global_connect
detailed_placement

# repair on the built tree, scan_en free
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(SDC_FUNC) -outputs_from_edge
free_scan_enable
repair_design
repair_timing -setup -setup_margin 25
hold_before_repair clock 5
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin 5
set_dont_use $::env(HOLD_CELLS)
hold_after_repair clock
detailed_placement
check_placement

estimate_parasitics -placement
hold_scan_enable
check_constrained clock
report_stage_timing clock
report_clock_tree clock
save_stage clock
