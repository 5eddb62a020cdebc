// Scan shift through every chain at once, with scan_en and test_mode high
`timescale 1ns/1ps
module scan_shift_tb;

`ifdef OWN_LINK
  localparam int CHAINS = 3;
`else
  localparam int CHAINS = 14;
`endif

  logic clock = 0;
  logic rst_n;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // The partition's pclk reset comes from the top's synchronizer, which test
  // mode holds released, so only rst_n is driven low in the partition alone
`ifdef OWN_LINK
  srx_link dut (
    .lclk(clock), .link_data(128'h0), .link_ctrl(8'h0), .link_valid(1'b0), .link_lock(1'b0),
    .pclk(clock), .rst_n(rst_n), .pclk_rst_n(1'b1),
    .cfg_trim(6'h0), .cfg_width(9'h0), .ctl_link_rst(1'b0), .ctl_clk_en(1'b0), .ctl_rd_en(1'b0),
    .ctl_frame(1'b0), .ctl_clr_err(1'b0), .ctl_clr_lock(1'b0), .ctl_clr_slip(1'b0),
    .rd_req(1'b0), .rd_line(11'h0), .rd_go(1'b0),
    .rd_data(), .rd_valid(), .rd_fill(), .st_lock(), .st_live(), .st_frame_ready(),
    .st_line_err(), .st_lock_loss(), .st_slip(),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`else
  srx_top dut (
    .lclk0(clock), .link0_data(128'h0), .link0_ctrl(8'h0), .link0_valid(1'b0), .link0_lock(1'b0),
    .lclk1(clock), .link1_data(128'h0), .link1_ctrl(8'h0), .link1_valid(1'b0), .link1_lock(1'b0),
    .lclk2(clock), .link2_data(128'h0), .link2_ctrl(8'h0), .link2_valid(1'b0), .link2_lock(1'b0),
    .lclk3(clock), .link3_data(128'h0), .link3_ctrl(8'h0), .link3_valid(1'b0), .link3_lock(1'b0),
    .pclk(clock), .aclk(clock), .rst_n(rst_n),
    .px_line_req(1'b0), .px_data(), .px_valid(), .px_line_start(), .px_frame_start(), .px_frame_sync(),
    .s_axi_awaddr(8'h00), .s_axi_awvalid(1'b0), .s_axi_awready(),
    .s_axi_wdata(32'h0), .s_axi_wstrb(4'h0), .s_axi_wvalid(1'b0), .s_axi_wready(),
    .s_axi_bresp(), .s_axi_bvalid(), .s_axi_bready(1'b0),
    .s_axi_araddr(8'h00), .s_axi_arvalid(1'b0), .s_axi_arready(),
    .s_axi_rdata(), .s_axi_rresp(), .s_axi_rvalid(), .s_axi_rready(1'b0),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`endif

  // Every clock pin on one 25 MHz tester clock
  always #20 clock = ~clock;

  // Pattern: ones for the first chain length of cycles, so that a one passes
  // through every register bit, then an LFSR stream that shows the exact length
  int length [CHAINS];
  int invert [CHAINS];
  logic [CHAINS-1:0] sent [$];
  logic [15:0] lfsr [CHAINS];
  int longest = 0;
  int errors = 0;
  int checked = 0;

  function automatic logic pattern_bit(int chain, int cycle);
    if (cycle < length[chain])
      return 1'b1;
    return lfsr[chain][0];
  endfunction

  initial begin
    rst_n = $test$plusargs("reset_low") ? 1'b0 : 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN_SHIFT FAIL: no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value))
        value = 0;
      invert[chain] = value;
      lfsr[chain] = 16'hACE1 + 16'(chain);
      if (length[chain] > longest)
        longest = length[chain];
    end

    for (int cycle = 0; cycle < 2 * longest + 64; cycle++) begin
      logic [CHAINS-1:0] bits;
      int from;
      logic expected;
      logic [CHAINS-1:0] word;
      @(negedge clock);

      // The value after the last rising edge, then the next input bits
      for (int chain = 0; chain < CHAINS; chain++) begin
        from = cycle - length[chain];
        if (from >= 0) begin
          word = sent[from];
          expected = word[chain] ^ invert[chain][0];
          checked++;
          if (scan_out[chain] !== expected) begin
            if (errors < 20)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            errors++;
          end
        end
        bits[chain] = pattern_bit(chain, cycle);
        if (cycle >= length[chain])
          lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
      sent.push_back(bits);
      scan_in = bits;
    end
    $display("chains %0d longest %0d checked %0d errors %0d", CHAINS, longest, checked, errors);
    if (errors == 0 && checked > 0)
      $display("SCAN_SHIFT PASS");
    else
      $display("SCAN_SHIFT FAIL");
    $finish;
  end

endmodule
