// Link control. We bring lock, link reset and clock enable into lclk and keep
// the link state (down, search, aligned, live) as one flop per state, so every
// state bit that leaves the partition comes straight from a flop. When the
// clock enable falls, the root clock gate stays open for DRAIN_CYCLES more
// cycles, so the datapath can end the open line as bad and the writer can
// rewind before the clock stops.
module srx_link_ctrl (
  input  logic lclk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic link_lock,
  input  logic ctl_link_rst,
  input  logic ctl_clk_en,
  input  logic lanes_aligned,
  input  logic align_lost,
  input  logic frame_start,
  input  logic bad_limit,
  output logic lclk_rst_n,
  output logic gclk,
  output logic link_down,
  output logic link_search,
  output logic link_aligned,
  output logic link_live
);

  localparam logic [3:0] DRAIN_CYCLES = 4'd8;

  logic lock_forced;
  logic lock_sync;
  logic link_rst_sync;
  logic clk_en_sync;
  logic down_cause;
  logic [3:0] drain;
  logic gate_enable;

  // Reset release
  srx_reset_sync u_rst_sync (
    .clk        (lclk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (lclk_rst_n)
  );

  // Control synchronizers
  assign lock_forced = link_lock | test_mode;

  srx_sync #(.RESET_VALUE(1'b0)) u_lock_sync (
    .clk   (lclk),
    .rst_n (lclk_rst_n),
    .d     (lock_forced),
    .q     (lock_sync)
  );

  srx_sync #(.RESET_VALUE(1'b1)) u_link_rst_sync (
    .clk   (lclk),
    .rst_n (lclk_rst_n),
    .d     (ctl_link_rst),
    .q     (link_rst_sync)
  );

  srx_sync #(.RESET_VALUE(1'b0)) u_clk_en_sync (
    .clk   (lclk),
    .rst_n (lclk_rst_n),
    .d     (ctl_clk_en),
    .q     (clk_en_sync)
  );

  // Link state
  assign down_cause = ~lock_sync | link_rst_sync | ~clk_en_sync;

  always_ff @(posedge lclk or negedge lclk_rst_n) begin
    if (!lclk_rst_n) begin
      link_down <= 1'b1;
      link_search <= 1'b0;
      link_aligned <= 1'b0;
      link_live <= 1'b0;
    end else if (down_cause) begin
      link_down <= 1'b1;
      link_search <= 1'b0;
      link_aligned <= 1'b0;
      link_live <= 1'b0;
    end else if (link_down) begin
      link_down <= 1'b0;
      link_search <= 1'b1;
    end else if (link_search) begin
      link_search <= ~lanes_aligned;
      link_aligned <= lanes_aligned;
    end else if (link_aligned) begin
      link_search <= align_lost;
      link_aligned <= ~align_lost & ~frame_start;
      link_live <= ~align_lost & frame_start;
    end else if (link_live) begin
      link_search <= align_lost | bad_limit;
      link_live <= ~align_lost & ~bad_limit;
    end
  end

  // Root clock gate
  always_ff @(posedge lclk or negedge lclk_rst_n) begin
    if (!lclk_rst_n) begin
      drain <= '0;
    end else if (clk_en_sync) begin
      drain <= DRAIN_CYCLES;
    end else if (drain != '0) begin
      drain <= drain - 4'd1;
    end
  end

  // The gate is also open while the reset is applied, so every flop of the
  // datapath sees a clock edge during reset even from a random start.
  assign gate_enable = clk_en_sync | (drain != '0) | ~lclk_rst_n;

  srx_clock_gate u_root_gate (
    .clk         (lclk),
    .enable      (gate_enable),
    .test_enable (scan_en | test_mode),
    .gclk        (gclk)
  );

endmodule
