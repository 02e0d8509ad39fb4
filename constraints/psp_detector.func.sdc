set constraints [file dirname [info script]]

# CLOCKS
create_clock -name clk -period 851 [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
create_clock -name tck -period 20000 [get_ports tck]

# TEST CONTROLS
# Test mode off, so the reset synchronizers and clock gates work as in use.
set_case_analysis 0 [get_ports test_mode]
# Scan enable low, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

source $constraints/environment.sdc

# PORTS
source $constraints/stream_ports.sdc
source $constraints/ring_ports.sdc
source $constraints/tap_ports.sdc

# SCAN PORTS
# The chains carry data only while scan_en is high, which the shift mode times.
set_false_path -from [get_ports scan_in*]
# The last flop of each chain also reaches scan_out, which the tester reads only in shift mode.
set_false_path -to [get_ports scan_out*]

# RESETS
# rst_n reaches only the asynchronous clears of its reset synchronizer here, so it is bounded by one clk period
# rather than timed.
set_max_delay 851 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous input has no hold relation to the clocks it reaches.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n likewise reaches only its own synchronizer's clears, bounded by one ring_clk period.
set_max_delay 8000 -ignore_clock_latency -from [get_ports ring_rst_n]
# An asynchronous input has no hold relation to the clocks it reaches.
set_false_path -hold -from [get_ports ring_rst_n]

# CROSSINGS
source $constraints/crossings.sdc
