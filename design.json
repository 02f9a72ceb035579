{
  "top": "combiner",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/saturating_adder.sv",
    "rtl/fractional_delay_filter.sv",
    "rtl/line_unit.sv",
    "rtl/motion_estimator.sv",
    "rtl/group_input.sv",
    "rtl/register_ring.sv",
    "rtl/output_merge.sv",
    "rtl/combiner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.009,
      "target_ns": 9.009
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
      "tb/combiner_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/vectors"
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
      "+test=close_delays"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/combiner_model.py",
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
