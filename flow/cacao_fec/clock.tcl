source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/clock.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/hold_report.tcl
source $::env(LAYOUT_HOOKS)

open_stage place
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# macro clock pins off the net until the tree is built
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend macro_clock_pins $pin
        $pin disconnect
    }
}

# root buffer at the core center
set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
set root [insert_buffer -net clk -buffer_cell BUFx24_ASAP7_75t_R -buffer_name clk_root -net_name clk_core \
    -location [list [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}]]]
set root [$block findInst [get_full_name $root]]
detailed_placement
$root setPlacementStatus FIRM
set core_net [[lindex [lmap iterm [$root getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
puts "clock root [$root getName] drives [$core_net getName]"

# one tree below the root, gated branches included
set max_skew 25
set max_slew 45
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_R \
    -buf_list {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R} \
    -apply_ndr half {*}[tree_limits $max_skew $max_slew]

# macros one buffer level above the register leaves
set hung [hang_on_tree [$core_net getName] $macro_clock_pins]
foreach {pin parent} $hung {
    puts "[[$pin getInst] getName]/clk beside $parent"
}

# chains again, by clock leaf
puts "scan flops restitched: [restitch_scan_chains $::env(SCAN_CHAINS) scan_in scan_out $::env(FLOW_DIR)/scan_chains.txt]"
global_connect
detailed_placement

# repair on the built tree, scan_en free
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
free_scan_enable
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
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
