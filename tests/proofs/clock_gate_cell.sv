// Behavioural sg13g2_slgcp_1 for the proofs, from the statetable and GCLK function of the kit's Liberty
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg int_gate;

  // Latch open while CLK is low
  always @*
    if (!CLK)
      int_gate = GATE | SCE;

  assign GCLK = CLK & int_gate;

endmodule
