# core and ring clock crossing
# The ring request and acknowledge pass through two-flop synchronisers, and the
# held word is read only after the request is seen. A bound of one core period
# keeps the held word ahead of the synchronised request. Hold has no meaning
# between asynchronous clocks. In shift mode the core period is the shift
# clock's, and the resets reach every register straight from their pins.
set crossing_bound $core_period
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# resets and test mode
# The resets enter through synchronisers, and test_mode changes only between
# tests. Each is bounded to one core period
# so that it settles across the block. Hold has no meaning for them.
set_input_delay {*}$core_outside 0.0 [get_ports {rst_n test_mode}]
set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]
set async_inputs [get_ports {rst_n ring_rst_n test_mode}]
set async_bound [expr {[info exists reset_bound] ? $reset_bound : $crossing_bound}]
set_max_delay -ignore_clock_latency $async_bound -from $async_inputs
set_false_path -hold -from $async_inputs
