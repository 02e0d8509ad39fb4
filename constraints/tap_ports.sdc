set outside [at_mean_arrival tck]

# TAP
# Every TAP port counts from the rising edge of tck, tdo included, so half the period lies on each side.
set_input_delay {*}$outside -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max 10000 [get_ports {tdo tdo_en}]
set_output_delay {*}$outside -min 0 [get_ports {tdo tdo_en}]

# trst_n clears the TAP flops directly and may fall with tck stopped, so it is bounded, not timed to tck.
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
# An asynchronous input has no hold relation to the clocks it reaches.
set_false_path -hold -from [get_ports trst_n]
