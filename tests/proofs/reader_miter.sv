// srx_line_reader against its mutant copy, same inputs, outputs compared out of reset
module reader_miter (
  input logic         pclk,
  input logic         pclk_rst_n,
  input logic         scan_en,
  input logic         test_mode,
  input logic [3:0]   count_gray,
  input logic [87:0]  tags,
  input logic         link_live,
  input logic         link_lock,
  input logic [8:0]   cfg_width,
  input logic         ctl_link_rst,
  input logic         ctl_clk_en,
  input logic         ctl_rd_en,
  input logic         ctl_frame,
  input logic         ctl_clr_err,
  input logic         ctl_clr_lock,
  input logic         ctl_clr_slip,
  input logic         rd_req,
  input logic [10:0]  rd_line,
  input logic         rd_go,
  input logic [119:0] mem_dout
);

  logic [119:0] rd_data_original, rd_data_mutant;
  logic         rd_valid_original, rd_valid_mutant;
  logic         rd_fill_original, rd_fill_mutant;
  logic         st_lock_original, st_lock_mutant;
  logic         st_live_original, st_live_mutant;
  logic         st_frame_ready_original, st_frame_ready_mutant;
  logic [15:0]  st_line_err_original, st_line_err_mutant;
  logic [15:0]  st_lock_loss_original, st_lock_loss_mutant;
  logic [15:0]  st_slip_original, st_slip_mutant;
  logic         mem_clk_original, mem_clk_mutant;
  logic         mem_ren_original, mem_ren_mutant;
  logic [9:0]   mem_addr_original, mem_addr_mutant;

  srx_line_reader u_original (
    .pclk, .pclk_rst_n, .scan_en, .test_mode, .count_gray, .tags, .link_live, .link_lock, .cfg_width,
    .ctl_link_rst, .ctl_clk_en, .ctl_rd_en, .ctl_frame, .ctl_clr_err, .ctl_clr_lock, .ctl_clr_slip,
    .rd_req, .rd_line, .rd_go, .mem_dout,
    .rd_data        (rd_data_original),
    .rd_valid       (rd_valid_original),
    .rd_fill        (rd_fill_original),
    .st_lock        (st_lock_original),
    .st_live        (st_live_original),
    .st_frame_ready (st_frame_ready_original),
    .st_line_err    (st_line_err_original),
    .st_lock_loss   (st_lock_loss_original),
    .st_slip        (st_slip_original),
    .mem_clk        (mem_clk_original),
    .mem_ren        (mem_ren_original),
    .mem_addr       (mem_addr_original)
  );

  srx_line_reader_mutant u_mutant (
    .pclk, .pclk_rst_n, .scan_en, .test_mode, .count_gray, .tags, .link_live, .link_lock, .cfg_width,
    .ctl_link_rst, .ctl_clk_en, .ctl_rd_en, .ctl_frame, .ctl_clr_err, .ctl_clr_lock, .ctl_clr_slip,
    .rd_req, .rd_line, .rd_go, .mem_dout,
    .rd_data        (rd_data_mutant),
    .rd_valid       (rd_valid_mutant),
    .rd_fill        (rd_fill_mutant),
    .st_lock        (st_lock_mutant),
    .st_live        (st_live_mutant),
    .st_frame_ready (st_frame_ready_mutant),
    .st_line_err    (st_line_err_mutant),
    .st_lock_loss   (st_lock_loss_mutant),
    .st_slip        (st_slip_mutant),
    .mem_clk        (mem_clk_mutant),
    .mem_ren        (mem_ren_mutant),
    .mem_addr       (mem_addr_mutant)
  );

  // Environment of the partition in srx_top. The top's reset synchronizer
  // releases pclk_rst_n only at a pclk edge, after at least one edge that saw
  // it low, and the top flops behind rd_go, rd_req and the ctl pulses are
  // cleared by the same reset. The test inputs stay low in functional mode.
  (* gclk *) reg formal_clk;
  reg started = 1'b0;
  reg pclk_last = 1'b0;
  reg reset_last = 1'b0;
  reg edge_in_reset = 1'b0;

  always @(posedge formal_clk) begin
    started <= 1'b1;
    pclk_last <= pclk;
    reset_last <= pclk_rst_n;
    if (pclk_rst_n)
      edge_in_reset <= 1'b0;
    else if (pclk && !pclk_last && !reset_last)
      edge_in_reset <= 1'b1;
  end

  always @* begin
    assume (!scan_en && !test_mode);
    if (!started)
      assume (!pclk_rst_n && !pclk);
`ifndef LOOSE_RESET
    if (pclk_rst_n && !reset_last)
      assume (edge_in_reset && pclk && !pclk_last);
`endif
    if (!pclk_rst_n)
      assume (!rd_go && !rd_req && !ctl_frame && !ctl_clr_err && !ctl_clr_lock && !ctl_clr_slip);
  end

  // Equivalence, from the step after the release on
  always @*
    if (started && pclk_rst_n && reset_last)
      assert (rd_data_original == rd_data_mutant && rd_valid_original == rd_valid_mutant
              && rd_fill_original == rd_fill_mutant && st_lock_original == st_lock_mutant
              && st_live_original == st_live_mutant && st_frame_ready_original == st_frame_ready_mutant
              && st_line_err_original == st_line_err_mutant && st_lock_loss_original == st_lock_loss_mutant
              && st_slip_original == st_slip_mutant && mem_clk_original == mem_clk_mutant
              && mem_ren_original == mem_ren_mutant && mem_addr_original == mem_addr_mutant);

endmodule
