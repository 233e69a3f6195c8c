# Routing layers, cells barred from repair and wire estimates, shared by both levels.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)

# wire estimates, clock wires as M5
source $::env(RC_FILE)
set_wire_rc -clock -layer M5
