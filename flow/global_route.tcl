# Leave Metal2 free for pin access, which keeps detailed routing short.
# The strip runs east to west, so its long nets need the horizontal layers.
# The second layout used 66% of Metal3 at an adjustment of 0.5 and 54% of
# Metal5, and overflowed on both (runs/second-layout.rst), while Metal4 stood
# at 31%. The placement by unit used 74% of Metal3 at 0.3 and 60% of Metal5
# at 0.15 and still overflowed 17 Metal5 edges, at the corner of the north
# SRAM row beside the central block and along lane 1's east edge
# (runs/closure.rst), so both horizontal layers give back more tracks.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05

# Antenna repair with a margin runs once the routes exist. It is set here
# rather than with the flow's settings, which the earlier stages hash.
set ::env(POST_GLOBAL_ROUTE_TCL) [file join [file dirname [info script]] antennas.tcl]

# parasitics that correlate with the sign-off's extraction (flow/rc.tcl)
source [file join [file dirname [info script]] rc.tcl]

# timing repair on the global routes
# The frozen RTL's layout went to detailed routing with the clock-tree stage's
# repair alone, on the platform's parasitics, and its setup fell from -0.026 ns
# on the placement estimate to -1.922 ns at the sign-off, recovery to
# -0.614 ns. With parasitics that correlate, the global routes get the flow's
# own repair of slew, capacitance, setup and hold, kept 10% inside the limits.
set ::env(SKIP_INCREMENTAL_REPAIR) 0
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN) 10
# The global routes' estimate still ran 0.02 to 0.26 ns above the sign-off on
# its ten worst endpoints, so setup is repaired to 0.1 ns.
set ::env(SETUP_SLACK_MARGIN) 0.1
