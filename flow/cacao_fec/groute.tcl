source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/checks.tcl

open_stage clock -tree
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

# gcell capacity kept back for pin access and the supply stacks
set_global_routing_layer_adjustment M2-M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

global_route -congestion_report_file $reports/groute.congestion.rpt -verbose

# Timing on the routed estimate. The constraints are read again on these wires so that the port delays count
# from the right register, and the scan enable is freed as in the clock stage.
estimate_parasitics -global_routing
read_constraints $::env(SDC_FUNC)
free_scan_enable
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/groute.congestion.rpt

# ASAP7 has no antenna rules, so this finds nothing unless the kit's LEF gains them
repair_antennas
check_antennas -report_file $reports/groute.antenna.rpt

estimate_parasitics -global_routing
hold_scan_enable
check_constrained groute
report_stage_timing groute

# Detailed routing starts only from a global route that nearly meets setup (within 5% of the period). Global
# routing itself stops on overflow, since it is not allowed congestion.
with_output_to_variable worst {report_worst_slack -max -digits 1}
if {![regexp {(-?[0-9.]+)} $worst -> slack] || $slack < -44.0} {
    error "setup misses by more than 44 ps at global routing ($worst); detailed routing is not started"
}

write_guides $::env(FLOW_DIR)/groute.guide
save_stage groute
