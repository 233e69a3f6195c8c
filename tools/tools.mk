# How each step calls its tool. Everything outside tools/ uses these variables.

THREADS ?= 8

# synthesis: the script reads its inputs from the environment
SYNTHESIZE = gatesyn tools/synth.tcl

# layout: one session for each stage script
LAYOUT = laypnr -threads $(THREADS) -no_splash -no_init -exit

# equivalence: netlist against the RTL, run in the folder of the job
REFERENCE = gatesyn ref
EQUIVALENCE = eqcheck --config

# simulation
SIMULATE = poppy sim
