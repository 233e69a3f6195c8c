# The power grid of either level, from the figures that the level's pdn.tcl sets.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, straps on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}

# four cuts at 0.128 um keep the M5 and M7 pads to widths the deck allows
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_pitch -max_columns $stack_columns

# frame buffer grid: M8 straps over the macros only
define_pdn_grid -name frame_buffers -voltage_domains CORE -macro -cells {fakeram_256x.*} -halo 1.0 -starts_with POWER
add_pdn_stripe -grid frame_buffers -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch -offset $m8_offset
add_pdn_connect -grid frame_buffers -layers {M4 M9} -cut_pitch $stack_pitch -max_columns $stack_columns
add_pdn_connect -grid frame_buffers -layers {M8 M9} -cut_pitch 0.114

# no trim, which would drop the macros' M8 straps
pdngen -skip_trim
