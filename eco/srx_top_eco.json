{
  "top": "srx_top",
  "files": [
    "build/eco/src/rtl/srx_sync.sv",
    "build/eco/src/rtl/srx_reset_sync.sv",
    "build/eco/src/rtl/srx_clock_gate.sv",
    "build/eco/src/rtl/srx_sram_2p.sv",
    "build/eco/src/rtl/srx_crc128.sv",
    "build/eco/src/rtl/srx_link_ctrl.sv",
    "build/eco/src/rtl/srx_deskew.sv",
    "build/eco/src/rtl/srx_framer.sv",
    "build/eco/src/rtl/srx_trim.sv",
    "build/eco/src/rtl/srx_cfg_shadow.sv",
    "build/eco/src/rtl/srx_line_writer.sv",
    "build/eco/src/rtl/srx_line_store.sv",
    "build/eco/src/rtl/srx_line_reader.sv",
    "build/eco/src/rtl/srx_link.sv",
    "build/eco/src/rtl/srx_rst_ctrl.sv",
    "build/eco/src/rtl/srx_regs.sv",
    "build/eco/src/rtl/srx_read_seq.sv",
    "build/eco/src/rtl/srx_read_mux.sv",
    "build/eco/src/rtl/srx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "aclk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "lclk0", "period_ns": 26.658, "target_ns": 26.658},
    {"port": "lclk1", "period_ns": 26.658, "target_ns": 26.658},
    {"port": "lclk2", "period_ns": 26.658, "target_ns": 26.658},
    {"port": "lclk3", "period_ns": 26.658, "target_ns": 26.658}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "srx_tb",
    "files": ["build/eco/src/tb/srx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=link_stop", "+test=crc_errors", "+test=trim", "+test=skew",
                 "+test=resets,reset_in_flight +verilator+rand+reset+2 +verilator+seed+11",
                 "+test=axi,strobes,strobe_traffic,test_mode", "+test=idle,saturation", "+test=panel_gate", "+test=drift",
                 "+test=cfg_change,cfg_handshake", "+test=link_faults"]
  },
  "spec": "doc/specification.rst",
  "model": "model/srx_ref.py",
  "macros": ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "srx_link"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/srx_top/config.mk", "sdc": ["constraints/srx_top_func.sdc"]},
  "goal": {"figure": "bench_pixels_per_pclk", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
