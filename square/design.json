{
  "top": "prattle_sic",
  "files": [
    "build/sq15/src/rtl/sic_pkg.sv",
    "build/sq15/src/rtl/sic_sram.sv",
    "build/sq15/src/rtl/sic_clock_gate.sv",
    "build/sq15/src/rtl/sic_clock_mux.sv",
    "build/sq15/src/rtl/sic_sync.sv",
    "build/sq15/src/rtl/sic_reset_sync.sv",
    "build/sq15/src/rtl/sic_ranker.sv",
    "build/sq15/src/rtl/sic_signature_builder.sv",
    "build/sq15/src/rtl/sic_apb_regs.sv",
    "build/sq15/src/rtl/sic_sequencer.sv",
    "build/sq15/src/rtl/sic_loader.sv",
    "build/sq15/src/rtl/sic_bank_port.sv",
    "build/sq15/src/rtl/sic_signature_store.sv",
    "build/sq15/src/rtl/sic_matched_filter.sv",
    "build/sq15/src/rtl/sic_decision.sv",
    "build/sq15/src/rtl/prattle_sic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.82,
      "target_ns": 12.82
    },
    {
      "port": "apb_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prattle_sic_tb",
    "files": [
      "build/sq15/src/tb/sic_tb_pkg.sv",
      "build/sq15/src/tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "build/sq15/src/tb/prattle_sic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=codes +seed=3",
      "+test=cases +seed=4",
      "+test=errors +seed=5",
      "+test=apb +seed=6 +verilator+rand+reset+2",
      "+test=core_reset +seed=7 +verilator+rand+reset+2",
      "+test=apb_reset +seed=8",
      "+test=reset_min +seed=9 +verilator+rand+reset+2",
      "+test=saturate +seed=10",
      "+test=pairing +seed=11 +verilator+rand+reset+2",
      "+test=crossing_resets +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sic_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
