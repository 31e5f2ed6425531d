{
  "top": "malvern_rake",
  "files": [
    "rtl/rake_pkg.sv",
    "rtl/adc_rx.sv",
    "rtl/clk_rst.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/code_gen.sv",
    "rtl/combiner.sv",
    "rtl/corr_lane.sv",
    "rtl/derotator.sv",
    "rtl/doppler_loop.sv",
    "rtl/farrow.sv",
    "rtl/finger.sv",
    "rtl/front_end.sv",
    "rtl/history.sv",
    "rtl/lane_array.sv",
    "rtl/malvern_rake.sv",
    "rtl/mbist.sv",
    "rtl/ncs.sv",
    "rtl/out_fmt.sv",
    "rtl/peak_search.sv",
    "rtl/rake_core.sv",
    "rtl/replay.sv",
    "rtl/reset_sync.sv",
    "rtl/spi_regs.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/sync2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "adc_bclk",
      "period_ns": 81.38,
      "target_ns": 81.38
    },
    {
      "port": "spi_sck",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "malvern_rake_tb",
    "files": [
      "tb/malvern_rake_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=search",
      "+test=tracking",
      "+test=tracking_low",
      "+test=spi",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_adc",
      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+7",
      "+test=bist_track",
      "+test=realign",
      "+test=doppler"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rake_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
