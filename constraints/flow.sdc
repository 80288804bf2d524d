# flow constraints
# Function's clocks with scan_en and test_mode left free, so that the flow
# repairs the shift paths as well. Sign-off holds them in each mode.
set core_period 7.518
set core_uncertainty 0.226
source constraints/clocks.sdc
source constraints/ports.sdc
source /opt/signoff/sdc.tcl
source constraints/pose.sdc
source constraints/ring.sdc
source constraints/scan.sdc
source constraints/crossings.sdc
source constraints/config.sdc

# Shift runs at 40 ns (constraints/shift.sdc), and func holds scan_en at 0,
# so the flow gives paths from scan_en five core cycles to settle. Timed at
# one core cycle, its net to every scan flip-flop set the worst paths and
# took the setup repair's effort from the functional ones. This holds for
# the flow only: the sign-off times scan_en in each mode as it is.
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold 4 -from [get_ports scan_en]
set_max_delay -ignore_clock_latency [expr {5 * $core_period}] -from [get_ports scan_en] -to [get_clocks ring_clk]
