# Signals stay on Metal2 to Metal5. TopMetal1 carries the grid and TopMetal2
# belongs to the chip.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The placer reads these too, so the stronger ones for the router wait for
# flow/global_route.tcl.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
