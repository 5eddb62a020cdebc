// Reset synchronizer: asynchronous assert, synchronous release
module srx_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic rst_in_n;
  logic stage1;
  logic stage2;

  // In test mode the reset is held inactive at the input and the output, so
  // that nothing shifting through the chains can reset a domain.
  assign rst_in_n = rst_n | test_mode;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_sync_n = stage2 | test_mode;

endmodule
