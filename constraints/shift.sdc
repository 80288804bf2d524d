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

# The crossing and reset exceptions hold in shift as well. Each chain stays on
# one clock, so no shift path crosses between them, and the resets stay
# released while the chains shift. The configuration registers' two cycles
# (constraints/config.sdc) are left out, since each of them takes a new bit
# at every shift edge.
source constraints/crossings.sdc
