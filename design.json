{
  "top": "srx_top",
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
    "rtl/srx_link.sv",
    "rtl/srx_rst_ctrl.sv",
    "rtl/srx_regs.sv",
    "rtl/srx_read_seq.sv",
    "rtl/srx_read_mux.sv",
    "rtl/srx_top.sv"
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
    "files": ["tb/srx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=link_stop", "+test=crc_errors,empty_line,bad_lines", "+test=trim",
                 "+test=skew,deskew_gap", "+test=resets,reset_in_flight +verilator+rand+reset+2 +verilator+seed+11",
                 "+test=axi,strobes,strobe_traffic,test_mode", "+test=idle,saturation", "+test=panel_gate",
                 "+test=drift,timer_return,timer_bounce", "+test=cfg_change,cfg_handshake", "+test=link_faults"]
  },
  "spec": "doc/specification.rst",
  "model": "model/srx_ref.py",
  "macros": ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "srx_link"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/srx_top/config.mk", "sdc": ["constraints/srx_top_func.sdc"]},
  "goal": {"figure": "bench_pixels_per_pclk", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
