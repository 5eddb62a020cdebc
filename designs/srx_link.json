{
  "top": "srx_link",
  "files": [
    "rtl/srx_sync.sv",
    "rtl/srx_reset_sync.sv",
    "rtl/srx_clock_gate.sv",
    "rtl/srx_sram_2p.sv",
    "rtl/srx_crc128.sv",
    "rtl/srx_link_ctrl.sv",
    "rtl/srx_deskew.sv",
    "rtl/srx_framer.sv",
    "rtl/srx_trim.sv",
    "rtl/srx_cfg_shadow.sv",
    "rtl/srx_line_writer.sv",
    "rtl/srx_line_store.sv",
    "rtl/srx_line_reader.sv",
    "rtl/srx_link.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "lclk",
      "period_ns": 26.658,
      "target_ns": 26.658
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srx_tb",
    "files": [
      "rtl/srx_rst_ctrl.sv",
      "rtl/srx_regs.sv",
      "rtl/srx_read_seq.sv",
      "rtl/srx_read_mux.sv",
      "rtl/srx_top.sv",
      "tb/srx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_link0",
    "plusargs": [
      "+test=workload",
      "+test=link_stop",
      "+test=crc_errors,empty_line,bad_lines",
      "+test=trim",
      "+test=skew,deskew_gap",
      "+test=resets,reset_in_flight +verilator+rand+reset+2 +verilator+seed+11",
      "+test=axi,test_mode",
      "+test=idle,saturation",
      "+test=panel_gate",
      "+test=drift",
      "+test=cfg_change,cfg_handshake",
      "+test=link_faults"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/srx_ref.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/srx_link/config.mk",
    "sdc": [
      "constraints/srx_link.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_pixels_per_lclk",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
