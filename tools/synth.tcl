set out $::env(SYNTH_DIR)
set top $::env(DESIGN)
file mkdir $out

set_thread_count $::env(THREADS)

# libraries, macros last since the first sets the units
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
# SYNTH_ONLY_CELLS limits the mapping to the cells that it names (an ECO's spare pool), every other one barred
if {[info exists ::env(SYNTH_ONLY_CELLS)] && $::env(SYNTH_ONLY_CELLS) ne ""} {
    set_dont_use *
    unset_dont_use $::env(SYNTH_ONLY_CELLS)
} else {
    set_dont_use $::env(DONT_USE)
}

# registers keep their names and value so that scan, placement and the proof find them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort medium -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/$top.v
