// Line CRC, CRC-32/ISO-HDLC over one 128-bit word a cycle. We build the XOR
// matrix at elaboration by running the reflected bit-serial CRC on symbolic
// inputs: bit i of the matrix row is set when state bit i (i < 32) or data bit
// i - 32 reaches that state bit. Data enters as 16 bytes, bits [7:0] first.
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

  function automatic logic [31:0][TERMS-1:0] crc_matrix();
    logic [31:0][TERMS-1:0] state;
    logic [TERMS-1:0]       feedback;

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

    return state;
  endfunction

  localparam logic [31:0][TERMS-1:0] MATRIX = crc_matrix();

  logic [31:0]      state;
  logic [31:0]      state_in;
  logic [TERMS-1:0] terms;
  logic [31:0]      state_next;
  logic             crc_clk;

  // Next state
  assign state_in = start ? '1 : state;
  assign terms = {data, state_in};

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      state_next[bit_index] = ^(MATRIX[bit_index] & terms);
    end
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
