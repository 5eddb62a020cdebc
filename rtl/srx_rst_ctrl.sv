// Chip reset synchronizers for pclk and aclk, and the root gate of the top's read datapath
module srx_rst_ctrl (
  input  logic pclk,
  input  logic aclk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic rd_enable,
  output logic pclk_rst_n,
  output logic aclk_rst_n,
  output logic rd_clk
);

  // pclk reset, on the ungated branch
  srx_reset_sync u_pclk_sync (
    .clk        (pclk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (pclk_rst_n)
  );

  // aclk reset
  srx_reset_sync u_aclk_sync (
    .clk        (aclk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (aclk_rst_n)
  );

  // read datapath gate
  // The gate is also open while the pclk reset is applied, so that the flops behind it are
  // cleared at the first pclk edge even where a simulator sees the reset only as an edge.
  srx_clock_gate u_rd_gate (
    .clk         (pclk),
    .enable      (rd_enable | ~pclk_rst_n),
    .test_enable (scan_en | test_mode),
    .gclk        (rd_clk)
  );

endmodule
