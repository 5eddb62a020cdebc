// Read mux of the four stripes, safe-color fill and the pixel output register.
// The tree follows the band: stripes 0 and 1 meet under partition 1, stripes 3 and 2 under
// partition 2, and the last stage and the output register sit at the centre by the px_*
// pins. The selects come from registers in the sequencer, so the path from a partition's
// read register to the output register is three mux levels and the wire.
module srx_read_mux (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [119:0] rd_data0,
  input  logic [119:0] rd_data1,
  input  logic [119:0] rd_data2,
  input  logic [119:0] rd_data3,
  input  logic [3:0]   rd_fill,

  input  logic [1:0]   sel,
  input  logic         fill,
  input  logic         valid,
  input  logic         line_start,
  input  logic         frame_start,
  input  logic [29:0]  safe_color,

  output logic [119:0] px_data,
  output logic         px_valid,
  output logic         px_line_start,
  output logic         px_frame_start
);

  // west pair and east pair
  logic [119:0] data_west;
  logic [119:0] data_east;
  logic         fill_west;
  logic         fill_east;

  assign data_west = sel[0] ? rd_data1 : rd_data0;
  assign fill_west = sel[0] ? rd_fill[1] : rd_fill[0];
  assign data_east = sel[0] ? rd_data3 : rd_data2;
  assign fill_east = sel[0] ? rd_fill[3] : rd_fill[2];

  // centre stage and fill
  logic [119:0] data_line;
  logic         fill_word;
  logic [119:0] data_out;

  assign data_line = sel[1] ? data_east : data_west;
  assign fill_word = fill | (sel[1] ? fill_east : fill_west);
  assign data_out  = fill_word ? {4{safe_color}} : data_line;

  // Data is zero outside a line, so the pins are quiet while the read gate is closed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_data <= '0;
      px_valid <= 1'b0;
      px_line_start <= 1'b0;
      px_frame_start <= 1'b0;
    end else begin
      px_data <= valid ? data_out : 120'd0;
      px_valid <= valid;
      px_line_start <= line_start;
      px_frame_start <= frame_start;
    end
  end

endmodule
