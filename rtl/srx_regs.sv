// AXI4-Lite register bank on aclk, with the pclk copies of its settings and status.
// Address and data of a write are taken on their own channels and the write is done in the
// cycle in which both are held. A read samples the registers at its address handshake, so a
// read accepted with a write returns the old value. The write response waits two aclk
// cycles so that a counter clear has reached the partitions and come back through the
// status pipeline before the next read can be accepted.
module srx_regs (
  input  logic              aclk,
  input  logic              aclk_rst_n,
  input  logic              pclk,
  input  logic              pclk_rst_n,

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

  // register storage (aclk)
  logic             ctrl_panel_en;
  logic [3:0]       ctrl_clk_en;
  logic [3:0]       ctrl_link_rst;
  logic [8:0]       width_words;
  logic [10:0]      height_lines;
  logic [29:0]      safe_value;
  logic [15:0]      fsync_wait_value;
  logic [23:0]      frame_period_value;
  logic [3:0][5:0]  trim_value;
  logic [3:0]       clr_err_toggle;
  logic [3:0]       clr_lock_toggle;
  logic [3:0]       clr_slip_toggle;

  // write channel
  logic             aw_full;
  logic [7:0]       aw_addr;
  logic             w_full;
  logic [31:0]      w_data;
  logic             write_busy;
  logic [1:0]       resp_delay;
  logic             aw_take;
  logic             w_take;
  logic             write_fire;
  logic [5:0]       write_index;
  logic [31:0]      write_data;

  assign s_axi_awready = aclk_rst_n & ~aw_full & ~write_busy;
  assign s_axi_wready  = aclk_rst_n & ~w_full & ~write_busy;
  assign s_axi_bresp   = 2'b00;

  assign aw_take     = s_axi_awvalid & s_axi_awready;
  assign w_take      = s_axi_wvalid & s_axi_wready;
  assign write_fire  = (aw_full | aw_take) & (w_full | w_take);
  assign write_index = aw_full ? aw_addr[7:2] : s_axi_awaddr[7:2];
  assign write_data  = w_full ? w_data : s_axi_wdata;

  always_ff @(posedge aclk or negedge aclk_rst_n) begin
    if (!aclk_rst_n) begin
      aw_full <= 1'b0;
      aw_addr <= '0;
      w_full <= 1'b0;
      w_data <= '0;
      write_busy <= 1'b0;
      resp_delay <= '0;
      s_axi_bvalid <= 1'b0;
    end else begin
      if (write_fire) begin
        aw_full <= 1'b0;
      end else if (aw_take) begin
        aw_full <= 1'b1;
        aw_addr <= s_axi_awaddr;
      end

      if (write_fire) begin
        w_full <= 1'b0;
      end else if (w_take) begin
        w_full <= 1'b1;
        w_data <= s_axi_wdata;
      end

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

  // register writes
  always_ff @(posedge aclk or negedge aclk_rst_n) begin
    if (!aclk_rst_n) begin
      ctrl_panel_en <= 1'b0;
      ctrl_clk_en <= 4'hF;
      ctrl_link_rst <= 4'h0;
      width_words <= 9'd360;
      height_lines <= 11'd1080;
      safe_value <= '0;
      fsync_wait_value <= 16'd700;
      frame_period_value <= 24'd1666667;
      trim_value <= {4{6'd16}};
      clr_err_toggle <= '0;
      clr_lock_toggle <= '0;
      clr_slip_toggle <= '0;
    end else if (write_fire) begin
      case (write_index)
        ADDR_CTRL: begin
          ctrl_panel_en <= write_data[0];
          ctrl_clk_en <= write_data[7:4];
          ctrl_link_rst <= write_data[11:8];
        end
        ADDR_WIDTH:        width_words <= write_data[10:2];
        ADDR_HEIGHT:       height_lines <= write_data[10:0];
        ADDR_SAFE_COLOR:   safe_value <= write_data[29:0];
        ADDR_FSYNC_WAIT:   fsync_wait_value <= write_data[15:0];
        ADDR_FRAME_PERIOD: frame_period_value <= write_data[23:0];
        default: begin
          case (write_index[5:2])
            GROUP_TRIM:      trim_value[write_index[1:0]] <= write_data[5:0];
            GROUP_LINE_ERR:  clr_err_toggle[write_index[1:0]] <= ~clr_err_toggle[write_index[1:0]];
            GROUP_LOCK_LOSS: clr_lock_toggle[write_index[1:0]] <= ~clr_lock_toggle[write_index[1:0]];
            GROUP_SLIP:      clr_slip_toggle[write_index[1:0]] <= ~clr_slip_toggle[write_index[1:0]];
            default: ;
          endcase
        end
      endcase
    end
  end

  // status pipeline from the partitions (pclk)
  // Two stages carry the status along the band to the west end.
  logic [3:0]       lock_stage1;
  logic [3:0]       live_stage1;
  logic [3:0][15:0] line_err_stage1;
  logic [3:0][15:0] lock_loss_stage1;
  logic [3:0][15:0] slip_stage1;
  logic             timer_stage1;
  logic [3:0]       lock_stage2;
  logic [3:0]       live_stage2;
  logic [3:0][15:0] line_err_stage2;
  logic [3:0][15:0] lock_loss_stage2;
  logic [3:0][15:0] slip_stage2;
  logic             timer_stage2;

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      lock_stage1 <= '0;
      live_stage1 <= '0;
      line_err_stage1 <= '0;
      lock_loss_stage1 <= '0;
      slip_stage1 <= '0;
      timer_stage1 <= 1'b0;
      lock_stage2 <= '0;
      live_stage2 <= '0;
      line_err_stage2 <= '0;
      lock_loss_stage2 <= '0;
      slip_stage2 <= '0;
      timer_stage2 <= 1'b0;
    end else begin
      lock_stage1 <= st_lock;
      live_stage1 <= st_live;
      line_err_stage1 <= st_line_err;
      lock_loss_stage1 <= st_lock_loss;
      slip_stage1 <= st_slip;
      timer_stage1 <= timer_running;
      lock_stage2 <= lock_stage1;
      live_stage2 <= live_stage1 & ~link_rst & clk_en;
      line_err_stage2 <= line_err_stage1;
      lock_loss_stage2 <= lock_loss_stage1;
      slip_stage2 <= slip_stage1;
      timer_stage2 <= timer_stage1;
    end
  end

  // read channel
  logic [5:0]  read_index;
  logic [3:0]  read_group;
  logic [1:0]  read_link;
  logic [31:0] read_value;

  assign s_axi_arready = aclk_rst_n & ~s_axi_rvalid;
  assign s_axi_rresp   = 2'b00;
  assign read_index    = s_axi_araddr[7:2];
  assign read_group    = read_index[5:2];
  assign read_link     = read_index[1:0];

  always_comb begin
    read_value = '0;
    case (read_index)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_CTRL:         read_value = {20'd0, ctrl_link_rst, ctrl_clk_en, 3'd0, ctrl_panel_en};
      ADDR_STATUS:       read_value = {23'd0, timer_stage2, live_stage2, lock_stage2};
      ADDR_WIDTH:        read_value = {21'd0, width_words, 2'd0};
      ADDR_HEIGHT:       read_value = {21'd0, height_lines};
      ADDR_SAFE_COLOR:   read_value = {2'd0, safe_value};
      ADDR_FSYNC_WAIT:   read_value = {16'd0, fsync_wait_value};
      ADDR_FRAME_PERIOD: read_value = {8'd0, frame_period_value};
      default: begin
        case (read_group)
          GROUP_TRIM:      read_value = {26'd0, trim_value[read_link]};
          GROUP_LINE_ERR:  read_value = {16'd0, line_err_stage2[read_link]};
          GROUP_LOCK_LOSS: read_value = {16'd0, lock_loss_stage2[read_link]};
          GROUP_SLIP:      read_value = {16'd0, slip_stage2[read_link]};
          default:         read_value = '0;
        endcase
      end
    endcase
  end

  always_ff @(posedge aclk or negedge aclk_rst_n) begin
    if (!aclk_rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
    end else begin
      if (s_axi_arvalid && s_axi_arready) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rdata <= read_value;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // settings into pclk, limited to their legal range
  logic [8:0]      width_limited;
  logic [10:0]     height_limited;
  logic [3:0][5:0] trim_limited;

  always_comb begin
    if (width_words == 9'd0) begin
      width_limited = 9'd1;
    end else if (width_words > 9'd360) begin
      width_limited = 9'd360;
    end else begin
      width_limited = width_words;
    end

    if (height_lines == 11'd0) begin
      height_limited = 11'd1;
    end else if (height_lines > 11'd1080) begin
      height_limited = 11'd1080;
    end else begin
      height_limited = height_lines;
    end

    for (int link = 0; link < 4; link++) begin
      trim_limited[link] = (trim_value[link] > 6'd32) ? 6'd32 : trim_value[link];
    end
  end

  // aclk is pclk / 2 with aligned edges, so these are timed paths
  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      panel_en <= 1'b0;
      link_rst <= 4'h0;
      clk_en <= 4'hF;
      cfg_width <= 9'd360;
      cfg_height <= 11'd1080;
      cfg_trim <= {4{6'd16}};
      safe_color <= '0;
      fsync_wait <= 16'd700;
      frame_period <= 24'd1666667;
    end else begin
      panel_en <= ctrl_panel_en;
      link_rst <= ctrl_link_rst;
      clk_en <= ctrl_clk_en;
      cfg_width <= width_limited;
      cfg_height <= height_limited;
      cfg_trim <= trim_limited;
      safe_color <= safe_value;
      fsync_wait <= fsync_wait_value;
      frame_period <= frame_period_value;
    end
  end

  // counter clears
  // Each clear write flips a toggle in aclk. One pclk edge sees the flip, which gives
  // exactly one pclk pulse although the toggle is held for two pclk cycles.
  logic [3:0] clr_err_seen;
  logic [3:0] clr_lock_seen;
  logic [3:0] clr_slip_seen;

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      clr_err_seen <= '0;
      clr_lock_seen <= '0;
      clr_slip_seen <= '0;
      clr_err <= '0;
      clr_lock <= '0;
      clr_slip <= '0;
    end else begin
      clr_err_seen <= clr_err_toggle;
      clr_lock_seen <= clr_lock_toggle;
      clr_slip_seen <= clr_slip_toggle;
      clr_err <= clr_err_toggle ^ clr_err_seen;
      clr_lock <= clr_lock_toggle ^ clr_lock_seen;
      clr_slip <= clr_slip_toggle ^ clr_slip_seen;
    end
  end

endmodule
