rtl/psp_pkg.sv
rtl/mbist_controller.sv
rtl/clock_gate.sv
tb/bench_models.sv
models/ICGx1_ASAP7_75t_R.sv
tests/unit/memory/mbist_controller_tb.sv
