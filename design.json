{
  "top": "busselton_mer",
  "files": [
    "rtl/busselton_mer_pkg.sv",
    "rtl/sram_2048x64.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_1024x16.sv",
    "rtl/sram_256x16.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/carrier_tracker_prbs.sv",
    "rtl/carrier_tracker_search.sv",
    "rtl/carrier_tracker_layers.sv",
    "rtl/carrier_tracker_mapper.sv",
    "rtl/carrier_tracker.sv",
    "rtl/pilot_unit.sv",
    "rtl/interpolator.sv",
    "rtl/equalizer.sv",
    "rtl/tmcc_ac.sv",
    "rtl/mer_unit.sv",
    "rtl/freq_deinterleaver.sv",
    "rtl/time_deinterleaver.sv",
    "rtl/bit_sync.sv",
    "rtl/axi_slave.sv",
    "rtl/axi_regs.sv",
    "rtl/busselton_mer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.186,
      "target_ns": 11.186
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 22.372,
      "target_ns": 22.372
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_busselton_mer",
    "files": [
      "tb/tb_busselton_mer.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=mode3_differential",
      "+test=interleave",
      "+test=tmcc",
      "+test=resets",
      "+test=switch",
      "+test=enable",
      "+test=spacing",
      "+test=switch_hold",
      "+test=jump"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/busselton_mer_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bin_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
