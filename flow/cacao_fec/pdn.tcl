add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails follow the rows on M1 and M2, and stacks join them to the M9 straps. M8 straps run only over the macro
# columns, where there are no rails, because a stack from a rail to M9 can't pass an M8 strap of the other net.
# The cut pitch keeps the deck's via spacing on V6 and V8. VDD and VSS alternate every 5 um, so that each
# 14 um channel and each 16.72 um macro column has a strap of either net: at a 20 um pitch the channel rails
# of one net and the M4 supply pins of some macros had no strap of their own.
# Each stack is held to four columns of cuts at 0.128 um, which spans 0.384 um. Its pads are then 0.408 um
# on M5 and 0.416 um on M7, widths that the deck allows on both (0.024 + 0.096k and 0.032 + 0.128k); wider
# pads broke the M7 width limit and even multiples of the minimum width are forbidden on both layers.
# The straps themselves are 1.6 um wide, because the drop along the M9 straps sets most of the drop at the
# macros.
set m9_width 1.6
set m9_pitch 10.0
set stack_pitch 0.128
set stack_columns 4
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_pitch -max_columns $stack_columns

# frame buffers: M8 straps across each macro, and stacks from its M4 pins to the M9 straps
set m8_width 1.6
set m8_pitch 10.0
define_pdn_grid -name frame_buffers -voltage_domains CORE -macro -cells {fakeram_256x.*} -halo 1.0 -starts_with POWER
add_pdn_stripe -grid frame_buffers -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch -offset 2.0
add_pdn_connect -grid frame_buffers -layers {M4 M9} -cut_pitch $stack_pitch -max_columns $stack_columns
add_pdn_connect -grid frame_buffers -layers {M8 M9} -cut_pitch 0.114

# The trim would drop the M8 straps of the macro grids, which the grid check finds connected, so it is skipped.
pdngen -skip_trim
