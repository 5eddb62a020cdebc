// Trim and repack. Output word j of a line takes stripe columns TRIM + 4j to
// TRIM + 4j + 3, that is payload words TRIM / 4 + j and the next one shifted
// by TRIM mod 4 pixels. The first stage keeps the newest two payload words and
// the line's events, and the second stage shifts and drives the writer. A cut
// line ends bad in the slot of the word that would have left with it, which
// keeps line_end off the cycle of the next line_start. A line cut before its
// line_start has left, or cut by a header while it holds no word, is dropped
// whole.
module srx_trim (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         link_down,
  input  logic [5:0]   cfg_trim,
  input  logic [8:0]   cfg_width,
  input  logic         header,
  input  logic [10:0]  header_line,
  input  logic         payload,
  input  logic [127:0] payload_data,
  input  logic         word_error,
  input  logic         trailer,
  input  logic         crc_ok,
  input  logic         cut,
  output logic         line_start,
  output logic [10:0]  line_number,
  output logic         word_valid,
  output logic [119:0] word,
  output logic         line_end,
  output logic         line_good
);

  logic [3:0]   skip_words;
  logic [1:0]   shift;
  logic [9:0]   first_index;
  logic [9:0]   needed;
  logic [9:0]   payload_count;
  logic [8:0]   output_count;
  logic         line_error;
  logic         emit;
  logic         good_now;
  logic         abort;
  logic         line_empty;
  logic         count_enable;
  logic         count_clk;
  logic         event_enable;
  logic         event_clk;
  logic         window_clk;
  logic         start_clk;
  logic         word_clk;
  logic         number_clk;
  logic [119:0] current;
  logic [89:0]  previous;
  logic [1:0]   stage_shift;
  logic [10:0]  stage_line;
  logic         stage_start;
  logic         stage_emit;
  logic         stage_end;
  logic         stage_good;
  logic         line_open;
  logic         next_start;
  logic         next_valid;
  logic         next_end;
  logic         next_good;
  logic [119:0] shifted;

  // Settings of the line
  assign skip_words = cfg_trim[5:2];
  assign shift = cfg_trim[1:0];
  assign first_index = 10'(skip_words) + 10'(shift != 2'd0);
  assign needed = first_index + 10'(cfg_width);

  // Line counters
  assign emit = payload & (payload_count >= first_index) & (output_count < cfg_width);
  assign good_now = crc_ok & ~line_error & (payload_count >= needed);
  assign count_enable = header | payload | word_error | link_down | ~rst_n;

  srx_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (test_enable),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_count <= '0;
      output_count <= '0;
      line_error <= 1'b0;
    end else if (link_down | header) begin
      payload_count <= '0;
      output_count <= '0;
      line_error <= 1'b0;
    end else begin
      if (payload & (payload_count != '1)) begin
        payload_count <= payload_count + 10'd1;
      end
      if (emit) begin
        output_count <= output_count + 9'd1;
      end
      if (word_error) begin
        line_error <= 1'b1;
      end
    end
  end

  // Payload window
  srx_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (payload),
    .test_enable (test_enable),
    .gclk        (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int pixel = 0; pixel < 4; pixel++) begin
      current[30*pixel +: 30] <= payload_data[32*pixel +: 30];
    end
    previous <= current[119:30];
    stage_shift <= shift;
  end

  srx_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (header),
    .test_enable (test_enable),
    .gclk        (start_clk)
  );

  always_ff @(posedge start_clk) begin
    stage_line <= header_line;
  end

  // Event flags, clocked only around line events so idle words cost no clock
  assign event_enable = header | payload | trailer | cut | link_down | stage_start | stage_emit | stage_end
                      | line_start | word_valid | line_end | ~rst_n;

  srx_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_enable),
    .test_enable (test_enable),
    .gclk        (event_clk)
  );

  // First stage events
  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_start <= 1'b0;
      stage_emit <= 1'b0;
      stage_end <= 1'b0;
      stage_good <= 1'b0;
    end else begin
      stage_start <= header & ~link_down;
      stage_emit <= emit & ~link_down;
      stage_end <= trailer & ~link_down;
      stage_good <= trailer & good_now;
    end
  end

  // Writer events. A cut drops the word in the first stage, which belongs to
  // the bad line, and sends line_end in its place. A line that a header cuts
  // before any word of it arrived leaves no line_end, however many cycles
  // without a word lay between the headers. The writer then only takes the
  // new line's start over the old one.
  assign abort = cut | link_down;
  assign line_empty = (payload_count == '0) & ~line_error;
  assign next_start = stage_start & ~abort;
  assign next_valid = stage_emit & ~abort;
  assign next_end = abort ? (~stage_start & (line_open | stage_end) & ~(header & line_empty)) : stage_end;
  assign next_good = ~abort & stage_good;

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_start <= 1'b0;
      word_valid <= 1'b0;
      line_end <= 1'b0;
      line_good <= 1'b0;
      line_open <= 1'b0;
    end else begin
      line_start <= next_start;
      word_valid <= next_valid;
      line_end <= next_end;
      line_good <= next_good;
      if (next_start) begin
        line_open <= 1'b1;
      end else if (next_end) begin
        line_open <= 1'b0;
      end
    end
  end

  // Pixel shifter. Pixel 0 of the older word is never used, so only its
  // pixels 1 to 3 are kept.
  always_comb begin
    case (stage_shift)
      2'd0: shifted = current;
      2'd1: shifted = {current[29:0], previous};
      2'd2: shifted = {current[59:0], previous[89:30]};
      default: shifted = {current[89:0], previous[89:60]};
    endcase
  end

  srx_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (next_valid),
    .test_enable (test_enable),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= shifted;
  end

  srx_clock_gate u_number_gate (
    .clk         (clk),
    .enable      (next_start),
    .test_enable (test_enable),
    .gclk        (number_clk)
  );

  always_ff @(posedge number_clk) begin
    line_number <= stage_line;
  end

endmodule
