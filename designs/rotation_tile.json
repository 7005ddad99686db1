{
  "top": "rotation_tile",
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
    "rtl/rotation_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5,
      "target_ns": 8.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "whitener_tb",
    "files": [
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
      "rtl/whitener.sv",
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
      "+test=cases +cases=extremes:extremes_d0:extremes_d16:spread"
    ],
    "instance": "dut.u_tile0"
  },
  "spec": "doc/plan.rst",
  "model": "model/whitener_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rotation_tile/config.mk",
    "sdc": [
      "constraints/rotation_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
