# LOCKUP LATCHES
# A lockup latch passes a chain between clk and ring_clk flops. Outside scan shift scan_en is low, so the next
# flop never selects the latch's output, but the timer still pairs edges of the two clocks as little as 87.5 ps
# apart. The path is bounded by one clk period instead; in shift mode both clocks are one
# waveform and the path is timed as it is used.
set_max_delay $clk_period -ignore_clock_latency -from [get_cells scan_lockup_*]
# The latch's output is not sampled outside shift, so it has no hold relation either.
set_false_path -hold -from [get_cells scan_lockup_*]
