// Trim and width settings carried from pclk into lclk. The pclk side keeps a
// stable copy, loads it only while no update is in flight and then toggles a
// request, and lclk takes a staged copy when the request arrives and toggles
// the acknowledge back. The active copy that trim uses is loaded from the
// staged one at a frame start, or at once while the link is not live. The pclk
// side never waits on lclk, so a stopped link only delays its own update.
module srx_cfg_shadow (
  input  logic       pclk,
  input  logic       pclk_rst_n,
  input  logic       lclk,
  input  logic       lclk_rst_n,
  input  logic       test_enable,
  input  logic [5:0] cfg_trim,
  input  logic [8:0] cfg_width,
  input  logic       link_live,
  input  logic       frame_start,
  output logic [5:0] trim,
  output logic [8:0] width
);

  logic [14:0] stable;
  logic        request;
  logic        acknowledge_sync;
  logic        load;
  logic        stable_clk;
  logic        request_sync;
  logic        acknowledge;
  logic        arrived;
  logic        staged_clk;
  logic [14:0] staged;
  logic        pending;
  logic        take;
  logic        active_clk;

  // Stable copy in pclk. Every bank gate here is open during its reset, so
  // the banks clear from any start.
  assign load = (request == acknowledge_sync) & ({cfg_trim, cfg_width} != stable);

  srx_clock_gate u_stable_gate (
    .clk         (pclk),
    .enable      (load | ~pclk_rst_n),
    .test_enable (test_enable),
    .gclk        (stable_clk)
  );

  always_ff @(posedge stable_clk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      stable <= '0;
      request <= 1'b0;
    end else begin
      stable <= {cfg_trim, cfg_width};
      request <= ~request;
    end
  end

  srx_sync #(.RESET_VALUE(1'b0)) u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Staged copy in lclk. The stable copy is held until the acknowledge comes
  // back, so it is steady when lclk samples it here.
  srx_sync #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk   (lclk),
    .rst_n (lclk_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign arrived = (request_sync != acknowledge);

  srx_clock_gate u_staged_gate (
    .clk         (lclk),
    .enable      (arrived | ~lclk_rst_n),
    .test_enable (test_enable),
    .gclk        (staged_clk)
  );

  always_ff @(posedge staged_clk or negedge lclk_rst_n) begin
    if (!lclk_rst_n) begin
      staged <= '0;
      acknowledge <= 1'b0;
    end else begin
      staged <= stable;
      acknowledge <= request_sync;
    end
  end

  // Active copy
  assign take = pending & (frame_start | ~link_live);

  always_ff @(posedge lclk or negedge lclk_rst_n) begin
    if (!lclk_rst_n) begin
      pending <= 1'b0;
    end else if (arrived) begin
      pending <= 1'b1;
    end else if (take) begin
      pending <= 1'b0;
    end
  end

  srx_clock_gate u_active_gate (
    .clk         (lclk),
    .enable      (take | ~lclk_rst_n),
    .test_enable (test_enable),
    .gclk        (active_clk)
  );

  always_ff @(posedge active_clk or negedge lclk_rst_n) begin
    if (!lclk_rst_n) begin
      trim <= '0;
      width <= '0;
    end else begin
      trim <= staged[14:9];
      width <= staged[8:0];
    end
  end

endmodule
