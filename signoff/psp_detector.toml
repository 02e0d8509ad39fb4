include = ["signoff/psp_detector.limits.toml", "flow/power_sources.toml"]
design = "design.json"

[files]
synth = "build/psp_detector/1_synth.v"
def = "build/psp_detector/final.def"
gds = "build/psp_detector/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/psp_detector.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psp_detector.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/psp_detector.capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/psp_detector.mbist.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted in the layout flow after synthesis"

# POWER
[power]
workload = "test=workload"

# GENERATED FILES
# The bump sources in flow/power_sources.toml are written by the power-grid stage from the outline.
[[rebuilt]]
committed = "flow/power_sources.toml"
built = "build/psp_detector/power_sources.toml"
