{
  "top": "lombok_ste",
  "files": [
    "rtl/ste_pkg.sv",
    "rtl/ste_clock_gate.sv",
    "rtl/ste_reset_sync.sv",
    "rtl/ste_booth_mult.sv",
    "rtl/ste_product_pair.sv",
    "rtl/ste_square_tree.sv",
    "rtl/ste_ref_energy.sv",
    "rtl/ste_sram_512x32.sv",
    "rtl/ste_ingress.sv",
    "rtl/ste_ref_store.sv",
    "rtl/ste_kernel_buffer.sv",
    "rtl/ste_sequencer.sv",
    "rtl/ste_ref_window.sv",
    "rtl/ste_lane.sv",
    "rtl/ste_sum_output.sv",
    "rtl/ste_engine.sv",
    "rtl/ste_sync.sv",
    "rtl/ste_fifo.sv",
    "rtl/ste_sram_256x32.sv",
    "rtl/ste_control_sync.sv",
    "rtl/ste_status_sync.sv",
    "rtl/ste_register_file.sv",
    "rtl/ste_core_control.sv",
    "rtl/ste_link_ingress.sv",
    "rtl/ste_sum_merge.sv",
    "rtl/ste_column_merge.sv",
    "rtl/ste_rsqrt.sv",
    "rtl/ste_normalizer.sv",
    "rtl/ste_divide.sv",
    "rtl/ste_peak_fit.sv",
    "rtl/ste_center_server.sv",
    "rtl/ste_result_egress.sv",
    "rtl/lombok_ste.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "lombok_ste_tb",
    "files": [
      "tb/lombok_ste_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=ensembles",
      "+test=core_reset_ref",
      "+test=core_reset_track",
      "+test=blanked",
      "+test=resets +seed=3",
      "+test=fabric_reset",
      "+test=tags",
      "+test=hold_results",
      "+test=registers",
      "+test=status_coherent"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ste_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "ste_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lombok_ste/config.mk",
    "sdc": [
      "constraints/lombok_ste_func.sdc"
    ]
  },
  "goal": {
    "figure": "estimate_cadence",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
