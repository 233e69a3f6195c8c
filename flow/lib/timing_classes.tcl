foreach lib $::env(REVIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(REVIEW_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(REVIEW_SPEF)] 1]
read_spef $::env(REVIEW_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(REVIEW_SDC)
set_propagated_clock [all_clocks]

set kind $::env(TIMING_KIND)
set out $::env(TIMING_OUT)
file mkdir $out

# first match wins; patterns are on the start and end pin names
set classes {
    scan_hop          {}                                   {*/SI}
    gate_enable       {}                                   {*u_icg/ENA *u_icg/SE}
    tx_in             {tx_in_*}                            {}
    tx_middle         {u_tx.stage1_*}                      {u_tx.stage2_*}
    tx_out            {}                                   {tx_out_*}
    dec_in            {dec_ready}                          {}
    dec_out           {}                                   {dec_*}
    llr_out           {}                                   {llr_ready scan_out*}
    scan_enable       {scan_en}                            {}
    llr_in            {llr_* rst_n scan_in*}               {}
    macro_read        {u_*_buf*.u_mag/* u_*_buf*.u_sign/*} {}
    macro_write       {}                                   {u_*_buf*.u_mag/* u_*_buf*.u_sign/*}
    flip_mask         {*.u_lane.entry*}                    {*.u_lane.l1_flip* *.u_lane.delay_* *.u_lane.accumulator* *.u_lane.l1_*}
    decision_store    {}                                   {*.u_lane.entry*}
    column_syndrome   {}                                   {*.u_lane.syndrome*}
    solver            {}                                   {*.u_solver.*}
    row_syndrome      {}                                   {u_core.u_row_syndrome.*}
    corrected_count   {}                                   {*.u_lane.diff* u_core.corrected* u_core.group_count* u_core.status_word*}
    lane              {}                                   {*.u_lane.*}
    output_fifo       {}                                   {u_output.*}
    control           {}                                   {*}
}

proc matches {name patterns} {
    if {[llength $patterns] == 0} {
        return 1
    }
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc classify {start end} {
    foreach {class starts ends} $::classes {
        if {[llength $starts] == 0 && [llength $ends] == 0} {
            continue
        }
        if {[matches $start $starts] && [matches $end $ends]} {
            return $class
        }
    }
    return control
}

# the worst path to each endpoint, whatever its slack
set ends [find_timing_paths -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9]
set table [open $out/endpoints.tsv w]
array set worst {}
foreach path_end $ends {
    set start_pin [get_property $path_end startpoint]
    set end_pin [get_property $path_end endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set slack [get_property $path_end slack]
    set class [classify $start $end]
    puts $table "$class\t$slack\t$start\t$end"
    if {![info exists worst($class)] || $slack < [lindex $worst($class) 0]} {
        set worst($class) [list $slack $start_pin $end_pin]
    }
}
close $table
puts "endpoints: [llength $ends]"

# the worst path of each class in full; the path ends above are gone once a report searches again
foreach class [array names worst] {
    lassign $worst($class) slack start_pin end_pin
    sta::redirect_file_begin $out/$class.json
    report_checks -path_delay $kind -format json -from $start_pin -to $end_pin
    sta::redirect_file_end
}
