source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/scan.tcl

open_stage floorplan
set block [ord::get_db_block]

# global placement
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

# scan chains by location
puts "scan flops stitched: [stitch_scan_chains $::env(SCAN_CHAINS) scan_in scan_out $::env(FLOW_DIR)/scan_chains_place.txt]"

# port buffers, scan_en by hand because case analysis holds it
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_port -net_name scan_en_tree

free_scan_enable
repair_design
hold_scan_enable
detailed_placement
check_placement

estimate_parasitics -placement
check_constrained place
check_supplies
report_stage_timing place
save_stage place

# proof netlist without scan_out
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(FLOW_DIR)/place.proof.v
