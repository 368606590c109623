{
  "top": "duplicate_removal",
  "files": [
    "rtl/dr_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/input_port.sv",
    "rtl/input_arbiter.sv",
    "rtl/slot_table.sv",
    "rtl/store_bank.sv",
    "rtl/compare_lane.sv",
    "rtl/recip_table.sv",
    "rtl/merge_unit.sv",
    "rtl/dedup_control.sv",
    "rtl/output_drain.sv",
    "rtl/csr_bridge.sv",
    "rtl/csr_file.sv",
    "rtl/duplicate_removal.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "duplicate_removal_tb",
    "files": ["model/dr_arith_pkg.sv", "model/dr_model_pkg.sv", "tb/dr_stimulus_pkg.sv", "tb/duplicate_removal_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": null,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=registers",
      "+test=directed",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=reset_transfer +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dr_model_pkg.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/duplicate_removal.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
