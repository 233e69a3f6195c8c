# The last repairs on the routed layout of either level, from the figures that the level's eco.tcl sets.
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/hold_report.tcl
source $::env(FLOW_LIB)/clock_trim.tcl

open_stage route -tree
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

# timing on extracted wires
extract_wires eco_before
read_constraints $::env(SDC_FUNC) -outputs_from_edge
report_stage_timing eco_before

# cells as routed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# last repairs
remove_fillers
global_route -start_incremental

# leaf buffers resized against the extracted arrivals, to narrow the registers' spread
trim_clock_leaves $trim_target $trim_steps
read_constraints $::env(SDC_FUNC) -outputs_from_edge

# Sign-off's extraction reads a long net's slew up to 3.5% above the router's (323.2 against 312.2 ps
# on a scan input net of route-20), so the last repairs, hold sizing included, keep 5% under 320 ps.
set_max_transition 304 [current_design]
repair_design
repair_timing -setup -setup_margin 10 -skip_pin_swap
free_scan_enable
hold_before_repair eco 2
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin 2
set_dont_use $::env(HOLD_CELLS)
hold_after_repair eco
hold_scan_enable

# legalize new and resized cells only
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed $inst
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
puts "eco cells: [llength $changed]"

# reroute nets of changed cells
set rerouted {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $rerouted [$net getName]]} {
            dict set rerouted [$net getName] 1
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
}
puts "eco nets: [dict size $rerouted]"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
    -output_drc $reports/eco.drc.rpt -verbose 1
check_antennas -report_file $reports/eco.antenna.rpt

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
save_stage final

extract_wires final
read_constraints $::env(SDC_FUNC) -outputs_from_edge
check_constrained final
report_stage_timing final

# hand-off netlist and constraints, the outputs from their reference register again
read_constraints $::env(SDC_FUNC)
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(FLOW_DIR)/final.v
write_sdc $::env(FLOW_DIR)/final.sdc
