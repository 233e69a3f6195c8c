# The placement stage of either level; its figures are the level's PLACE_DENSITY and SPARE_CLUSTERS.
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/placement.tcl
source $::env(FLOW_LIB)/spares.tcl

open_stage floorplan
set block [ord::get_db_block]

# global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# scan chains by location
puts "scan flops stitched: [stitch_scan_chains $::env(SCAN_CHAINS) scan_in scan_out $::env(FLOW_DIR)/scan_chains_place.txt]"

# spare pool, off the chains and on the tree
set lane_mix {SDFHx1 1 FAx1 1 INVx1 3 XOR2x2 2 NAND2x1 1 NOR2x1 1 AND2x2 1 OR2x2 1 AO22x1 1 BUFx2 1}
set central_mix {SDFHx1 5 FAx1 5 XOR2x2 5 INVx1 3 NAND2x1 2 NOR2x1 2 AND2x2 2 OR2x2 3 AO22x1 2 BUFx2 2}
set spare_mixes [dict create lane $lane_mix spine $central_mix control $central_mix output $central_mix]
lassign [insert_spare_pool [spare_cluster_sites {*}$::env(SPARE_CLUSTERS)] $spare_mixes clk] pool worst
puts [format "spare cells %s, largest shift from the slot %.2f um" $pool $worst]
global_connect
puts "spare cells kept from repair: [protect_spare_pool]"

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
