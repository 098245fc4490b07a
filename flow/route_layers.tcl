# Routing layers of the clock tree

# The tree's upper nets run tens of microns from a buffer to the next level. Laid on M2 to M4,
# they gave 86 to 90 ps of slew at every corner at leaf-buffer inputs (run signoff-4), since
# M2 and M3 have 36 to 46 ohm/um. The global router keeps them on M5 to M7 (12 to 19 ohm/um),
# the layers with which the flow estimates clock wires. Leaf nets keep the signal layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M7
