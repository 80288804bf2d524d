# Leave Metal2 free for pin access, which keeps detailed routing short.
# The strip runs east to west, so its long nets need the horizontal layers:
# the second layout used 66% of Metal3 at an adjustment of 0.5 and 54% of
# Metal5, and overflowed on both (runs/second-layout.rst), while Metal4 stood
# at 31%. Metal3 gives back tracks at 0.3.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
