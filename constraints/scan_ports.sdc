set tester [at_mean_arrival clk]

# SCAN PORTS
# The ports keep the tester's budget of the shift mode, so they are constrained and keep their hold checks.
set_input_delay {*}$tester -max 2000 [get_ports scan_in*]
set_input_delay {*}$tester -min 0 [get_ports scan_in*]
set_output_delay {*}$tester -max 2000 [get_ports scan_out*]
set_output_delay {*}$tester -min 0 [get_ports scan_out*]

# With scan_en held low no scan flop takes its scan input, as the equivalence check with scan_en at 0 proves,
# so scan_in carries no data at clk speed. The shift mode times these paths.
set_false_path -setup -from [get_ports scan_in*]
# The tester reads scan_out only in shift mode, which times the last flop of each chain against it.
set_false_path -setup -to [get_ports scan_out*]
