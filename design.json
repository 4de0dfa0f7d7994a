{
  "top": "granby_dve",
  "files": [
    "rtl/dve_pkg.sv",
    "rtl/dve_cache_pkg.sv",
    "rtl/dve_sram_2p_256x32.sv",
    "rtl/dve_clock_gate.sv",
    "rtl/dve_sync2.sv",
    "rtl/dve_reset_sync.sv",
    "rtl/dve_prefix_adder.sv",
    "rtl/dve_add3.sv",
    "rtl/dve_multiplier.sv",
    "rtl/dve_delay.sv",
    "rtl/dve_raster_input.sv",
    "rtl/dve_setup.sv",
    "rtl/dve_key_ramp.sv",
    "rtl/dve_sqrt.sv",
    "rtl/dve_rotation.sv",
    "rtl/dve_intensity.sv",
    "rtl/dve_cordic.sv",
    "rtl/dve_address.sv",
    "rtl/dve_geometry.sv",
    "rtl/dve_cache_queue.sv",
    "rtl/dve_cache_tag_queue.sv",
    "rtl/dve_cache_fill_queue.sv",
    "rtl/dve_cache_probe.sv",
    "rtl/dve_cache_store.sv",
    "rtl/dve_cache_texel_read.sv",
    "rtl/dve_texel_cache.sv",
    "rtl/dve_filter.sv",
    "rtl/dve_shade.sv",
    "rtl/dve_output.sv",
    "rtl/dve_pixel_path.sv",
    "rtl/dve_core_control.sv",
    "rtl/dve_ahb_registers.sv",
    "rtl/granby_dve.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.042,
      "target_ns": 7.042
    },
    {
      "port": "hclk",
      "period_ns": 14.084,
      "target_ns": 14.084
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
      "sync": false
    }
  ],
  "bench": {
    "top": "granby_dve_tb",
    "files": [
      "tb/granby_dve_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=hit_latency",
      "+test=random_config",
      "+test=backpressure",
      "+test=review",
      "+test=reset_core +verilator+rand+reset+2",
      "+test=reset_fabric +verilator+rand+reset+2",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=fields",
      "+test=ahb",
      "+test=small_sphere",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dve_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
