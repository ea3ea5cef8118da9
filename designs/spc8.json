{
  "top": "spc",
  "files": [
    "rtl/spc_pkg.sv",
    "rtl/spc_sync.sv",
    "rtl/spc_reset_sync.sv",
    "rtl/spc_clock_gate.sv",
    "rtl/spc_sram.sv",
    "rtl/spc_region_decode.sv",
    "rtl/spc_tag_extend.sv",
    "rtl/spc_loader.sv",
    "rtl/spc_bank_array.sv",
    "rtl/spc_cand_queue.sv",
    "rtl/spc_window_layer.sv",
    "rtl/spc_window.sv",
    "rtl/spc_gather.sv",
    "rtl/spc_convert_lane.sv",
    "rtl/spc_convert.sv",
    "rtl/spc_error_counter.sv",
    "rtl/spc_front.sv",
    "rtl/spc_height_store.sv",
    "rtl/spc_pair_lane.sv",
    "rtl/spc_rank_sort.sv",
    "rtl/spc_rank_merge.sv",
    "rtl/spc_result.sv",
    "rtl/spc_back.sv",
    "rtl/spc_ring.sv",
    "rtl/spc_shadow.sv",
    "rtl/spc_tap.sv",
    "rtl/spc_status_tx.sv",
    "rtl/spc_bist.sv",
    "rtl/spc_core_ctrl.sv",
    "rtl/spc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0},
    {"port": "tck", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "defines": {"SPC_LANES": "8"},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "spc_tb",
    "files": [
      "tb/spc_model.sv",
      "tb/spc_jtag_driver.sv",
      "tb/spc_ring_driver.sv",
      "tb/spc_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases/mbist.svf"],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=result_order",
      "+test=bist,bist_pending",
      "+test=bist_fault +stuck_macro=u_queue.g_macro[1]",
      "+test=ring_update",
      "+test=ring_wait",
      "+test=reset_core",
      "+test=reset_ring,reset_tap,tap_update",
      "+test=aliasing",
      "+test=slots,slot_age,stale_match",
      "+test=reset_all,random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/spc_model.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/spc8.mk",
    "sdc": ["constraints/spc.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": ["doc/specification.rst", "doc/interface.rst"]}
}
