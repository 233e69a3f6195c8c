# The floorplan stage of either level. The level's floorplan.tcl sets the figures (sizes, columns,
# growth and utilization stop) and sources this file, which then sources the level's pins, grid and
# slices.
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/placement.tcl

read_platform
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# scan flops
puts "scan flops: [swap_scan_flops scan_en]"

# outline fixed at the RTL freeze, in microns
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

proc area_of {insts} {
    set total 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set total [expr {$total + double([$master getWidth]) * [$master getHeight]}]
    }
    expr {$total / $::dbu / $::dbu}
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list $die_x0 $die_y0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# frame buffer columns from the level's figures, each pair facing across its channel
foreach {wrapper x orient} $columns {
    place_macro -macro_name $wrapper.u_mag -location [list $x $column_y] -orientation $orient -exact
    place_macro -macro_name $wrapper.u_sign -location [list $x $sign_y] -orientation $orient -exact
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
check_macros

tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [area_of [list $inst]]}]
    } else {
        set cell_area [expr {$cell_area + [area_of [list $inst]]}]
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set expected [expr {($growth * $cell_area + $macro_area) / $core_area}]
puts [format "cells and taps %.1f um2, macros %.1f um2, routed utilization expected %.2f%%" \
    $cell_area $macro_area [expr {100 * $expected}]]
if {$expected > $max_utilization} {
    error [format "the netlist no longer fits the fixed outline: %.2f%% expected, %.1f%% at most" \
        [expr {100 * $expected}] [expr {100 * $max_utilization}]]
}

source $::env(FLOW_LIB)/stages/tracks.tcl
source $::env(FLOW_BLOCK)/setup.tcl
source $::env(FLOW_BLOCK)/pins.tcl
source $::env(FLOW_BLOCK)/pdn.tcl
source $::env(FLOW_BLOCK)/slices.tcl

check_supplies
save_stage floorplan
