{
  "top": "xcor_tile",
  "files": [
    "rtl/xcor_pkg.sv",
    "rtl/xcor_clock_gate.sv",
    "rtl/xcor_sync.sv",
    "rtl/xcor_sram_128x64.sv",
    "rtl/xcor_pfb.sv",
    "rtl/xcor_requant.sv",
    "rtl/xcor_power_sum.sv",
    "rtl/xcor_lag_array.sv",
    "rtl_1200/xcor_commit.sv",
    "rtl/xcor_bank_ctrl.sv",
    "rtl/xcor_part.sv",
    "rtl/xcor_pulse_sync.sv",
    "rtl/xcor_reset_sync.sv",
    "rtl/xcor_dpram_128x64.sv",
    "rtl/xcor_corner_turn.sv",
    "rtl/xcor_sk_decision.sv",
    "rtl/xcor_int_timing.sv",
    "rtl/xcor_dump_buffer.sv",
    "rtl/xcor_ahb_slave.sv",
    "rtl/xcor_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "xcor_tile_tb",
    "files": [
      "tb/xcor_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=eco_workload",
      "+test=eco_flags",
      "+test=eco_single_flag",
      "+test=eco_flag_spacing",
      "+test=eco_last_frame",
      "+test=eco_frame_limit",
      "+test=eco_core_reset",
      "+test=eco_short_integrations",
      "+test=eco_ahb",
      "+test=eco_carries",
      "+test=eco_boundary_races"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/xcor_model.py",
  "macros": [
    "xcor_part",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xcor_tile_1200/config.mk",
    "sdc": [
      "sdc/xcor_tile_1200_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The CARMA correlator (Proc. SPIE 5498, 2004)",
      "I.F. Processor and Correlator for the Submillimeter Wavelength Array (Haystack Observatory, 1990)"
    ]
  }
}
