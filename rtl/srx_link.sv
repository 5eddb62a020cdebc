// Link partition: lclk front end and line writer, line store, pclk line reader
module srx_link #(
  parameter int DESKEW_DEPTH = 12
) (
  input  logic         lclk,
  input  logic [127:0] link_data,
  input  logic [7:0]   link_ctrl,
  input  logic         link_valid,
  input  logic         link_lock,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         pclk_rst_n,
  input  logic [5:0]   cfg_trim,
  input  logic [8:0]   cfg_width,
  input  logic         ctl_link_rst,
  input  logic         ctl_clk_en,
  input  logic         ctl_rd_en,
  input  logic         ctl_frame,
  input  logic         ctl_clr_err,
  input  logic         ctl_clr_lock,
  input  logic         ctl_clr_slip,
  input  logic         rd_req,
  input  logic [10:0]  rd_line,
  input  logic         rd_go,
  output logic [119:0] rd_data,
  output logic         rd_valid,
  output logic         rd_fill,
  output logic         st_lock,
  output logic         st_live,
  output logic         st_frame_ready,
  output logic [15:0]  st_line_err,
  output logic [15:0]  st_lock_loss,
  output logic [15:0]  st_slip,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [2:0]   scan_in,
  output logic [2:0]   scan_out
);

  logic         test_enable;
  logic         lclk_rst_n;
  logic         gclk;
  logic         link_down;
  logic         link_search;
  logic         link_aligned;
  logic         link_live;
  logic         lanes_aligned;
  logic         align_lost;
  logic         row_valid;
  logic [127:0] row_data;
  logic [7:0]   row_ctrl;
  logic         header;
  logic [10:0]  header_line;
  logic         payload;
  logic         word_error;
  logic         trailer;
  logic         crc_ok;
  logic         cut;
  logic         frame_start;
  logic         bad_limit;
  logic [31:0]  crc;
  logic [5:0]   active_trim;
  logic [8:0]   active_width;
  logic         line_start;
  logic [10:0]  line_number;
  logic         word_valid;
  logic [119:0] word;
  logic         line_end;
  logic         line_good;
  logic         mem_wen;
  logic [9:0]   mem_waddr;
  logic [119:0] mem_din;
  logic [3:0]   count_gray;
  logic [87:0]  tags;
  logic         mem_clk;
  logic         mem_ren;
  logic [9:0]   mem_raddr;
  logic [119:0] mem_dout;

  assign test_enable = scan_en | test_mode;

  // The chains are stitched by the flow
  assign scan_out = '0;

  // Link side
  srx_link_ctrl u_link_ctrl (
    .lclk          (lclk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .link_lock     (link_lock),
    .ctl_link_rst  (ctl_link_rst),
    .ctl_clk_en    (ctl_clk_en),
    .lanes_aligned (lanes_aligned),
    .align_lost    (align_lost),
    .frame_start   (frame_start),
    .bad_limit     (bad_limit),
    .lclk_rst_n    (lclk_rst_n),
    .gclk          (gclk),
    .link_down     (link_down),
    .link_search   (link_search),
    .link_aligned  (link_aligned),
    .link_live     (link_live)
  );

  srx_deskew #(.DEPTH(DESKEW_DEPTH)) u_deskew (
    .clk           (gclk),
    .rst_n         (lclk_rst_n),
    .test_enable   (test_enable),
    .link_down     (link_down),
    .link_search   (link_search),
    .link_data     (link_data),
    .link_ctrl     (link_ctrl),
    .link_valid    (link_valid),
    .lanes_aligned (lanes_aligned),
    .align_lost    (align_lost),
    .row_valid     (row_valid),
    .row_data      (row_data),
    .row_ctrl      (row_ctrl)
  );

  srx_framer u_framer (
    .clk          (gclk),
    .rst_n        (lclk_rst_n),
    .link_down    (link_down),
    .link_search  (link_search),
    .link_aligned (link_aligned),
    .link_live    (link_live),
    .row_valid    (row_valid),
    .row_data     (row_data),
    .row_ctrl     (row_ctrl),
    .crc          (crc),
    .line_end     (line_end),
    .line_good    (line_good),
    .header       (header),
    .header_line  (header_line),
    .payload      (payload),
    .word_error   (word_error),
    .trailer      (trailer),
    .crc_ok       (crc_ok),
    .cut          (cut),
    .frame_start  (frame_start),
    .bad_limit    (bad_limit)
  );

  srx_crc128 u_crc (
    .clk         (gclk),
    .test_enable (test_enable),
    .start       (header),
    .update      (payload),
    .data        (row_data),
    .crc         (crc)
  );

  srx_cfg_shadow u_cfg_shadow (
    .pclk        (pclk),
    .pclk_rst_n  (pclk_rst_n),
    .lclk        (gclk),
    .lclk_rst_n  (lclk_rst_n),
    .test_enable (test_enable),
    .cfg_trim    (cfg_trim),
    .cfg_width   (cfg_width),
    .link_live   (link_live),
    .frame_start (frame_start),
    .trim        (active_trim),
    .width       (active_width)
  );

  srx_trim u_trim (
    .clk          (gclk),
    .rst_n        (lclk_rst_n),
    .test_enable  (test_enable),
    .link_down    (link_down),
    .cfg_trim     (active_trim),
    .cfg_width    (active_width),
    .header       (header),
    .header_line  (header_line),
    .payload      (payload),
    .payload_data (row_data),
    .word_error   (word_error),
    .trailer      (trailer),
    .crc_ok       (crc_ok),
    .cut          (cut),
    .line_start   (line_start),
    .line_number  (line_number),
    .word_valid   (word_valid),
    .word         (word),
    .line_end     (line_end),
    .line_good    (line_good)
  );

  srx_line_writer u_writer (
    .clk         (gclk),
    .rst_n       (lclk_rst_n),
    .test_enable (test_enable),
    .line_start  (line_start),
    .line_number (line_number),
    .word_valid  (word_valid),
    .word        (word),
    .line_end    (line_end),
    .line_good   (line_good),
    .mem_wen     (mem_wen),
    .mem_addr    (mem_waddr),
    .mem_din     (mem_din),
    .count_gray  (count_gray),
    .tags        (tags)
  );

  // Line store
  srx_line_store u_store (
    .a_clk  (gclk),
    .a_wen  (mem_wen),
    .a_addr (mem_waddr),
    .a_din  (mem_din),
    .b_clk  (mem_clk),
    .b_ren  (mem_ren),
    .b_addr (mem_raddr),
    .b_dout (mem_dout)
  );

  // Panel side
  srx_line_reader u_reader (
    .pclk           (pclk),
    .pclk_rst_n     (pclk_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .count_gray     (count_gray),
    .tags           (tags),
    .link_live      (link_live),
    .link_lock      (link_lock | test_mode),
    .cfg_width      (cfg_width),
    .ctl_link_rst   (ctl_link_rst),
    .ctl_clk_en     (ctl_clk_en),
    .ctl_rd_en      (ctl_rd_en),
    .ctl_frame      (ctl_frame),
    .ctl_clr_err    (ctl_clr_err),
    .ctl_clr_lock   (ctl_clr_lock),
    .ctl_clr_slip   (ctl_clr_slip),
    .rd_req         (rd_req),
    .rd_line        (rd_line),
    .rd_go          (rd_go),
    .rd_data        (rd_data),
    .rd_valid       (rd_valid),
    .rd_fill        (rd_fill),
    .st_lock        (st_lock),
    .st_live        (st_live),
    .st_frame_ready (st_frame_ready),
    .st_line_err    (st_line_err),
    .st_lock_loss   (st_lock_loss),
    .st_slip        (st_slip),
    .mem_clk        (mem_clk),
    .mem_ren        (mem_ren),
    .mem_addr       (mem_raddr),
    .mem_dout       (mem_dout)
  );

endmodule
