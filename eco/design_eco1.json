{
  "top": "saluda",
  "files": [
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/sync_2ff.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/sram_256x48.sv",
    "build/eco1/src/rtl/sram_64x64.sv",
    "build/eco1/src/rtl/sram_256x32.sv",
    "build/eco1/src/rtl/sd_pipe.sv",
    "build/eco1/src/rtl/apb_slave.sv",
    "build/eco1/src/rtl/cdc_handshake.sv",
    "build/eco1/src/rtl/config_regs.sv",
    "build/eco1/src/rtl/mbist_ctrl.sv",
    "build/eco1/src/rtl/capture.sv",
    "build/eco1/src/rtl/header_store.sv",
    "build/eco1/src/rtl/tracking.sv",
    "build/eco1/src/rtl/tap_link.sv",
    "build/eco1/src/rtl/cand_mag.sv",
    "build/eco1/src/rtl/replica_gen.sv",
    "build/eco1/src/rtl/corr_lane.sv",
    "build/eco1/src/rtl/lane_array.sv",
    "build/eco1/src/rtl/profile_writeback.sv",
    "build/eco1/src/rtl/peak_compare.sv",
    "build/eco1/src/rtl/tap_list.sv",
    "build/eco1/src/rtl/sidelobe_store.sv",
    "build/eco1/src/rtl/pursuit_slice.sv",
    "build/eco1/src/rtl/pursuit_ctrl.sv",
    "build/eco1/src/rtl/saluda.sv"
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
      "build/eco1/src/tb/saluda_tb_pkg.sv",
      "build/eco1/src/tb/saluda_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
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
      "+test=list_info"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/model/saluda_model.py",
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
