{
  "top": "agu",
  "files": [
    "rtl/clock_gate.v",
    "rtl/tile_row.v",
    "rtl/tile_qscale.v",
    "rtl/tile_epilogue.v",
    "rtl/tile_drain.v",
    "rtl/agu_tile.v",
    "rtl/cdc_sync.v",
    "rtl/reset_sync.v",
    "rtl/sram_64x256.v",
    "rtl/sram_128x64.v",
    "rtl/regfile_128x64.v",
    "rtl/ring_chain.v",
    "rtl/ring_core_port.v",
    "rtl/ring.v",
    "rtl/proj_ingest.v",
    "rtl/align.v",
    "rtl/fwht.v",
    "rtl/quant.v",
    "rtl/cache_wr.v",
    "rtl/rotation.v",
    "rtl/qbuf_write.v",
    "rtl/cache_rd.v",
    "rtl/key_turn.v",
    "rtl/key_scale.v",
    "rtl/sched.v",
    "rtl/query_fetch.v",
    "rtl/col_repeat.v",
    "rtl/score_out.v",
    "rtl/agu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "agu_tb",
    "files": [
      "tb/agu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=keyrate +seed=2",
      "+test=core_reset +seed=3 +power=core +verilator+rand+reset+2",
      "+test=ring_reset +seed=4 +power=ring +verilator+rand+reset+2",
      "+test=both_resets +seed=5 +power=both +verilator+rand+reset+2",
      "+test=backpressure +seed=6",
      "+test=arith",
      "+test=reset_sweep +seed=7 +power=both +verilator+rand+reset+2",
      "+test=early_queries",
      "+test=config +seed=8",
      "+test=random +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/agu_model.py",
  "macros": [
    "agu_tile",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/platform.tcl",
    "sdc": [
      "constraints/agu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_scores_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
