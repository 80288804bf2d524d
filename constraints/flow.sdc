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
