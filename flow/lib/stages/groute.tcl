source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/hold_report.tcl

open_stage clock -tree
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

# gcell capacity kept back for pin access and the supply stacks
set_global_routing_layer_adjustment M2-M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

global_route -congestion_report_file $reports/groute.congestion.rpt -verbose

# repair on the routed estimate
estimate_parasitics -global_routing
read_constraints $::env(SDC_FUNC) -outputs_from_edge
free_scan_enable
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 20
hold_before_repair groute 5
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin 5
set_dont_use $::env(HOLD_CELLS)
hold_after_repair groute
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/groute.congestion.rpt

# the kit's LEF has no antenna rules yet, so this finds nothing
repair_antennas
check_antennas -report_file $reports/groute.antenna.rpt

estimate_parasitics -global_routing
hold_scan_enable
check_constrained groute
report_stage_timing groute

# stop if setup misses by more than 5% of the constraints' period
set stop_ps [expr {0.05 * [get_property [get_clocks clk] period]}]
with_output_to_variable worst {report_worst_slack -max -digits 1}
if {![regexp {(-?[0-9.]+)} $worst -> slack] || $slack < -$stop_ps} {
    error "setup misses by more than $stop_ps ps at global routing ($worst); detailed routing is not started"
}

write_guides $::env(FLOW_DIR)/groute.guide
save_stage groute
