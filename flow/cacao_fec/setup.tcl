# block settings that every stage after synthesis reads

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)

# The platform's wire values; the tree's wires run on M5 and above, which have about a third of the
# platform's clock estimate in resistance.
source $::env(RC_FILE)
set_wire_rc -clock -layer M5
