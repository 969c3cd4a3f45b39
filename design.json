{
  "top": "marlin_sle",
  "files": [
    "rtl/sle_sync.sv",
    "rtl/sle_reset_sync.sv",
    "rtl/sle_clock_gate.sv",
    "rtl/sle_sram.sv",
    "rtl/sle_lane_fifo.sv",
    "rtl/sle_deskew.sv",
    "rtl/sle_demod.sv",
    "rtl/sle_cordic.sv",
    "rtl/sle_unwrap.sv",
    "rtl/sle_update_compress.sv",
    "rtl/sle_update.sv",
    "rtl/sle_synth.sv",
    "rtl/sle_regport.sv",
    "rtl/sle_regs.sv",
    "rtl/marlin_sle.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "lane0_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "lane1_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "lane2_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "lane3_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "cfg_clk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lane0_rst_n", "active": "low", "sync": false},
    {"port": "lane1_rst_n", "active": "low", "sync": false},
    {"port": "lane2_rst_n", "active": "low", "sync": false},
    {"port": "lane3_rst_n", "active": "low", "sync": false},
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tb_marlin_sle",
    "files": ["tb/tb_marlin_sle_pkg.sv", "tb/tb_marlin_sle.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 8,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=deskew",
      "+test=sched +case=sched_1500_a127 +skew_floor=1 +shadow",
      "+test=sched +case=sched_4096_a0",
      "+test=sched +case=sched_1024_a127 +restart=stop",
      "+test=sched +case=short +restart=reset",
      "+test=sched +case=power +gap=1",
      "+test=sched +case=converge",
      "+test=resets",
      "+test=regport"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/marlin_sle_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
