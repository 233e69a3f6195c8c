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

# sizes in microns
set site_width 0.054
set row_height 0.27
set utilization 0.48
set aspect 1.6
set growth 1.12
set margin_y [expr {5 * $row_height}]
set margin_x [expr {$aspect * $margin_y}]
set ram_width 16.72
set mag_height 84.0
set sign_height 42.0
set channel 14.0
set macro_grid 2.16
set column_clearance 5.0
set tap_distance 25.0
set halo 1.08

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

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

# outline and macro columns
proc build_outline {cell_area} {
    global block dbu site_width row_height utilization aspect margin_x margin_y
    global ram_width mag_height sign_height channel macro_grid column_clearance tap_distance halo
    global core_x0 core_y0 core_x1 core_y1 column_y columns

    set column_height [expr {[snap_up $mag_height $macro_grid] + $sign_height}]
    set height [expr {sqrt($cell_area / $utilization / $aspect)}]
    set height [expr {max($height, $column_height + 2 * $column_clearance)}]
    set height [snap_up $height [expr {2 * $row_height}]]
    set width [snap [expr {$aspect * $height}] $site_width]

    set core_x0 $margin_x
    set core_y0 $margin_y
    set core_x1 [expr {$core_x0 + $width}]
    set core_y1 [expr {$core_y0 + $height}]
    initialize_floorplan -site asap7sc7p5t \
        -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
        -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

    # frame buffer columns
    set column_y [snap [expr {$core_y0 + ($height - $column_height) / 2}] $macro_grid]
    set west_outer $core_x0
    set west_inner [snap [expr {$west_outer + $ram_width + $channel}] $site_width]
    set east_outer [expr {$core_x1 - $ram_width}]
    set east_inner [snap [expr {$east_outer - $channel - $ram_width}] $site_width]
    set columns [list \
        u_llr_buf0 $west_outer MY \
        u_llr_buf1 $west_inner R0 \
        u_acc_buf0 $east_inner MY \
        u_acc_buf1 $east_outer R0]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            $inst setPlacementStatus NONE
        }
    }
    foreach {wrapper x orient} $columns {
        place_macro -macro_name $wrapper.u_mag -location [list $x $column_y] -orientation $orient -exact
        place_macro -macro_name $wrapper.u_sign -location [list $x [snap_up [expr {$column_y + $mag_height}] $macro_grid]] -orientation $orient -exact
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            $inst setPlacementStatus FIRM
        }
    }

    tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
        -halo_width_x $halo -halo_width_y $halo
}

# size for the routed area, which grows about 12% after placement
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set macro_area [area_of $macros]
set cell_area [expr {[area_of [$block getInsts]] - $macro_area}]
build_outline [expr {$growth * $cell_area + $macro_area}]

# size again with the taps
set taps [lmap inst [$block getInsts] {expr {[string match TAPCELL* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set tap_area [area_of $taps]
set first_height [expr {$core_y1 - $core_y0}]
foreach tap $taps {
    odb::dbInst_destroy $tap
}
build_outline [expr {$growth * ($cell_area + $tap_area) + $macro_area}]
puts [format "core %.3f x %.3f um, first estimate %.3f um high" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $first_height]
check_macros

source $::env(FLOW_BLOCK)/tracks.tcl
source $::env(FLOW_BLOCK)/setup.tcl
source $::env(FLOW_BLOCK)/pins.tcl
source $::env(FLOW_BLOCK)/pdn.tcl
source $::env(FLOW_BLOCK)/slices.tcl

check_supplies
save_stage floorplan
