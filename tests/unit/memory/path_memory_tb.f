rtl/psp_pkg.sv
rtl/mbist_channel.sv
rtl/path_ram.sv
rtl/traceback_engine.sv
rtl/path_memory.sv
tb/bench_models.sv
models/fakeram7_256x32.sv
tests/unit/memory/path_memory_tb.sv
