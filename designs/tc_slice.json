{
  "top": "tc_slice",
  "files": [
    "rtl/tc_pkg.sv",
    "rtl/tc_slice.sv",
    "rtl/tc_home.sv",
    "rtl/tc_home_skid.sv",
    "rtl/tc_home_window.sv",
    "rtl/tc_splitter.sv",
    "rtl/tc_merge.sv",
    "rtl/tc_bank.sv",
    "rtl/tc_bank_state.sv",
    "rtl/tc_bank_pins.sv",
    "rtl/tc_bank_fill.sv",
    "rtl/tc_alloc_bypass.sv",
    "rtl/tc_miss_queue.sv",
    "rtl/tc_lane_select.sv",
    "rtl/tc_sram_64x64.sv",
    "rtl/tc_sram_256x64.sv",
    "rtl/tc_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.4516,
      "target_ns": 6.4516
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tc_tb",
    "files": [
      "rtl/tc_pkg.sv",
      "rtl/mooreite_tc.sv",
      "rtl/tc_arbiter.sv",
      "rtl/tc_axi_master.sv",
      "rtl/tc_commit.sv",
      "rtl/tc_fill_path.sv",
      "rtl/tc_hub_status.sv",
      "rtl/tc_permuter.sv",
      "rtl/tc_port_stage.sv",
      "rtl/tc_quad_axis.sv",
      "rtl/tc_regs.sv",
      "rtl/tc_req_network.sv",
      "rtl/tc_reset_sync.sv",
      "rtl/tc_ret_network.sv",
      "rtl/tc_stamp.sv",
      "rtl/tc_sync.sv",
      "tb/tc_tb_pkg.sv",
      "tb/tc_l2_model.sv",
      "tb/tc_axil_driver.sv",
      "tb/tc_ref_model.sv",
      "tb/tc_tb.sv"
    ],
    "instance": "dut.u_slice0",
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
  "spec": "doc/plan.rst",
  "model": "tb/tc_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tc_slice.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}