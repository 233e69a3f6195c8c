THREADS ?= 8

# synthesis
SYNTHESIZE = gatesyn tools/synth.tcl

# layout, one session per stage script
LAYOUT = laypnr -threads $(THREADS) -no_splash -no_init -exit
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# equivalence, with WORK NETLIST STAGES as arguments
EQUIVALENCE = tools/equiv.sh

# simulation
SIMULATE = poppy sim
