{
  "top": "psp_detector",
  "files": [
    "rtl/psp_pkg.sv",
    "rtl/buffer_read_chain.sv",
    "rtl/clock_gate.sv",
    "rtl/config_sync.sv",
    "rtl/control_ring.sv",
    "rtl/decision_output.sv",
    "rtl/extension_selector.sv",
    "rtl/handshake_receiver.sv",
    "rtl/handshake_sender.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_channel.sv",
    "rtl/mbist_controller.sv",
    "rtl/mbist_sync.sv",
    "rtl/parent_crossbar.sv",
    "rtl/passthrough_pipe.sv",
    "rtl/path_memory.sv",
    "rtl/path_ram.sv",
    "rtl/phase_update.sv",
    "rtl/psp_detector.sv",
    "rtl/reset_sync.sv",
    "rtl/rotation_table.sv",
    "rtl/sample_ram.sv",
    "rtl/survivor_loop.sv",
    "rtl/survivor_unit.sv",
    "rtl/sync_2ff.sv",
    "rtl/sync_2ff_preset.sv",
    "rtl/traceback_engine.sv",
    "rtl/window_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "psp_detector_tb",
    "files": [
      "tb/bench_models.sv",
      "tb/psp_detector_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=geometry +seed=3",
      "+test=apply +seed=4 +then=full_scale",
      "+test=ring +seed=5",
      "+test=tap +seed=6",
      "+test=mbist +seed=7 +fault_inst=g_bank[3].g_macro[1].u_ram.u_macro +fault_addr=255 +fault_bit=29 +fault_value=1",
      "+test=mbist_fault +fault_inst=g_bank[1].g_macro[2].u_ram.u_macro +fault_addr=150 +fault_bit=7 +fault_value=0 +fault_inst2=g_buffer[3].u_buffer.u_macro +fault_addr2=100 +fault_bit2=45 +fault_value2=0",
      "+test=mbist_fault +fault_inst=g_buffer[10].u_buffer.u_macro +fault_addr=93 +fault_bit=58 +fault_value=1 +fault_inst2=g_buffer[4].u_buffer.u_macro +fault_addr2=93 +fault_bit2=20 +fault_value2=1",
      "+test=resets +seed=10",
      "+test=reset_min +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=handshakes +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/psp_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/psp_detector.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbd",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
