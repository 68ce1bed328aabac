{
  "top": "ray_engine",
  "files": [
    "rtl/re_pkg.sv",
    "rtl/re_sync.sv",
    "rtl/re_clock_gate.sv",
    "rtl/re_sram_cluster.sv",
    "rtl/re_sram_table.sv",
    "rtl/re_sram_tap.sv",
    "rtl/re_resets.sv",
    "rtl/re_axis_fifo.sv",
    "rtl/re_decoder.sv",
    "rtl/re_endpoints.sv",
    "rtl/re_sequencer.sv",
    "rtl/re_geometry.sv",
    "rtl/re_cordic_vec.sv",
    "rtl/re_leg.sv",
    "rtl/re_range.sv",
    "rtl/re_pattern.sv",
    "rtl/re_gain.sv",
    "rtl/re_cordic_rot.sv",
    "rtl/re_tap_map.sv",
    "rtl/re_tap_accum.sv",
    "rtl/re_axis_out.sv",
    "rtl/ray_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.9042, "target_ns": 0.9042},
    {"port": "fabric_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ray_engine_tb",
    "files": ["tb/ray_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=config_running",
      "+test=tick_sweep",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=extremes",
      "+test=partial_links",
      "+test=run_control",
      "+test=packet_errors",
      "+test=unloaded_link"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ray_engine.py",
  "macros": ["fakeram7_64x256", "fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/ray_engine_func.sdc"]},
  "goal": {"figure": "bench_update_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
