{
  "top": "combiner",
  "files": [
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sram_2p_1024x32.sv",
    "build/eco/src/rtl/sram_2p_512x32.sv",
    "build/eco/src/rtl/saturating_adder.sv",
    "build/eco/src/rtl/fractional_delay_filter.sv",
    "build/eco/src/rtl/line_unit.sv",
    "build/eco/src/rtl/motion_estimator.sv",
    "build/eco/src/rtl/group_input.sv",
    "build/eco/src/rtl/register_ring.sv",
    "build/eco/src/rtl/output_merge.sv",
    "build/eco/src/rtl/combiner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "combiner_tb",
    "files": [
      "build/eco/src/tb/combiner_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=accumulate",
      "+test=lag_tracking",
      "+test=lag_toggle",
      "+test=back_to_back",
      "+test=ring_update",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=drops",
      "+test=delays",
      "+test=starts",
      "+test=clipping"
    ]
  },
  "spec": "build/eco/src/doc/specification.rst",
  "model": "build/eco/src/model/combiner_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func/clocks.sdc",
      "constraints/func/environment.sdc",
      "constraints/func/group_ports.sdc",
      "constraints/func/serializer_ports.sdc",
      "constraints/func/ring_ports.sdc",
      "constraints/func/test_reset_ports.sdc",
      "constraints/func/crossings.sdc",
      "constraints/func/coefficients.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_rate_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
