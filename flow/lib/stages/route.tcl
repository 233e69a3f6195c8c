source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/checks.tcl

open_stage groute -tree
set reports $::env(FLOW_DIR)/reports
read_guides $::env(FLOW_DIR)/groute.guide

# signals on M2 to M7, M1 for pin access only
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
    -output_drc $reports/route.drc.rpt -verbose 1
check_antennas -report_file $reports/route.antenna.rpt

# fillers without decap, which would add spacing faults
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# save before extraction, which drops the router's patches
save_stage route
extract_wires route
read_constraints $::env(SDC_FUNC) -outputs_from_edge
check_constrained route
report_stage_timing route
