{
  "top": "rru",
  "files": [
    "rtl/rru_pkg.sv",
    "rtl/rru_clock_gate.sv",
    "rtl/rru_sync.sv",
    "rtl/rru_reset_sync.sv",
    "rtl/rru_sram_256x64.sv",
    "rtl/rru_sram_256x34.sv",
    "rtl/rru_sram_64x256.sv",
    "rtl/rru_sram_128x64.sv",
    "rtl/rru_ckpt.sv",
    "rtl/rru_rewind.sv",
    "rtl/rru_tokens.sv",
    "rtl/rru_control.sv",
    "rtl/rru_gate_output.sv",
    "rtl/rru_gate_drain.sv",
    "rtl/rru_gate.sv",
    "rtl/rru_lookup_log.sv",
    "rtl/rru_lookup.sv",
    "rtl/rru_regs_front.sv",
    "rtl/rru_regs.sv",
    "rtl/rru_fabric.sv",
    "rtl/rru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rru_tb",
    "files": [
      "tb/macros/fakeram_256x64.v",
      "tb/macros/fakeram7_256x34.v",
      "tb/macros/fakeram7_64x256.v",
      "tb/macros/fakeram7_128x64.v",
      "tb/rru_model.sv",
      "tb/rru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=miss_burst",
      "+test=rewind_mid",
      "+test=short_desc",
      "+test=protocol",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=drop_regs",
      "+test=first_miss",
      "+test=drain",
      "+test=collisions",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rru_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "designs/rru/config.mk",
    "sdc": [
      "designs/rru/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_gbytes_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Fine-Grained Checkpoint Recovery for Application-Specific Instruction-Set Processors, section 4"
    ]
  }
}
