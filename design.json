{
  "top": "lemnos_tf",
  "files": [
    "rtl/axial_scan.sv",
    "rtl/back_end.sv",
    "rtl/bank_control.sv",
    "rtl/candidate_store.sv",
    "rtl/chi_square.sv",
    "rtl/clock_gate.sv",
    "rtl/cluster_input.sv",
    "rtl/constant_memory.sv",
    "rtl/core_settings.sv",
    "rtl/enumerator.sv",
    "rtl/event_align.sv",
    "rtl/fit_array.sv",
    "rtl/fit_column.sv",
    "rtl/front_end.sv",
    "rtl/gather.sv",
    "rtl/handshake_sink.sv",
    "rtl/handshake_source.sv",
    "rtl/hit_buffer.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_controller.sv",
    "rtl/pattern_memory.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_interface.sv",
    "rtl/ring_node.sv",
    "rtl/ring_registers.sv",
    "rtl/road_input.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/stereo_scan.sv",
    "rtl/sync_bit.sv",
    "rtl/track_output.sv",
    "rtl/lemnos_tf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
    },
    {
      "port": "tck",
      "period_ns": 40,
      "target_ns": 40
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lemnos_tf_tb",
    "files": [
      "tb/jtag_driver.sv",
      "tb/ring_master.sv",
      "tb/stream_driver.sv",
      "tb/track_checker.sv",
      "tb/lemnos_tf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=latency_full",
      "+test=backpressure",
      "+test=streams_skew",
      "+test=errors_caps",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring_tap",
      "+test=reset_all",
      "+test=mbist",
      "+test=regression"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lemnos_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fit_cycles_per_combination",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
