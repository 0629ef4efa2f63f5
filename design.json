{
  "top": "bateleur_dsa",
  "files": [
    "rtl/common/dsa_pkg.sv",
    "rtl/common/age_order.sv",
    "rtl/common/dsa_clock_gate.sv",
    "rtl/common/dsa_reset_sync.sv",
    "rtl/common/dsa_sync.sv",
    "rtl/slice/addr_depth.sv",
    "rtl/slice/addr_meta.sv",
    "rtl/slice/addr_stencil.sv",
    "rtl/slice/coalescer.sv",
    "rtl/slice/field_pipe.sv",
    "rtl/slice/dsa_slice.sv",
    "rtl/slice/meta_cache.sv",
    "rtl/slice/meta_sram.sv",
    "rtl/slice/slice_egress.sv",
    "rtl/slice/slice_ingress.sv",
    "rtl/slice/slice_mbist.sv",
    "rtl/top/bateleur_dsa.sv",
    "rtl/top/cfg_ring.sv",
    "rtl/top/commit_ctrl.sv",
    "rtl/top/desc_table.sv",
    "rtl/top/distributor.sv",
    "rtl/top/dsa_occ.sv",
    "rtl/top/dsa_tap.sv",
    "rtl/top/dsa_test_ctrl.sv",
    "rtl/top/fill_router.sv",
    "rtl/top/mbist_ctrl.sv",
    "rtl/top/quad_ingress.sv",
    "rtl/top/quad_window.sv",
    "rtl/top/rr_arbiter.sv",
    "rtl/top/skid_buffer.sv",
    "rtl/top/xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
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
    "top": "bateleur_dsa_tb",
    "files": [
      "rtl/models/fakeram7_128x64.sv",
      "tb/dsa_tb_pkg.sv",
      "tb/dsa_ring_driver.sv",
      "tb/dsa_tap_driver.sv",
      "tb/bateleur_dsa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_tap",
      "+test=commit",
      "+test=bist",
      "+test=meta_stress",
      "+test=credits",
      "+test=models",
      "+test=mbist_fault +sram_fault=u_slice_5.g_plane[1] +sram_fault_address=77"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ref/cycle.py",
  "macros": [
    "fakeram7_128x64",
    "dsa_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bateleur_dsa/config.tcl",
    "sdc": [
      "constraints/bateleur_dsa/func.sdc"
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
