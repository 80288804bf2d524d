# pose input, north edge
set core_outside [at_mean_arrival clk]
set pose_inputs [get_ports {pose_in_valid pose_in_data[*] pose_in_tag[*]}]
set_input_delay {*}$core_outside -max 3.4 $pose_inputs
set_input_delay {*}$core_outside -min 0.0 $pose_inputs
set_output_delay {*}$core_outside -max 3.4 [get_ports pose_in_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports pose_in_ready]

# pose output, south edge
set pose_outputs [get_ports {pose_out_valid pose_out_data[*] pose_out_tag[*]}]
set_output_delay {*}$core_outside -max 3.0 $pose_outputs
set_output_delay {*}$core_outside -min 0.0 $pose_outputs
