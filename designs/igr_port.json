{
  "top": "igr_port",
  "files": [
    "rtl/igr_pkg.sv",
    "rtl/igr_sync.sv",
    "rtl/igr_sram_256x128.sv",
    "rtl/igr_sram_256x32.sv",
    "rtl/igr_deskew.sv",
    "rtl/igr_reasm.sv",
    "rtl/igr_parse.sv",
    "rtl/igr_vlbm_alloc.sv",
    "rtl/igr_vlbm_credit.sv",
    "rtl/igr_vlbm_link.sv",
    "rtl/igr_vlbm.sv",
    "rtl/igr_buf_desc.sv",
    "rtl/igr_buf_read.sv",
    "rtl/igr_buf.sv",
    "rtl/igr_port_regs.sv",
    "rtl/igr_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.969697,
      "target_ns": 0.969697
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "igr_cluster_tb",
    "files": [
      "rtl/igr_reset_sync.sv",
      "rtl/igr_clock_gate.sv",
      "rtl/igr_test_ctrl.sv",
      "rtl/igr_xbar_retime.sv",
      "rtl/igr_ahb.sv",
      "rtl/igr_top_regs.sv",
      "rtl/igr_cluster.sv",
      "tb/igr_tb_pkg.sv",
      "tb/igr_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=saturation,runaway_length",
      "+test=reset_core",
      "+test=reset_fabric,ahb_reset_cut",
      "+test=reset_port,overrun_behind",
      "+test=skew,framing_after_end,link_short_framing",
      "+test=max_packets,reasm_link_burst",
      "+test=drain",
      "+test=pool,abort_credit_vl,vl15_pool_drop",
      "+test=errors,reasm_cut_packets",
      "+test=descriptors,desc_double_stall",
      "+test=scan,reasm_link_rate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/igr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/igr_port.cfg.tcl",
    "sdc": [
      "flow/sdc/igr_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "read_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
