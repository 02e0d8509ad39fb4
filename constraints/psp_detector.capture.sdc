set constraints [file dirname [info script]]
source $constraints/clock_period.sdc

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
create_clock -name tck -period 20000 [get_ports tck]

# TEST CONTROLS
# Test mode on, so the reset ports bypass their synchronizers and the clock gates follow the scan enable.
set_case_analysis 1 [get_ports test_mode]
# Scan enable low, so every scan flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

source $constraints/environment.sdc

# PORTS
source $constraints/stream_ports.sdc
source $constraints/ring_ports.sdc
source $constraints/tap_ports.sdc
source $constraints/scan_ports.sdc

# RESETS
# Test mode bypasses the reset synchronizers, so rst_n and ring_rst_n reach the synchronous resets of their
# domains. The tester sets them during the scan load, at least one shift period ahead of the capture pulses.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous input has no hold relation to the clocks it reaches.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n likewise, ahead of the capture pulses of ring_clk.
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
# An asynchronous input has no hold relation to the clocks it reaches.
set_false_path -hold -from [get_ports ring_rst_n]

# CROSSINGS
source $constraints/crossings.sdc
source $constraints/scan_lockup.sdc
