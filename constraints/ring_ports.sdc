set outside [at_mean_arrival ring_clk]

# CONTROL RING
set_input_delay {*}$outside -max 4000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$outside -max 4000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_valid ring_out_data*}]
