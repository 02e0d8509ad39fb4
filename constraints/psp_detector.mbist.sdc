set constraints [file dirname [info script]]
source $constraints/clock_period.sdc

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
create_clock -name tck -period 20000 [get_ports tck]

# TEST CONTROLS
# Test mode off, so the reset synchronizers and clock gates work as in use.
set_case_analysis 0 [get_ports test_mode]
# Scan enable low, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# BIST MULTIPLEXERS
# The memory test runs in functional mode. The select of the multiplexers in front of the macros comes from a
# register in each channel and is left free, so the BIST paths and the functional paths into every macro are
# both timed at clk speed here, as they are in func mode.

source $constraints/environment.sdc

# PORTS
source $constraints/stream_ports.sdc
source $constraints/ring_ports.sdc
source $constraints/tap_ports.sdc
source $constraints/scan_ports.sdc

# RESETS
# With test_mode held at 0, rst_n reaches only the asynchronous clears of the first two stages of its reset
# synchronizer, since the test bypass behind them is one kit cell that synthesis cannot merge. rst_n is
# asynchronous in functional use, so its paths to those clears are bounded by one clk period rather than
# timed.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous input has no hold relation to the clocks it reaches.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous in the same way, bounded by one ring_clk period.
set_max_delay 8000 -ignore_clock_latency -from [get_ports ring_rst_n]
# An asynchronous input has no hold relation to the clocks it reaches.
set_false_path -hold -from [get_ports ring_rst_n]

# CROSSINGS
source $constraints/crossings.sdc
source $constraints/scan_lockup.sdc
