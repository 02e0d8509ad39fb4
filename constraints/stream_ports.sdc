set outside [at_mean_arrival clk]

# SAMPLE INPUT
# The matched filter abuts the west edge.
set_input_delay {*}$outside -max 300 [get_ports {smp_valid smp_data*}]
set_input_delay {*}$outside -min 0 [get_ports {smp_valid smp_data*}]
set_output_delay {*}$outside -max 300 [get_ports smp_ready]
set_output_delay {*}$outside -min 0 [get_ports smp_ready]

# DECISION OUTPUT
# The outer decoder lies farther away, past the east edge.
set_input_delay {*}$outside -max 400 [get_ports dec_ready]
set_input_delay {*}$outside -min 0 [get_ports dec_ready]
set_output_delay {*}$outside -max 400 [get_ports {dec_valid dec_data*}]
set_output_delay {*}$outside -min 0 [get_ports {dec_valid dec_data*}]

# PASS-THROUGH BUS
set_input_delay {*}$outside -max 380 [get_ports pt_in*]
set_input_delay {*}$outside -min 0 [get_ports pt_in*]
set_output_delay {*}$outside -max 380 [get_ports pt_out*]
set_output_delay {*}$outside -min 0 [get_ports pt_out*]
