kind = "block"
kit = "asap7"
cells = 164000                 # ceiling: twice the estimate of 82,000 cells at eight survivors, the same RTL

[limits]
ir_drop_pct = 2.4              # 3% at 1.25 times the peak workload's power; static drop scales with current

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power from the bumps

# POWER
# No power is added to the macros: the sign-off analyses each at its Liberty power, about 6.45 mW per
# 128x64 and 3.30 mW per 256x32 on the workload, above the 3.0 and 2.0 mW that the specification assumes.
# The project's own check holds every macro to those figures.

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 0.800              # speed grade 1.25 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0                # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "capture", "mbist"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 5.0                # shifted with clk from one tester clock
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.025]

# PORT BUDGETS
[[timing.port]]
name = ["smp_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.300]        # the matched filter abuts the block
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["dec_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.400]        # the decoder is farther away
output_ns = [0.0, 0.400]
load_ff = 10.0

[[timing.port]]
name = ["pt_in*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["pt_out*"]
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.380]
load_ff = 10.0

[[timing.port]]
name = ["ring_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["tms", "tdi", "tdo", "tdo_en"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]          # scan ports; other ports shift with them from the tester
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# GOALS
[[goal]]
figure = "bench_throughput_mbd"      # FIGURE throughput_mbd from the sustained workload run
min = 937.0                          # 3 decided symbols per 4 cycles at 1.25 GHz is 937.5 MBd

[[goal]]
figure = "die_area_um2"              # the 1.175 GHz outline, so the two grades are pin-compatible
max = 40602.0                        # die 253.58 x 160.11 um

[[goal]]
figure = "die_width_um"              # 253.584 um, as the 1.175 GHz block
min = 253.57
max = 253.59

[[goal]]
figure = "die_height_um"             # 160.110 um, as the 1.175 GHz block
min = 160.10
max = 160.12
