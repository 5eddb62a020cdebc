// AXI4-Lite register bank on aclk, with the status pipeline and counter clears in pclk.
// Address, data and strobes of a write are taken on their own channels and the write is done
// in the cycle in which both are held. Each byte of a register is written only where its
// strobe is set, and a counter is cleared only with a strobe in its low half. A read samples
// the registers at its address handshake, so a read accepted with a write returns the old
// value. The write response waits two aclk cycles so that a counter clear has reached the
// partitions and come back through the status pipeline by the response. Reads are not held
// behind it, so a counter read accepted before that response may still return the old count.
module srx_regs (
  input  logic              aclk,
  input  logic              aclk_rst_n,
  input  logic              pclk,
  input  logic              pclk_rst_n,
  input  logic              scan_en,
  input  logic              test_mode,

  input  logic [7:0]        s_axi_awaddr,
  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  output logic [1:0]        s_axi_bresp,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  input  logic [7:0]        s_axi_araddr,
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,

  input  logic [3:0]        st_lock,
  input  logic [3:0]        st_live,
  input  logic [3:0][15:0]  st_line_err,
  input  logic [3:0][15:0]  st_lock_loss,
  input  logic [3:0][15:0]  st_slip,
  input  logic              timer_running,

  output logic              panel_en,
  output logic [3:0]        link_rst,
  output logic [3:0]        clk_en,
  output logic [8:0]        cfg_width,
  output logic [10:0]       cfg_height,
  output logic [3:0][5:0]   cfg_trim,
  output logic [29:0]       safe_color,
  output logic [15:0]       fsync_wait,
  output logic [23:0]       frame_period,
  output logic [3:0]        clr_err,
  output logic [3:0]        clr_lock,
  output logic [3:0]        clr_slip
);

  localparam logic [31:0] ID_VALUE = 32'h5352_5801;

  localparam logic [5:0] ADDR_ID           = 6'h00;
  localparam logic [5:0] ADDR_CTRL         = 6'h01;
  localparam logic [5:0] ADDR_STATUS       = 6'h02;
  localparam logic [5:0] ADDR_WIDTH        = 6'h03;
  localparam logic [5:0] ADDR_HEIGHT       = 6'h04;
  localparam logic [5:0] ADDR_SAFE_COLOR   = 6'h05;
  localparam logic [5:0] ADDR_FSYNC_WAIT   = 6'h06;
  localparam logic [5:0] ADDR_FRAME_PERIOD = 6'h07;
  localparam logic [3:0] GROUP_TRIM        = 4'h2;
  localparam logic [3:0] GROUP_LINE_ERR    = 4'h3;
  localparam logic [3:0] GROUP_LOCK_LOSS   = 4'h4;
  localparam logic [3:0] GROUP_SLIP        = 4'h5;

  // Every gate in this bank is also open while its domain is in reset, so the flops behind
  // it see clock edges then. A simulator that takes the asynchronous reset as an edge
  // alone would otherwise leave them at their start values when rst_n starts low.
  logic test_enable;
  logic aclk_in_reset;
  logic pclk_in_reset;

  assign test_enable   = scan_en | test_mode;
  assign aclk_in_reset = ~aclk_rst_n;
  assign pclk_in_reset = ~pclk_rst_n;

  // write channel
  logic        aw_full;
  logic [7:0]  aw_addr;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        write_busy;
  logic [1:0]  resp_delay;
  logic        aw_take;
  logic        w_take;
  logic        write_fire;
  logic [5:0]  write_index;
  logic [3:0]  write_group;
  logic [1:0]  write_link;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        capture_clk;

  assign s_axi_awready = aclk_rst_n & ~aw_full & ~write_busy;
  assign s_axi_wready  = aclk_rst_n & ~w_full & ~write_busy;
  assign s_axi_bresp   = 2'b00;

  assign aw_take     = s_axi_awvalid & s_axi_awready;
  assign w_take      = s_axi_wvalid & s_axi_wready;
  assign write_fire  = (aw_full | aw_take) & (w_full | w_take);
  assign write_index = aw_full ? aw_addr[7:2] : s_axi_awaddr[7:2];
  assign write_group = write_index[5:2];
  assign write_link  = write_index[1:0];
  assign write_data  = w_full ? w_data : s_axi_wdata;
  assign write_strb  = w_full ? w_strb : s_axi_wstrb;

  always_ff @(posedge aclk or negedge aclk_rst_n) begin
    if (!aclk_rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      write_busy <= 1'b0;
      resp_delay <= '0;
      s_axi_bvalid <= 1'b0;
    end else begin
      aw_full <= (aw_full | aw_take) & ~write_fire;
      w_full <= (w_full | w_take) & ~write_fire;
      resp_delay <= {resp_delay[0], write_fire};

      if (write_fire) begin
        write_busy <= 1'b1;
      end else if (s_axi_bvalid && s_axi_bready) begin
        write_busy <= 1'b0;
      end

      if (resp_delay[1]) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // address or data held until the other arrives
  srx_clock_gate u_capture_gate (
    .clk         (aclk),
    .enable      (aw_take | w_take | aclk_in_reset),
    .test_enable (test_enable),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge aclk_rst_n) begin
    if (!aclk_rst_n) begin
      aw_addr <= '0;
      w_data <= '0;
      w_strb <= '0;
    end else begin
      if (aw_take) begin
        aw_addr <= s_axi_awaddr;
      end
      if (w_take) begin
        w_data <= s_axi_wdata;
        w_strb <= s_axi_wstrb;
      end
    end
  end

  // register bank, clocked only by a write
  // The limited copies of WIDTH, HEIGHT and TRIM are computed here at the write, so the
  // partitions and the sequencer read plain registers. Reads return the value as written.
  // The bank keeps its one clock gate, so the byte strobes act in the flops' data path.
  logic             bank_clk;
  logic             ctrl_panel_en;
  logic [3:0]       ctrl_clk_en;
  logic [3:0]       ctrl_link_rst;
  logic [8:0]       width_words;
  logic [10:0]      height_lines;
  logic [29:0]      safe_value;
  logic [15:0]      fsync_wait_value;
  logic [23:0]      frame_period_value;
  logic [3:0][5:0]  trim_value;
  logic [8:0]       width_limited;
  logic [10:0]      height_limited;
  logic [3:0][5:0]  trim_limited;
  logic [8:0]       width_written;
  logic [10:0]      height_written;
  logic [5:0]       trim_written;
  logic             clear_written;
  logic [3:0]       clr_err_toggle;
  logic [3:0]       clr_lock_toggle;
  logic [3:0]       clr_slip_toggle;

  srx_clock_gate u_bank_gate (
    .clk         (aclk),
    .enable      (write_fire | aclk_in_reset),
    .test_enable (test_enable),
    .gclk        (bank_clk)
  );

  // a field that spans bytes is limited on its value after the write
  assign width_written[5:0]  = write_strb[0] ? write_data[7:2] : width_words[5:0];
  assign width_written[8:6]  = write_strb[1] ? write_data[10:8] : width_words[8:6];
  assign height_written[7:0] = write_strb[0] ? write_data[7:0] : height_lines[7:0];
  assign height_written[10:8] = write_strb[1] ? write_data[10:8] : height_lines[10:8];
  assign trim_written        = write_data[5:0];
  assign clear_written       = write_strb[1] | write_strb[0];

  always_ff @(posedge bank_clk or negedge aclk_rst_n) begin
    if (!aclk_rst_n) begin
      ctrl_panel_en <= 1'b0;
      ctrl_clk_en <= 4'hF;
      ctrl_link_rst <= 4'h0;
      width_words <= 9'd360;
      width_limited <= 9'd360;
      height_lines <= 11'd1080;
      height_limited <= 11'd1080;
      safe_value <= '0;
      fsync_wait_value <= 16'd300;
      frame_period_value <= 24'd1666667;
      trim_value <= {4{6'd16}};
      trim_limited <= {4{6'd16}};
      clr_err_toggle <= '0;
      clr_lock_toggle <= '0;
      clr_slip_toggle <= '0;
    end else begin
      case (write_index)
        ADDR_CTRL: begin
          if (write_strb[0]) begin
            ctrl_panel_en <= write_data[0];
            ctrl_clk_en <= write_data[7:4];
          end
          if (write_strb[1]) begin
            ctrl_link_rst <= write_data[11:8];
          end
        end
        ADDR_WIDTH: begin
          width_words <= width_written;
          if (width_written == 9'd0) begin
            width_limited <= 9'd1;
          end else if (width_written > 9'd360) begin
            width_limited <= 9'd360;
          end else begin
            width_limited <= width_written;
          end
        end
        ADDR_HEIGHT: begin
          height_lines <= height_written;
          if (height_written == 11'd0) begin
            height_limited <= 11'd1;
          end else if (height_written > 11'd1080) begin
            height_limited <= 11'd1080;
          end else begin
            height_limited <= height_written;
          end
        end
        ADDR_SAFE_COLOR: begin
          if (write_strb[0]) begin
            safe_value[7:0] <= write_data[7:0];
          end
          if (write_strb[1]) begin
            safe_value[15:8] <= write_data[15:8];
          end
          if (write_strb[2]) begin
            safe_value[23:16] <= write_data[23:16];
          end
          if (write_strb[3]) begin
            safe_value[29:24] <= write_data[29:24];
          end
        end
        ADDR_FSYNC_WAIT: begin
          if (write_strb[0]) begin
            fsync_wait_value[7:0] <= write_data[7:0];
          end
          if (write_strb[1]) begin
            fsync_wait_value[15:8] <= write_data[15:8];
          end
        end
        ADDR_FRAME_PERIOD: begin
          if (write_strb[0]) begin
            frame_period_value[7:0] <= write_data[7:0];
          end
          if (write_strb[1]) begin
            frame_period_value[15:8] <= write_data[15:8];
          end
          if (write_strb[2]) begin
            frame_period_value[23:16] <= write_data[23:16];
          end
        end
        default: begin
          case (write_group)
            GROUP_TRIM: begin
              if (write_strb[0]) begin
                trim_value[write_link] <= trim_written;
                trim_limited[write_link] <= (trim_written > 6'd32) ? 6'd32 : trim_written;
              end
            end
            GROUP_LINE_ERR: begin
              if (clear_written) begin
                clr_err_toggle[write_link] <= ~clr_err_toggle[write_link];
              end
            end
            GROUP_LOCK_LOSS: begin
              if (clear_written) begin
                clr_lock_toggle[write_link] <= ~clr_lock_toggle[write_link];
              end
            end
            GROUP_SLIP: begin
              if (clear_written) begin
                clr_slip_toggle[write_link] <= ~clr_slip_toggle[write_link];
              end
            end
            default: ;
          endcase
        end
      endcase
    end
  end

  // settings to pclk
  // aclk is pclk / 2 with aligned edges, so these are plain timed paths.
  assign panel_en     = ctrl_panel_en;
  assign link_rst     = ctrl_link_rst;
  assign clk_en       = ctrl_clk_en;
  assign cfg_width    = width_limited;
  assign cfg_height   = height_limited;
  assign cfg_trim     = trim_limited;
  assign safe_color   = safe_value;
  assign fsync_wait   = fsync_wait_value;
  assign frame_period = frame_period_value;

  // status pipeline from the partitions (pclk)
  // Two stages carry the status along the band to the west end. Each link's stages are
  // clocked only when their input differs from what they hold, so they cost no clock
  // power while the status stands still.
  logic [3:0][49:0] status_in;
  logic [3:0][49:0] status_stage1;
  logic [3:0][49:0] status_stage2;
  logic [3:0]       stage1_clk;
  logic [3:0]       stage2_clk;
  logic             timer_stage1;
  logic             timer_stage2;

  for (genvar link = 0; link < 4; link++) begin : g_status
    assign status_in[link] = {st_slip[link], st_lock_loss[link], st_line_err[link], st_live[link], st_lock[link]};

    srx_clock_gate u_stage1_gate (
      .clk         (pclk),
      .enable      ((status_in[link] != status_stage1[link]) | pclk_in_reset),
      .test_enable (test_enable),
      .gclk        (stage1_clk[link])
    );

    srx_clock_gate u_stage2_gate (
      .clk         (pclk),
      .enable      ((status_stage1[link] != status_stage2[link]) | pclk_in_reset),
      .test_enable (test_enable),
      .gclk        (stage2_clk[link])
    );

    always_ff @(posedge stage1_clk[link] or negedge pclk_rst_n) begin
      if (!pclk_rst_n) begin
        status_stage1[link] <= '0;
      end else begin
        status_stage1[link] <= status_in[link];
      end
    end

    always_ff @(posedge stage2_clk[link] or negedge pclk_rst_n) begin
      if (!pclk_rst_n) begin
        status_stage2[link] <= '0;
      end else begin
        status_stage2[link] <= status_stage1[link];
      end
    end
  end

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      timer_stage1 <= 1'b0;
      timer_stage2 <= 1'b0;
    end else begin
      timer_stage1 <= timer_running;
      timer_stage2 <= timer_stage1;
    end
  end

  // status fields
  logic [3:0]       lock_status;
  logic [3:0]       live_status;
  logic [3:0][15:0] line_err_status;
  logic [3:0][15:0] lock_loss_status;
  logic [3:0][15:0] slip_status;

  for (genvar link = 0; link < 4; link++) begin : g_fields
    assign lock_status[link]      = status_stage2[link][0];
    assign live_status[link]      = status_stage2[link][1] & ~ctrl_link_rst[link] & ctrl_clk_en[link];
    assign line_err_status[link]  = status_stage2[link][17:2];
    assign lock_loss_status[link] = status_stage2[link][33:18];
    assign slip_status[link]      = status_stage2[link][49:34];
  end

  // read channel
  logic [5:0]  read_index;
  logic [3:0]  read_group;
  logic [1:0]  read_link;
  logic [31:0] read_value;
  logic        ar_take;
  logic        read_clk;

  assign s_axi_arready = aclk_rst_n & ~s_axi_rvalid;
  assign s_axi_rresp   = 2'b00;
  assign ar_take       = s_axi_arvalid & s_axi_arready;
  assign read_index    = s_axi_araddr[7:2];
  assign read_group    = read_index[5:2];
  assign read_link     = read_index[1:0];

  always_comb begin
    read_value = '0;
    case (read_index)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_CTRL:         read_value = {20'd0, ctrl_link_rst, ctrl_clk_en, 3'd0, ctrl_panel_en};
      ADDR_STATUS:       read_value = {23'd0, timer_stage2, live_status, lock_status};
      ADDR_WIDTH:        read_value = {21'd0, width_words, 2'd0};
      ADDR_HEIGHT:       read_value = {21'd0, height_lines};
      ADDR_SAFE_COLOR:   read_value = {2'd0, safe_value};
      ADDR_FSYNC_WAIT:   read_value = {16'd0, fsync_wait_value};
      ADDR_FRAME_PERIOD: read_value = {8'd0, frame_period_value};
      default: begin
        case (read_group)
          GROUP_TRIM:      read_value = {26'd0, trim_value[read_link]};
          GROUP_LINE_ERR:  read_value = {16'd0, line_err_status[read_link]};
          GROUP_LOCK_LOSS: read_value = {16'd0, lock_loss_status[read_link]};
          GROUP_SLIP:      read_value = {16'd0, slip_status[read_link]};
          default:         read_value = '0;
        endcase
      end
    endcase
  end

  always_ff @(posedge aclk or negedge aclk_rst_n) begin
    if (!aclk_rst_n) begin
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_rvalid <= ar_take | (s_axi_rvalid & ~s_axi_rready);
    end
  end

  // read data, clocked only by an address handshake
  srx_clock_gate u_read_gate (
    .clk         (aclk),
    .enable      (ar_take | aclk_in_reset),
    .test_enable (test_enable),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge aclk_rst_n) begin
    if (!aclk_rst_n) begin
      s_axi_rdata <= '0;
    end else begin
      s_axi_rdata <= read_value;
    end
  end

  // counter clears
  // Each clear write flips a toggle in aclk. One pclk edge sees the flip, which gives
  // exactly one pclk pulse although the toggle is held for two pclk cycles.
  logic [11:0] clr_toggle;
  logic [11:0] clr_seen;
  logic [11:0] clr_pulse;
  logic        clear_clk;

  assign clr_toggle = {clr_slip_toggle, clr_lock_toggle, clr_err_toggle};

  srx_clock_gate u_clear_gate (
    .clk         (pclk),
    .enable      ((clr_toggle != clr_seen) | (clr_pulse != 12'd0) | pclk_in_reset),
    .test_enable (test_enable),
    .gclk        (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      clr_seen <= '0;
      clr_pulse <= '0;
    end else begin
      clr_seen <= clr_toggle;
      clr_pulse <= clr_toggle ^ clr_seen;
    end
  end

  assign clr_err  = clr_pulse[3:0];
  assign clr_lock = clr_pulse[7:4];
  assign clr_slip = clr_pulse[11:8];

endmodule
