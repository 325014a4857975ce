{
  "top": "vnle_trainer",
  "files": [
    "build/freeze/src/rtl/vnle_sync.sv",
    "build/freeze/src/rtl/vnle_reset_sync.sv",
    "build/freeze/src/rtl/vnle_clock_gate.sv",
    "build/freeze/src/rtl/vnle_history_ram.sv",
    "build/freeze/src/rtl/vnle_bank_ram.sv",
    "build/freeze/src/rtl/vnle_capture.sv",
    "build/freeze/src/rtl/vnle_regressor.sv",
    "build/freeze/src/rtl/vnle_lane.sv",
    "build/freeze/src/rtl/vnle_pass_ctrl.sv",
    "build/freeze/src/rtl/vnle_solver_mac.sv",
    "build/freeze/src/rtl/vnle_rsqrt.sv",
    "build/freeze/src/rtl/vnle_solver.sv",
    "build/freeze/src/rtl/vnle_tap_port.sv",
    "build/freeze/src/rtl/vnle_regs.sv",
    "build/freeze/src/rtl/vnle_trainer.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_sol", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "clk_rx",  "period_ns": 1.286, "target_ns": 1.286},
    {"port": "clk_reg", "period_ns": 10.0,  "target_ns": 10.0}
  ],
  "reset": {"port": "rst_sol_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_rx_n",  "active": "low", "sync": false},
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "vnle_trainer_tb",
    "files": ["build/freeze/src/tb/vnle_port_monitor.sv", "build/freeze/src/tb/vnle_trainer_tb.sv"],
    "inc": ["tests/cases"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=strides",
      "+test=registers",
      "+test=singular",
      "+test=reset_rx",
      "+test=reset_sol",
      "+test=reset_reg",
      "+test=reset_min",
      "+test=sweep_sol",
      "+test=sweep_rx",
      "+test=sweep_reg",
      "+test=freeze"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vnle_model.py",
  "macros": [
    {"name": "fakeregfile_128x64", "model": "tb/models/fakeregfile_128x64.sv"},
    {"name": "fakeregfile_32x46",  "model": "tb/models/fakeregfile_32x46.sv"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_training_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
