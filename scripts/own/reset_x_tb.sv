// Four-state check that no control output of srx_top is unknown after reset
`timescale 1ns/1ps
module reset_x_tb;

  logic         lclk0 = 0, lclk1 = 0, lclk2 = 0, lclk3 = 0;
  logic         pclk = 0, aclk = 0, rst_n = 0;
  logic [127:0] link_data = '0;
  logic [7:0]   link_ctrl = '0;
  logic         link_valid = 0, link_lock = 0;
  logic         px_line_req = 0;
  logic [119:0] px_data;
  logic         px_valid, px_line_start, px_frame_start, px_frame_sync;
  logic         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  logic [1:0]   s_axi_bresp, s_axi_rresp;
  logic [31:0]  s_axi_rdata;
  logic [13:0]  scan_out;

  srx_top dut (
    .lclk0(lclk0), .link0_data(link_data), .link0_ctrl(link_ctrl), .link0_valid(link_valid), .link0_lock(link_lock),
    .lclk1(lclk1), .link1_data(link_data), .link1_ctrl(link_ctrl), .link1_valid(link_valid), .link1_lock(link_lock),
    .lclk2(lclk2), .link2_data(link_data), .link2_ctrl(link_ctrl), .link2_valid(link_valid), .link2_lock(link_lock),
    .lclk3(lclk3), .link3_data(link_data), .link3_ctrl(link_ctrl), .link3_valid(link_valid), .link3_lock(link_lock),
    .pclk(pclk), .aclk(aclk), .rst_n(rst_n),
    .px_line_req(px_line_req), .px_data(px_data), .px_valid(px_valid), .px_line_start(px_line_start),
    .px_frame_start(px_frame_start), .px_frame_sync(px_frame_sync),
    .s_axi_awaddr(8'h00), .s_axi_awvalid(1'b0), .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'h0), .s_axi_wstrb(4'h0), .s_axi_wvalid(1'b0), .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp), .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(1'b0),
    .s_axi_araddr(8'h00), .s_axi_arvalid(1'b0), .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp), .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(1'b0),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(14'h0), .scan_out(scan_out)
  );

  // Clocks: aclk is pclk divided by 2 with rising edges aligned
  always #5 pclk = ~pclk;
  always @(posedge pclk) aclk <= ~aclk;
  always #13.329 lclk0 = ~lclk0;
  always #13.331 lclk1 = ~lclk1;
  always #13.327 lclk2 = ~lclk2;
  always #13.333 lclk3 = ~lclk3;

  // Control outputs, sampled on every pclk edge from the first cycle of the reset on
  wire [22:0] controls = {px_valid, px_line_start, px_frame_start, px_frame_sync, s_axi_awready, s_axi_wready,
                          s_axi_bvalid, s_axi_arready, s_axi_rvalid, scan_out};
  string names [23] = '{"px_valid", "px_line_start", "px_frame_start", "px_frame_sync", "s_axi_awready",
                        "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "scan_out[13]",
                        "scan_out[12]", "scan_out[11]", "scan_out[10]", "scan_out[9]", "scan_out[8]",
                        "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]", "scan_out[3]",
                        "scan_out[2]", "scan_out[1]", "scan_out[0]"};
  integer unknown = 0;
  integer samples = 0;
  logic checking = 0;
  logic no_reset;

  always @(posedge pclk) begin
    if (checking) begin
      samples = samples + 1;
      for (int bit_index = 0; bit_index < 23; bit_index++) begin
        // Compared bit by bit, since Icarus gave $isunknown on a variable
        // select as true for known bits
        if (controls[22 - bit_index] !== 1'b0 && controls[22 - bit_index] !== 1'b1) begin
          if (unknown < 40)
            $display("unknown %s at %0t ns", names[bit_index], $time);
          unknown = unknown + 1;
        end
      end
    end
  end

  // Reset held for 300 ns (the specification's minimum is 200), then 4 us of
  // idle links and an idle bus. +no_reset leaves rst_n high, the negative case.
  initial begin
    no_reset = $test$plusargs("no_reset");
    rst_n = no_reset;
    #50 checking = 1;
    #250 rst_n = 1;
    #4000;
    $display("samples %0d unknown %0d", samples, unknown);
    if (samples > 0 && unknown == 0)
      $display("X_CHECK PASS");
    else
      $display("X_CHECK FAIL");
    $finish;
  end

endmodule
