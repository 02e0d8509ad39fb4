set constraints [file dirname [info script]]
source $constraints/clock_period.sdc

# CLOCKS
# The tester drives clk and ring_clk with one 200 MHz waveform, so the two are timed together here.
create_clock -name clk -period 5000 -waveform {0 2500} [get_ports clk]
create_clock -name ring_clk -period 5000 -waveform {0 2500} [get_ports ring_clk]
create_clock -name tck -period 20000 [get_ports tck]

# TEST CONTROLS
# Test mode on, so the reset ports bypass their synchronizers and the clock gates follow the scan enable.
set_case_analysis 1 [get_ports test_mode]

source $constraints/environment.sdc

# SCAN PORTS
set tester [at_mean_arrival clk]
set_input_delay {*}$tester -max 2000 [get_ports scan_in*]
set_input_delay {*}$tester -min 0 [get_ports scan_in*]
set_output_delay {*}$tester -max 2000 [get_ports scan_out*]
set_output_delay {*}$tester -min 0 [get_ports scan_out*]

# SCAN ENABLE
# scan_en is high through a load but is left free here, so that its tree to the SE pins of the scan flops and
# the clock gate is timed with the tester's budget, like scan_in. Its fall ahead of a capture must settle
# within one shift period.
set_input_delay {*}$tester -max 2000 [get_ports scan_en]
set_input_delay {*}$tester -min 0 [get_ports scan_en]

# OTHER CLK PORTS
set_input_delay {*}$tester -max 2000 [get_ports {smp_valid smp_data* dec_ready pt_in*}]
set_input_delay {*}$tester -min 0 [get_ports {smp_valid smp_data* dec_ready pt_in*}]
set_output_delay {*}$tester -max 2000 [get_ports {smp_ready dec_valid dec_data* pt_out*}]
set_output_delay {*}$tester -min 0 [get_ports {smp_ready dec_valid dec_data* pt_out*}]

# RING PORTS
set ring_tester [at_mean_arrival ring_clk]
set_input_delay {*}$ring_tester -max 2000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_tester -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_tester -max 2000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_tester -min 0 [get_ports {ring_out_valid ring_out_data*}]

# RESETS
# Test mode bypasses the reset synchronizers, but the scan flops take the chain whatever their reset, and the
# tester holds rst_n still for the whole load. It is bounded by one shift period, as in capture.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous input has no hold relation to the clocks it reaches.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is held still by the tester in the same way.
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
# An asynchronous input has no hold relation to the clocks it reaches.
set_false_path -hold -from [get_ports ring_rst_n]

# TAP
source $constraints/tap_ports.sdc

# CROSSINGS
source $constraints/crossings.sdc
