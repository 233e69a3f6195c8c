source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/clock.tcl
source $::env(LAYOUT_HOOKS)

open_stage place
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# frame buffer clock pins leave the net until the register tree stands
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend macro_clock_pins $pin
        $pin disconnect
    }
}

# Root buffer at the centre of the core, fed from the pin at the middle of the west edge. The tree is built
# below it, so every branch starts from the same point.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set root [insert_buffer -net clk -buffer_cell BUFx24_ASAP7_75t_R -buffer_name clk_root -net_name clk_core \
    -location [list [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]]
set root [$block findInst [get_full_name $root]]
detailed_placement
$root setPlacementStatus FIRM
set core_net [[lindex [lmap iterm [$root getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
puts "clock root [$root getName] drives [$core_net getName]"

# Register tree below the root, balanced through the clock gates. Naming the gates' nets with -clk_nets would
# build them as trees of their own, and their registers came out about 150 ps late.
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
global_connect
detailed_placement

# Port budgets follow the tree from here on. scan_en is freed so that the shift paths get hold repair too,
# and its buffer tree is repaired with the rest.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
free_scan_enable
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

estimate_parasitics -placement
hold_scan_enable
check_constrained clock
report_stage_timing clock
report_clock_tree clock
save_stage clock
