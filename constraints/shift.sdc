# mode shift
set core_period 40.0
set core_uncertainty 1.2
source constraints/clocks.sdc

# Scan shift at 25 MHz. The scan enable also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode takes the resets from their pins, past the synchronisers.
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.sdc
source /opt/signoff/sdc.tcl
source constraints/pose.sdc
source constraints/ring.sdc
source constraints/scan.sdc
source constraints/crossings.sdc
source constraints/config.sdc
