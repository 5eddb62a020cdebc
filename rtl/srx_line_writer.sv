// Line writer. Every word of the open line is written at the ring address of
// the line store, and every line that ends, good or bad, leaves a tag and then
// moves a Gray count of ended lines one cycle later, so the panel side finds
// the tag stable when it sees the count move. A bad line rewinds the ring
// address to its start, so only good lines stay in the ring.
module srx_line_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         line_start,
  input  logic [10:0]  line_number,
  input  logic         word_valid,
  input  logic [119:0] word,
  input  logic         line_end,
  input  logic         line_good,
  output logic         mem_wen,
  output logic [9:0]   mem_addr,
  output logic [119:0] mem_din,
  output logic [3:0]   count_gray,
  output logic [87:0]  tags
);

  localparam int TAG_BITS = 22;

  logic [9:0]  ring_addr;
  logic [9:0]  start_addr;
  logic [10:0] open_line;
  logic        commit;
  logic [3:0]  count;
  logic [3:0]  count_next;

  // The count, tags and ring address are cleared by the chip reset alone. A
  // link reset only ends the open line as bad, so the panel side never sees
  // them jump while it samples them.

  // Bank clock gates
  logic control_enable;
  logic control_clk;
  logic word_clk;
  logic tag_clk;

  // The gates are open while the reset is applied, so that the flops behind
  // them clear at the first edge even when the reset was low from the start.
  assign control_enable = line_start | word_valid | line_end | commit | mem_wen | ~rst_n;

  srx_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (test_enable),
    .gclk        (control_clk)
  );

  srx_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_valid | ~rst_n),
    .test_enable (test_enable),
    .gclk        (word_clk)
  );

  srx_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (line_end | ~rst_n),
    .test_enable (test_enable),
    .gclk        (tag_clk)
  );

  // Ring address
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_addr <= '0;
    end else if (line_end && !line_good) begin
      ring_addr <= start_addr;
    end else if (word_valid) begin
      ring_addr <= ring_addr + 10'd1;
    end
  end

  // Open line
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_addr <= '0;
      open_line <= '0;
    end else if (line_start) begin
      start_addr <= ring_addr;
      open_line <= line_number;
    end
  end

  // Store write
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wen <= 1'b0;
      mem_addr <= '0;
    end else begin
      mem_wen <= word_valid;
      mem_addr <= ring_addr;
    end
  end

  always_ff @(posedge word_clk) begin
    mem_din <= word;
  end

  // Tag table, one slot per ended line modulo 4
  for (genvar slot = 0; slot < 4; slot++) begin : g_tag
    always_ff @(posedge tag_clk or negedge rst_n) begin
      if (!rst_n) begin
        tags[TAG_BITS*slot +: TAG_BITS] <= '0;
      end else if (line_end && count[1:0] == slot) begin
        tags[TAG_BITS*slot +: TAG_BITS] <= {line_good, open_line, start_addr};
      end
    end
  end

  // Ended-line count, one cycle behind its tag
  assign count_next = count + 4'd1;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit <= 1'b0;
      count <= '0;
      count_gray <= '0;
    end else begin
      commit <= line_end;
      if (commit) begin
        count <= count_next;
        count_gray <= count_next ^ (count_next >> 1);
      end
    end
  end

endmodule
