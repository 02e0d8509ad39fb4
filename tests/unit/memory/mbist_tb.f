rtl/psp_pkg.sv
rtl/clock_gate.sv
rtl/mbist_channel.sv
rtl/sample_ram.sv
rtl/path_ram.sv
rtl/traceback_engine.sv
rtl/path_memory.sv
rtl/mbist_controller.sv
tb/bench_models.sv
models/ICGx1_ASAP7_75t_R.sv
models/fakeram7_256x32.sv
models/fakeregfile_128x64.sv
tests/unit/memory/mbist_tb.sv
