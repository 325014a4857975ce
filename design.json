{
  "top": "vnle_trainer",
  "files": [
    "rtl/vnle_sync.sv",
    "rtl/vnle_reset_sync.sv",
    "rtl/vnle_clock_gate.sv",
    "rtl/vnle_history_ram.sv",
    "rtl/vnle_bank_ram.sv",
    "rtl/vnle_capture.sv",
    "rtl/vnle_regressor.sv",
    "rtl/vnle_lane.sv",
    "rtl/vnle_pass_ctrl.sv",
    "rtl/vnle_solver_mac.sv",
    "rtl/vnle_rsqrt.sv",
    "rtl/vnle_solver.sv",
    "rtl/vnle_tap_port.sv",
    "rtl/vnle_regs.sv",
    "rtl/vnle_trainer.sv"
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
    "files": ["tb/vnle_port_monitor.sv", "tb/vnle_trainer_tb.sv"],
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
      "+test=sweep_reg"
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
