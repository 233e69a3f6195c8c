# How each step calls its tool. Everything outside tools/ uses these variables.

THREADS ?= 8

# synthesis: the script reads its inputs from the environment
SYNTHESIZE = gatesyn tools/synth.tcl

# layout: one session for each stage script, and the router's own options, which the scripts take from here
LAYOUT = laypnr -threads $(THREADS) -no_splash -no_init -exit
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# equivalence: a layout netlist against the RTL, with WORK NETLIST STAGES as arguments
EQUIVALENCE = tools/equiv.sh

# simulation
SIMULATE = poppy sim
