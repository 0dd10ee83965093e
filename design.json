{
  "top": "saluda",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sd_pipe.sv",
    "rtl/apb_slave.sv",
    "rtl/cdc_handshake.sv",
    "rtl/config_regs.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/capture.sv",
    "rtl/header_store.sv",
    "rtl/tracking.sv",
    "rtl/tap_link.sv",
    "rtl/cand_mag.sv",
    "rtl/replica_gen.sv",
    "rtl/corr_lane.sv",
    "rtl/lane_array.sv",
    "rtl/profile_writeback.sv",
    "rtl/peak_compare.sv",
    "rtl/tap_list.sv",
    "rtl/sidelobe_store.sv",
    "rtl/pursuit_slice.sv",
    "rtl/pursuit_ctrl.sv",
    "rtl/saluda.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.348,
      "target_ns": 7.348
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "saluda_tb",
    "files": [
      "tb/saluda_tb_pkg.sv",
      "tb/saluda_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=nominal",
      "+test=peak",
      "+test=mbist",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=apb",
      "+test=overrun",
      "+test=search_track",
      "+test=fullscale",
      "+test=list_info",
      "+test=reset_core_edge"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/saluda_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
