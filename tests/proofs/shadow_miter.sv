// srx_cfg_shadow against its mutant copy, same inputs, outputs compared
module shadow_miter (
  input logic       pclk,
  input logic       pclk_rst_n,
  input logic       lclk,
  input logic       lclk_rst_n,
  input logic       test_enable,
  input logic [5:0] cfg_trim,
  input logic [8:0] cfg_width,
  input logic       link_live,
  input logic       frame_start
);

  logic [5:0] trim_original;
  logic [5:0] trim_mutant;
  logic [8:0] width_original;
  logic [8:0] width_mutant;

  srx_cfg_shadow u_original (
    .pclk, .pclk_rst_n, .lclk, .lclk_rst_n, .test_enable, .cfg_trim, .cfg_width, .link_live, .frame_start,
    .trim  (trim_original),
    .width (width_original)
  );

  srx_cfg_shadow_mutant u_mutant (
    .pclk, .pclk_rst_n, .lclk, .lclk_rst_n, .test_enable, .cfg_trim, .cfg_width, .link_live, .frame_start,
    .trim  (trim_mutant),
    .width (width_mutant)
  );

  // Environment
  reg started = 1'b0;

  always @(posedge lclk)
    started <= 1'b1;

  always @* begin
    if (!started)
      assume (!pclk_rst_n && !lclk_rst_n);
`ifndef FREE_TEST_ENABLE
    assume (!test_enable);
`endif
  end

  // Equivalence
  always @*
    if (started)
      assert (trim_original == trim_mutant && width_original == width_mutant);

endmodule
