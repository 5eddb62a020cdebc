// Receiver top: four link partitions, registers, read sequencer and read mux
module srx_top (
  input  logic         lclk0,
  input  logic [127:0] link0_data,
  input  logic [7:0]   link0_ctrl,
  input  logic         link0_valid,
  input  logic         link0_lock,

  input  logic         lclk1,
  input  logic [127:0] link1_data,
  input  logic [7:0]   link1_ctrl,
  input  logic         link1_valid,
  input  logic         link1_lock,

  input  logic         lclk2,
  input  logic [127:0] link2_data,
  input  logic [7:0]   link2_ctrl,
  input  logic         link2_valid,
  input  logic         link2_lock,

  input  logic         lclk3,
  input  logic [127:0] link3_data,
  input  logic [7:0]   link3_ctrl,
  input  logic         link3_valid,
  input  logic         link3_lock,

  input  logic         pclk,
  input  logic         aclk,
  input  logic         rst_n,

  input  logic         px_line_req,
  output logic [119:0] px_data,
  output logic         px_valid,
  output logic         px_line_start,
  output logic         px_frame_start,
  output logic         px_frame_sync,

  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [7:0]   s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [13:0]  scan_in,
  output logic [13:0]  scan_out
);

  // resets and the read gate
  logic pclk_rst_n;
  logic aclk_rst_n;
  logic rd_clk;
  logic rd_enable;

  srx_rst_ctrl u_rst_ctrl (
    .pclk       (pclk),
    .aclk       (aclk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .rd_enable  (rd_enable),
    .pclk_rst_n (pclk_rst_n),
    .aclk_rst_n (aclk_rst_n),
    .rd_clk     (rd_clk)
  );

  // partition status and read data
  // rd_valid stays open, because the sequencer times every stripe slot itself
  logic [3:0]       st_lock;
  logic [3:0]       st_live;
  logic [3:0]       st_frame_ready;
  logic [3:0][15:0] st_line_err;
  logic [3:0][15:0] st_lock_loss;
  logic [3:0][15:0] st_slip;
  logic [3:0]       rd_fill;
  logic [119:0]     rd_data0;
  logic [119:0]     rd_data1;
  logic [119:0]     rd_data2;
  logic [119:0]     rd_data3;

  // settings
  logic             panel_en;
  logic [3:0]       link_rst;
  logic [3:0]       clk_en;
  logic [8:0]       cfg_width;
  logic [10:0]      cfg_height;
  logic [3:0][5:0]  cfg_trim;
  logic [29:0]      safe_color;
  logic [15:0]      fsync_wait;
  logic [23:0]      frame_period;
  logic [3:0]       clr_err;
  logic [3:0]       clr_lock;
  logic [3:0]       clr_slip;
  logic             timer_running;

  srx_regs u_regs (
    .aclk          (aclk),
    .aclk_rst_n    (aclk_rst_n),
    .pclk          (pclk),
    .pclk_rst_n    (pclk_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .st_lock       (st_lock),
    .st_live       (st_live),
    .st_line_err   (st_line_err),
    .st_lock_loss  (st_lock_loss),
    .st_slip       (st_slip),
    .timer_running (timer_running),
    .panel_en      (panel_en),
    .link_rst      (link_rst),
    .clk_en        (clk_en),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .cfg_trim      (cfg_trim),
    .safe_color    (safe_color),
    .fsync_wait    (fsync_wait),
    .frame_period  (frame_period),
    .clr_err       (clr_err),
    .clr_lock      (clr_lock),
    .clr_slip      (clr_slip)
  );

  // read sequencer
  logic        frame_sync;
  logic [8:0]  line_width;
  logic        rd_req;
  logic [10:0] rd_line;
  logic [3:0]  rd_go;
  logic [1:0]  mux_sel;
  logic        mux_fill;
  logic        mux_valid;
  logic        mux_line_start;
  logic        mux_frame_start;

  srx_read_seq u_read_seq (
    .pclk            (pclk),
    .rd_clk          (rd_clk),
    .rst_n           (pclk_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .px_line_req     (px_line_req),
    .panel_en        (panel_en),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .fsync_wait      (fsync_wait),
    .frame_period    (frame_period),
    .link_rst        (link_rst),
    .clk_en          (clk_en),
    .st_lock         (st_lock),
    .st_live         (st_live),
    .st_frame_ready  (st_frame_ready),
    .frame_sync      (frame_sync),
    .timer_running   (timer_running),
    .line_width      (line_width),
    .rd_enable       (rd_enable),
    .rd_req          (rd_req),
    .rd_line         (rd_line),
    .rd_go           (rd_go),
    .mux_sel         (mux_sel),
    .mux_fill        (mux_fill),
    .mux_valid       (mux_valid),
    .mux_line_start  (mux_line_start),
    .mux_frame_start (mux_frame_start)
  );

  assign px_frame_sync = frame_sync;

  // read mux and pixel output
  srx_read_mux u_read_mux (
    .clk            (rd_clk),
    .rst_n          (pclk_rst_n),
    .rd_data0       (rd_data0),
    .rd_data1       (rd_data1),
    .rd_data2       (rd_data2),
    .rd_data3       (rd_data3),
    .rd_fill        (rd_fill),
    .sel            (mux_sel),
    .fill           (mux_fill),
    .valid          (mux_valid),
    .line_start     (mux_line_start),
    .frame_start    (mux_frame_start),
    .safe_color     (safe_color),
    .px_data        (px_data),
    .px_valid       (px_valid),
    .px_line_start  (px_line_start),
    .px_frame_start (px_frame_start)
  );

  // Chains 12 and 13 are the top's own and are stitched by the flow
  assign scan_out[13:12] = 2'b00;

  // link partition 0
  srx_link u_link0 (
    .lclk           (lclk0),
    .link_data      (link0_data),
    .link_ctrl      (link0_ctrl),
    .link_valid     (link0_valid),
    .link_lock      (link0_lock),
    .pclk           (pclk),
    .rst_n          (rst_n),
    .pclk_rst_n     (pclk_rst_n),
    .cfg_trim       (cfg_trim[0]),
    .cfg_width      (line_width),
    .ctl_link_rst   (link_rst[0]),
    .ctl_clk_en     (clk_en[0]),
    .ctl_rd_en      (rd_enable),
    .ctl_frame      (frame_sync),
    .ctl_clr_err    (clr_err[0]),
    .ctl_clr_lock   (clr_lock[0]),
    .ctl_clr_slip   (clr_slip[0]),
    .rd_req         (rd_req),
    .rd_line        (rd_line),
    .rd_go          (rd_go[0]),
    .rd_data        (rd_data0),
    .rd_valid       (),
    .rd_fill        (rd_fill[0]),
    .st_lock        (st_lock[0]),
    .st_live        (st_live[0]),
    .st_frame_ready (st_frame_ready[0]),
    .st_line_err    (st_line_err[0]),
    .st_lock_loss   (st_lock_loss[0]),
    .st_slip        (st_slip[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[2:0]),
    .scan_out       (scan_out[2:0])
  );

  // link partition 1
  srx_link u_link1 (
    .lclk           (lclk1),
    .link_data      (link1_data),
    .link_ctrl      (link1_ctrl),
    .link_valid     (link1_valid),
    .link_lock      (link1_lock),
    .pclk           (pclk),
    .rst_n          (rst_n),
    .pclk_rst_n     (pclk_rst_n),
    .cfg_trim       (cfg_trim[1]),
    .cfg_width      (line_width),
    .ctl_link_rst   (link_rst[1]),
    .ctl_clk_en     (clk_en[1]),
    .ctl_rd_en      (rd_enable),
    .ctl_frame      (frame_sync),
    .ctl_clr_err    (clr_err[1]),
    .ctl_clr_lock   (clr_lock[1]),
    .ctl_clr_slip   (clr_slip[1]),
    .rd_req         (rd_req),
    .rd_line        (rd_line),
    .rd_go          (rd_go[1]),
    .rd_data        (rd_data1),
    .rd_valid       (),
    .rd_fill        (rd_fill[1]),
    .st_lock        (st_lock[1]),
    .st_live        (st_live[1]),
    .st_frame_ready (st_frame_ready[1]),
    .st_line_err    (st_line_err[1]),
    .st_lock_loss   (st_lock_loss[1]),
    .st_slip        (st_slip[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:3]),
    .scan_out       (scan_out[5:3])
  );

  // link partition 2
  srx_link u_link2 (
    .lclk           (lclk2),
    .link_data      (link2_data),
    .link_ctrl      (link2_ctrl),
    .link_valid     (link2_valid),
    .link_lock      (link2_lock),
    .pclk           (pclk),
    .rst_n          (rst_n),
    .pclk_rst_n     (pclk_rst_n),
    .cfg_trim       (cfg_trim[2]),
    .cfg_width      (line_width),
    .ctl_link_rst   (link_rst[2]),
    .ctl_clk_en     (clk_en[2]),
    .ctl_rd_en      (rd_enable),
    .ctl_frame      (frame_sync),
    .ctl_clr_err    (clr_err[2]),
    .ctl_clr_lock   (clr_lock[2]),
    .ctl_clr_slip   (clr_slip[2]),
    .rd_req         (rd_req),
    .rd_line        (rd_line),
    .rd_go          (rd_go[2]),
    .rd_data        (rd_data2),
    .rd_valid       (),
    .rd_fill        (rd_fill[2]),
    .st_lock        (st_lock[2]),
    .st_live        (st_live[2]),
    .st_frame_ready (st_frame_ready[2]),
    .st_line_err    (st_line_err[2]),
    .st_lock_loss   (st_lock_loss[2]),
    .st_slip        (st_slip[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[8:6]),
    .scan_out       (scan_out[8:6])
  );

  // link partition 3
  srx_link u_link3 (
    .lclk           (lclk3),
    .link_data      (link3_data),
    .link_ctrl      (link3_ctrl),
    .link_valid     (link3_valid),
    .link_lock      (link3_lock),
    .pclk           (pclk),
    .rst_n          (rst_n),
    .pclk_rst_n     (pclk_rst_n),
    .cfg_trim       (cfg_trim[3]),
    .cfg_width      (line_width),
    .ctl_link_rst   (link_rst[3]),
    .ctl_clk_en     (clk_en[3]),
    .ctl_rd_en      (rd_enable),
    .ctl_frame      (frame_sync),
    .ctl_clr_err    (clr_err[3]),
    .ctl_clr_lock   (clr_lock[3]),
    .ctl_clr_slip   (clr_slip[3]),
    .rd_req         (rd_req),
    .rd_line        (rd_line),
    .rd_go          (rd_go[3]),
    .rd_data        (rd_data3),
    .rd_valid       (),
    .rd_fill        (rd_fill[3]),
    .st_lock        (st_lock[3]),
    .st_live        (st_live[3]),
    .st_frame_ready (st_frame_ready[3]),
    .st_line_err    (st_line_err[3]),
    .st_lock_loss   (st_lock_loss[3]),
    .st_slip        (st_slip[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:9]),
    .scan_out       (scan_out[11:9])
  );

endmodule
