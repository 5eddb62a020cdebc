// Framer. We decode each deskewed row as header, payload, trailer or other and
// track whether a line is open. A header opens a line while the link is live,
// or in aligned when it carries line 0 (the frame start that takes the link
// live), and a header inside a line cuts that line. The events are
// combinational on the deskew output register, so the CRC and trim register
// them in the same cycle.
module srx_framer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_down,
  input  logic         link_search,
  input  logic         link_aligned,
  input  logic         link_live,
  input  logic         row_valid,
  input  logic [127:0] row_data,
  input  logic [7:0]   row_ctrl,
  input  logic [31:0]  crc,
  input  logic         line_end,
  input  logic         line_good,
  output logic         header,
  output logic [10:0]  header_line,
  output logic         payload,
  output logic         word_error,
  output logic         trailer,
  output logic         crc_ok,
  output logic         cut,
  output logic         frame_start,
  output logic         bad_limit
);

  localparam logic [7:0] HEADER_CODE = 8'h01;
  localparam logic [7:0] TRAILER_CODE = 8'h02;

  logic       row_live;
  logic       all_data;
  logic       all_control;
  logic       is_header;
  logic       is_trailer;
  logic       is_payload;
  logic       in_line;
  logic [1:0] bad_count;

  // Row decode. A row left in the output register when the link drops to
  // search is discarded.
  assign row_live = row_valid & ~link_search & ~link_down;
  assign all_data = (row_ctrl == 8'h00);
  assign all_control = (row_ctrl == 8'hFF);
  assign is_header = row_live & all_control & (row_data[31:24] == HEADER_CODE);
  assign is_trailer = row_live & all_control & (row_data[31:24] == TRAILER_CODE);
  assign is_payload = row_live & all_data;
  assign header_line = row_data[10:0];

  // Line events
  assign header = is_header & (link_live | (link_aligned & (header_line == 11'd0)));
  assign frame_start = header & (header_line == 11'd0);
  assign payload = is_payload & in_line;
  assign trailer = is_trailer & in_line;
  assign word_error = row_live & ~is_header & ~is_trailer & ~is_payload & in_line;
  assign cut = in_line & (is_header | link_search);
  assign crc_ok = (crc == row_data[63:32]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_line <= 1'b0;
    end else if (link_down | link_search) begin
      in_line <= 1'b0;
    end else if (is_header) begin
      in_line <= header;
    end else if (is_trailer) begin
      in_line <= 1'b0;
    end
  end

  // Bad lines in a row, four while live take the link to search
  assign bad_limit = link_live & line_end & ~line_good & (bad_count == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_count <= '0;
    end else if (link_down | link_search) begin
      bad_count <= '0;
    end else if (line_end & line_good) begin
      bad_count <= '0;
    end else if (line_end & link_live) begin
      bad_count <= bad_count + 2'd1;
    end
  end

endmodule
