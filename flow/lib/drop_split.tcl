# The static drop of one supply net with only part of the design's power, so that the drop can be split
# by superposition (the grid is linear): all of it, only the frame buffer macros', or only the logic's.
# The inputs come from a sign-off run's drop analysis (flow/lib/drop_probe.py inputs):
#   SPLIT_ODB     the routed database
#   SPLIT_DIR     the folder with powers.txt, ohms.txt and NET.vsrc
#   SPLIT_NET     VDD or VSS
#   SPLIT_KEEP    all, macros or logic
#   SPLIT_OUT     the voltage file to write
foreach name {SPLIT_ODB SPLIT_DIR SPLIT_NET SPLIT_KEEP SPLIT_OUT} {
    if {![info exists ::env($name)]} { puts "drop_split: $name is not set"; exit 1 }
}
read_db $::env(SPLIT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set handle [open $::env(SPLIT_DIR)/ohms.txt]
foreach {layer ohms} [read $handle] {
    set found [$tech findLayer $layer]
    if {$found ne "NULL"} { $found setResistance $ohms }
}
close $handle

foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0.7 }
    if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}

set handle [open $::env(SPLIT_DIR)/powers.txt]
set powers [dict create]
foreach {name watts} [read $handle] { dict set powers $name $watts }
close $handle

set kept 0.0
set count 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $powers $name]} { continue }
    set macro [string match fakeram* [[$inst getMaster] getName]]
    set watts [dict get $powers $name]
    if {($::env(SPLIT_KEEP) eq "macros" && !$macro) || ($::env(SPLIT_KEEP) eq "logic" && $macro)} { set watts 0.0 }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set kept [expr {$kept + $watts}]
    incr count
}
if {$count == 0} { puts "drop_split: no instance power was set"; exit 1 }
puts [format "drop_split: %s, %s: %.3f mW over %d instances" $::env(SPLIT_NET) $::env(SPLIT_KEEP) [expr {$kept * 1e3}] $count]
analyze_power_grid -net $::env(SPLIT_NET) -vsrc $::env(SPLIT_DIR)/$::env(SPLIT_NET).vsrc -voltage_file $::env(SPLIT_OUT)
