// Lane deskew. Every word that is not idle on all lanes, and the DEPTH words
// after it, is written into the four lane FIFOs at one common write pointer,
// while each lane has its own read pointer. In search a lane drops its head
// until it shows an alignment marker and waits there for the others. A
// waiting lane whose FIFO is full drops its marker and every word behind it,
// and starts again at the word being written, so lanes DEPTH or more words
// apart never align and a lane that gave up never stays DEPTH words behind. Once aligned the lanes are read together, rows that
// are idle on every lane are dropped, and two marker rows in a row that differ
// between lanes report a lost alignment.
module srx_deskew #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         link_down,
  input  logic         link_search,
  input  logic [127:0] link_data,
  input  logic [7:0]   link_ctrl,
  input  logic         link_valid,
  output logic         lanes_aligned,
  output logic         align_lost,
  output logic         row_valid,
  output logic [127:0] row_data,
  output logic [7:0]   row_ctrl
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int FILL_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);
  localparam logic [FILL_BITS-1:0] FULL = FILL_BITS'(DEPTH);
  localparam logic [FILL_BITS-1:0] HOLD = FILL_BITS'(DEPTH);
  localparam logic [1:0] IDLE = 2'b01;
  localparam logic [1:0] MARKER = 2'b10;

  logic                    port_idle;
  logic                    in_enable;
  logic                    in_clk;
  logic [127:0]            in_data;
  logic [7:0]              in_ctrl;
  logic                    in_valid;
  logic [FILL_BITS-1:0]    hold;
  logic                    accept_enable;
  logic                    accept_clk;
  logic [135:0]            entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer [4];
  logic [FILL_BITS-1:0]    fill [4];
  logic [33:0]             head [4];
  logic [3:0]              head_valid;
  logic [3:0]              head_marker;
  logic [3:0]              head_idle;
  logic [3:0]              full_write;
  logic [3:0]              give_up;
  logic [3:0]              pop;
  logic                    row_take;
  logic                    row_enable;
  logic                    row_clk;
  logic                    marker_miss;
  logic                    control_enable;
  logic                    control_clk;

  // Port decode
  always_comb begin
    port_idle = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      port_idle &= (link_ctrl[2*lane +: 2] == IDLE);
    end
  end

  // Idle words within DEPTH words of a non-idle one are written too. A word
  // dropped there would be dropped on every lane at once while the lanes
  // still show different words, which shifts the lanes against each other.
  assign in_enable = link_valid & ~link_down & (~port_idle | (hold != '0));

  // Input register
  srx_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (in_enable),
    .test_enable (test_enable),
    .gclk        (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= link_data;
    in_ctrl <= link_ctrl;
  end

  assign accept_enable = in_enable | in_valid | link_down | ~rst_n;

  srx_clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (accept_enable),
    .test_enable (test_enable),
    .gclk        (accept_clk)
  );

  always_ff @(posedge accept_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      hold <= '0;
    end else if (link_down) begin
      in_valid <= 1'b0;
      hold <= '0;
    end else begin
      in_valid <= in_enable;
      if (link_valid & ~port_idle) begin
        hold <= HOLD;
      end else if (link_valid & (hold != '0)) begin
        hold <= hold - 1'b1;
      end
    end
  end

  // FIFO entries, one clock gate each. Lane k holds {ctrl, data} in
  // bits [34k+33:34k] of every entry.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = in_valid & (write_pointer == POINTER_BITS'(index));

    srx_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    logic [135:0] stored;

    always_ff @(posedge entry_clk) begin
      for (int lane = 0; lane < 4; lane++) begin
        stored[34*lane +: 34] <= {in_ctrl[2*lane +: 2], in_data[32*lane +: 32]};
      end
    end

    assign entry[index] = stored;
  end

  // Lane heads
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      head[lane] = entry[read_pointer[lane]][34*lane +: 34];
      head_valid[lane] = (fill[lane] != '0);
      head_marker[lane] = head_valid[lane] & (head[lane][33:32] == MARKER);
      head_idle[lane] = (head[lane][33:32] == IDLE);
      full_write[lane] = in_valid & (fill[lane] == FULL);
    end
  end

  // Pops. In search a full lane must drop its head to make room for the
  // write, because the write enable is common to all lanes.
  assign lanes_aligned = link_search & (&head_marker);
  assign give_up = {4{link_search & ~lanes_aligned}} & head_marker & full_write;
  assign row_take = ~link_search & ~link_down & (&head_valid);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (link_search) begin
        pop[lane] = head_valid[lane] & (~head_marker[lane] | lanes_aligned | full_write[lane]);
      end else begin
        pop[lane] = row_take;
      end
    end
  end

  // Marker check
  assign align_lost = row_take & (|head_marker) & ~(&head_marker) & marker_miss;

  // Pointers and fill levels
  assign control_enable = link_down | in_valid | (|pop) | ~rst_n;

  srx_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (test_enable),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      marker_miss <= 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        read_pointer[lane] <= '0;
        fill[lane] <= '0;
      end
    end else if (link_down) begin
      write_pointer <= '0;
      marker_miss <= 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        read_pointer[lane] <= '0;
        fill[lane] <= '0;
      end
    end else begin
      if (in_valid) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end

      if (link_search) begin
        marker_miss <= 1'b0;
      end else if (row_take & (&head_marker)) begin
        marker_miss <= 1'b0;
      end else if (row_take & (|head_marker)) begin
        marker_miss <= 1'b1;
      end

      // A lane that gives up its marker keeps only the word written now
      for (int lane = 0; lane < 4; lane++) begin
        if (give_up[lane]) begin
          read_pointer[lane] <= write_pointer;
          fill[lane] <= FILL_BITS'(1);
        end else begin
          if (pop[lane]) begin
            read_pointer[lane] <= (read_pointer[lane] == LAST) ? '0 : read_pointer[lane] + 1'b1;
          end
          fill[lane] <= fill[lane] + FILL_BITS'(in_valid) - FILL_BITS'(pop[lane]);
        end
      end
    end
  end

  // Output row
  assign row_enable = row_take & ~(&head_idle);

  srx_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_enable),
    .test_enable (test_enable),
    .gclk        (row_clk)
  );

  always_ff @(posedge row_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      row_data[32*lane +: 32] <= head[lane][31:0];
      row_ctrl[2*lane +: 2] <= head[lane][33:32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= row_enable;
    end
  end

endmodule
