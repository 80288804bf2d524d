# mode func
set core_period 7.518
set core_uncertainty 0.226
source constraints/clocks.sdc

# Scan shift and test mode are off in function.
set_case_analysis 0 [get_ports scan_en]
# Resets come from their synchronisers outside test mode.
set_case_analysis 0 [get_ports test_mode]

source constraints/ports.sdc
source /opt/signoff/sdc.tcl
source constraints/pose.sdc
source constraints/ring.sdc
source constraints/scan.sdc
source constraints/crossings.sdc
source constraints/config.sdc
