# times in ps

create_clock -name clk -period 800 [get_ports clk]

# on-chip variation, as in the functional mode
set_timing_derate -early 0.95
set_timing_derate -late 1.05
