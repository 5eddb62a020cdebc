// Line CRC, CRC-32/ISO-HDLC over one 128-bit word a cycle. We build the XOR
// matrix at elaboration by running the reflected bit-serial CRC on symbolic
// inputs: bit i of row j is set when state bit i (i < 32) or data bit
// i - 32 reaches state bit j. Data enters as 16 bytes, bits [7:0] first.
module srx_crc128 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         start,
  input  logic         update,
  input  logic [127:0] data,
  output logic [31:0]  crc
);

  localparam int WORD_BITS = 128;
  localparam int TERMS = 32 + WORD_BITS;
  localparam logic [31:0] POLY_REFLECTED = 32'hEDB88320;

  function automatic logic [TERMS-1:0] crc_row(input int out_bit);
    logic [TERMS-1:0] state [32];
    logic [TERMS-1:0] feedback;

    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      state[bit_index] = TERMS'(1) << bit_index;
    end

    for (int step = 0; step < WORD_BITS; step++) begin
      feedback = state[0] ^ (TERMS'(1) << (32 + step));
      for (int bit_index = 0; bit_index < 31; bit_index++) begin
        state[bit_index] = state[bit_index + 1] ^ (POLY_REFLECTED[bit_index] ? feedback : '0);
      end
      state[31] = POLY_REFLECTED[31] ? feedback : '0;
    end

    return state[out_bit];
  endfunction

  logic [31:0]      state;
  logic [31:0]      state_in;
  logic [TERMS-1:0] terms;
  logic [31:0]      state_next;
  logic             crc_clk;

  // Next state
  assign state_in = start ? '1 : state;
  assign terms = {data, state_in};

  for (genvar out_bit = 0; out_bit < 32; out_bit++) begin : g_row
    localparam logic [TERMS-1:0] ROW = crc_row(out_bit);

    assign state_next[out_bit] = ^(ROW & terms);
  end

  // State register
  srx_clock_gate u_gate (
    .clk         (clk),
    .enable      (start | update),
    .test_enable (test_enable),
    .gclk        (crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    state <= state_next;
  end

  assign crc = ~state;

endmodule
