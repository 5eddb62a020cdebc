// Read sequencer: frame start, line requests and the stripe order of every line.
// On ungated pclk it raises the frame start from the links' line 0 tags (or from the frame
// timer when no link is live), takes line requests and sends the line number to all four
// partitions. Behind the read clock gate it starts the four stripes one after another and
// drives the read mux selects, so a request in cycle c gives px_valid from cycle c + 8.
module srx_read_seq (
  input  logic        pclk,
  input  logic        rd_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        px_line_req,
  input  logic        panel_en,
  input  logic [8:0]  cfg_width,
  input  logic [10:0] cfg_height,
  input  logic [15:0] fsync_wait,
  input  logic [23:0] frame_period,
  input  logic [3:0]  link_rst,
  input  logic [3:0]  clk_en,
  input  logic [3:0]  st_lock,
  input  logic [3:0]  st_live,
  input  logic [3:0]  st_frame_ready,

  output logic        frame_sync,
  output logic        timer_running,
  output logic [8:0]  line_width,
  output logic        rd_enable,
  output logic        rd_req,
  output logic [10:0] rd_line,
  output logic [3:0]  rd_go,

  output logic [1:0]  mux_sel,
  output logic        mux_fill,
  output logic        mux_valid,
  output logic        mux_line_start,
  output logic        mux_frame_start
);

  // link status
  logic [3:0] live;
  logic [3:0] returning;
  logic [3:0] ready;
  logic [3:0] fresh;
  logic [3:0] ready_live;
  logic       any_live;
  logic       any_ready;
  logic       all_ready;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      live <= '0;
      returning <= '0;
      ready <= '0;
    end else begin
      live <= st_live & ~link_rst & clk_en;
      returning <= st_lock & ~st_live & ~link_rst & clk_en;
      ready <= st_frame_ready;
    end
  end

  // A partition drops st_frame_ready a few cycles after ctl_frame. A link counts as ready
  // again only once its flag was seen low after the last frame start, so that a flag still
  // high from the frame just taken never starts another one.
  assign ready_live = ready & fresh & live;
  assign any_live   = |live;
  assign any_ready  = |ready_live;
  assign all_ready  = any_live & ~|(live & ~ready_live);

  // Every gate in the sequencer is also open in reset, so that the flops behind it see clock
  // edges while the reset is applied.
  logic test_enable;
  logic in_reset;

  assign test_enable = scan_en | test_mode;
  assign in_reset    = ~rst_n;

  // frame start
  logic [23:0] frame_count;
  logic [15:0] wait_count;
  logic        timer_done;
  logic        timer_skip;
  logic [3:0]  skipped;
  logic        timer_passed;
  logic        wait_done;
  logic        frame_start_now;
  logic [3:0]  in_frame;
  logic        wait_clk;

  // A link with lock that is not yet live is on its way to its own line 0, which the timer's
  // phase knows nothing of. The timer lets one period pass without a frame start for each
  // such return, so that the link's line 0 starts the second frame after its lock instead of
  // arriving just after a timer frame start. Only one skip a return keeps the frame rate of
  // a link that keeps lock and never goes live. An expiry right after a passed one always
  // starts a frame, so that a link whose lock keeps coming back cannot hold off every
  // frame start; its skip then falls on the expiry after.
  assign timer_done      = frame_count >= frame_period;
  assign timer_skip      = timer_done & ~timer_passed & |(returning & ~skipped);
  assign wait_done       = any_ready & (wait_count >= fsync_wait);
  assign frame_start_now = any_live ? (all_ready | wait_done) : (timer_done & ~timer_skip);

  // The wait counter is clocked only while a link is ready or the count is not yet zero
  srx_clock_gate u_wait_gate (
    .clk         (pclk),
    .enable      (any_ready | (wait_count != 16'd0) | in_reset),
    .test_enable (test_enable),
    .gclk        (wait_clk)
  );

  always_ff @(posedge wait_clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (frame_start_now || !any_ready) begin
      wait_count <= '0;
    end else begin
      wait_count <= wait_count + {15'd0, ~&wait_count};
    end
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
      skipped <= '0;
      timer_passed <= 1'b0;
      fresh <= '0;
      in_frame <= '0;
      frame_sync <= 1'b0;
      timer_running <= 1'b0;
    end else begin
      frame_sync <= frame_start_now;
      timer_running <= ~any_live;

      // Both counters saturate, so a long stretch without a frame start never wraps them
      if (frame_start_now) begin
        frame_count <= 24'd1;
      end else if (timer_skip && !any_live) begin
        frame_count <= 24'd1;
      end else begin
        frame_count <= frame_count + {23'd0, ~&frame_count};
      end

      if (timer_skip && !any_live) begin
        skipped <= returning;
      end else begin
        skipped <= skipped & returning;
      end

      if (frame_start_now) begin
        timer_passed <= 1'b0;
      end else if (timer_skip && !any_live) begin
        timer_passed <= 1'b1;
      end

      if (frame_start_now) begin
        fresh <= '0;
      end else begin
        fresh <= fresh | ~ready;
      end

      // The frame is taken from the partition flags in the cycle of ctl_frame, which is
      // what every reader samples, so the top and the readers agree on who is in the frame.
      if (frame_sync) begin
        in_frame <= st_frame_ready & st_live;
      end else begin
        in_frame <= in_frame & live;
      end
    end
  end

  // line requests
  logic        request;
  logic        armed;
  logic [10:0] line_next;
  logic [10:0] busy_count;
  logic [10:0] flight_count;
  logic        accept;
  logic [10:0] line_cycles;
  logic [3:0]  cmd_fill;
  logic        cmd_first;
  logic        command_on;
  logic        command_clk;

  assign line_cycles = {line_width, 2'b00};
  assign accept      = request & armed & panel_en & (busy_count == 11'd0) & (line_next < cfg_height);

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      armed <= 1'b0;
      line_next <= '0;
      line_width <= 9'd360;
      rd_enable <= 1'b1;
      command_on <= 1'b1;
    end else begin
      request <= px_line_req;
      armed <= panel_en & (armed | frame_sync);

      if (frame_sync) begin
        line_next <= '0;
      end else if (accept) begin
        line_next <= line_next + 11'd1;
      end

      // The command gate opens on a request at the pin, a cycle ahead of the accept, and
      // stays open until the line has left the partitions. The flight count outlasts the
      // busy count, so it alone keeps the gate open after the accept.
      command_on <= px_line_req | accept | (flight_count != 11'd0);

      // The read gates stay open until the last word and its flags have left the output
      // register, two cycles after the last px_valid. They are also open in reset.
      rd_enable <= accept | (flight_count > 11'd1);

      // The width moves only with no line in flight, so that partitions and sequencer
      // count the same words in every line.
      if (!accept && flight_count == 11'd0) begin
        line_width <= cfg_width;
      end
    end
  end

  // command register and line counters (gated)
  srx_clock_gate u_command_gate (
    .clk         (pclk),
    .enable      (command_on | in_reset),
    .test_enable (test_enable),
    .gclk        (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_count <= '0;
      flight_count <= '0;
      rd_req <= 1'b0;
      rd_line <= '0;
      cmd_fill <= 4'hF;
      cmd_first <= 1'b0;
    end else begin
      rd_req <= accept;

      if (accept) begin
        rd_line <= line_next;
        cmd_fill <= ~(in_frame & live);
        cmd_first <= line_next == 11'd0;
      end

      // A request within WIDTH cycles of the last accepted one is ignored
      if (accept) begin
        busy_count <= line_cycles - 11'd1;
      end else if (busy_count != 11'd0) begin
        busy_count <= busy_count - 11'd1;
      end

      if (accept) begin
        flight_count <= line_cycles + 11'd8;
      end else if (flight_count != 11'd0) begin
        flight_count <= flight_count - 11'd1;
      end
    end
  end

  // stripe starts (gated)
  logic       start;
  logic [3:0] line_fill;
  logic       line_first;
  logic       running;
  logic [1:0] slot;
  logic [8:0] word_count;
  logic       go;
  logic [1:0] go_slot;
  logic       go_fill;
  logic       go_first;
  logic       go_frame;
  logic       line_done;

  always_ff @(posedge rd_clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      line_fill <= 4'hF;
      line_first <= 1'b0;
      running <= 1'b0;
      slot <= '0;
      word_count <= '0;
      rd_go <= '0;
      go <= 1'b0;
      go_slot <= '0;
      go_fill <= 1'b0;
      go_first <= 1'b0;
      go_frame <= 1'b0;
      line_done <= 1'b0;
    end else begin
      start <= rd_req;
      if (rd_req) begin
        line_fill <= cmd_fill;
        line_first <= cmd_first;
      end

      rd_go <= '0;
      go <= 1'b0;
      go_first <= 1'b0;
      go_frame <= 1'b0;
      line_done <= 1'b0;

      if (start) begin
        running <= 1'b1;
        slot <= 2'd0;
        word_count <= line_width;
        rd_go <= 4'b0001;
        go <= 1'b1;
        go_slot <= 2'd0;
        go_fill <= line_fill[0];
        go_first <= 1'b1;
        go_frame <= line_first;
      end else if (running && word_count == 9'd1) begin
        if (slot == 2'd3) begin
          running <= 1'b0;
          line_done <= 1'b1;
        end else begin
          slot <= slot + 2'd1;
          word_count <= line_width;
          rd_go[slot + 2'd1] <= 1'b1;
          go <= 1'b1;
          go_slot <= slot + 2'd1;
          go_fill <= line_fill[slot + 2'd1];
        end
      end else if (running) begin
        word_count <= word_count - 9'd1;
      end
    end
  end

  // mux control (gated)
  // Stripe k leaves its read register 3 cycles after its rd_go, so the selects are loaded
  // from a copy of the start delayed by 2 and hold for the cycle of the first word.
  logic       go_delay1;
  logic [1:0] slot_delay1;
  logic       fill_delay1;
  logic       first_delay1;
  logic       frame_delay1;
  logic       done_delay1;
  logic       go_delay2;
  logic [1:0] slot_delay2;
  logic       fill_delay2;
  logic       first_delay2;
  logic       frame_delay2;
  logic       done_delay2;

  always_ff @(posedge rd_clk or negedge rst_n) begin
    if (!rst_n) begin
      go_delay1 <= 1'b0;
      slot_delay1 <= '0;
      fill_delay1 <= 1'b0;
      first_delay1 <= 1'b0;
      frame_delay1 <= 1'b0;
      done_delay1 <= 1'b0;
      go_delay2 <= 1'b0;
      slot_delay2 <= '0;
      fill_delay2 <= 1'b0;
      first_delay2 <= 1'b0;
      frame_delay2 <= 1'b0;
      done_delay2 <= 1'b0;
      mux_sel <= '0;
      mux_fill <= 1'b0;
      mux_valid <= 1'b0;
      mux_line_start <= 1'b0;
      mux_frame_start <= 1'b0;
    end else begin
      go_delay1 <= go;
      slot_delay1 <= go_slot;
      fill_delay1 <= go_fill;
      first_delay1 <= go_first;
      frame_delay1 <= go_frame;
      done_delay1 <= line_done;
      go_delay2 <= go_delay1;
      slot_delay2 <= slot_delay1;
      fill_delay2 <= fill_delay1;
      first_delay2 <= first_delay1;
      frame_delay2 <= frame_delay1;
      done_delay2 <= done_delay1;

      mux_line_start <= go_delay2 & first_delay2;
      mux_frame_start <= go_delay2 & first_delay2 & frame_delay2;
      if (go_delay2) begin
        mux_sel <= slot_delay2;
        mux_fill <= fill_delay2;
        mux_valid <= 1'b1;
      end else if (done_delay2) begin
        mux_valid <= 1'b0;
      end
    end
  end

endmodule
