# scan ports, west edge
# Chain 0 holds the ring-clock registers, chains 1 to 7 the core registers.
set_input_delay {*}$ring_outside -max 10.0 [get_ports {scan_in[0]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$ring_outside -max 10.0 [get_ports {scan_out[0]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[0]}]

set scan_budget [expr {0.25 * $core_period}]
set core_scan_ports [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_ports
set_input_delay {*}$core_outside -min 0.0 $core_scan_ports
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
