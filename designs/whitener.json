{
  "top": "whitener",
  "files": [
    "rtl/whitener_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/seed_table.sv",
    "rtl/boundary_unit.sv",
    "rtl/rotation_unit.sv",
    "rtl/tile_regfile.sv",
    "rtl/element_fifo.sv",
    "rtl/result_queue.sv",
    "rtl/tile_sequencer.sv",
    "rtl/rotation_tile.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/axil_regs.sv",
    "rtl/stream_in.sv",
    "rtl/corner_turn.sv",
    "rtl/chain_entry.sv",
    "rtl/factor_store.sv",
    "rtl/link_stage.sv",
    "rtl/chain_exit.sv",
    "rtl/stream_out.sv",
    "rtl/whitener.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5,
      "target_ns": 8.5
    },
    {
      "port": "cfg_clk",
      "period_ns": 17.0,
      "target_ns": 17.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "whitener_tb",
    "files": [
      "tb/whitener_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 16,
    "plusargs": [
      "+test=workload",
      "+test=no_leakage +case=l0_b64",
      "+test=no_leakage +case=l0_b256:l0_mixed",
      "+test=stalls +case=leak_b64 +seed=1",
      "+test=registers",
      "+test=collisions",
      "+test=commits",
      "+test=resets",
      "+test=reset_latch",
      "+test=cases +cases=extremes:extremes_d0:extremes_d16:spread",
      "+test=throughput +cases=l1_b64:l2_b64:l3_b64",
      "+test=throughput +cases=l1_b256:l2_b256:l3_b256"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/whitener_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "rotation_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/whitener/config.mk",
    "sdc": [
      "constraints/whitener.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
