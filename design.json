{
  "top": "syn_admit",
  "files": [
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/sync_bit.v",
    "rtl/reset_sync.v",
    "rtl/sram_256x128.v",
    "rtl/siphash_round.v",
    "rtl/cookie_engine.v",
    "rtl/cookie_unit.v",
    "rtl/ring_node.v",
    "rtl/ring_cross_core.v",
    "rtl/shard_mss_decode.v",
    "rtl/shard_config.v",
    "rtl/shard_ingress.v",
    "rtl/shard_inflight.v",
    "rtl/shard_job.v",
    "rtl/shard_maintenance.v",
    "rtl/shard_table.v",
    "rtl/shard_verdict.v",
    "rtl/shard_mss_encode.v",
    "rtl/shard_tenant_update.v",
    "rtl/syn_shard.v",
    "rtl/halfsip_round.v",
    "rtl/keyed_hash.v",
    "rtl/top_reset.v",
    "rtl/top_ring_head.v",
    "rtl/top_ingress.v",
    "rtl/top_mixer.v",
    "rtl/top_dispatch.v",
    "rtl/top_bypass_fifo.v",
    "rtl/top_pair_merge.v",
    "rtl/top_east_merge.v",
    "rtl/syn_admit.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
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
    "top": "syn_admit_tb",
    "files": [
      "tb/syn_admit_ref_pkg.sv",
      "tb/syn_admit_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_flood",
      "+test=one_shard",
      "+test=latency",
      "+test=handshake",
      "+test=quota",
      "+test=aging",
      "+test=ring",
      "+test=backpressure",
      "+test=resets",
      "+test=maintenance",
      "+test=word_flood"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/shard.py",
  "macros": [
    "fakeram_256x128",
    "syn_shard"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/syn_admit.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
