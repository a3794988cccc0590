{
  "top": "mooreite_tc",
  "files": [
    "build/eco2/rtl/tc_pkg.sv",
    "build/eco2/rtl/mooreite_tc.sv",
    "build/eco2/rtl/tc_alloc_bypass.sv",
    "build/eco2/rtl/tc_arbiter.sv",
    "build/eco2/rtl/tc_axi_master.sv",
    "build/eco2/rtl/tc_bank.sv",
    "build/eco2/rtl/tc_bank_fill.sv",
    "build/eco2/rtl/tc_bank_pins.sv",
    "build/eco2/rtl/tc_bank_state.sv",
    "build/eco2/rtl/tc_clock_gate.sv",
    "build/eco2/rtl/tc_commit.sv",
    "build/eco2/rtl/tc_fill_path.sv",
    "build/eco2/rtl/tc_home.sv",
    "build/eco2/rtl/tc_home_skid.sv",
    "build/eco2/rtl/tc_home_window.sv",
    "build/eco2/rtl/tc_hub_status.sv",
    "build/eco2/rtl/tc_lane_select.sv",
    "build/eco2/rtl/tc_merge.sv",
    "build/eco2/rtl/tc_miss_queue.sv",
    "build/eco2/rtl/tc_permuter.sv",
    "build/eco2/rtl/tc_port_stage.sv",
    "build/eco2/rtl/tc_quad_axis.sv",
    "build/eco2/rtl/tc_regs.sv",
    "build/eco2/rtl/tc_req_network.sv",
    "build/eco2/rtl/tc_reset_sync.sv",
    "build/eco2/rtl/tc_ret_network.sv",
    "build/eco2/rtl/tc_slice.sv",
    "build/eco2/rtl/tc_splitter.sv",
    "build/eco2/rtl/tc_sram_256x64.sv",
    "build/eco2/rtl/tc_sram_64x64.sv",
    "build/eco2/rtl/tc_stamp.sv",
    "build/eco2/rtl/tc_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.4516,
      "target_ns": 6.4516
    },
    {
      "port": "cfg_clk",
      "period_ns": 12.9032,
      "target_ns": 12.9032
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tc_tb",
    "files": [
      "build/eco2/tb/tc_tb_pkg.sv",
      "build/eco2/tb/tc_l2_model.sv",
      "build/eco2/tb/tc_axil_driver.sv",
      "build/eco2/tb/tc_ref_model.sv",
      "build/eco2/tb/tc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=conflict",
      "+test=phase",
      "+test=miss",
      "+test=commit",
      "+test=reset",
      "+test=error",
      "+test=regs",
      "+test=stamp",
      "+test=rule",
      "+test=random +seed=1 +rounds=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/tb/tc_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "tc_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mooreite_tc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quads_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
