{
  "top": "bioko_dce",
  "files": [
    "rtl/bioko_pkg.sv",
    "rtl/bioko_gear_pkg.sv",
    "rtl/bioko_sync.sv",
    "rtl/bioko_reset_bypass.sv",
    "rtl/bioko_reset_sync.sv",
    "rtl/bioko_clock_gate.sv",
    "rtl/bioko_clamp_and.sv",
    "rtl/bioko_clamp_or.sv",
    "rtl/bioko_sram_256x128.sv",
    "rtl/bioko_sram_128x64.sv",
    "rtl/bioko_sram_64x28.sv",
    "rtl/bioko_ingest_queue.sv",
    "rtl/bioko_ingest.sv",
    "rtl/bioko_chunker.sv",
    "rtl/bioko_sketch_max.sv",
    "rtl/bioko_sketch_queue.sv",
    "rtl/bioko_sketch.sv",
    "rtl/bioko_index.sv",
    "rtl/bioko_regport_host.sv",
    "rtl/bioko_regport_regs.sv",
    "rtl/bioko_regport.sv",
    "rtl/bioko_power.sv",
    "rtl/bioko_rec_out.sv",
    "rtl/bioko_de_banks.sv",
    "rtl/bioko_de_queue.sv",
    "rtl/bioko_de_compare.sv",
    "rtl/bioko_de_emit.sv",
    "rtl/bioko_de.sv",
    "rtl/bioko_dce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bioko_dce_tb",
    "files": ["tb/bioko_dce_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=extremes",
      "+test=tiny",
      "+test=shrink",
      "+test=mask",
      "+test=stalls",
      "+test=gaps +seed=5",
      "+test=reset_core",
      "+test=reset_reg +seed=2",
      "+test=sleep",
      "+test=regs",
      "+test=random +seed=7 +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bioko_model.py",
  "macros": [
    {"name": "bioko_de", "model": null},
    {"name": "fakeram_256x128", "model": ["tb/models/fakeram_256x128.sv"]},
    {"name": "fakeram7_128x64", "model": ["tb/models/fakeram7_128x64.sv"]},
    {"name": "fakeram7_64x28", "model": ["tb/models/fakeram7_64x28.sv"]}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/bioko_dce/config.mk", "sdc": ["constraints/bioko_dce.func.sdc"]},
  "goal": {"figure": "bench_pair_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
