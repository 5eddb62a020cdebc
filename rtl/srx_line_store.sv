// Line store: one two-port SRAM per pixel of a word
module srx_line_store (
  input  logic         a_clk,
  input  logic         a_wen,
  input  logic [9:0]   a_addr,
  input  logic [119:0] a_din,
  input  logic         b_clk,
  input  logic         b_ren,
  input  logic [9:0]   b_addr,
  output logic [119:0] b_dout
);

  logic [1:0] spare0;
  logic [1:0] spare1;
  logic [1:0] spare2;
  logic [1:0] spare3;

  // Bits 31:30 of every memory are spare and written 0

  srx_sram_2p u_sram0 (
    .a_clk  (a_clk),
    .a_wen  (a_wen),
    .a_addr (a_addr),
    .a_din  ({2'b00, a_din[29:0]}),
    .b_clk  (b_clk),
    .b_ren  (b_ren),
    .b_addr (b_addr),
    .b_dout ({spare0, b_dout[29:0]})
  );

  srx_sram_2p u_sram1 (
    .a_clk  (a_clk),
    .a_wen  (a_wen),
    .a_addr (a_addr),
    .a_din  ({2'b00, a_din[59:30]}),
    .b_clk  (b_clk),
    .b_ren  (b_ren),
    .b_addr (b_addr),
    .b_dout ({spare1, b_dout[59:30]})
  );

  srx_sram_2p u_sram2 (
    .a_clk  (a_clk),
    .a_wen  (a_wen),
    .a_addr (a_addr),
    .a_din  ({2'b00, a_din[89:60]}),
    .b_clk  (b_clk),
    .b_ren  (b_ren),
    .b_addr (b_addr),
    .b_dout ({spare2, b_dout[89:60]})
  );

  srx_sram_2p u_sram3 (
    .a_clk  (a_clk),
    .a_wen  (a_wen),
    .a_addr (a_addr),
    .a_din  ({2'b00, a_din[119:90]}),
    .b_clk  (b_clk),
    .b_ren  (b_ren),
    .b_addr (b_addr),
    .b_dout ({spare3, b_dout[119:90]})
  );

endmodule
