// Line reader. Tracking runs on ungated pclk: it follows the writer's Gray
// count through synchronizers, copies each tag as the count moves, keeps the
// two newest good lines, the last four tags and the link's frame, and counts
// events. A request is looked up by line number in two stages, and rd_go then
// streams the stripe through the read datapath, which shares the reader's own
// clock gate with the SRAM read ports. Tracking banks other than the
// synchronizers and a few flags are clocked only on their events.
module srx_line_reader (
  input  logic         pclk,
  input  logic         pclk_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   count_gray,
  input  logic [87:0]  tags,
  input  logic         link_live,
  input  logic         link_lock,
  input  logic [8:0]   cfg_width,
  input  logic         ctl_link_rst,
  input  logic         ctl_clk_en,
  input  logic         ctl_rd_en,
  input  logic         ctl_frame,
  input  logic         ctl_clr_err,
  input  logic         ctl_clr_lock,
  input  logic         ctl_clr_slip,
  input  logic         rd_req,
  input  logic [10:0]  rd_line,
  input  logic         rd_go,
  output logic [119:0] rd_data,
  output logic         rd_valid,
  output logic         rd_fill,
  output logic         st_lock,
  output logic         st_live,
  output logic         st_frame_ready,
  output logic [15:0]  st_line_err,
  output logic [15:0]  st_lock_loss,
  output logic [15:0]  st_slip,
  output logic         mem_clk,
  output logic         mem_ren,
  output logic [9:0]   mem_addr,
  input  logic [119:0] mem_dout
);

  localparam int TAG_BITS = 22;
  localparam int TABLE_SIZE = 4;

  function automatic logic [15:0] counter_next(
    input logic [15:0] value,
    input logic        clear,
    input logic        event_seen
  );
    if (clear) begin
      counter_next = {15'd0, event_seen};
    end else if (event_seen && value != 16'hFFFF) begin
      counter_next = value + 16'd1;
    end else begin
      counter_next = value;
    end
  endfunction

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // Link status
  logic live_sync;
  logic lock_sync;
  logic lock_last;
  logic live_now;

  srx_sync u_live_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (link_live),
    .q     (live_sync)
  );

  srx_sync u_lock_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (link_lock),
    .q     (lock_sync)
  );

  assign live_now = live_sync & ~ctl_link_rst & ctl_clk_en;

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      lock_last <= 1'b0;
      st_live <= 1'b0;
    end else begin
      lock_last <= lock_sync;
      st_live <= live_now;
    end
  end

  assign st_lock = lock_sync;

  // Count synchronizer
  logic [3:0] count_sync;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_count_sync
    srx_sync u_sync (
      .clk   (pclk),
      .rst_n (pclk_rst_n),
      .d     (count_gray[bit_index]),
      .q     (count_sync[bit_index])
    );
  end

  // Tag copy
  logic [3:0]          seen_count;
  logic [3:0]          seen_gray;
  logic                advance;
  logic [TAG_BITS-1:0] tag_in;
  logic                tag_new;
  logic                tag_good;
  logic [10:0]         tag_line;
  logic [9:0]          tag_addr;

  assign seen_gray = seen_count ^ (seen_count >> 1);
  assign advance = seen_gray != count_sync;
  assign tag_in = tags[TAG_BITS*seen_count[1:0] +: TAG_BITS];

  logic copy_clk;

  // Every gate is open while the reset is applied, so that the flops behind it
  // are cleared at the first edge even when the reset was already low at start.
  srx_clock_gate u_copy_gate (
    .clk         (pclk),
    .enable      (advance | ~pclk_rst_n),
    .test_enable (test_enable),
    .gclk        (copy_clk)
  );

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      tag_new <= 1'b0;
    end else begin
      tag_new <= advance;
    end
  end

  // The writer moves its count one lclk cycle after it writes the tag, and
  // rewrites that slot only four lines later, so the slot is stable here.
  always_ff @(posedge copy_clk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      seen_count <= '0;
      tag_good <= 1'b0;
      tag_line <= '0;
      tag_addr <= '0;
    end else begin
      seen_count <= seen_count + 4'd1;
      tag_good <= tag_in[21];
      tag_line <= tag_in[20:10];
      tag_addr <= tag_in[9:0];
    end
  end

  // Link frame
  logic tag_zero;
  logic frame_start;
  logic frame_parity;
  logic parity_next;
  logic [1:0] zero_age;
  logic zero_dropped;
  logic in_frame;
  logic served_parity;
  logic trusted;

  assign tag_zero = tag_line == 11'd0;
  assign frame_start = tag_new & tag_zero;
  assign parity_next = frame_parity ^ frame_start;
  assign zero_dropped = tag_new & ~tag_zero & (zero_age == 2'd3);
  assign trusted = in_frame & live_now;

  // Tag bank, clocked once for every tag copied
  logic track_clk;

  srx_clock_gate u_track_gate (
    .clk         (pclk),
    .enable      (tag_new | ~pclk_rst_n),
    .test_enable (test_enable),
    .gclk        (track_clk)
  );

  always_ff @(posedge track_clk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      frame_parity <= 1'b0;
      zero_age <= 2'd3;
    end else begin
      frame_parity <= parity_next;
      if (frame_start) begin
        zero_age <= 2'd0;
      end else if (zero_age != 2'd3) begin
        zero_age <= zero_age + 2'd1;
      end
    end
  end

  // Line 0 counts as held while it is among the last four tags.
  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      st_frame_ready <= 1'b0;
    end else if (frame_start && live_now) begin
      st_frame_ready <= 1'b1;
    end else if (ctl_frame || !live_now || frame_start || zero_dropped) begin
      st_frame_ready <= 1'b0;
    end
  end

  // Anything whose parity differs from the link's frame at a frame start
  // would become two frames old, and is dropped so that the one-bit parity
  // never takes an old frame for the new one. This holds for the served frame
  // and for every stored tag.
  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      in_frame <= 1'b0;
      served_parity <= 1'b0;
    end else if (ctl_frame) begin
      in_frame <= st_frame_ready & live_now;
      served_parity <= frame_parity;
    end else if (!live_now || (frame_start && served_parity != frame_parity)) begin
      in_frame <= 1'b0;
    end
  end

  // Two newest good lines
  logic        newest_valid;
  logic        newest_parity;
  logic [10:0] newest_line;
  logic [9:0]  newest_addr;
  logic        second_valid;
  logic        second_parity;
  logic [10:0] second_line;
  logic [9:0]  second_addr;
  logic        newest_kept;
  logic        second_kept;

  assign newest_kept = newest_valid & ~(frame_start & newest_parity != frame_parity);
  assign second_kept = second_valid & ~(frame_start & second_parity != frame_parity);

  always_ff @(posedge track_clk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      newest_valid <= 1'b0;
      newest_parity <= 1'b0;
      newest_line <= '0;
      newest_addr <= '0;
      second_valid <= 1'b0;
      second_parity <= 1'b0;
      second_line <= '0;
      second_addr <= '0;
    end else if (tag_good) begin
      newest_valid <= 1'b1;
      newest_parity <= parity_next;
      newest_line <= tag_line;
      newest_addr <= tag_addr;
      second_valid <= newest_kept;
      second_parity <= newest_parity;
      second_line <= newest_line;
      second_addr <= newest_addr;
    end else begin
      newest_valid <= newest_kept;
      second_valid <= second_kept;
    end
  end

  // Last four tags, newest first
  logic [TABLE_SIZE-1:0] table_valid;
  logic [TABLE_SIZE-1:0] table_parity;
  logic [10:0]           table_line [TABLE_SIZE];

  always_ff @(posedge track_clk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      table_valid <= '0;
      table_parity <= '0;
      for (int entry = 0; entry < TABLE_SIZE; entry++) begin
        table_line[entry] <= '0;
      end
    end else begin
      table_valid[0] <= 1'b1;
      table_parity[0] <= parity_next;
      table_line[0] <= tag_line;
      for (int entry = 1; entry < TABLE_SIZE; entry++) begin
        table_valid[entry] <= table_valid[entry-1] & ~(frame_start & table_parity[entry-1] != frame_parity);
        table_parity[entry] <= table_parity[entry-1];
        table_line[entry] <= table_line[entry-1];
      end
    end
  end

  // Lookup, first stage: compare the requested number
  logic                  newest_usable;
  logic                  second_usable;
  logic [TABLE_SIZE-1:0] table_match;
  logic                  look_valid;
  logic                  look_newest_hit;
  logic                  look_newest_before;
  logic                  look_second_hit;
  logic                  look_second_before;
  logic                  look_seen;
  logic [9:0]            look_newest_addr;
  logic [9:0]            look_second_addr;
  logic                  request_clk;

  assign newest_usable = newest_valid & (newest_parity == served_parity);
  assign second_usable = second_valid & (second_parity == served_parity);

  always_comb begin
    for (int entry = 0; entry < TABLE_SIZE; entry++) begin
      table_match[entry] = table_valid[entry] & (table_parity[entry] == served_parity) & (table_line[entry] == rd_line);
    end
  end

  srx_clock_gate u_request_gate (
    .clk         (pclk),
    .enable      (rd_req | ~pclk_rst_n),
    .test_enable (test_enable),
    .gclk        (request_clk)
  );

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= rd_req;
    end
  end

  always_ff @(posedge request_clk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      look_newest_hit <= 1'b0;
      look_newest_before <= 1'b0;
      look_second_hit <= 1'b0;
      look_second_before <= 1'b0;
      look_seen <= 1'b0;
      look_newest_addr <= '0;
      look_second_addr <= '0;
    end else begin
      look_newest_hit <= newest_usable & (newest_line == rd_line);
      look_newest_before <= newest_usable & (newest_line < rd_line);
      look_second_hit <= second_usable & (second_line == rd_line);
      look_second_before <= second_usable & (second_line < rd_line);
      look_seen <= |table_match;
      look_newest_addr <= newest_addr;
      look_second_addr <= second_addr;
    end
  end

  // Lookup, second stage: line n, else the newest good line before it, else fill
  logic       look_found;
  logic [9:0] pick_addr;
  logic       pick_fill;
  logic       slip_event;
  logic       pick_clk;

  assign look_found = look_newest_hit | look_second_hit | look_newest_before | look_second_before;

  srx_clock_gate u_pick_gate (
    .clk         (pclk),
    .enable      (look_valid | ~pclk_rst_n),
    .test_enable (test_enable),
    .gclk        (pick_clk)
  );

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      slip_event <= 1'b0;
    end else begin
      slip_event <= look_valid & trusted & ~look_seen;
    end
  end

  always_ff @(posedge pick_clk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      pick_addr <= '0;
      pick_fill <= 1'b1;
    end else begin
      pick_fill <= ~(trusted & look_found);
      if (look_newest_hit) begin
        pick_addr <= look_newest_addr;
      end else if (look_second_hit) begin
        pick_addr <= look_second_addr;
      end else if (look_newest_before) begin
        pick_addr <= look_newest_addr;
      end else begin
        pick_addr <= look_second_addr;
      end
    end
  end

  // Event counters
  logic line_error;
  logic lock_loss;
  logic count_enable;
  logic count_clk;

  assign line_error = tag_new & ~tag_good;
  assign lock_loss = lock_last & ~lock_sync;
  assign count_enable = line_error | lock_loss | slip_event | ctl_clr_err | ctl_clr_lock | ctl_clr_slip;

  srx_clock_gate u_count_gate (
    .clk         (pclk),
    .enable      (count_enable | ~pclk_rst_n),
    .test_enable (test_enable),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      st_line_err <= '0;
      st_lock_loss <= '0;
      st_slip <= '0;
    end else begin
      st_line_err <= counter_next(st_line_err, ctl_clr_err, line_error);
      st_lock_loss <= counter_next(st_lock_loss, ctl_clr_lock, lock_loss);
      st_slip <= counter_next(st_slip, ctl_clr_slip, slip_event);
    end
  end

  // Read datapath clock gate, shared with the SRAM read ports
  srx_clock_gate u_read_gate (
    .clk         (pclk),
    .enable      (ctl_rd_en | ~pclk_rst_n),
    .test_enable (test_enable),
    .gclk        (mem_clk)
  );

  // Read address
  logic       issue_valid;
  logic       issue_fill;
  logic [8:0] issue_left;
  logic [9:0] issue_addr;

  always_ff @(posedge mem_clk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      issue_valid <= 1'b0;
      issue_fill <= 1'b0;
      issue_left <= '0;
      issue_addr <= '0;
      mem_ren <= 1'b0;
    end else if (rd_go) begin
      issue_valid <= 1'b1;
      issue_fill <= pick_fill;
      issue_left <= cfg_width;
      issue_addr <= pick_addr;
      mem_ren <= ~pick_fill;
    end else if (issue_valid) begin
      issue_left <= issue_left - 9'd1;
      issue_addr <= issue_addr + 10'd1;
      if (issue_left[8:1] == '0) begin
        issue_valid <= 1'b0;
        mem_ren <= 1'b0;
      end
    end
  end

  assign mem_addr = issue_addr;

  // Read register at the SRAM outputs
  logic         fetch_valid;
  logic         fetch_fill;
  logic         read_keep;
  logic [119:0] read_word;

  always_ff @(posedge mem_clk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      fetch_valid <= 1'b0;
      fetch_fill <= 1'b0;
      rd_valid <= 1'b0;
      rd_fill <= 1'b0;
      read_keep <= 1'b0;
    end else begin
      fetch_valid <= issue_valid;
      fetch_fill <= issue_fill;
      rd_valid <= fetch_valid;
      rd_fill <= fetch_valid & fetch_fill;
      read_keep <= fetch_valid & ~fetch_fill;
    end
  end

  always_ff @(posedge mem_clk) begin
    read_word <= mem_dout;
  end

  // The mask sits after the read register, so that nothing stands between
  // DOUT and the register's D pins in the SRAM read cycle.
  assign rd_data = read_word & {120{read_keep}};

endmodule
