# SYNCHRONIZERS
# The first flop of every two-flop synchronizer samples a level from another clock, so its input path has no
# timing relation to its own clock. Each is bounded by one clk period, the fastest clock of every crossing, so
# that a request never trails the data it guards by more than one cycle of the synchronizer's two.
set_max_delay $clk_period -ignore_clock_latency -to [get_pins {*_sync.meta*/D}]
# A sampled level has no hold relation to the sampling clock.
set_false_path -hold -to [get_pins {*_sync.meta*/D}]

# RING TO CLK
# The apply's holding registers stay unchanged from before its request rises until after its acknowledge
# falls, and the clk side loads them only on the synchronized request, so they are bounded like the request.
# The bound ends at registers, so that a scan chain that ends on a holding register keeps the tester's budget
# to its scan output.
set_max_delay $clk_period -ignore_clock_latency -from [get_cells u_config.hold_*] -to [get_cells u_config.cfg_*]
# Held data has no hold relation to the loading clock.
set_false_path -hold -from [get_cells u_config.hold_*] -to [get_cells u_config.cfg_*]

# CLK TO RING
# The counters' snapshot copy holds still from snapshot_take until the next snapshot, and the ring side stages
# it only once the acknowledge has passed its synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_cells u_output.cnt_*] -to [get_cells u_config.staged_counters*]
# Held data has no hold relation to the loading clock.
set_false_path -hold -from [get_cells u_output.cnt_*] -to [get_cells u_config.staged_counters*]

# CLK TO TCK
# The MBIST result holds from the end of a run until the next start, and the TAP loads it only on the
# synchronized status request.
set_max_delay $clk_period -ignore_clock_latency -from [get_cells u_mbist.result_*] -to [get_cells {u_tap.mbist_fail* u_tap.mbist_macro* u_tap.mbist_addr* u_tap.mbist_bit*}]
# Held data has no hold relation to the loading clock.
set_false_path -hold -from [get_cells u_mbist.result_*] -to [get_cells {u_tap.mbist_fail* u_tap.mbist_macro* u_tap.mbist_addr* u_tap.mbist_bit*}]
