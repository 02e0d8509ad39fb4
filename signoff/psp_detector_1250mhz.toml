# The 1.25 GHz speed grade: the same RTL, constraints and scripts as psp_detector, built in its own folder with
# clk at 800 ps, and pin-compatible with it.
include = ["signoff/psp_detector_1250mhz.limits.toml", "flow/power_sources.toml"]
design = "design_1250mhz.json"

[files]
synth = "build/psp_detector_1250mhz/1_synth.v"
def = "build/psp_detector_1250mhz/final.def"
gds = "build/psp_detector_1250mhz/final.gds"

# MODES
# The constraints take the clk period in ps from CLK_PERIOD_PS: 800 for this grade, as in design_1250mhz.json.
[[mode]]
name = "func"
sdc = ["constraints/psp_detector.func.sdc"]
vars = { CLK_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/psp_detector.shift.sdc"]
vars = { CLK_PERIOD_PS = "800" }

[[mode]]
name = "capture"
sdc = ["constraints/psp_detector.capture.sdc"]
vars = { CLK_PERIOD_PS = "800" }

[[mode]]
name = "mbist"
sdc = ["constraints/psp_detector.mbist.sdc"]
vars = { CLK_PERIOD_PS = "800" }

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
built = "build/psp_detector_1250mhz/power_sources.toml"

# The grade's chain table in the test notes is written with the scan description from its final database.
[[rebuilt]]
committed = "doc/scan_chains_1250mhz.inc"
built = "build/psp_detector_1250mhz/views/scan_chains.inc"

# Pin compatibility: the grade's abstract, written from its own final layout, must equal the committed abstract
# of the 1.175 GHz block byte for byte (outline, pin shapes and order, obstructions, supply pins).
[[rebuilt]]
committed = "views/psp_detector.lef"
built = "build/psp_detector_1250mhz/views/psp_detector_1250mhz.lef"

# The interface views in views/ are written by make views from the final layout.
[[rebuilt]]
committed = "views/psp_detector_1250mhz.lef"
built = "build/psp_detector_1250mhz/views/psp_detector_1250mhz.lef"

[[rebuilt]]
committed = "views/psp_detector_1250mhz_slow.lib"
built = "build/psp_detector_1250mhz/views/psp_detector_1250mhz_slow.lib"

[[rebuilt]]
committed = "views/psp_detector_1250mhz_fast.lib"
built = "build/psp_detector_1250mhz/views/psp_detector_1250mhz_fast.lib"

[[rebuilt]]
committed = "views/psp_detector_1250mhz.func.sdc"
built = "build/psp_detector_1250mhz/views/psp_detector_1250mhz.func.sdc"

[[rebuilt]]
committed = "views/psp_detector_1250mhz.shift.sdc"
built = "build/psp_detector_1250mhz/views/psp_detector_1250mhz.shift.sdc"

[[rebuilt]]
committed = "views/psp_detector_1250mhz.capture.sdc"
built = "build/psp_detector_1250mhz/views/psp_detector_1250mhz.capture.sdc"

[[rebuilt]]
committed = "views/psp_detector_1250mhz.mbist.sdc"
built = "build/psp_detector_1250mhz/views/psp_detector_1250mhz.mbist.sdc"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes between clk and ring_clk flops"

# CROSSINGS
# The scan outputs come first, since a chain may end on any register, a holding register of a qualified
# crossing too.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func", "capture", "mbist"]
reason = "scan outputs carry data only in shift mode, where clk and ring_clk are one waveform"

# Shift mode times scan_en from its port, so it is searched for crossings as the other modes are.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["shift"]
reason = "in shift the tester drives clk and ring_clk from one waveform, so a chain's last ring_clk flop reaches scan_out on the common edge, and the shift constraints time it against the tester"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_apply_sender.request", "u_config.u_apply_receiver.acknowledge", "u_config.u_snapshot_sender.request", "u_config.u_snapshot_receiver.acknowledge", "u_config.cfg_run", "u_mbist_sync.u_start_receiver.acknowledge", "u_mbist_sync.u_status_sender.request", "u_tap.start_request", "u_tap.status_acknowledge"]
reason = "requests and acknowledges of the four-phase handshakes, and the running flag shown to the ring side"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_reset.delay"]
reason = "the clk domain's reset state, shown to the ring side and the TAP"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset.sync"]
modes = ["func", "mbist"]
reason = "asynchronous assertion, release through the synchronizer of the clk domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.sync"]
modes = ["func", "mbist"]
reason = "asynchronous assertion, release through the synchronizer of the ring_clk domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["capture", "shift"]
reason = "in test mode the reset synchronizers are bypassed and the tester drives the resets as data, held still through a load"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP's flops take trst_n directly as their asynchronous reset, as IEEE 1149.1 requires, and tms is high while it rises"

[[crossing]]
scheme = "qualified"
from = ["u_config.hold_taps", "u_config.hold_gain", "u_config.hold_lead_in", "u_config.hold_body", "u_config.hold_tail", "u_config.hold_run"]
reason = "the apply's holding registers are still while the request is up; the clk side loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_output.cnt_windows", "u_output.cnt_symbols", "u_output.cnt_idle", "u_output.cnt_stall"]
reason = "the counters' snapshot copy is still until the next snapshot; the ring side stages it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.result_fail", "u_mbist.result_macro", "u_mbist.result_addr", "u_mbist.result_bit"]
reason = "the MBIST result is held from the end of a run to the next start; the TAP loads it on the synchronized status request"

# FAULTS
# Two scan flops of the final netlist change names. Every chain still shifts, but two flops now sit where the
# scan description, written from the final database, does not list them.
[[fault]]
name = "swapped_scan_flops"
build = "python3 tests/faults/swap_scan_flops.py build/psp_detector_1250mhz/final.v"
command = "make scan-sim GRADE=psp_detector_1250mhz"
says = "holds the bits of position"
needs = ["build/psp_detector_1250mhz/final.v", "build/psp_detector_1250mhz/final.odb", "build/psp_detector_1250mhz/views/psp_detector_1250mhz.scan", "build/psp_detector_1250mhz/checks/cells.v"]

# The slow timing model replaced by the fast one, as a session with both corners loaded would leave it.
[[fault]]
name = "fast_model_as_slow"
build = "cp build/psp_detector_1250mhz/views/psp_detector_1250mhz_fast.lib build/psp_detector_1250mhz/views/psp_detector_1250mhz_slow.lib"
command = "make view-check GRADE=psp_detector_1250mhz"
says = "FAIL view-check"
needs = ["build/psp_detector_1250mhz/final.odb", "build/psp_detector_1250mhz/views/psp_detector_1250mhz.lef", "build/psp_detector_1250mhz/views/psp_detector_1250mhz.v", "build/psp_detector_1250mhz/views/psp_detector_1250mhz_slow.lib", "build/psp_detector_1250mhz/views/psp_detector_1250mhz_fast.lib", "build/psp_detector_1250mhz/views/psp_detector_1250mhz_slow.spef", "build/psp_detector_1250mhz/views/psp_detector_1250mhz_fast.spef"]

# Each own check is run on a copy of the project with one bad input planted, and must fail on it with the text
# under says, having passed on the clean copy.
[[fault]]
name = "four_state_flops_without_reset"
patch = "tests/faults/flops_without_reset.patch"
command = "make four-state GRADE=psp_detector_1250mhz"
says = "FAIL four-state: smp_ready is x"
needs = ["build/psp_detector_1250mhz/final.v"]

[[fault]]
name = "slvt_share_swapped_cells"
build = "python3 tests/faults/swap_to_slvt.py build/psp_detector_1250mhz/final.v"
command = "make slvt-share GRADE=psp_detector_1250mhz"
says = "FAIL slvt-share: SLVT is"
needs = ["build/psp_detector_1250mhz/final.v"]

[[fault]]
name = "clock_report_cut_net"
build = "make cut-clock-net GRADE=psp_detector_1250mhz DATABASE=build/psp_detector_1250mhz/final.odb"
command = "make clock-report GRADE=psp_detector_1250mhz"
says = "clock pins are not reached from a clock port"
needs = ["build/psp_detector_1250mhz/final.odb"]

[[fault]]
name = "macro_spacing_wire_end"
build = "python3 tests/faults/wire_end_at_rail.py build/psp_detector_1250mhz/final.gds"
command = "make macro-spacing GRADE=psp_detector_1250mhz"
says = "FAIL macro-spacing: 1 wire ends closer than 40 nm"
needs = ["build/psp_detector_1250mhz/final.gds"]

[[fault]]
name = "scan_enable_held"
patch = "tests/faults/scan_enable_held.patch"
command = "make scan-enable GRADE=psp_detector_1250mhz"
says = "FAIL scan-enable: an enable pin is not found or not timed from scan_en"
needs = ["build/psp_detector_1250mhz/final.odb", "build/psp_detector_1250mhz/views/psp_detector_1250mhz_slow.spef", "build/psp_detector_1250mhz/views/psp_detector_1250mhz_fast.spef"]

# The finished layout checked against a clk period 100 ps shorter than the one it was built for: the slack
# check must fail on setup, since no row of signoff/pending excuses it.
[[fault]]
name = "slack_period_cut"
build = "python3 tests/faults/cut_period.py design_1250mhz.json"
command = "make slack GRADE=psp_detector_1250mhz"
says = "FAIL flow_slack_setup_func_psp_detector_1250mhz"
needs = ["build/psp_detector_1250mhz/final.odb"]

# One delay cell ahead of the capture clock pin of the clk register pair with the least hold slack in the
# finished layout. Only a check that propagates the clocks sees the later capture edge, and it must fail on hold.
[[fault]]
name = "slack_capture_clock_delayed"
build = "make delay-clock-pin GRADE=psp_detector_1250mhz DATABASE=build/psp_detector_1250mhz/final.odb"
command = "make slack GRADE=psp_detector_1250mhz"
says = "FAIL flow_slack_hold_func_psp_detector_1250mhz"
needs = ["build/psp_detector_1250mhz/final.odb"]

# Input buffer 3 mirrored in place in the placed database: the floorplan check must find its pins facing away
# from the core. The placed database is taken as it is, not remade from the earlier stages.
[[fault]]
name = "floorplan_mirrored_buffer"
build = "make mirror-macro GRADE=psp_detector_1250mhz DATABASE=build/psp_detector_1250mhz/5_place.odb"
command = "make -o build/psp_detector_1250mhz/5_place.odb check-floorplan GRADE=psp_detector_1250mhz"
says = "FAIL macro_orientation"
needs = ["build/psp_detector_1250mhz/5_place.odb"]
