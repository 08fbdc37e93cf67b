# Parasitic estimates and repair cells, shared by placement and later stages
source $rc_tcl
# M5 carries the clock trunks, and its 19 ohm/um is much nearer the tree's
# wires than the platform's 51 ohm/um clock estimate.
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use
