{
  "top": "cheviot_oec",
  "files": [
    "rtl/oec_pkg.sv",
    "rtl/oec_sync.sv",
    "rtl/oec_clock_gate.sv",
    "rtl/oec_sram_256x128.sv",
    "rtl/oec_sram_128x64.sv",
    "rtl/oec_sram_2p_128x64.sv",
    "rtl/oec_sram_2p_64x64.sv",
    "rtl/cheviot_oec.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "oec_tb",
    "files": ["model/oec_model_pkg.sv", "tb/oec_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/oec_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram7_128x64", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "enc_latency_cycles", "claimed": 9},
  "lineage": {"kind": "own", "documents": []}
}
