// Self-checking top-level testbench of srx_top
`timescale 1ns/1ps

module srx_tb;

  localparam int LINES_MAX = 2048;
  localparam int WORDS_MAX = 1440;
  localparam int FILE_LINES = 12;
  localparam int FILE_WORDS = 370;

  // register map
  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_CTRL         = 8'h04;
  localparam logic [7:0] REG_STATUS       = 8'h08;
  localparam logic [7:0] REG_WIDTH        = 8'h0C;
  localparam logic [7:0] REG_HEIGHT       = 8'h10;
  localparam logic [7:0] REG_SAFE_COLOR   = 8'h14;
  localparam logic [7:0] REG_FSYNC_WAIT   = 8'h18;
  localparam logic [7:0] REG_FRAME_PERIOD = 8'h1C;
  localparam logic [7:0] REG_TRIM         = 8'h20;
  localparam logic [7:0] REG_LINE_ERR     = 8'h30;
  localparam logic [7:0] REG_LOCK_LOSS    = 8'h40;
  localparam logic [7:0] REG_SLIP         = 8'h50;

  localparam logic [1:0] SYM_DATA    = 2'b00;
  localparam logic [1:0] SYM_IDLE    = 2'b01;
  localparam logic [1:0] SYM_MARKER  = 2'b10;
  localparam logic [1:0] SYM_CONTROL = 2'b11;

  // injected faults
  localparam int FAULT_CRC    = 1;
  localparam int FAULT_HEADER = 2;
  localparam int FAULT_IDLE   = 3;
  localparam int FAULT_SHORT  = 4;
  localparam int FAULT_PAUSE  = 5;
  localparam int FAULT_MARKER = 6;
  localparam int FAULT_STRAY  = 7;
  localparam int FAULT_EMPTY  = 8;

  // what lies between the two headers of an empty line
  localparam int EMPTY_VALID_LOW = 0;
  localparam int EMPTY_IDLE      = 1;

  // stripe check modes
  localparam int MODE_STRICT = 0;
  localparam int MODE_LOOSE  = 1;
  localparam int MODE_FILLED = 2;
  localparam int MODE_DOWN   = 3;
  localparam int MODE_RECOVER = 4;
  localparam int MODE_IGNORE = 5;

  // served stripe classes
  localparam int CLASS_FILL   = 0;
  localparam int CLASS_EXACT  = 1;
  localparam int CLASS_REPEAT = 2;
  localparam int CLASS_STALE  = 3;
  localparam int CLASS_OTHER  = 4;

  localparam int PANEL_OFF     = 0;
  localparam int PANEL_WAIT_FS = 1;
  localparam int PANEL_ON      = 2;

  // Commit latency bounds, from the last lane's trailer at the pins to the tag in pclk.
  // A request later than LATENCY_MAX after it must be served that line.
  localparam real LATENCY_MAX_NS = 560.0;

  // First lclk edge after the chip reset at which a link takes a word: two edges of the reset
  // synchronizer, two of the lock synchronizer, one to leave down, one into the input register.
  localparam int LINK_FIRST_EDGE = 6;

  // ---------------------------------------------------------------------------
  // DUT

  logic [3:0]   lclk_pin;
  logic [3:0]   lclk_run;
  logic [127:0] link_data [4];
  logic [7:0]   link_ctrl [4];
  logic [3:0]   link_valid;
  logic [3:0]   link_lock;
  logic         pclk;
  logic         aclk;
  logic         rst_n;
  logic         px_line_req;
  logic [119:0] px_data;
  logic         px_valid;
  logic         px_line_start;
  logic         px_frame_start;
  logic         px_frame_sync;
  logic [7:0]   s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [7:0]   s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [13:0]  scan_out;
  logic         test_mode_pin;

  srx_top dut (
    .lclk0          (lclk_pin[0]),
    .link0_data     (link_data[0]),
    .link0_ctrl     (link_ctrl[0]),
    .link0_valid    (link_valid[0]),
    .link0_lock     (link_lock[0]),
    .lclk1          (lclk_pin[1]),
    .link1_data     (link_data[1]),
    .link1_ctrl     (link_ctrl[1]),
    .link1_valid    (link_valid[1]),
    .link1_lock     (link_lock[1]),
    .lclk2          (lclk_pin[2]),
    .link2_data     (link_data[2]),
    .link2_ctrl     (link_ctrl[2]),
    .link2_valid    (link_valid[2]),
    .link2_lock     (link_lock[2]),
    .lclk3          (lclk_pin[3]),
    .link3_data     (link_data[3]),
    .link3_ctrl     (link_ctrl[3]),
    .link3_valid    (link_valid[3]),
    .link3_lock     (link_lock[3]),
    .pclk           (pclk),
    .aclk           (aclk),
    .rst_n          (rst_n),
    .px_line_req    (px_line_req),
    .px_data        (px_data),
    .px_valid       (px_valid),
    .px_line_start  (px_line_start),
    .px_frame_start (px_frame_start),
    .px_frame_sync  (px_frame_sync),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .scan_en        (1'b0),
    .test_mode      (test_mode_pin),
    .scan_in        (14'd0),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run control and error reporting

  string test_name = "";
  int    errors = 0;
  int    seed = 1;
  logic [31:0] pix_seed = 32'h5EED0001;
  real   watchdog_ns = 3000000.0;
  bit    finished = 0;
  bit    verbose = 0;
  bit    idle_run = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Reference functions, mirrored in the reference model

  function automatic logic [29:0] pixel_value(input logic [31:0] pattern, input int link, input int frame,
                                              input int line, input int column);
    logic [31:0] value;
    value = {link[1:0], frame[7:0], line[10:0], column[10:0]};
    value = value ^ (pattern * 32'h9E3779B1);
    value = value ^ (value >> 16);
    value = value * 32'h85EBCA6B;
    value = value ^ (value >> 13);
    value = value * 32'hC2B2AE35;
    value = value ^ (value >> 16);
    return value[29:0];
  endfunction

  // CRC-32/ISO-HDLC, reflected: bit 0 of byte 0 enters first
  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [127:0] data);
    for (int i = 0; i < 128; i++) begin
      if (crc[0] ^ data[i])
        crc = (crc >> 1) ^ 32'hEDB88320;
      else
        crc = crc >> 1;
    end
    return crc;
  endfunction

  function automatic logic [135:0] uniform_word(input logic [1:0] symbol, input logic [31:0] lane0,
                                                input logic [31:0] lane1, input logic [31:0] lane2,
                                                input logic [31:0] lane3);
    return {{4{symbol}}, lane3, lane2, lane1, lane0};
  endfunction

  function automatic logic [135:0] header_word(input int line);
    return uniform_word(SYM_CONTROL, {8'h01, 13'd0, line[10:0]}, 32'd0, 32'd0, 32'd0);
  endfunction

  function automatic logic [135:0] payload_word(input int link, input int frame, input int line,
                                                input int word, input int columns);
    logic [31:0] lanes [4];
    for (int k = 0; k < 4; k++)
      lanes[k] = (4 * word + k < columns) ? {2'b00, pixel_value(pix_seed, link, frame, line, 4 * word + k)} : 32'd0;
    return uniform_word(SYM_DATA, lanes[0], lanes[1], lanes[2], lanes[3]);
  endfunction

  function automatic logic [135:0] trailer_word(input logic [31:0] crc);
    return uniform_word(SYM_CONTROL, {8'h02, 24'd0}, crc, 32'd0, 32'd0);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks. aclk rises with every second pclk edge. Each link clock runs free inside
  // the bench (lclk_run, which paces its transmitter) and reaches its pin unless stopped.

  real pclk_period = 10.0;
  real lclk_period [4];
  real lclk_offset [4];
  bit  lclk_stop [4];

  initial begin
    pclk = 1'b0;
    aclk = 1'b0;
    #1.0;
    forever begin
      pclk = 1'b1;
      aclk = ~aclk;
      #(pclk_period / 2.0);
      pclk = 1'b0;
      #(pclk_period / 2.0);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_lclk
    initial begin
      lclk_run[i] = 1'b0;
      lclk_pin[i] = 1'b0;
      #2.0;
      #(lclk_offset[i]);
      forever begin
        lclk_run[i] = 1'b1;
        if (!lclk_stop[i])
          lclk_pin[i] = 1'b1;
        #(lclk_period[i] / 2.0);
        lclk_run[i] = 1'b0;
        lclk_pin[i] = 1'b0;
        #(lclk_period[i] / 2.0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Link transmitters. Link words and line requests change at the falling edge of their
  // clock, so that a netlist without delays sees no race at the rising edge.
  // Every line sits at the end of a slot of tx_slot words: idle
  // words, one marker, header, payload, trailer. A frame is tx_height slots and
  // tx_blank idle words. Lanes are delayed by tx_skew words. With tx_blank_marker, the
  // marker of the gap between frames follows the last trailer and line 0's slot has none.

  bit  tx_on [4];
  int  tx_height [4];
  int  tx_columns [4];
  int  tx_slot [4];
  int  tx_blank [4];
  int  tx_frame [4];
  int  tx_pos [4];
  int  tx_skew [4][4];
  int  tx_gap_rate [4];
  int  tx_debt [4];
  int  tx_pause [4];
  int  tx_hold [4];
  bit  tx_marker_bad [4];
  bit  tx_blank_marker [4];
  logic [31:0] tx_crc [4];
  logic [135:0] tx_history [4][16];
  bit  tx_file_mode = 0;
  logic tx_out_valid [4];
  logic [127:0] tx_out_data [4];
  logic [7:0] tx_out_ctrl [4];
  int  tx_file_frames = 0;

  // what was sent, per link, frame slot (frame mod 4) and line
  real tx_trailer_time [4][4][LINES_MAX];
  real tx_header_time [4][4][LINES_MAX];
  bit  tx_bad [4][4][LINES_MAX];
  bit  tx_notag [4][4][LINES_MAX];
  int  tx_slot_frame [4][4];
  int  tx_line0_frame [4];
  real tx_line0_time [4];
  real tx_line0_header_time [4];

  // injected faults: frame, line, kind, lane, position, symbol (for a pause, its length in words).
  // An empty line ahead of a line has its header's line number in lane, and what lies between
  // the two headers in symbol, as many cycles or words as position.
  int  fault_count [4];
  int  fault_frame [4][32];
  int  fault_line [4][32];
  int  fault_kind [4][32];
  int  fault_lane [4][32];
  int  fault_position [4][32];
  int  fault_symbol [4][32];
  int  line_fault [4];
  int  line_fault_index [4];
  int  line_empty [4];

  // payload throughput of the workload
  longint payload_words = 0;
  longint payload_cycles = 0;
  longint tx_cycle [4];
  longint payload_first [4];

  logic [135:0] file_link0 [FILE_LINES * FILE_WORDS];
  logic [135:0] file_link1 [FILE_LINES * FILE_WORDS];
  logic [135:0] file_link2 [FILE_LINES * FILE_WORDS];
  logic [135:0] file_link3 [FILE_LINES * FILE_WORDS];
  logic [119:0] file_panel [FILE_LINES * WORDS_MAX];

  function automatic int max_skew(input int link);
    int result = 0;
    for (int k = 0; k < 4; k++)
      if (tx_skew[link][k] > result)
        result = tx_skew[link][k];
    return result;
  endfunction

  task automatic add_fault(input int link, input int frame, input int line, input int kind,
                           input int lane = 0, input int position = 0, input int symbol = 0);
    int n = fault_count[link];
    fault_frame[link][n] = frame;
    fault_line[link][n] = line;
    fault_kind[link][n] = kind;
    fault_lane[link][n] = lane;
    fault_position[link][n] = position;
    fault_symbol[link][n] = symbol;
    fault_count[link] = n + 1;
  endtask

  function automatic logic [135:0] set_lane_symbol(input logic [135:0] word, input int lane, input int symbol);
    logic [135:0] result = word;
    result[128 + 2 * lane +: 2] = symbol[1:0];
    return result;
  endfunction

  // Counter saturation traffic: a marker, lines 0 to 2 of one payload word each, each cut by
  // the next header, and line 3 with its trailer, which ends good and so keeps the link live.
  bit  tx_burst [4];
  int  burst_pos [4];
  int  burst_bad [4];
  logic [31:0] burst_crc [4];

  function automatic logic [135:0] burst_next_word(input int i);
    int q = burst_pos[i] % 10;
    burst_pos[i]++;
    if (q == 0)
      return uniform_word(SYM_MARKER, 32'd0, 32'd0, 32'd0, 32'd0);
    if (q == 9)
      return trailer_word(burst_crc[i]);
    if (q % 2 == 1) begin
      if (q > 1)
        burst_bad[i]++;
      return header_word((q - 1) / 2);
    end
    return payload_word(i, 0, (q - 2) / 2, 0, 4);
  endfunction

  // Slot position of the marker ahead of a line of link i. An empty line ahead of the line
  // moves it forward, to make room for the empty line's header and idle words.
  function automatic int marker_position(input int i, input int gap);
    int n = line_empty[i];
    if (n < 0)
      return gap - 1;
    if (fault_symbol[i][n] == EMPTY_IDLE)
      return gap - 2 - fault_position[i][n];
    return gap - 2;
  endfunction

  // one word of link i at its current position; advances the position
  function automatic logic [135:0] tx_next_word(input int i);
    logic [135:0] word;
    int payload;
    int gap;
    int line;
    int q;
    int marker_at;
    int frame_words;
    int slot_index;
    real period;
    word = uniform_word(SYM_IDLE, 32'd0, 32'd0, 32'd0, 32'd0);
    period = lclk_period[i];
    if (!tx_on[i])
      return word;
    if (tx_burst[i])
      return burst_next_word(i);
    if (tx_pos[i] < 0) begin
      tx_pos[i]++;
      return word;
    end
    payload = (tx_columns[i] + 3) / 4;
    gap = tx_slot[i] - payload - 2;
    line = tx_pos[i] / tx_slot[i];
    q = tx_pos[i] % tx_slot[i];
    frame_words = tx_height[i] * tx_slot[i] + tx_blank[i];
    slot_index = tx_frame[i] % 4;
    if (tx_pos[i] == 0) begin
      tx_slot_frame[i][slot_index] = tx_frame[i];
      for (int n = 0; n < tx_height[i]; n++) begin
        tx_trailer_time[i][slot_index][n] = -1.0;
        tx_header_time[i][slot_index][n] = -1.0;
        tx_bad[i][slot_index][n] = 1'b0;
        tx_notag[i][slot_index][n] = 1'b0;
      end
      if (tx_file_mode && tx_frame[i] >= tx_file_frames)
        tx_on[i] = 1'b0;
    end
    if (!tx_on[i])
      return word;

    // a debt of words from valid-low cycles is paid back by skipping gap words
    if (line < tx_height[i] && q > 0 && q < marker_position(i, gap) - 1 && tx_debt[i] > 0) begin
      tx_debt[i]--;
      tx_pos[i]++;
      q++;
    end

    if (line < tx_height[i]) begin
      if (q == 0) begin
        line_fault[i] = 0;
        line_empty[i] = -1;
        for (int n = 0; n < fault_count[i]; n++)
          if (fault_frame[i][n] == tx_frame[i] && fault_line[i][n] == line) begin
            if (fault_kind[i][n] == FAULT_EMPTY) begin
              line_empty[i] = n;
            end else begin
              line_fault[i] = fault_kind[i][n];
              line_fault_index[i] = n;
            end
          end
        tx_pause[i] = (line_fault[i] == FAULT_PAUSE || line_fault[i] == FAULT_STRAY)
                      ? fault_symbol[i][line_fault_index[i]] : 0;
      end

      // A pause sends words idle on every lane inside the payload, and the gap after pays them back.
      // A stray word goes in the same place as a control word of no known code, outside the CRC.
      if (tx_pause[i] > 0 && q == gap + 1 + fault_position[i][line_fault_index[i]]) begin
        tx_pause[i]--;
        tx_debt[i]++;
        if (line_fault[i] == FAULT_STRAY) begin
          word = uniform_word(SYM_CONTROL, 32'h0300_0000, 32'd0, 32'd0, 32'd0);
          tx_bad[i][slot_index][line] = 1'b1;
        end
        return word;
      end
      marker_at = marker_position(i, gap);
      if (q < marker_at) begin
        if (line_fault[i] == FAULT_IDLE && gap - 1 - q == fault_position[i][line_fault_index[i]])
          word = set_lane_symbol(word, fault_lane[i][line_fault_index[i]], fault_symbol[i][line_fault_index[i]]);
      end else if (q == marker_at) begin
        if (!(tx_blank_marker[i] && line == 0))
          word = uniform_word(SYM_MARKER, 32'd0, 32'd0, 32'd0, 32'd0);
        // The second marker in a row that one lane misses loses the alignment, so the link
        // leaves live there and its stripe is filled until it is back.
        if (line_fault[i] == FAULT_MARKER) begin
          word = set_lane_symbol(word, fault_lane[i][line_fault_index[i]], fault_symbol[i][line_fault_index[i]]);
          if (tx_marker_bad[i]) begin
            mode[i] = MODE_DOWN;
            down_time[i] = $realtime + (1 + max_skew(i)) * period;
            release_fs[i] = 2;
            bad_run[i] = 0;
          end
        end
        tx_marker_bad[i] = (line_fault[i] == FAULT_MARKER);
      end else if (q < gap) begin
        // empty line: its header, then idle words or cycles with valid low
        if (q == marker_at + 1) begin
          word = header_word(fault_lane[i][line_empty[i]]);
          if (fault_symbol[i][line_empty[i]] == EMPTY_VALID_LOW)
            tx_hold[i] = fault_position[i][line_empty[i]];
        end
      end else if (q == gap) begin
        word = header_word(line);
        tx_crc[i] = crc_word(32'hFFFFFFFF, word[127:0]);
        tx_header_time[i][slot_index][line] = $realtime + (1 + max_skew(i)) * period;
        if (line == 0) begin
          tx_line0_header_time[i] = tx_header_time[i][slot_index][line];
          tx_search[i] = 0;
        end
        if (line_fault[i] == FAULT_HEADER) begin
          word[135:128] = 8'h00;
          tx_notag[i][slot_index][line] = 1'b1;
          tx_bad[i][slot_index][line] = 1'b1;
        end
      end else if (q <= gap + payload) begin
        word = payload_word(i, tx_frame[i], line, q - gap - 1, tx_columns[i]);
        if (line_fault[i] == FAULT_SHORT && q > gap + payload - fault_position[i][line_fault_index[i]]) begin
          word = uniform_word(SYM_IDLE, 32'd0, 32'd0, 32'd0, 32'd0);
          tx_bad[i][slot_index][line] = 1'b1;
        end else begin
          tx_crc[i] = crc_word(tx_crc[i], word[127:0]);
        end
        if (line_fault[i] == FAULT_CRC && q == gap + 3) begin
          word[32 + 5] = ~word[32 + 5];
          tx_bad[i][slot_index][line] = 1'b1;
        end
        if (q == gap + 1)
          payload_first[i] = tx_cycle[i];
        if (q == gap + payload && tx_file_mode) begin
          payload_words += payload;
          payload_cycles += tx_cycle[i] - payload_first[i] + 1;
        end
      end else begin
        word = trailer_word(tx_crc[i] ^ 32'hFFFFFFFF);
        tx_trailer_time[i][slot_index][line] = $realtime + (1 + max_skew(i)) * period;

        // A line whose header was lost never started, so it leaves the count as it was.
        if (!tx_search[i] && !tx_notag[i][slot_index][line]) begin
          bad_run[i] = tx_bad[i][slot_index][line] ? bad_run[i] + 1 : 0;
          if (bad_run[i] == 4) begin
            bad_run[i] = 0;
            tx_search[i] = 1;
            live_lost[i] = tx_trailer_time[i][slot_index][line];
            live_back[i] = 1.0e18;
            live_lost_frame[i] = tx_frame[i];
          end
        end
        if (line == 0) begin
          tx_line0_frame[i] = tx_frame[i];
          tx_line0_time[i] = tx_trailer_time[i][slot_index][line];
        end
      end
      if (tx_file_mode && q >= gap) begin
        logic [135:0] expected;
        int index;
        index = ((tx_frame[i] * tx_height[i] + line) * (payload + 2)) + (q - gap);
        case (i)
          0: expected = file_link0[index];
          1: expected = file_link1[index];
          2: expected = file_link2[index];
          default: expected = file_link3[index];
        endcase
        if (line_fault[i] == 0 && word != expected)
          fail($sformatf("link %0d frame %0d line %0d word %0d: bench word %h, model vector %h",
                         i, tx_frame[i], line, q - gap, word, expected));
        word = expected;
      end
    end else if (tx_blank_marker[i] && tx_pos[i] == tx_height[i] * tx_slot[i]) begin
      word = uniform_word(SYM_MARKER, 32'd0, 32'd0, 32'd0, 32'd0);
    end

    tx_pos[i]++;
    if (tx_pos[i] >= frame_words) begin
      tx_pos[i] = 0;
      tx_frame[i]++;
    end
    return word;
  endfunction

  for (genvar i = 0; i < 4; i++) begin : g_tx
    always @(posedge lclk_run[i]) begin
      logic [135:0] word;
      logic [135:0] skewed;
      int payload;
      int q;
      tx_cycle[i] = tx_cycle[i] + 1;
      payload = (tx_columns[i] + 3) / 4;
      q = (tx_pos[i] >= 0) ? tx_pos[i] % tx_slot[i] : 0;
      // valid drops after an empty line's header, or at random inside a line's payload
      if (tx_hold[i] > 0) begin
        tx_hold[i]--;
        tx_debt[i]++;
        tx_out_valid[i] = 1'b0;
        tx_out_data[i] = {$urandom, $urandom, $urandom, $urandom};
        tx_out_ctrl[i] = 8'($urandom);
      end else if (tx_on[i] && tx_gap_rate[i] != 0 && tx_pos[i] >= 0 && tx_pos[i] / tx_slot[i] < tx_height[i]
          && q > tx_slot[i] - payload - 1 && q < tx_slot[i] - 1 && ($urandom % tx_gap_rate[i]) == 0) begin
        tx_debt[i]++;
        tx_out_valid[i] = 1'b0;
        tx_out_data[i] = {$urandom, $urandom, $urandom, $urandom};
        tx_out_ctrl[i] = 8'($urandom);
      end else begin
        word = tx_next_word(i);
        for (int d = 15; d > 0; d--)
          tx_history[i][d] = tx_history[i][d - 1];
        tx_history[i][0] = word;
        for (int k = 0; k < 4; k++) begin
          skewed[128 + 2 * k +: 2] = tx_history[i][tx_skew[i][k]][128 + 2 * k +: 2];
          skewed[32 * k +: 32] = tx_history[i][tx_skew[i][k]][32 * k +: 32];
        end
        tx_out_valid[i] = 1'b1;
        tx_out_data[i] = skewed[127:0];
        tx_out_ctrl[i] = skewed[135:128];
      end
    end

    always @(negedge lclk_run[i]) begin
      link_valid[i] = tx_out_valid[i];
      link_data[i] = tx_out_data[i];
      link_ctrl[i] = tx_out_ctrl[i];
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master

  bit axi_busy = 0;
  bit axi_check = 1;

  // Handshakes are driven and decided at the falling edge of aclk: valid and ready seen
  // there are what the next rising edge takes.
  task automatic axi_acquire();
    while (axi_busy)
      @(negedge aclk);
    axi_busy = 1;
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input int w_delay = 0, input int aw_delay = 0);
    bit aw_done;
    bit w_done;
    bit aw_take;
    bit w_take;
    bit b_take;
    int cycle;
    axi_acquire();
    @(negedge aclk);
    aw_done = 0;
    w_done = 0;
    cycle = 0;
    while (!(aw_done && w_done)) begin
      if (!aw_done && cycle == aw_delay) begin
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
      end
      if (!w_done && cycle == w_delay) begin
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_wvalid = 1'b1;
      end
      #1;
      aw_take = s_axi_awvalid && s_axi_awready;
      w_take = s_axi_wvalid && s_axi_wready;
      @(negedge aclk);
      cycle++;
      if (aw_take) begin
        aw_done = 1;
        s_axi_awvalid = 1'b0;
      end
      if (w_take) begin
        w_done = 1;
        s_axi_wvalid = 1'b0;
      end
    end
    s_axi_bready = 1'b1;
    do begin
      #1;
      b_take = s_axi_bvalid;
      if (b_take && s_axi_bresp != 2'b00)
        fail($sformatf("write to 0x%02h answered %0d", address, s_axi_bresp));
      @(negedge aclk);
    end while (!b_take);
    s_axi_bready = 1'b0;
    axi_busy = 0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, input int ready_delay = 0);
    bit ar_take;
    bit r_take;
    int waited;
    axi_acquire();
    @(negedge aclk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      #1;
      ar_take = s_axi_arready;
      @(negedge aclk);
    end while (!ar_take);
    s_axi_arvalid = 1'b0;
    waited = 0;
    do begin
      s_axi_rready = (waited >= ready_delay);
      #1;
      r_take = s_axi_rvalid && s_axi_rready;
      if (s_axi_rvalid && waited < ready_delay && waited > 0 && s_axi_rdata != data)
        fail($sformatf("read data of 0x%02h not held while rready was low", address));
      if (s_axi_rvalid) begin
        data = s_axi_rdata;
        waited++;
      end
      if (r_take && s_axi_rresp != 2'b00)
        fail($sformatf("read of 0x%02h answered %0d", address, s_axi_rresp));
      @(negedge aclk);
    end while (!r_take);
    s_axi_rready = 1'b0;
    axi_busy = 0;
  endtask

  // a write and a read presented in the same cycle
  task automatic axi_write_read(input logic [7:0] write_address, input logic [31:0] data,
                                input logic [7:0] read_address, output logic [31:0] read_data);
    bit aw_take;
    bit w_take;
    bit ar_take;
    bit b_take;
    bit r_take;
    bit b_done;
    bit r_done;
    axi_acquire();
    @(negedge aclk);
    s_axi_awaddr = write_address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = read_address;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    #1;
    if (!(s_axi_awready && s_axi_wready && s_axi_arready))
      fail("write and read not taken in the same cycle");
    b_done = 0;
    r_done = 0;
    while (!(b_done && r_done)) begin
      #1;
      aw_take = s_axi_awvalid && s_axi_awready;
      w_take = s_axi_wvalid && s_axi_wready;
      ar_take = s_axi_arvalid && s_axi_arready;
      b_take = s_axi_bvalid && s_axi_bready;
      r_take = s_axi_rvalid && s_axi_rready;
      if (r_take)
        read_data = s_axi_rdata;
      @(negedge aclk);
      if (aw_take)
        s_axi_awvalid = 1'b0;
      if (w_take)
        s_axi_wvalid = 1'b0;
      if (ar_take)
        s_axi_arvalid = 1'b0;
      if (b_take) begin
        b_done = 1;
        s_axi_bready = 1'b0;
      end
      if (r_take) begin
        r_done = 1;
        s_axi_rready = 1'b0;
      end
    end
    axi_busy = 0;
  endtask

  // Byte strobes (interface, "Registers"): every byte whose strobe is set comes from the new data
  function automatic logic [31:0] byte_merge(input logic [31:0] old_value, input logic [31:0] data,
                                             input logic [3:0] strobe);
    logic [31:0] result = old_value;
    for (int k = 0; k < 4; k++)
      if (strobe[k])
        result[8 * k +: 8] = data[8 * k +: 8];
    return result;
  endfunction

  // Every write of axi_write_then_read must answer after the same number of cycles.
  int write_response_cycles = -1;
  int reads_after_write = 0;
  int reads_after_write_late = 0;

  // A write, then a read presented in the first cycle after the write response. Data and
  // strobes are driven inverted while wvalid is low, so that a slave that takes them outside
  // their handshake reads the wrong bytes.
  task automatic axi_write_then_read(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                     input logic [7:0] read_address, output logic [31:0] read_data,
                                     input int w_delay = 0, input int aw_delay = 0);
    bit aw_done;
    bit w_done;
    bit aw_take;
    bit w_take;
    bit b_take;
    bit ar_take;
    bit r_take;
    int cycle;
    axi_acquire();
    @(negedge aclk);
    s_axi_wdata = ~data;
    s_axi_wstrb = ~strobe;
    aw_done = 0;
    w_done = 0;
    cycle = 0;
    while (!(aw_done && w_done)) begin
      if (!aw_done && cycle == aw_delay) begin
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
      end
      if (!w_done && cycle == w_delay) begin
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_wvalid = 1'b1;
      end
      #1;
      aw_take = s_axi_awvalid && s_axi_awready;
      w_take = s_axi_wvalid && s_axi_wready;
      @(negedge aclk);
      cycle++;
      if (aw_take) begin
        aw_done = 1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = ~address;
      end
      if (w_take) begin
        w_done = 1;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = ~data;
        s_axi_wstrb = ~strobe;
      end
    end

    // response, counted from the cycle after the last of address and data was taken
    s_axi_bready = 1'b1;
    cycle = 0;
    do begin
      #1;
      b_take = s_axi_bvalid;
      if (b_take && s_axi_bresp != 2'b00)
        fail($sformatf("write to 0x%02h with wstrb %b answered %0d", address, strobe, s_axi_bresp));
      @(negedge aclk);
      cycle++;
    end while (!b_take);
    s_axi_bready = 1'b0;
    if (write_response_cycles < 0)
      write_response_cycles = cycle;
    else if (cycle != write_response_cycles)
      fail($sformatf("write to 0x%02h with wstrb %b answered after %0d cycles, other writes after %0d",
                     address, strobe, cycle, write_response_cycles));

    // read from the first cycle after the response
    s_axi_araddr = read_address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    reads_after_write++;
    cycle = 0;
    do begin
      #1;
      ar_take = s_axi_arvalid && s_axi_arready;
      r_take = s_axi_rvalid;
      if (r_take) begin
        read_data = s_axi_rdata;
        if (s_axi_rresp != 2'b00)
          fail($sformatf("read of 0x%02h answered %0d", read_address, s_axi_rresp));
      end
      @(negedge aclk);
      if (ar_take) begin
        s_axi_arvalid = 1'b0;
        if (cycle > 0)
          reads_after_write_late++;
      end
      cycle++;
    end while (!r_take);
    s_axi_rready = 1'b0;
    axi_busy = 0;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    axi_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // AXI protocol and reset checks
  // Nothing is judged before a chip reset has acted, since a run may start from a random state.
  bit rst_was_low_aclk = 0;
  bit reset_acted = 0;
  always @(posedge aclk) begin
    if (!rst_n && rst_was_low_aclk)
      reset_acted <= 1'b1;
    rst_was_low_aclk <= !rst_n;
  end

  always @(posedge aclk)
    if (verbose && $test$plusargs("axi_trace"))
      $display("%0.1f aclk: rst %b aw %b/%b w %b/%b b %b/%b ar %b/%b r %b/%b", $realtime, rst_n, s_axi_awvalid,
               s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready, s_axi_arvalid, s_axi_arready,
               s_axi_rvalid, s_axi_rready);

  logic b_held;
  logic r_held;
  logic [31:0] r_data_held;
  always @(posedge aclk) begin
    if (axi_check && !rst_n && rst_was_low_aclk) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail("AXI ready or valid high during the chip reset");
    end
    if (reset_acted && rst_n && b_held && !s_axi_bvalid)
      fail("bvalid dropped before bready");
    if (reset_acted && rst_n && r_held && (!s_axi_rvalid || s_axi_rdata != r_data_held))
      fail("rvalid or rdata changed before rready");
    b_held <= s_axi_bvalid && !s_axi_bready && rst_n;
    r_held <= s_axi_rvalid && !s_axi_rready && rst_n;
    r_data_held <= s_axi_rdata;
  end

  // ---------------------------------------------------------------------------
  // Register shadow of the bench

  logic [31:0] ctrl_value = 32'h0000_00F0;
  int  width_cur = 1440;
  int  width_prev = 1440;
  int  height_cur = 1080;
  int  trim_cur [4];
  int  trim_prev [4];
  real trim_write_time [4];
  logic [29:0] safe_color = 30'd0;

  task automatic write_ctrl(input logic [31:0] value);
    ctrl_value = value;
    axi_write(REG_CTRL, value);
  endtask

  task automatic write_trim(input int link, input int value);
    trim_prev[link] = trim_cur[link];
    trim_cur[link] = (value > 32) ? 32 : value;
    trim_write_time[link] = $realtime;
    axi_write(REG_TRIM + 8'(4 * link), 32'(value));
  endtask

  // A request near a WIDTH or HEIGHT write may be taken either way.
  task automatic write_width(input int value);
    ambiguous_until = edge_count + 100000;
    width_prev = width_cur;
    width_cur = (value < 4) ? 4 : (value > 1440) ? 1440 : value;
    axi_write(REG_WIDTH, 32'(value));
    ambiguous_until = edge_count + 16;
  endtask

  task automatic write_height(input int value);
    ambiguous_until = edge_count + 100000;
    height_cur = (value < 1) ? 1 : (value > 1080) ? 1080 : value;
    axi_write(REG_HEIGHT, 32'(value));
    ambiguous_until = edge_count + 16;
  endtask

  task automatic write_safe_color(input logic [29:0] value);
    safe_color = value;
    axi_write(REG_SAFE_COLOR, {2'b00, value});
  endtask

  function automatic logic [31:0] register_mask(input logic [7:0] address);
    case (address)
      REG_CTRL:         return 32'h0000_0FF1;
      REG_WIDTH:        return 32'h0000_07FC;
      REG_HEIGHT:       return 32'h0000_07FF;
      REG_SAFE_COLOR:   return 32'h3FFF_FFFF;
      REG_FSYNC_WAIT:   return 32'h0000_FFFF;
      REG_FRAME_PERIOD: return 32'h00FF_FFFF;
      default:          return (address >= REG_TRIM && address < REG_LINE_ERR) ? 32'h0000_003F : 32'h0;
    endcase
  endfunction

  // A byte write to a RW register, kept in the bench's copy of the settings. CTRL's old value
  // is the bench's copy, any other register is read first. The merged value must be read
  // back in the first cycle after the write response.
  task automatic write_bytes(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] old_value;
    logic [31:0] merged;
    logic [31:0] value;
    int field;
    if (address == REG_CTRL)
      old_value = ctrl_value;
    else
      axi_read(address, old_value);
    merged = byte_merge(old_value, data, strobe) & register_mask(address);
    field = merged;
    case (address)
      REG_CTRL:
        ctrl_value = merged;
      REG_WIDTH: begin
        ambiguous_until = edge_count + 100000;
        width_prev = width_cur;
        width_cur = (field < 4) ? 4 : (field > 1440) ? 1440 : field;
      end
      REG_HEIGHT: begin
        ambiguous_until = edge_count + 100000;
        height_cur = (field < 1) ? 1 : (field > 1080) ? 1080 : field;
      end
      REG_SAFE_COLOR:
        safe_color = merged[29:0];
      default:
        if (address >= REG_TRIM && address < REG_LINE_ERR) begin
          int link = (address - REG_TRIM) / 4;
          trim_prev[link] = trim_cur[link];
          trim_cur[link] = (field > 32) ? 32 : field;
          trim_write_time[link] = $realtime;
        end
    endcase
    axi_write_then_read(address, data, strobe, address, value);
    if (address == REG_WIDTH || address == REG_HEIGHT)
      ambiguous_until = edge_count + 16;
    if (value !== merged)
      fail($sformatf("0x%08h with wstrb %b over 0x%08h: register 0x%02h reads 0x%08h next, expected 0x%08h",
                     data, strobe, old_value, address, value, merged));
  endtask

  // ---------------------------------------------------------------------------
  // Panel timing generator. It restarts on every px_frame_sync, requests line 0
  // pg_offset cycles later and every further line pg_period cycles after that.
  //
  // Phase window: the request of line n must come at least LATENCY_MAX_NS after the
  // last lane of line n's trailer left the latest link, and stripe 3 of line n must be
  // read out (request + 8 + WIDTH cycles) before line n+2 of the earliest link commits,
  // since only the two newest good lines are read. With a link line period Tl, a skew
  // S between links and the frame start at the latest link's line 0, that gives
  //   LATENCY_MAX_NS <= phase(n) <= 2 Tl - (8 + WIDTH) pclk - S,
  // where phase(n) = pg_offset + n (pg_period - Tl) plus the frame start latency.
  // Every run keeps phase(n) inside it, except where a run says it leaves it on purpose.

  bit  pg_on = 0;
  bit  pg_free = 0;
  int  pg_offset = 100;
  // FSYNC_WAIT must stay below one line period (interface, "Frame start")
  int  fsync_wait = 700;
  int  pg_period = 267;
  int  pg_lines = 16;
  int  pg_offsets [8];
  int  pg_offset_count = 0;
  int  pg_frame_index = 0;
  int  pg_line = 0;
  longint pg_next = 0;
  bit  pg_running = 0;
  bit  pg_once = 0;
  logic request_next = 1'b0;

  // ---------------------------------------------------------------------------
  // Scoreboard

  longint edge_count = 0;
  int  panel_state = PANEL_OFF;
  longint ambiguous_until = 0;
  bit  have_frame = 0;
  int  next_line = 0;
  longint last_accept = -1000000;
  int  fsync_count = 0;
  longint fsync_edge [$];
  real fsync_time_last = 0.0;
  bit  fsync_previous = 0;

  int  exp_frame [4];
  int  line_frame [4];
  int  mode [4];
  int  release_fs [4];
  real down_time [4];
  int  budget [4];

  // Link out of live after four bad lines in a row, from the last one's trailer at the pins
  // to the frame start that takes it back (live_back, far ahead until then)
  int  bad_run [4];
  bit  tx_search [4];
  real live_lost [4];
  real live_back [4];
  int  live_lost_frame [4];
  int  frame_trim [4][2];
  int  frame_trim_seen [4];
  int  slip_sure [4];
  int  slip_maybe [4];
  int  filled_lines [4];
  int  exact_lines [4];
  int  repeat_lines [4];

  int  exp_head = 0;
  int  exp_tail = 0;
  longint exp_edge [16];
  real exp_time [16];
  bit  exp_ambiguous [16];
  int  exp_line [16];

  bit  in_line = 0;
  int  line_number = 0;
  int  line_count = 0;
  real line_request_time = 0.0;
  logic [119:0] line_buffer [WORDS_MAX];
  int  lines_served = 0;
  longint served_words = 0;
  longint served_cycles = 0;
  int  file_line = 0;
  bit  compare_file = 0;
  bit  check_on = 0;
  bit  rst_seen_low = 0;

  task automatic disturb_begin(input int link);
    mode[link] = MODE_DOWN;
    down_time[link] = $realtime;
    release_fs[link] = -1;
    bad_run[link] = 0;
    tx_search[link] = 0;
    live_lost[link] = -1.0;
    live_back[link] = -1.0;
  endtask

  task automatic disturb_end(input int link);
    release_fs[link] = 2;
  endtask

  task automatic settle_all(input int frames = 2);
    for (int s = 0; s < 4; s++) begin
      mode[s] = MODE_IGNORE;
      release_fs[s] = frames;
    end
  endtask

  function automatic bit stripe_matches(input int first, input int count, input int link, input int frame,
                                        input int line, input int trim);
    for (int j = 0; j < count; j++)
      for (int k = 0; k < 4; k++)
        if (line_buffer[first + j][30 * k +: 30] != pixel_value(pix_seed, link, frame, line, trim + 4 * j + k))
          return 0;
    return 1;
  endfunction

  function automatic int classify(input int link, input int line, input int first, input int count,
                                  output int source, output int trim_used);
    bit fill = 1;
    int trims [2];
    source = -1;
    trim_used = -1;
    for (int j = 0; j < count; j++)
      for (int k = 0; k < 4; k++)
        if (line_buffer[first + j][30 * k +: 30] != safe_color)
          fill = 0;
    if (fill)
      return CLASS_FILL;
    trims[0] = frame_trim[link][0];
    trims[1] = frame_trim[link][1];
    for (int t = 0; t < 2; t++) begin
      if (t == 1 && trims[1] == trims[0])
        break;
      for (int m = line; m >= 0; m--)
        if (line_buffer[first][29:0] == pixel_value(pix_seed, link, line_frame[link], m, trims[t])
            && stripe_matches(first, count, link, line_frame[link], m, trims[t])) begin
          source = m;
          trim_used = trims[t];
          return (m == line) ? CLASS_EXACT : CLASS_REPEAT;
        end
    end
    for (int back = 1; back <= 3; back++)
      for (int m = line + 2; m >= 0; m--)
        if (line_buffer[first][29:0] == pixel_value(pix_seed, link, line_frame[link] - back, m, trims[0])) begin
          source = m;
          return CLASS_STALE;
        end
    return CLASS_OTHER;
  endfunction

  // Lines that a strict stripe may show: the newest good line at or before n that was
  // surely committed at the request, or a newer good one that may have been. A link out of
  // live is filled with no slip, and may already be within the commit latency of leaving.
  task automatic strict_expect(input int link, input int line, input real request_time,
                               output int sure, output int maybe, output bit slip, output bit slip_possible,
                               output bit fill_possible);
    int slot;
    real sent;
    bit leaving;
    slot = line_frame[link] % 4;
    sure = -1;
    maybe = -2;
    slip = 0;
    slip_possible = 0;
    fill_possible = 0;
    leaving = 0;
    if (live_lost[link] >= 0.0 && request_time >= live_lost[link] && request_time < live_back[link]) begin
      if (request_time - live_lost[link] >= LATENCY_MAX_NS)
        return;
      leaving = 1;
    end
    if (tx_slot_frame[link][slot] != line_frame[link]) begin
      slip = 1;
      return;
    end
    sent = tx_trailer_time[link][slot][line];
    if (tx_notag[link][slot][line] || sent < 0.0 || sent > request_time)
      slip = 1;
    else if (request_time - sent < LATENCY_MAX_NS)
      slip_possible = 1;
    for (int m = line; m >= 0; m--) begin
      sent = tx_trailer_time[link][slot][m];
      if (sent < 0.0 || tx_bad[link][slot][m] || sent > request_time)
        continue;
      if (request_time - sent >= LATENCY_MAX_NS) begin
        sure = m;
        break;
      end
      if (maybe == -2)
        maybe = m;
    end
    if (leaving) begin
      fill_possible = 1;
      slip_possible = slip || slip_possible;
      slip = 0;
    end
  endtask

  function automatic string class_name(input int value, input int source);
    case (value)
      CLASS_FILL:   return "fill";
      CLASS_EXACT:  return "exact";
      CLASS_REPEAT: return $sformatf("repeat of line %0d", source);
      CLASS_STALE:  return $sformatf("line %0d of an earlier frame", source);
      default:      return "data of no expected line";
    endcase
  endfunction

  task automatic evaluate_line();
    int words_per_stripe;
    int check_words;
    words_per_stripe = line_count / 4;
    check_words = words_per_stripe;
    if (width_prev != width_cur)
      check_words = ((width_prev < width_cur) ? width_prev : width_cur) / 4;
    if (line_count != width_cur && line_count != width_prev)
      fail($sformatf("line %0d has %0d words, expected %0d", line_number, line_count, width_cur));
    lines_served++;
    if (verbose)
      $display("%0.1f ns: line %0d served, %0d words", $realtime, line_number, line_count);
    served_words += line_count;
    served_cycles += (line_count > width_cur) ? line_count : width_cur;

    if (compare_file) begin
      for (int j = 0; j < line_count; j++)
        if (line_buffer[j] != file_panel[file_line * WORDS_MAX + j]) begin
          fail($sformatf("panel line %0d (served %0d) word %0d: %h, model expects %h",
                         line_number, file_line, j, line_buffer[j], file_panel[file_line * WORDS_MAX + j]));
          break;
        end
      file_line++;
    end

    for (int s = 0; s < 4; s++) begin
      int found;
      int source;
      int trim_used;
      int sure;
      int maybe;
      bit slip;
      bit slip_possible;
      bit fill_possible;
      bit good;
      string seen;
      found = classify(s, line_number, s * words_per_stripe, check_words, source, trim_used);
      seen = class_name(found, source);
      case (found)
        CLASS_FILL: filled_lines[s]++;
        CLASS_EXACT: exact_lines[s]++;
        CLASS_REPEAT: repeat_lines[s]++;
        default: ;
      endcase
      if (trim_used >= 0 && mode[s] != MODE_IGNORE) begin
        if (frame_trim_seen[s] < 0)
          frame_trim_seen[s] = trim_used;
        else if (frame_trim_seen[s] != trim_used)
          fail($sformatf("stripe %0d mixes TRIM %0d and %0d in one frame", s, frame_trim_seen[s], trim_used));
      end
      case (mode[s])
        MODE_STRICT: begin
          strict_expect(s, line_number, line_request_time, sure, maybe, slip, slip_possible, fill_possible);
          slip_sure[s] += slip;
          slip_maybe[s] += slip_possible;
          good = 0;
          if (found == CLASS_EXACT || found == CLASS_REPEAT)
            good = (source == sure) || (source == maybe);
          else if (found == CLASS_FILL)
            good = (sure == -1) || fill_possible;
          if (!good && budget[s] > 0 && found != CLASS_OTHER && found != CLASS_STALE) begin
            budget[s]--;
            good = 1;
          end
          if (!good)
            fail($sformatf("line %0d stripe %0d: %s, expected %s", line_number, s, seen,
                           (sure < 0) ? "fill" : (sure == line_number) ? "exact" :
                           $sformatf("repeat of line %0d", sure)));
        end
        MODE_LOOSE:
          if (found == CLASS_OTHER || found == CLASS_STALE)
            fail($sformatf("line %0d stripe %0d: %s", line_number, s, seen));
        MODE_FILLED:
          if (found != CLASS_FILL)
            fail($sformatf("line %0d stripe %0d: %s, expected fill", line_number, s, seen));
        MODE_DOWN:
          if (found == CLASS_OTHER || found == CLASS_STALE
              || (found != CLASS_FILL && line_request_time > down_time[s] + 1000.0))
            fail($sformatf("line %0d stripe %0d of a stopped link: %s, expected fill", line_number, s, seen));
        MODE_RECOVER:
          if (found != CLASS_FILL && found != CLASS_EXACT)
            fail($sformatf("line %0d stripe %0d of a returning link: %s", line_number, s, seen));
        default: ;
      endcase
    end
  endtask

  task automatic on_frame_sync();
    if (verbose)
      $display("%0.1f ns: px_frame_sync %0d, line 0 frames %0d %0d %0d %0d", $realtime, fsync_count,
               tx_line0_frame[0], tx_line0_frame[1], tx_line0_frame[2], tx_line0_frame[3]);
    fsync_count++;
    fsync_edge.push_back(edge_count);
    fsync_time_last = $realtime;
    have_frame = 1;
    next_line = 0;
    if (panel_state == PANEL_WAIT_FS && edge_count > ambiguous_until)
      panel_state = PANEL_ON;
    for (int s = 0; s < 4; s++) begin
      exp_frame[s] = tx_line0_frame[s];
      // a link out of live is taken back with the line 0 of a later frame
      if (live_back[s] > $realtime && tx_line0_frame[s] > live_lost_frame[s])
        live_back[s] = $realtime;
      if (release_fs[s] > 0) begin
        release_fs[s]--;
        if (release_fs[s] == 0) begin
          mode[s] = MODE_STRICT;
          release_fs[s] = -1;
        end else if (mode[s] == MODE_DOWN) begin
          mode[s] = MODE_RECOVER;
        end
      end
      // a link that sent this frame's line 0 shortly before its settings changed may use either
      frame_trim[s][0] = trim_cur[s];
      frame_trim[s][1] = (tx_line0_header_time[s] - trim_write_time[s] < 1500.0) ? trim_prev[s] : trim_cur[s];
      frame_trim_seen[s] = -1;
      // a link whose line 0 header was lost is not in the frame
      if (mode[s] == MODE_STRICT && tx_notag[s][exp_frame[s] % 4][0]
          && tx_slot_frame[s][exp_frame[s] % 4] == exp_frame[s]) begin
        mode[s] = MODE_FILLED;
        release_fs[s] = 1;
      end
    end
  endtask

  task automatic check_outputs();
    // requests seen by the DUT at this edge
    if (px_line_req) begin
      bit accept;
      bit ambiguous;
      accept = (panel_state == PANEL_ON) && have_frame && next_line < height_cur
               && (edge_count - last_accept >= width_cur);
      ambiguous = edge_count <= ambiguous_until && have_frame && next_line < height_cur;
      if (accept || ambiguous) begin
        exp_edge[exp_tail % 16] = edge_count + 8;
        exp_time[exp_tail % 16] = $realtime;
        exp_ambiguous[exp_tail % 16] = !accept || ambiguous;
        exp_line[exp_tail % 16] = next_line;
        exp_tail++;
        if (accept && !ambiguous) begin
          last_accept = edge_count;
          next_line++;
        end
      end
    end

    if (in_line) begin
      if (px_valid) begin
        if (line_count < WORDS_MAX)
          line_buffer[line_count] = px_data;
        line_count++;
        if (px_line_start || px_frame_start)
          fail("px_line_start or px_frame_start inside a line");
      end else begin
        in_line = 0;
        evaluate_line();
      end
    end

    if (!in_line) begin
      if (exp_head != exp_tail && exp_edge[exp_head % 16] == edge_count) begin
        if (px_valid) begin
          in_line = 1;
          line_count = 1;
          line_buffer[0] = px_data;
          line_request_time = exp_time[exp_head % 16];
          // a frame start while the line is served does not move the line's frame
          for (int s = 0; s < 4; s++)
            line_frame[s] = exp_frame[s];
          if (exp_ambiguous[exp_head % 16]) begin
            line_number = next_line;
            next_line++;
            last_accept = edge_count - 8;
          end else begin
            line_number = exp_line[exp_head % 16];
          end
          if (!px_line_start)
            fail($sformatf("line %0d starts without px_line_start", line_number));
          if (px_frame_start != (line_number == 0))
            fail($sformatf("line %0d: px_frame_start is %0d", line_number, px_frame_start));
        end else if (!exp_ambiguous[exp_head % 16]) begin
          fail("no px_valid 8 cycles after an accepted line request");
        end
        exp_head++;
      end else if (px_valid) begin
        fail("px_valid without a line request 8 cycles before");
      end else if (px_line_start || px_frame_start) begin
        fail("px_line_start or px_frame_start outside a line");
      end
      if (!in_line && panel_state != PANEL_ON && edge_count > ambiguous_until && px_data != '0)
        fail("px_data not 0 while the panel is off");
    end

    if (px_frame_sync) begin
      if (fsync_previous)
        fail("px_frame_sync high for more than one cycle");
      on_frame_sync();
    end
    fsync_previous = px_frame_sync;
  endtask

  task automatic panel_generator();
    bit request = 0;
    if (px_frame_sync) begin
      pg_running = pg_on;
      pg_line = 0;
      pg_next = edge_count + ((pg_offset_count > pg_frame_index) ? pg_offsets[pg_frame_index] : pg_offset);
      pg_frame_index++;
    end else if (pg_running && edge_count == pg_next) begin
      request = 1;
      pg_line++;
      pg_next = pg_next + pg_period;
      if (pg_line >= pg_lines)
        pg_running = 0;
    end
    if (pg_free && (edge_count % pg_period) == 0)
      request = 1;
    if (pg_once) begin
      request = 1;
      pg_once = 0;
    end
    request_next = request;
  endtask

  always @(negedge pclk)
    px_line_req = request_next;

  always @(posedge pclk) begin
    edge_count = edge_count + 1;
    if (!rst_n && !test_mode_pin) begin
      if (rst_seen_low && (px_valid || px_line_start || px_frame_start || px_frame_sync || px_data != '0))
        fail($sformatf("px outputs not 0 during the chip reset: valid %b line_start %b frame_start %b sync %b data %h",
                       px_valid, px_line_start, px_frame_start, px_frame_sync, px_data));
      rst_seen_low = 1;
      in_line = 0;
      exp_head = exp_tail;
      have_frame = 0;
      panel_state = PANEL_OFF;
      fsync_previous = 0;
      pg_running = 0;
      request_next = 1'b0;
    end else begin
      rst_seen_low = 0;
      if (check_on)
        check_outputs();
      panel_generator();
    end
  end

  // ---------------------------------------------------------------------------
  // Link and panel control

  task automatic set_panel(input bit enable);
    ambiguous_until = edge_count + 100000;
    write_ctrl(enable ? (ctrl_value | 32'h1) : (ctrl_value & ~32'h1));
    panel_state = enable ? PANEL_WAIT_FS : PANEL_OFF;
    ambiguous_until = edge_count + 16;
  endtask

  task automatic wait_lclk(input int link, input int cycles);
    repeat (cycles)
      @(posedge lclk_run[link]);
  endtask

  // wait until link i sends word q of the slot of line n (of any frame)
  task automatic wait_tx(input int link, input int line, input int q);
    int target = line * tx_slot[link] + q;
    do
      @(posedge lclk_run[link]);
    while (tx_pos[link] != target);
  endtask

  task automatic wait_fs(input int count = 1);
    int target = fsync_count + count;
    while (fsync_count < target)
      @(posedge pclk);
  endtask

  task automatic wait_ns(input real time_ns);
    #(time_ns);
  endtask

  // lock falls, the clock stops after lock_lead cycles, runs again after stop_ns,
  // and lock rises 64 cycles later
  task automatic link_stop(input int link, input real stop_ns, input int lock_lead = 8);
    link_lock[link] = 1'b0;
    disturb_begin(link);
    wait_lclk(link, lock_lead);
    @(negedge lclk_run[link]);
    lclk_stop[link] = 1;
    #(stop_ns);
    @(negedge lclk_run[link]);
    lclk_stop[link] = 0;
    wait_lclk(link, 64);
    link_lock[link] = 1'b1;
    disturb_end(link);
  endtask

  task automatic link_reset(input int link, input int extra_aclk = 0);
    write_ctrl(ctrl_value | (32'h100 << link));
    disturb_begin(link);
    repeat (8 + extra_aclk)
      @(posedge aclk);
    write_ctrl(ctrl_value & ~(32'h100 << link));
    disturb_end(link);
  endtask

  task automatic link_clock_enable_pulse(input int link, input real off_ns);
    write_ctrl(ctrl_value & ~(32'h10 << link));
    disturb_begin(link);
    #(off_ns);
    write_ctrl(ctrl_value | (32'h10 << link));
    disturb_end(link);
  endtask

  // A line request goes with the first pclk cycle after the release. No frame start has
  // come since, so the checker expects it to be ignored.
  task automatic chip_reset(input real length_ns = 200.0);
    rst_n = 1'b0;
    #(length_ns);
    @(negedge pclk);
    rst_n = 1'b1;
    pg_once = 1;
    shadow_at_reset();
  endtask

  // the bench's copy of the registers after a chip reset
  task automatic shadow_at_reset();
    ctrl_value = 32'h0000_00F0;
    width_cur = 1440;
    width_prev = 1440;
    height_cur = 1080;
    safe_color = 0;
    for (int s = 0; s < 4; s++) begin
      trim_cur[s] = 16;
      trim_prev[s] = 16;
      mode[s] = MODE_IGNORE;
      release_fs[s] = -1;
    end
  endtask

  // transmitter settings of every link, taken at once
  task automatic set_links(input int height, input int columns, input int slot, input int blank);
    for (int i = 0; i < 4; i++) begin
      tx_height[i] = height;
      tx_columns[i] = columns;
      tx_slot[i] = slot;
      tx_blank[i] = blank;
    end
  endtask

  // change the transmitter settings of every link at its next frame boundary
  task automatic relink(input int height, input int columns, input int slot, input int blank);
    bit done [4];
    for (int i = 0; i < 4; i++)
      done[i] = 0;
    fork
      begin : l0
        do @(posedge lclk_run[0]); while (tx_pos[0] != tx_height[0] * tx_slot[0] + tx_blank[0] - 1);
        @(negedge lclk_run[0]);
        tx_height[0] = height; tx_columns[0] = columns; tx_slot[0] = slot; tx_blank[0] = blank;
      end
      begin : l1
        do @(posedge lclk_run[1]); while (tx_pos[1] != tx_height[1] * tx_slot[1] + tx_blank[1] - 1);
        @(negedge lclk_run[1]);
        tx_height[1] = height; tx_columns[1] = columns; tx_slot[1] = slot; tx_blank[1] = blank;
      end
      begin : l2
        do @(posedge lclk_run[2]); while (tx_pos[2] != tx_height[2] * tx_slot[2] + tx_blank[2] - 1);
        @(negedge lclk_run[2]);
        tx_height[2] = height; tx_columns[2] = columns; tx_slot[2] = slot; tx_blank[2] = blank;
      end
      begin : l3
        do @(posedge lclk_run[3]); while (tx_pos[3] != tx_height[3] * tx_slot[3] + tx_blank[3] - 1);
        @(negedge lclk_run[3]);
        tx_height[3] = height; tx_columns[3] = columns; tx_slot[3] = slot; tx_blank[3] = blank;
      end
    join
  endtask

  // Short frames: 4 lines of 64 columns, 40-word slots (1.07 us), 5.3 us a frame
  task automatic preset_short();
    set_links(4, 96, 40, 40);
    fsync_wait = 50;
    pg_lines = 4;
    pg_period = 107;
    pg_offset = 90;
  endtask

  // The register-set frame: 16 lines of 256 columns, 100-word slots (2.67 us), 48 us a frame
  task automatic preset_frame16();
    set_links(16, 288, 100, 200);
    fsync_wait = 100;
    pg_lines = 16;
    pg_period = 267;
    pg_offset = 100;
  endtask

  // chip reset, registers, then lock and traffic
  task automatic start(input int height, input int width, input int trim, input bit panel = 1,
                       input logic [3:0] locked = 4'hF);
    rst_n = 1'b0;
    #(250.0);
    rst_n = 1'b1;
    repeat (4)
      @(posedge aclk);
    check_on = 1;
    write_width(width);
    write_height(height);
    for (int s = 0; s < 4; s++)
      write_trim(s, trim);
    write_safe_color(30'h1555_AAAA);
    axi_write(REG_FSYNC_WAIT, 32'(fsync_wait));
    write_ctrl(32'h0000_00F0);
    if (panel)
      set_panel(1);
    for (int s = 0; s < 4; s++) begin
      link_lock[s] = locked[s];
      mode[s] = locked[s] ? MODE_STRICT : MODE_FILLED;
      release_fs[s] = -1;
      tx_on[s] = 1'b1;
    end
    pg_on = 1;
  endtask

  task automatic expect_reset_values(input string what);
    expect_register(REG_ID, 32'h5352_5801, {"ID ", what});
    expect_register(REG_CTRL, 32'h0000_00F0, {"CTRL ", what});
    expect_register(REG_WIDTH, 32'd1440, {"WIDTH ", what});
    expect_register(REG_HEIGHT, 32'd1080, {"HEIGHT ", what});
    expect_register(REG_SAFE_COLOR, 32'd0, {"SAFE_COLOR ", what});
    expect_register(REG_FSYNC_WAIT, 32'd300, {"FSYNC_WAIT ", what});
    expect_register(REG_FRAME_PERIOD, 32'd1666667, {"FRAME_PERIOD ", what});
    for (int s = 0; s < 4; s++) begin
      expect_register(REG_TRIM + 8'(4 * s), 32'd16, $sformatf("TRIM%0d %s", s, what));
      expect_register(REG_LINE_ERR + 8'(4 * s), 32'd0, $sformatf("LINE_ERR%0d %s", s, what));
      expect_register(REG_LOCK_LOSS + 8'(4 * s), 32'd0, $sformatf("LOCK_LOSS%0d %s", s, what));
      expect_register(REG_SLIP + 8'(4 * s), 32'd0, $sformatf("SLIP%0d %s", s, what));
    end
  endtask

  task automatic expect_counters(input logic [7:0] base, input int expected [4], input string what);
    for (int s = 0; s < 4; s++)
      expect_register(base + 8'(4 * s), 32'(expected[s]), $sformatf("%s of link %0d", what, s));
  endtask

  task automatic read_counter(input logic [7:0] base, input int link, output int value);
    logic [31:0] data;
    axi_read(base + 8'(4 * link), data);
    value = data;
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    logic [31:0] params [32];
    $readmemh("tests/cases/workload_params.hex", params);
    $readmemh("tests/cases/workload_link0.hex", file_link0);
    $readmemh("tests/cases/workload_link1.hex", file_link1);
    $readmemh("tests/cases/workload_link2.hex", file_link2);
    $readmemh("tests/cases/workload_link3.hex", file_link3);
    $readmemh("tests/cases/workload_panel.hex", file_panel);
    pix_seed = params[0];
    set_links(params[1], params[4], params[5], params[6]);
    tx_file_frames = params[7];
    pg_period = params[8];
    pg_offsets[0] = params[9];
    pg_offsets[1] = params[10];
    pg_offset_count = 2;
    pg_lines = params[1];
    for (int i = 0; i < 4; i++) begin
      tx_pos[i] = -int'(params[11 + i]);
      for (int k = 0; k < 4; k++)
        tx_skew[i][k] = (params[15 + i] >> (8 * k)) & 8'hFF;
      lclk_period[i] = 26.658 * (1.0 + real'(int'(params[19 + i])) * 1.0e-6);
    end
    if (params[2] != 1440 || params[3] != 16 || params[4] != 1472)
      fail("workload vectors are not at full width");
    tx_file_mode = 1;
    compare_file = 1;
    start(params[1], params[2], params[3]);
    wait_fs(tx_file_frames);
    while (lines_served < tx_file_frames * params[1])
      @(posedge pclk);
    repeat (20)
      @(posedge pclk);
    if (file_line != FILE_LINES)
      fail($sformatf("%0d of %0d model lines compared", file_line, FILE_LINES));
    begin
      int none [4] = '{0, 0, 0, 0};
      expect_counters(REG_LINE_ERR, none, "LINE_ERR");
      expect_counters(REG_SLIP, none, "SLIP");
    end
    $display("FIGURE pixels_per_pclk %0.3f", 4.0 * real'(served_words) / real'(served_cycles));
    $display("FIGURE link_pixels_per_lclk %0.3f", 4.0 * real'(payload_words) / real'(payload_cycles));
  endtask

  task automatic run_link_stop();
    int link;
    preset_frame16();
    start(16, 256, 16);
    wait_fs(1);

    // stop and restart at many points of the frame: link, line, word of the slot, stop length
    begin
      int points [8][4] = '{'{0, 2, 50, 800}, '{1, 0, 26, 1500}, '{2, 7, 99, 300}, '{3, 9, 10, 2000},
                            '{0, 15, 99, 4000}, '{2, 12, 60, 100}, '{3, 1, 25, 700}, '{1, 5, 27, 30000}};
      for (int e = 0; e < 8; e++) begin
        link = points[e][0];
        wait_tx(link, points[e][1], points[e][2]);
        link_stop(link, real'(points[e][3]), 8 + 3 * e);
        wait_fs(1);
      end
    end
    wait_fs(2);
    for (int s = 0; s < 4; s++)
      if (mode[s] != MODE_STRICT)
        fail($sformatf("stripe %0d is not back after its stop", s));

    // Link reset (DR-4) and clock enable (DR-13) at every word of a line slot,
    // each on a 4-line frame of 64 columns, one link a frame
    pg_on = 0;
    settle_all(3);
    relink(4, 96, 40, 40);
    write_width(64);
    write_height(4);
    pg_lines = 4;
    pg_period = 107;
    pg_offset = 90;
    wait_fs(1);
    pg_on = 1;
    wait_fs(3);
    width_prev = width_cur;
    for (int e = 0; e < 80; e++) begin
      link = e % 4;
      wait_tx(link, 1, e % 40);
      if (e < 40)
        link_reset(link, e % 3);
      else
        link_clock_enable_pulse(link, 300.0 + 40.0 * (e % 5));
      wait_fs(1);
    end
    wait_fs(2);
    for (int s = 0; s < 4; s++)
      if (mode[s] != MODE_STRICT)
        fail($sformatf("stripe %0d is not back after its link reset", s));
  endtask

  task automatic run_crc_errors();
    int injected [4] = '{0, 0, 0, 0};
    int phase_seen [2] = '{0, 0};
    int value;
    preset_frame16();
    // single, consecutive, line 0, last line; frames 1 and 2
    add_fault(0, 1, 3, FAULT_CRC);
    add_fault(1, 1, 5, FAULT_CRC);
    add_fault(1, 1, 6, FAULT_CRC);
    add_fault(1, 1, 7, FAULT_CRC);
    add_fault(2, 1, 0, FAULT_CRC);
    add_fault(3, 1, 10, FAULT_CRC);
    add_fault(3, 1, 11, FAULT_CRC);
    add_fault(0, 2, 1, FAULT_CRC);
    add_fault(0, 2, 8, FAULT_CRC);
    add_fault(0, 2, 9, FAULT_CRC);
    add_fault(1, 2, 4, FAULT_CRC);
    add_fault(2, 2, 13, FAULT_CRC);
    add_fault(3, 2, 0, FAULT_CRC);
    add_fault(3, 2, 15, FAULT_CRC);
    add_fault(2, 2, 2, FAULT_SHORT, 0, 6);
    for (int s = 0; s < 4; s++)
      injected[s] = fault_count[s];
    start(16, 256, 16);
    wait_fs(1);
    wait_fs(1);
    // the bad line 0 of link 2 must not hold back the frame start
    if (fsync_edge.size() >= 2
        && (fsync_edge[fsync_edge.size() - 1] - fsync_edge[fsync_edge.size() - 2]) * pclk_period > 48200.0)
      fail($sformatf("frame start after a bad line 0 came %0d cycles after the last",
                     fsync_edge[fsync_edge.size() - 1] - fsync_edge[fsync_edge.size() - 2]));
    wait_fs(2);
    for (int s = 0; s < 4; s++)
      for (int n = 0; n < fault_count[s]; n++) begin
        real sent = tx_trailer_time[s][fault_frame[s][n] % 4][fault_line[s][n]];
        phase_seen[int'(sent / pclk_period) % 2]++;
      end
    if (phase_seen[0] == 0 || phase_seen[1] == 0)
      fail("injected errors did not fall on both pclk phases against aclk");
    $display("errors on even pclk cycles %0d, odd %0d", phase_seen[0], phase_seen[1]);
    expect_counters(REG_LINE_ERR, injected, "LINE_ERR");
    for (int s = 0; s < 4; s++) begin
      axi_write(REG_SLIP + 8'(4 * s), 32'd0);
      axi_write(REG_LOCK_LOSS + 8'(4 * s), 32'd0);
      write_trim(s, 16);
    end
    axi_write(8'h60, 32'd0);
    axi_write(8'h6C, 32'd0);
    expect_counters(REG_LINE_ERR, injected, "LINE_ERR after writes to the other counters and TRIM");
    begin
      int none [4] = '{0, 0, 0, 0};
      expect_counters(REG_SLIP, none, "SLIP");
      for (int s = 0; s < 4; s++)
        axi_write(REG_LINE_ERR + 8'(4 * s), 32'd1);
      expect_counters(REG_LINE_ERR, none, "LINE_ERR after clear");
    end

    // clear while it counts: errors on lines 2, 3, 4, 6 and 7 of link 0, cleared near line 4's commit
    for (int n = 2; n <= 7; n++)
      if (n != 5)
        add_fault(0, tx_frame[0] + 1, n, FAULT_CRC);
    wait_fs(1);
    wait_tx(0, 4, 99);
    #(400.0);
    axi_write(REG_LINE_ERR, 32'hFFFF);
    wait_tx(0, 8, 40);
    read_counter(REG_LINE_ERR, 0, value);
    if (value < 2 || value > 3)
      fail($sformatf("LINE_ERR0 cleared as it counted reads %0d, expected 2 or 3", value));
    wait_fs(1);
  endtask

  task automatic run_trim();
    int sets [3][4] = '{'{0, 1, 2, 3}, '{29, 30, 31, 63}, '{4, 17, 26, 15}};
    preset_short();
    tx_gap_rate[1] = 9;
    start(4, 64, 16);
    wait_fs(2);

    // a request while a line is served, and one past HEIGHT, are both ignored
    repeat (pg_offset + pg_period + 30)
      @(posedge pclk);
    pg_once = 1;
    pg_lines = 5;
    wait_fs(1);
    pg_lines = 4;
    wait_fs(1);
    for (int p = 0; p < 3; p++) begin
      settle_all(2);
      for (int s = 0; s < 4; s++)
        write_trim(s, sets[p][s]);
      wait_fs(4);
    end

    // largest overlap at full width: 1,472 columns, TRIM 32
    pg_on = 0;
    settle_all(3);
    relink(2, 1472, 580, 300);
    wait_fs(1);
    axi_write(REG_FSYNC_WAIT, 32'd700);
    write_width(1440);
    write_height(2);
    write_trim(0, 32);
    write_trim(1, 0);
    write_trim(2, 31);
    write_trim(3, 16);
    pg_lines = 2;
    pg_period = 1560;
    pg_offset = 100;
    pg_on = 1;
    wait_fs(2);
    width_prev = width_cur;
    wait_fs(2);

    // Lines of 1,040 payload words, longer than the ring: the words past TRIM + WIDTH are dropped.
    // Link 1 stops dropping valid, since its gaps are too short to pay the words back.
    pg_on = 0;
    tx_gap_rate[1] = 0;
    relink(1, 4160, 1050, 40);
    write_height(1);
    write_trim(0, 0);
    write_trim(1, 4);
    write_trim(2, 8);
    write_trim(3, 3);
    settle_all(2);
    pg_lines = 1;
    pg_on = 1;
    wait_fs(3);
    begin
      int target = lines_served + 1;
      while (lines_served < target)
        @(posedge pclk);
    end
  endtask

  task automatic run_skew();
    logic [31:0] status;
    int errors_before;
    int errors_after;
    int lanes [4][4] = '{'{0, 10, 3, 1}, '{10, 0, 0, 10}, '{12, 0, 0, 0}, '{0, 0, 0, 13}};
    preset_short();
    for (int i = 0; i < 4; i++)
      for (int k = 0; k < 4; k++)
        tx_skew[i][k] = lanes[i][k];
    start(4, 64, 16);
    mode[2] = MODE_FILLED;
    mode[3] = MODE_FILLED;
    wait_fs(3);
    axi_read(REG_STATUS, status);
    if (status[7:4] != 4'b0011)
      fail($sformatf("live bits %b with lane skew 10, 10, 12 and 13", status[7:4]));

    // within the limit again
    tx_skew[2][0] = 0; tx_skew[2][1] = 2; tx_skew[2][2] = 10; tx_skew[2][3] = 4;
    tx_skew[3][0] = 5; tx_skew[3][1] = 0; tx_skew[3][2] = 0; tx_skew[3][3] = 0;
    mode[2] = MODE_LOOSE;
    mode[3] = MODE_LOOSE;
    release_fs[2] = 2;
    release_fs[3] = 2;
    wait_fs(4);

    // A live link whose lanes move against each other. Alignment is lost at the second
    // marker that some lanes miss, so at most the line under way and the next one end bad.
    read_counter(REG_LINE_ERR, 0, errors_before);
    wait_tx(0, 2, 5);
    tx_skew[0][0] = 3; tx_skew[0][1] = 6; tx_skew[0][2] = 0; tx_skew[0][3] = 1;
    mode[0] = MODE_LOOSE;
    release_fs[0] = 3;
    wait_fs(1);
    read_counter(REG_LINE_ERR, 0, errors_after);
    if (errors_after - errors_before > 2)
      fail($sformatf("%0d bad lines counted after the lanes of link 0 moved", errors_after - errors_before));
    // far beyond the limit on a live link
    wait_tx(1, 1, 3);
    tx_skew[1][2] = 15;
    disturb_begin(1);
    wait_fs(2);
    tx_skew[1][2] = 0;
    disturb_end(1);
    wait_fs(4);
    axi_read(REG_STATUS, status);
    if (status[7:4] != 4'b1111)
      fail($sformatf("live bits %b after the skew was restored", status[7:4]));
  endtask

  task automatic run_resets();
    logic [31:0] value;
    // random start, then the chip reset at its minimum length
    check_on = 0;
    preset_short();
    // random start, asserted before the first clock edge as at power-up
    rst_n = 1'b1;
    for (int s = 0; s < 4; s++)
      link_lock[s] = 1'b1;
    #(0.4);
    rst_n = 1'b0;
    #(200.0);
    check_on = 1;
    // an AXI write waiting from the first cycle after the release
    rst_n = 1'b1;
    axi_write(REG_SAFE_COLOR, 32'h0ABC_DEF0);
    expect_register(REG_SAFE_COLOR, 32'h0ABC_DEF0, "write in the first cycle after the chip reset");
    axi_write(REG_SAFE_COLOR, 32'h0);
    expect_reset_values("after the chip reset from a random start");
    for (int s = 0; s < 4; s++)
      tx_on[s] = 1'b1;
    write_width(64);
    write_height(4);
    write_safe_color(30'h0ABC_DEF0);
    axi_write(REG_FSYNC_WAIT, 32'(fsync_wait));
    set_panel(1);
    settle_all(2);
    pg_on = 1;
    wait_fs(4);

    // chip reset in mid-traffic: registers at reset, outputs quiet, traffic back
    wait_tx(1, 2, 20);
    chip_reset(200.0);
    expect_reset_values("after a chip reset in mid-traffic");
    write_width(64);
    write_height(4);
    write_safe_color(30'h0ABC_DEF0);
    set_panel(1);
    settle_all(2);
    wait_fs(3);

    // link reset of one link alone at its minimum length, an access right after it
    wait_tx(1, 1, 30);
    write_ctrl(ctrl_value | 32'h200);
    disturb_begin(1);
    repeat (8)
      @(posedge aclk);
    write_ctrl(ctrl_value & ~32'h200);
    disturb_end(1);
    axi_read(REG_STATUS, value);
    if (value[3:0] != 4'hF)
      fail($sformatf("STATUS read right after a link reset: lock bits %b", value[3:0]));
    wait_fs(3);

    // link reset and chip reset together, and a link reset right after the chip reset
    wait_tx(2, 2, 12);
    write_ctrl(ctrl_value | 32'h400);
    disturb_begin(2);
    repeat (3)
      @(posedge aclk);
    chip_reset(200.0);
    write_ctrl(32'h0000_08F0);
    repeat (8)
      @(posedge aclk);
    write_ctrl(32'h0000_00F0);
    expect_register(REG_CTRL, 32'h0000_00F0, "CTRL after the link reset");
    write_width(64);
    write_height(4);
    write_safe_color(30'h0ABC_DEF0);
    set_panel(1);
    settle_all(2);
    wait_fs(3);

    // chip reset at every pclk phase of a setting on its way to the links
    for (int k = 0; k < 12; k++) begin
      axi_write(REG_TRIM, 32'(20 + k));
      repeat (k)
        @(posedge pclk);
      chip_reset(200.0);
      expect_register(REG_TRIM, 32'd16, $sformatf("TRIM0 after a chip reset %0d cycles into its update", k));
    end

    // chip reset at every second pclk cycle from the trailer of a line of link 0 to its tag
    for (int k = 0; k < 48; k += 2) begin
      wait_tx(0, 0, 39);
      wait_tx(0, 1, 39);
      wait_lclk(0, 1);
      repeat (k)
        @(posedge pclk);
      chip_reset(200.0);
      expect_register(REG_LINE_ERR, 32'd0, $sformatf("LINE_ERR0 after a chip reset %0d cycles into a commit", k));
    end

    // Test mode: lock forced high and the chip reset held inactive at every synchronizer.
    // Outputs and AXI handshakes are not judged while the chip reset is low in test mode.
    begin
      logic [31:0] status;
      check_on = 0;
      axi_check = 0;
      axi_write(REG_SAFE_COLOR, 32'h0246_8ACE);
      for (int s = 0; s < 4; s++)
        link_lock[s] = 1'b0;
      #(300.0);
      axi_read(REG_STATUS, status);
      if (status[3:0] != 4'h0)
        fail($sformatf("STATUS lock bits %b with every lock low", status[3:0]));
      test_mode_pin = 1'b1;
      #(300.0);
      axi_read(REG_STATUS, status);
      if (status[3:0] != 4'hF)
        fail($sformatf("STATUS lock bits %b in test mode with every lock low", status[3:0]));
      rst_n = 1'b0;
      #(250.0);
      axi_read(REG_SAFE_COLOR, status);
      if (status != 32'h0246_8ACE)
        fail($sformatf("SAFE_COLOR reads 0x%08h with the chip reset low in test mode", status));
      rst_n = 1'b1;
      expect_register(REG_SAFE_COLOR, 32'h0246_8ACE, "SAFE_COLOR after a chip reset in test mode");
      test_mode_pin = 1'b0;
      for (int s = 0; s < 4; s++)
        link_lock[s] = 1'b1;
      chip_reset(200.0);
      axi_check = 1;
      check_on = 1;
      expect_reset_values("after test mode and a chip reset");
    end

    // Link words in the first lclk cycles after the chip reset
    begin
      first_link_word(LINK_FIRST_EDGE - 1);
      first_link_word(LINK_FIRST_EDGE);
      // link 2 back to its place behind link 0, in their blanks, and a chip reset, since the
      // links went live on WIDTH 1440 there and their lines were bad
      wait_tx(0, tx_height[0], 20);
      @(negedge lclk_run[2]);
      tx_frame[2] = tx_frame[0];
      tx_pos[2] = tx_pos[0] - 10;
      chip_reset(200.0);
    end

    // everything back
    write_width(64);
    write_height(4);
    write_safe_color(30'h0ABC_DEF0);
    set_panel(1);
    settle_all(2);
    wait_fs(4);
    begin
      int none [4] = '{0, 0, 0, 0};
      expect_counters(REG_LINE_ERR, none, "LINE_ERR at the end");
    end
  endtask

  // The chip reset is released just after an edge of lclk2, and link 2's first marker reaches
  // the pins at the given lclk2 edge after the release, with its line 0 behind it. Link 2 is
  // live in that frame only if the marker was taken.
  task automatic first_link_word(input int edge_index);
    logic [31:0] status;
    int gap;
    gap = tx_slot[2] - (tx_columns[2] + 3) / 4 - 2;
    tx_on[2] = 1'b0;
    rst_n = 1'b0;
    #(200.0);
    @(posedge lclk_run[2]);
    #(3.0);
    rst_n = 1'b1;
    tx_frame[2] = tx_frame[2] + 1;
    tx_pos[2] = gap + 1 - edge_index;
    tx_on[2] = 1'b1;
    ctrl_value = 32'h0000_00F0;
    width_cur = 1440;
    width_prev = 1440;
    height_cur = 1080;
    safe_color = 0;
    for (int s = 0; s < 4; s++) begin
      trim_cur[s] = 16;
      trim_prev[s] = 16;
      mode[s] = MODE_IGNORE;
      release_fs[s] = -1;
    end
    wait_tx(2, 1, 20);
    axi_read(REG_STATUS, status);
    $display("first marker at lclk2 edge %0d after the chip reset: live %b", edge_index, status[6]);
    if (status[6] != (edge_index >= LINK_FIRST_EDGE))
      fail($sformatf("link 2 live %b with its first marker at lclk edge %0d after the chip reset, first word taken at edge %0d",
                     status[6], edge_index, LINK_FIRST_EDGE));
  endtask

  task automatic run_axi();
    logic [31:0] value;
    int cleared_count;
    logic [7:0] rw_address [8] = '{REG_CTRL, REG_WIDTH, REG_HEIGHT, REG_SAFE_COLOR, REG_FSYNC_WAIT,
                                   REG_FRAME_PERIOD, REG_TRIM, REG_TRIM + 8'd12};
    logic [31:0] rw_mask [8] = '{32'h0000_0FF1, 32'h0000_07FC, 32'h0000_07FF, 32'h3FFF_FFFF, 32'h0000_FFFF,
                                 32'h00FF_FFFF, 32'h0000_003F, 32'h0000_003F};
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h5555_5555, 32'hAAAA_AAAA, 32'h0000_0000};
    preset_short();
    rst_n = 1'b0;
    #(250.0);
    rst_n = 1'b1;
    repeat (4)
      @(posedge aclk);
    check_on = 1;

    expect_reset_values("after reset");
    axi_read(REG_STATUS, value);
    if (value != 32'h0000_0100)
      fail($sformatf("STATUS after reset with links unlocked reads 0x%08h", value));

    // read and write every RW register; reserved bits read 0
    for (int r = 0; r < 8; r++)
      for (int p = 0; p < 4; p++) begin
        logic [31:0] pattern = patterns[p];
        // PANEL_EN stays 0 here, and FRAME_PERIOD 0 would start a frame in every cycle
        if (rw_address[r] == REG_CTRL)
          pattern[0] = 1'b0;
        if (rw_address[r] == REG_FRAME_PERIOD && pattern == 0)
          pattern = 32'h0000_1000;
        axi_write(rw_address[r], pattern);
        expect_register(rw_address[r], pattern & rw_mask[r], "read back");
      end
    write_ctrl(32'h0000_00F0);
    axi_write(REG_FRAME_PERIOD, 32'd1666667);
    axi_write(REG_WIDTH, 32'd64);
    axi_write(REG_HEIGHT, 32'd4);
    axi_write(REG_TRIM, 32'd16);
    axi_write(REG_TRIM + 8'd12, 32'd16);

    // read-only and unmapped addresses
    axi_write(REG_ID, 32'h0);
    expect_register(REG_ID, 32'h5352_5801, "ID after a write");
    axi_write(REG_STATUS, 32'hFFFF_FFFF);
    for (int a = 32'h60; a < 32'h100; a += 32'h1C) begin
      axi_write(8'(a), 32'hFFFF_FFFF);
      expect_register(8'(a), 32'd0, "unmapped address");
    end
    expect_register(8'h5C, 32'd0, "SLIP3");
    axi_write(REG_SAFE_COLOR, 32'h0AAA_5555);
    axi_write(REG_SAFE_COLOR, 32'h1234_5678, 4'b0001);
    expect_register(REG_SAFE_COLOR, 32'h0AAA_5578, "write with wstrb 0001");
    axi_write(REG_SAFE_COLOR, 32'h0765_4321, 4'b0000);
    expect_register(REG_SAFE_COLOR, 32'h0AAA_5578, "write with wstrb 0000");

    // write and read in the same cycle: the read returns the value before the write
    axi_write_read(REG_SAFE_COLOR, 32'h0111_2222, REG_SAFE_COLOR, value);
    if (value != 32'h0AAA_5578)
      fail($sformatf("read beside a write of the same register returned 0x%08h", value));
    expect_register(REG_SAFE_COLOR, 32'h0111_2222, "after the write beside a read");
    axi_write_read(REG_FSYNC_WAIT, 32'd650, REG_SAFE_COLOR, value);
    if (value != 32'h0111_2222)
      fail($sformatf("read of another register beside a write returned 0x%08h", value));

    // address before data, data before address, held responses
    axi_write(REG_FSYNC_WAIT, 32'd321, 4'hF, 3, 0);
    expect_register(REG_FSYNC_WAIT, 32'd321, "data 3 cycles after the address");
    axi_write(REG_FSYNC_WAIT, 32'd123, 4'hF, 0, 4);
    expect_register(REG_FSYNC_WAIT, 32'd123, "address 4 cycles after the data");
    axi_read(REG_FSYNC_WAIT, value, 3);
    if (value != 32'd123)
      fail("read with rready held low");

    // lock loss counter: five falls on link 1, then cleared
    for (int s = 0; s < 4; s++)
      link_lock[s] = 1'b1;
    #(500.0);
    for (int n = 0; n < 5; n++) begin
      link_lock[1] = 1'b0;
      #(300.0);
      link_lock[1] = 1'b1;
      #(300.0);
    end
    #(200.0);
    begin
      int counts [4] = '{0, 5, 0, 0};
      expect_counters(REG_LOCK_LOSS, counts, "LOCK_LOSS");
    end
    axi_write(REG_LOCK_LOSS + 8'd4, 32'd0);
    expect_register(REG_LOCK_LOSS + 8'd4, 32'd0, "LOCK_LOSS1 after a write");
    axi_read(REG_STATUS, value);
    if (value[3:0] != 4'hF || value[8] != 1'b1)
      fail($sformatf("STATUS with links locked and no traffic reads 0x%08h", value));

    // cleared while it counts: lock of link 2 falls every 200 ns
    fork
      begin
        for (int n = 0; n < 30; n++) begin
          link_lock[2] = 1'b0;
          #(100.0);
          link_lock[2] = 1'b1;
          #(100.0);
        end
      end
      begin
        #(2050.0);
        axi_write(REG_LOCK_LOSS + 8'd8, 32'd0);
        #(1950.0);
        read_counter(REG_LOCK_LOSS, 2, cleared_count);
      end
    join
    #(300.0);
    if (cleared_count < 9 || cleared_count > 12)
      fail($sformatf("LOCK_LOSS2 cleared while counting reads %0d, expected about 10", cleared_count));

    // out-of-range values on the fill path: frame timer, no live link
    link_lock[0] = 1'b0;
    link_lock[1] = 1'b0;
    link_lock[2] = 1'b0;
    link_lock[3] = 1'b0;
    axi_write(REG_FRAME_PERIOD, 32'd3000);
    write_safe_color(30'h2468_ACE0);
    write_width(0);
    write_height(4);
    for (int s = 0; s < 4; s++)
      mode[s] = MODE_FILLED;
    pg_on = 1;
    pg_lines = 4;
    pg_period = 107;
    set_panel(1);
    wait_fs(2);
    if (fsync_edge.size() >= 2 && fsync_edge[fsync_edge.size() - 1] - fsync_edge[fsync_edge.size() - 2] != 3000)
      fail($sformatf("frame timer period %0d cycles, FRAME_PERIOD 3000",
                     fsync_edge[fsync_edge.size() - 1] - fsync_edge[fsync_edge.size() - 2]));
    if (lines_served < 4)
      fail($sformatf("%0d lines served with WIDTH 0", lines_served));
    write_width(2044);
    pg_period = 1500;
    wait_fs(2);
    write_height(0);
    pg_lines = 3;
    wait_fs(2);
    write_height(2047);
    wait_fs(1);
    expect_register(REG_WIDTH, 32'd2044, "WIDTH out of range reads back as written");
  endtask

  // ---------------------------------------------------------------------------
  // Byte strobes. Every strobe pattern goes to every RW register and to a counter, and
  // every write is followed by a read in the first cycle after its response.

  // A word whose bytes are never 0x00 or 0xFF, turned by the given number of bits
  function automatic logic [31:0] strobe_pattern(input int turn);
    logic [63:0] doubled = {2{32'hC3A5_5A3C}};
    return doubled[turn % 32 +: 32];
  endfunction

  task automatic run_strobes();
    logic [7:0] rw_address [10] = '{REG_CTRL, REG_WIDTH, REG_HEIGHT, REG_SAFE_COLOR, REG_FSYNC_WAIT,
                                    REG_FRAME_PERIOD, REG_TRIM, REG_TRIM + 8'd4, REG_TRIM + 8'd8,
                                    REG_TRIM + 8'd12};
    logic [31:0] rw_value [10];
    logic [31:0] value;
    logic [31:0] status;
    int losses;
    preset_short();
    rst_n = 1'b0;
    #(250.0);
    rst_n = 1'b1;
    repeat (4)
      @(posedge aclk);
    check_on = 1;

    // every pattern on every RW register, over a whole-word write of the inverse data
    for (int r = 0; r < 10; r++)
      for (int s = 0; s < 16; s++) begin
        logic [3:0] strobe = 4'(s);
        logic [31:0] old_value = strobe_pattern(3 * s + r);
        logic [31:0] data = ~old_value;
        logic [31:0] expected;
        // PANEL_EN stays 0, since no line is requested here
        if (rw_address[r] == REG_CTRL) begin
          old_value[0] = 1'b0;
          data[0] = 1'b0;
        end
        axi_write(rw_address[r], old_value);
        expected = byte_merge(old_value, data, strobe) & register_mask(rw_address[r]);
        axi_write_then_read(rw_address[r], data, strobe, rw_address[r], value,
                            (s % 4 == 1) ? 2 : 0, (s % 4 == 2) ? 3 : 0);
        if (value !== expected)
          fail($sformatf("0x%08h with wstrb %b over 0x%08h: register 0x%02h reads 0x%08h next, expected 0x%08h",
                         data, strobe, old_value, rw_address[r], value, expected));
        rw_value[r] = expected;
      end
    write_ctrl(32'h0000_00F0);
    rw_value[0] = 32'h0000_00F0;

    // LOCK_LOSS1 takes every pattern, with two lock falls before each write. LOCK_LOSS2
    // counts the same falls and is never written.
    link_lock[1] = 1'b1;
    link_lock[2] = 1'b1;
    #(500.0);
    losses = 0;
    for (int s = 0; s < 16; s++) begin
      logic [3:0] strobe = 4'(s);
      repeat (2) begin
        link_lock[1] = 1'b0;
        link_lock[2] = 1'b0;
        #(300.0);
        link_lock[1] = 1'b1;
        link_lock[2] = 1'b1;
        #(300.0);
      end
      losses += 2;
      expect_register(REG_LOCK_LOSS + 8'd4, 32'(losses), $sformatf("LOCK_LOSS1 before a write with wstrb %b", strobe));
      axi_write_then_read(REG_LOCK_LOSS + 8'd4, (s % 2 == 0) ? 32'h0000_0000 : 32'hFFFF_FFFF, strobe,
                          REG_LOCK_LOSS + 8'd4, value);
      if (strobe[1:0] != 2'b00)
        losses = 0;
      if (value !== 32'(losses))
        fail($sformatf("LOCK_LOSS1 reads %0d after a write with wstrb %b, expected %0d", value, strobe, losses));
    end
    expect_register(REG_LOCK_LOSS + 8'd8, 32'd32, "LOCK_LOSS2 after the writes to LOCK_LOSS1");

    // ID, STATUS and unmapped addresses keep their values under every pattern
    axi_read(REG_STATUS, status);
    for (int s = 0; s < 16; s++) begin
      logic [3:0] strobe = 4'(s);
      logic [7:0] unmapped = 8'h64 + 8'(8 * s);
      axi_write_then_read(REG_ID, 32'hFFFF_FFFF, strobe, REG_ID, value);
      if (value !== 32'h5352_5801)
        fail($sformatf("ID reads 0x%08h after a write with wstrb %b", value, strobe));
      axi_write_then_read(REG_STATUS, ~status, strobe, REG_STATUS, value);
      if (value !== status)
        fail($sformatf("STATUS reads 0x%08h after a write with wstrb %b, 0x%08h before", value, strobe, status));
      axi_write_then_read(unmapped, 32'hFFFF_FFFF, strobe, unmapped, value);
      if (value !== 32'h0)
        fail($sformatf("unmapped address 0x%02h reads 0x%08h after a write with wstrb %b", unmapped, value, strobe));
    end

    // every strobe low: nothing changes, and the response comes as for any other write
    for (int r = 0; r < 10; r++) begin
      axi_write_then_read(rw_address[r], ~rw_value[r], 4'b0000, rw_address[r], value);
      if (value !== rw_value[r])
        fail($sformatf("register 0x%02h reads 0x%08h after a write with every strobe low, 0x%08h before",
                       rw_address[r], value, rw_value[r]));
    end
    axi_write_then_read(REG_LOCK_LOSS + 8'd8, 32'h0, 4'b0000, REG_LOCK_LOSS + 8'd8, value);
    if (value !== 32'd32)
      fail($sformatf("LOCK_LOSS2 reads %0d after a write with every strobe low, 32 before", value));
    for (int r = 0; r < 10; r++)
      expect_register(rw_address[r], rw_value[r], "after the writes to other addresses");

    // WIDTH and HEIGHT are limited after the merge. Lines on the fill path, with no live
    // link. Each write follows a frame start, ahead of the frame's first request.
    link_lock[1] = 1'b0;
    link_lock[2] = 1'b0;
    axi_write(REG_FRAME_PERIOD, 32'd3200);
    write_safe_color(30'h2468_ACE0);
    write_width(64);
    write_height(4);
    for (int s = 0; s < 4; s++)
      mode[s] = MODE_FILLED;
    pg_lines = 2;
    pg_period = 1500;
    pg_on = 1;
    set_panel(1);
    wait_fs(2);
    // 0, limited to 4 columns
    write_bytes(REG_WIDTH, 32'hFFFF_FF00, 4'b0001);
    frame_lines(2, "WIDTH 0 by byte 0");
    // 1,536, limited to 1,440
    write_bytes(REG_WIDTH, 32'h0000_06FF, 4'b0010);
    frame_lines(2, "WIDTH 1,536 by byte 1");
    write_bytes(REG_WIDTH, 32'hFFFF_0040, 4'b0011);
    axi_write(REG_FRAME_PERIOD, 32'd1600);
    pg_lines = 4;
    pg_period = 300;
    wait_fs(1);
    write_height(258);
    frame_lines(4, "HEIGHT 258");
    // 2 lines
    write_bytes(REG_HEIGHT, 32'hFFFF_00FF, 4'b0010);
    frame_lines(2, "HEIGHT 2 by byte 1");
    // 1,282, limited to 1,080
    write_bytes(REG_HEIGHT, 32'h0000_0507, 4'b0010);
    frame_lines(4, "HEIGHT 1,282 by byte 1");
    // 0, limited to 1 line
    write_bytes(REG_HEIGHT, 32'h0000_FF00, 4'b0001);
    write_bytes(REG_HEIGHT, 32'hFFFF_00FF, 4'b0010);
    frame_lines(1, "HEIGHT 0 by bytes 0 and 1");
    write_height(4);
    frame_lines(4, "HEIGHT 4");
    $display("%0d reads in the first cycle after a write response, %0d of them not taken in that cycle",
             reads_after_write, reads_after_write_late);
  endtask

  // One frame after a setting written at its start. Its lines must all have the new width.
  task automatic frame_lines(input int expected, input string what);
    int first = lines_served;
    width_prev = width_cur;
    wait_fs(1);
    if (lines_served - first != expected)
      fail($sformatf("%s: %0d lines served in a frame, expected %0d", what, lines_served - first, expected));
  endtask

  // after the frame's events: line 2 has been requested
  task automatic wait_quiet();
    longint limit = edge_count + 1000;
    while (next_line < 3 && edge_count < limit)
      @(posedge pclk);
    if (next_line < 3)
      fail("line 2 not requested within 1,000 cycles of the frame start");
    wait_ns(200.0);
  endtask

  // Byte writes in mid-traffic. CTRL byte 1 alone sets and clears a link reset while the panel
  // and the other links run on, byte 0 alone stops a link clock, and two counters take every
  // strobe pattern between their events.
  task automatic run_strobe_traffic();
    logic [31:0] value;
    int line_errors;
    int slips;
    preset_frame16();
    start(16, 256, 16);
    wait_fs(1);

    // CTRL at 0x0000_00F1: link 1's reset by byte 1, mid-line, set and cleared
    wait_tx(1, 6, 40);
    write_bytes(REG_CTRL, 32'h0000_0200, 4'b0010);
    disturb_begin(1);
    repeat (8)
      @(posedge aclk);
    write_bytes(REG_CTRL, 32'h0000_0000, 4'b0010);
    disturb_end(1);
    wait_fs(3);
    for (int s = 0; s < 4; s++)
      if (mode[s] != MODE_STRICT)
        fail($sformatf("stripe %0d is not back after a link reset by CTRL byte 1", s));

    // short frames
    pg_on = 0;
    settle_all(3);
    relink(4, 96, 40, 40);
    write_width(64);
    write_height(4);
    pg_lines = 4;
    pg_period = 107;
    pg_offset = 90;
    wait_fs(1);
    pg_on = 1;
    wait_fs(3);
    width_prev = width_cur;

    // Line 1 of every frame has a bad CRC on link 2 and loses its header on link 3, so
    // LINE_ERR2 and SLIP3 count one event each early in every frame. They are written once
    // a frame after line 2 has been requested, where no event falls.
    for (int f = 0; f < 22; f++) begin
      add_fault(2, tx_frame[2] + 1 + f, 1, FAULT_CRC);
      add_fault(3, tx_frame[3] + 1 + f, 1, FAULT_HEADER);
    end
    wait_fs(2);
    wait_quiet();
    for (int s = 0; s < 4; s++) begin
      axi_write(REG_LINE_ERR + 8'(4 * s), 32'hFFFF_FFFF);
      axi_write(REG_SLIP + 8'(4 * s), 32'hFFFF_FFFF);
    end
    line_errors = 0;
    slips = 0;
    for (int s = 0; s < 16; s++) begin
      logic [3:0] strobe = 4'(s);
      wait_fs(1);
      wait_quiet();
      line_errors++;
      slips++;
      expect_register(REG_LINE_ERR + 8'd8, 32'(line_errors), $sformatf("LINE_ERR2 before a write with wstrb %b", strobe));
      expect_register(REG_SLIP + 8'd12, 32'(slips), $sformatf("SLIP3 before a write with wstrb %b", strobe));
      axi_write_then_read(REG_LINE_ERR + 8'd8, {4{8'(17 * s)}}, strobe, REG_LINE_ERR + 8'd8, value);
      if (strobe[1:0] != 2'b00)
        line_errors = 0;
      if (value !== 32'(line_errors))
        fail($sformatf("LINE_ERR2 reads %0d after a write with wstrb %b, expected %0d", value, strobe, line_errors));
      axi_write_then_read(REG_SLIP + 8'd12, ~{4{8'(17 * s)}}, strobe, REG_SLIP + 8'd12, value);
      if (strobe[1:0] != 2'b00)
        slips = 0;
      if (value !== 32'(slips))
        fail($sformatf("SLIP3 reads %0d after a write with wstrb %b, expected %0d", value, strobe, slips));
    end
    expect_register(REG_LINE_ERR, 32'd0, "LINE_ERR0 with faults on links 2 and 3");
    expect_register(REG_LINE_ERR + 8'd4, 32'd0, "LINE_ERR1 with faults on links 2 and 3");
    for (int s = 0; s < 3; s++)
      expect_register(REG_SLIP + 8'(4 * s), 32'd0, $sformatf("SLIP%0d with lost headers on link 3", s));

    // Each link's reset by CTRL byte 1 alone, and its clock enable by byte 0 alone. The bytes
    // whose strobes are low carry values that would stop the panel and every link.
    for (int link = 0; link < 4; link++) begin
      wait_tx(link, 1, 13 + 7 * link);
      write_bytes(REG_CTRL, {8'hFF, 8'hFF, 8'hF0 | (8'h01 << link), 8'h0E}, 4'b0010);
      disturb_begin(link);
      repeat (8)
        @(posedge aclk);
      write_bytes(REG_CTRL, {8'hFF, 8'hF0, 8'hF0, 8'h00}, 4'b1010);
      disturb_end(link);
      wait_fs(3);
      wait_tx(link, 2, 5 + 9 * link);
      write_bytes(REG_CTRL, {8'hFF, 8'hFF, 8'h0F, 8'hF1 & ~(8'h10 << link)}, 4'b0001);
      disturb_begin(link);
      wait_ns(400.0);
      write_bytes(REG_CTRL, {8'h00, 8'hFF, 8'h0F, 8'hF1}, 4'b0101);
      disturb_end(link);
      wait_fs(3);
    end

    // every strobe low in mid-traffic
    write_bytes(REG_CTRL, 32'h0000_0F00, 4'b0000);
    write_bytes(REG_WIDTH, 32'h0000_0004, 4'b0000);
    write_bytes(REG_HEIGHT, 32'h0000_0001, 4'b0000);
    write_bytes(REG_SAFE_COLOR, 32'h0000_0000, 4'b0000);
    write_bytes(REG_TRIM + 8'd8, 32'h0000_0000, 4'b0000);
    wait_fs(2);

    // TRIM by byte 0 alone past its limit, and by the other bytes alone
    write_bytes(REG_TRIM, 32'hFFFF_FF28, 4'b0001);
    write_bytes(REG_TRIM + 8'd4, 32'h0000_0000, 4'b1110);
    write_bytes(REG_TRIM + 8'd12, 32'hFFFF_0007, 4'b0011);
    wait_fs(3);
    for (int s = 0; s < 4; s++)
      if (mode[s] != MODE_STRICT)
        fail($sformatf("stripe %0d is not back after the byte writes", s));
    $display("%0d reads in the first cycle after a write response, %0d of them not taken in that cycle",
             reads_after_write, reads_after_write_late);
  endtask

  task automatic run_idle();
    logic [31:0] status;
    idle_run = 1;
    preset_short();
    rst_n = 1'b0;
    #(250.0);
    rst_n = 1'b1;
    repeat (4)
      @(posedge aclk);
    check_on = 1;
    for (int s = 0; s < 4; s++) begin
      link_lock[s] = 1'b1;
      tx_on[s] = 1'b0;
    end
    pg_free = 1;
    pg_period = 107;
    #(60000.0);
    axi_read(REG_STATUS, status);
    if (status[3:0] != 4'hF || status[7:4] != 4'h0)
      fail($sformatf("STATUS with idle links reads 0x%08h", status));
    if (fsync_count != 0)
      fail("px_frame_sync while the links only sent idle words");
  endtask

  // idle outputs are checked cycle by cycle
  always @(posedge pclk)
    if (idle_run && check_on && rst_n && (px_valid || px_line_start || px_frame_start || px_frame_sync
                                                    || px_data != '0))
      fail("px output not 0 in the idle run");

  task automatic run_panel_gate();
    int offsets [6] = '{0, 13, 37, 64, 71, 99};
    int crc_injected = 0;
    preset_short();
    start(4, 64, 16);
    wait_fs(2);
    for (int r = 0; r < 6; r++) begin
      int dark = 1 + r % 3;
      // off in the middle of a line
      wait_fs(1);
      repeat (pg_offset + pg_period + 20)
        @(posedge pclk);
      set_panel(0);
      for (int s = 0; s < 4; s++)
        mode[s] = MODE_IGNORE;
      // a CRC error, a link reset and a lock loss while dark
      add_fault(1, tx_frame[1] + 1, 2, FAULT_CRC);
      crc_injected++;
      fork
        begin
          wait_tx(2, 1, 20);
          link_reset(2);
        end
        begin
          wait_tx(3, 2, 5);
          link_stop(3, 600.0);
        end
      join
      wait_fs(dark);
      // on again at an offset within a line
      repeat (pg_offset + offsets[r])
        @(posedge pclk);
      set_panel(1);
      settle_all(2);
      wait_fs(3);
    end
    // A line cut by a link reset or a lock loss may count as bad as well.
    expect_register(REG_LINE_ERR, 32'd0, "LINE_ERR0 while dark");
    expect_register(REG_LINE_ERR + 8'd4, 32'(crc_injected), "LINE_ERR1 counted while dark");
    for (int s = 2; s < 4; s++) begin
      int value;
      read_counter(REG_LINE_ERR, s, value);
      if (value > 6)
        fail($sformatf("LINE_ERR%0d reads %0d after 6 cut lines", s, value));
    end
  endtask

  task automatic run_drift();
    int slips [4];
    preset_frame16();
    // links 2% slow: the request phase falls 49 ns a line, from the late end of the window
    for (int i = 0; i < 4; i++)
      lclk_period[i] = 26.658 * 1.02;
    pg_offsets[0] = 180;
    pg_offset_count = 1;
    start(16, 256, 16);
    wait_fs(1);

    // links 2% fast: the phase rises 58 ns a line, from the early end
    wait_tx(0, 16, 50);
    for (int i = 0; i < 4; i++)
      lclk_period[i] = 26.658 * 0.98;
    pg_offsets[1] = 20;
    pg_offset_count = 2;
    wait_fs(1);
    wait_tx(0, 16, 50);
    for (int s = 0; s < 4; s++) begin
      read_counter(REG_SLIP, s, slips[s]);
      if (slips[s] != 0)
        fail($sformatf("%0d slips of link %0d inside the phase window", slips[s], s));
    end

    // outside the window on purpose: slow links and a fast panel, so requests overtake commits
    for (int i = 0; i < 4; i++)
      lclk_period[i] = 26.658 * 1.02;
    for (int s = 0; s < 4; s++) begin
      slip_sure[s] = 0;
      slip_maybe[s] = 0;
    end
    pg_offsets[2] = 80;
    pg_offset_count = 3;
    wait_fs(1);
    pg_period = 260;
    while (lines_served < 48)
      @(posedge pclk);
    pg_period = 267;
    for (int s = 0; s < 4; s++) begin
      read_counter(REG_SLIP, s, slips[s]);
      if (slips[s] < slip_sure[s] || slips[s] > slip_sure[s] + slip_maybe[s])
        fail($sformatf("SLIP%0d counts %0d, expected %0d to %0d", s, slips[s], slip_sure[s],
                       slip_sure[s] + slip_maybe[s]));
      else
        $display("link %0d: %0d slips counted, %0d to %0d expected", s, slips[s], slip_sure[s],
                 slip_sure[s] + slip_maybe[s]);
    end
    if (slip_sure[0] == 0)
      fail("the drift run made no slip on purpose");
    wait_fs(1);
  endtask

  task automatic run_cfg_change();
    int values [2] = '{5, 30};
    preset_short();
    start(4, 64, 16);
    wait_fs(2);
    // TRIM of each link in turn, at another lclk phase of line 1 every time
    for (int k = 0; k < 80; k++) begin
      int link = k % 4;
      wait_tx(link, 1, (k + 7 * (k / 40)) % 40);
      write_trim(link, values[(k / 4) % 2]);
    end
    wait_fs(3);
    // WIDTH between 64 and 48 at several phases
    for (int k = 0; k < 8; k++) begin
      wait_tx(k % 4, 1 + k % 3, 5 * k);
      write_width((k % 2 == 0) ? 48 : 64);
      wait_fs(1);
    end
    settle_all(2);
    width_prev = width_cur;
    wait_fs(3);
  endtask

  // A line older than the two newest good lines of a link is filled, which the strict
  // check does not model, so every stripe is only held to known data for a frame.
  task automatic loose_frame(input bit loose);
    for (int s = 0; s < 4; s++)
      if (loose && mode[s] == MODE_STRICT)
        mode[s] = MODE_LOOSE;
      else if (!loose && mode[s] == MODE_LOOSE)
        mode[s] = MODE_STRICT;
  endtask

  // one line request, LATENCY_MAX after the trailer of the given line and frame left the link
  task automatic request_after_trailer(input int link, input int frame, input int line);
    real due;
    while (tx_slot_frame[link][frame % 4] != frame || tx_trailer_time[link][frame % 4][line] < 0.0)
      @(posedge pclk);
    due = tx_trailer_time[link][frame % 4][line] + LATENCY_MAX_NS + 40.0;
    if (due > $realtime)
      #(due - $realtime);
    @(negedge pclk);
    pg_once = 1;
  endtask

  task automatic run_link_faults();
    int slips [4];
    real return_time;
    longint timer_edge;
    preset_short();
    start(4, 64, 16);
    write_safe_color(30'h1ABC_DEF0);
    axi_write(REG_FRAME_PERIOD, 32'd1500);
    wait_fs(2);

    // every link lost: the frame timer runs and every stripe is filled
    fork
      link_stop(0, 47000.0);
      begin
        #(310.0);
        link_stop(1, 46000.0);
      end
      begin
        #(650.0);
        link_stop(2, 45500.0);
      end
      begin
        #(900.0);
        link_stop(3, 45000.0);
      end
      begin
        // the first frame start after the loss is already the timer's
        wait_fs(1);
        timer_edge = fsync_edge[fsync_edge.size() - 1];
        for (int n = 0; n < 2; n++) begin
          wait_fs(1);
          if (fsync_edge[fsync_edge.size() - 1] - timer_edge != 1500)
            fail($sformatf("frame timer period %0d cycles with every link lost, FRAME_PERIOD 1500",
                           fsync_edge[fsync_edge.size() - 1] - timer_edge));
          timer_edge = fsync_edge[fsync_edge.size() - 1];
        end
      end
    join
    // back to link timing: the next frame start follows a line 0
    return_time = $realtime;
    wait_fs(1);
    begin
      real newest = 0.0;
      for (int s = 0; s < 4; s++)
        if (tx_line0_time[s] > newest)
          newest = tx_line0_time[s];
      if (newest < return_time || $realtime - newest > 2000.0)
        fail($sformatf("frame start %0.1f ns after the newest line 0, not on link timing", $realtime - newest));
    end
    wait_fs(3);

    // one corrupted idle word on one lane costs at most one line
    begin
      int f = tx_frame[0] + 2;
      add_fault(0, f, 2, FAULT_IDLE, 1, 1, SYM_DATA);
      add_fault(1, f, 1, FAULT_IDLE, 3, 5, SYM_MARKER);
      add_fault(2, f, 3, FAULT_IDLE, 0, 2, SYM_CONTROL);
      add_fault(3, f, 2, FAULT_IDLE, 2, 12, SYM_DATA);
      add_fault(0, f + 1, 1, FAULT_IDLE, 2, 1, SYM_MARKER);
      add_fault(2, f + 1, 2, FAULT_IDLE, 3, 7, SYM_DATA);
      budget[0] = 2;
      budget[1] = 1;
      budget[2] = 2;
      budget[3] = 1;
    end
    wait_fs(5);
    for (int s = 0; s < 4; s++)
      budget[s] = 0;

    // Words idle on every lane inside a line are dropped after deskew, so the line stays good
    begin
      int f = tx_frame[0] + 2;
      int errors_before [4];
      int after;
      for (int s = 0; s < 4; s++)
        read_counter(REG_LINE_ERR, s, errors_before[s]);
      add_fault(0, f, 1, FAULT_PAUSE, 0, 3, 1);
      add_fault(0, f + 1, 3, FAULT_PAUSE, 0, 24, 2);
      add_fault(1, f, 2, FAULT_PAUSE, 0, 10, 3);
      add_fault(2, f, 0, FAULT_PAUSE, 0, 0, 2);
      add_fault(3, f, 3, FAULT_PAUSE, 0, 23, 4);
      wait_fs(4);
      for (int s = 0; s < 4; s++) begin
        read_counter(REG_LINE_ERR, s, after);
        if (after != errors_before[s])
          fail($sformatf("LINE_ERR%0d moved by %0d for lines with idle words inside", s, after - errors_before[s]));
      end
    end

    // A control word of no known code inside a line makes it bad, even with its CRC right
    begin
      int f = tx_frame[0] + 2;
      int errors_before [4];
      int bad_lines [4] = '{2, 1, 1, 1};
      int after;
      for (int s = 0; s < 4; s++)
        read_counter(REG_LINE_ERR, s, errors_before[s]);
      add_fault(0, f, 1, FAULT_STRAY, 0, 0, 1);
      add_fault(0, f + 1, 2, FAULT_STRAY, 0, 23, 1);
      add_fault(1, f, 3, FAULT_STRAY, 0, 11, 1);
      add_fault(2, f, 0, FAULT_STRAY, 0, 5, 1);
      add_fault(3, f + 1, 1, FAULT_STRAY, 0, 17, 1);
      wait_fs(4);
      for (int s = 0; s < 4; s++) begin
        read_counter(REG_LINE_ERR, s, after);
        if (after != errors_before[s] + bad_lines[s])
          fail($sformatf("LINE_ERR%0d moved by %0d for %0d lines with a stray control word", s,
                         after - errors_before[s], bad_lines[s]));
      end
    end

    // Empty lines, a header right before its trailer, end bad but leave a tag with their number:
    // line 0 keeps the link in the frame and a later line counts no slip.
    begin
      int f = tx_frame[0] + 2;
      int payload = (tx_columns[0] + 3) / 4;
      for (int s = 0; s < 4; s++)
        read_counter(REG_SLIP, s, slips[s]);
      add_fault(0, f, 0, FAULT_SHORT, 0, payload);
      add_fault(1, f, 2, FAULT_SHORT, 0, payload);
      add_fault(2, f + 1, 1, FAULT_SHORT, 0, payload);
      add_fault(3, f, 3, FAULT_SHORT, 0, payload);
      add_fault(3, f + 1, 0, FAULT_SHORT, 0, payload);
      wait_fs(4);
      for (int s = 0; s < 4; s++) begin
        int value;
        read_counter(REG_SLIP, s, value);
        if (value != slips[s])
          fail($sformatf("SLIP%0d moved by %0d for empty lines", s, value - slips[s]));
      end
    end

    // Two markers in a row that one lane misses lose the alignment at the second, so the
    // link leaves live there and its stripe is filled until a frame start takes it back.
    begin
      int f = tx_frame[2] + 2;
      add_fault(2, f, 1, FAULT_MARKER, 3, 0, SYM_IDLE);
      add_fault(2, f, 2, FAULT_MARKER, 0, 0, SYM_DATA);
      add_fault(1, f + 1, 2, FAULT_MARKER, 1, 0, SYM_CONTROL);
      add_fault(1, f + 1, 3, FAULT_MARKER, 1, 0, SYM_DATA);
    end
    wait_fs(6);

    // Very late requests. One link at a time runs 36 words ahead, line 0 is requested as usual
    // and line 1 once the lead link's next line 0 has arrived. Line 1 is then the fourth newest
    // tag and not one of the two newest good lines, so it is filled there, and no slip is counted.
    pg_on = 0;
    axi_write(REG_FSYNC_WAIT, 32'd700);
    for (int lead = 0; lead < 4; lead++) begin
      wait_tx(lead, 4, 1);
      @(negedge lclk_run[lead]);
      tx_pos[lead] = tx_pos[lead] + 36;
      wait_fs(2);
      for (int s = 0; s < 4; s++)
        read_counter(REG_SLIP, s, slips[s]);
      wait_fs(1);
      loose_frame(1);
      repeat (pg_offset)
        @(posedge pclk);
      pg_once = 1;
      request_after_trailer(lead, exp_frame[lead] + 1, 0);
      wait_fs(1);
      repeat (8)
        @(posedge pclk);
      while (in_line)
        @(posedge pclk);
      loose_frame(0);
      for (int s = 0; s < 4; s++) begin
        int value;
        read_counter(REG_SLIP, s, value);
        if (value != slips[s])
          fail($sformatf("SLIP%0d moved by %0d for a request three lines late, link %0d ahead", s, value - slips[s], lead));
      end
      wait_tx(lead, 4, 37);
      @(negedge lclk_run[lead]);
      tx_pos[lead] = tx_pos[lead] - 36;
    end
    pg_on = 1;
    wait_fs(2);

    // destroyed headers: the line is dropped and later lines keep their numbers
    for (int s = 0; s < 4; s++)
      read_counter(REG_SLIP, s, slips[s]);
    axi_write(REG_FSYNC_WAIT, 32'd50);
    pg_offset = 40;
    begin
      int f = tx_frame[0] + 2;
      add_fault(1, f, 3, FAULT_HEADER);
      add_fault(2, f, 1, FAULT_HEADER);
      add_fault(3, f + 1, 0, FAULT_HEADER);
      add_fault(0, f + 2, 0, FAULT_HEADER);
    end
    wait_fs(5);
    for (int s = 1; s <= 2; s++) begin
      int value;
      read_counter(REG_SLIP, s, value);
      if (value != slips[s] + 1)
        fail($sformatf("SLIP%0d moved by %0d for one destroyed header", s, value - slips[s]));
    end
    // a link that lost its line 0 is out of that frame, so its requests count no slip
    for (int s = 0; s < 4; s += 3) begin
      int value;
      read_counter(REG_SLIP, s, value);
      if (value != slips[s])
        fail($sformatf("SLIP%0d moved by %0d in a frame without its line 0", s, value - slips[s]));
    end

    // Two-line frames: the tag of a lost line's number from the frame before last is
    // still held and must not be served.
    wait_fs(1);
    write_height(2);
    pg_lines = 2;
    relink(2, 96, 40, 40);
    wait_fs(3);
    for (int s = 0; s < 4; s++)
      read_counter(REG_SLIP, s, slips[s]);
    add_fault(1, tx_frame[1] + 1, 1, FAULT_HEADER);
    add_fault(2, tx_frame[2] + 2, 1, FAULT_HEADER);
    // a bad line 1 after a good frame is a repeat of line 0, never line 1 of the frame before
    add_fault(0, tx_frame[0] + 4, 1, FAULT_CRC);
    add_fault(2, tx_frame[2] + 4, 1, FAULT_CRC);
    wait_fs(5);
    for (int s = 1; s <= 2; s++) begin
      int value;
      read_counter(REG_SLIP, s, value);
      if (value != slips[s] + 1)
        fail($sformatf("SLIP%0d moved by %0d for one destroyed header in two-line frames", s, value - slips[s]));
    end

    // Late requests. One link at a time runs 36 words ahead of the others, and each line is
    // requested once that link has sent the line after it, so it serves the line as the older
    // of its two newest good lines, the last line of a frame after its next line 0. No slip
    // is counted.
    pg_on = 0;
    axi_write(REG_FSYNC_WAIT, 32'd700);
    for (int lead = 0; lead < 4; lead++) begin
      wait_tx(lead, 2, 1);
      @(negedge lclk_run[lead]);
      tx_pos[lead] = tx_pos[lead] + 36;
      wait_fs(2);
      for (int s = 0; s < 4; s++)
        read_counter(REG_SLIP, s, slips[s]);
      for (int k = 0; k < 2; k++) begin
        int f;
        wait_fs(1);
        f = exp_frame[lead];
        request_after_trailer(lead, f, 1);
        request_after_trailer(lead, f + 1, 0);
      end
      // line 0 once the next line 0 has arrived: the third newest tag, filled on the lead link
      wait_fs(1);
      loose_frame(1);
      request_after_trailer(lead, exp_frame[lead] + 1, 0);
      wait_fs(1);
      repeat (8)
        @(posedge pclk);
      while (in_line)
        @(posedge pclk);
      loose_frame(0);
      for (int s = 0; s < 4; s++) begin
        int value;
        read_counter(REG_SLIP, s, value);
        if (value != slips[s])
          fail($sformatf("SLIP%0d moved by %0d for late requests with link %0d ahead", s, value - slips[s], lead));
      end
      wait_tx(lead, 2, 37);
      @(negedge lclk_run[lead]);
      tx_pos[lead] = tx_pos[lead] - 36;
    end
    axi_write(REG_FSYNC_WAIT, 32'd50);
    pg_on = 1;

    // 300 lines of 4 columns: line numbers past 255 through the header, tags and lookup,
    // with a lost header on line 200 and a bad line 255
    wait_fs(1);
    write_width(4);
    write_height(300);
    relink(300, 36, 24, 40);
    pg_lines = 300;
    pg_period = 64;
    pg_offset = 20;
    width_prev = width_cur;
    for (int s = 0; s < 4; s++)
      read_counter(REG_SLIP, s, slips[s]);
    add_fault(1, tx_frame[1], 200, FAULT_HEADER);
    add_fault(3, tx_frame[3], 255, FAULT_CRC);
    wait_fs(1);
    begin
      int target = lines_served + 300;
      while (lines_served < target)
        @(posedge pclk);
    end
    begin
      int value;
      read_counter(REG_SLIP, 1, value);
      if (value != slips[1] + 1)
        fail($sformatf("SLIP1 moved by %0d for a destroyed header on line 200", value - slips[1]));
    end

    // Link 0 loses line 0 and line 200 of the next frame, so it is out of that frame and
    // line 200, which has no tag among the last four, counts no slip either.
    read_counter(REG_SLIP, 0, slips[0]);
    add_fault(0, tx_frame[0] + 1, 0, FAULT_HEADER);
    add_fault(0, tx_frame[0] + 1, 200, FAULT_HEADER);
    wait_fs(1);
    begin
      int target = lines_served + 300;
      while (lines_served < target)
        @(posedge pclk);
    end
    begin
      int value;
      read_counter(REG_SLIP, 0, value);
      if (value != slips[0])
        fail($sformatf("SLIP0 moved by %0d in a frame without its line 0", value - slips[0]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Counter saturation. Link 2 sends lines cut after one payload word, three in every ten
  // words, and the lock of link 0 falls every 80 ns, so LINE_ERR2 and LOCK_LOSS0 pass
  // 0xFFFF in about 5.9 ms. Links 1 and 3 stay idle.

  localparam int SAT_LINK_ERR = 2;
  localparam int SAT_LINK_LOCK = 0;

  bit lock_toggle = 0;
  int lock_falls = 0;
  int sat_before [2];
  int sat_after [2];

  // events sent so far to the counter under test c: 0 is LINE_ERR2, 1 is LOCK_LOSS0
  function automatic int sat_sent(input int c);
    return (c == 0) ? burst_bad[SAT_LINK_ERR] : lock_falls;
  endfunction

  function automatic logic [7:0] sat_address(input int c);
    return (c == 0) ? REG_LINE_ERR + 8'(4 * SAT_LINK_ERR) : REG_LOCK_LOSS + 8'(4 * SAT_LINK_LOCK);
  endfunction

  // Clear both counters. An event sent 600 ns before the write may still be counted
  // after it, and one sent after the write surely is.
  task automatic saturation_clear();
    int sent [2];
    for (int c = 0; c < 2; c++)
      sent[c] = sat_sent(c);
    wait_ns(600.0);
    for (int c = 0; c < 2; c++) begin
      axi_write(sat_address(c), 32'd0);
      sat_before[c] = sent[c];
      sat_after[c] = sat_sent(c);
    end
  endtask

  // both counters against the events sent since the clear, saturated at 0xFFFF
  task automatic saturation_read(input string what, input bit saturated);
    int low [2];
    int high;
    logic [31:0] value;
    for (int c = 0; c < 2; c++)
      low[c] = sat_sent(c) - sat_after[c];
    wait_ns(600.0);
    for (int c = 0; c < 2; c++) begin
      axi_read(sat_address(c), value);
      high = sat_sent(c) - sat_before[c];
      if (saturated && low[c] < 65535)
        fail($sformatf("%s: only %0d events sent to register 0x%02h", what, low[c], sat_address(c)));
      if (value < ((low[c] < 65535) ? low[c] : 65535) || value > ((high < 65535) ? high : 65535))
        fail($sformatf("%s: register 0x%02h reads %0d, %0d to %0d events counted", what, sat_address(c), value,
                       low[c], high));
      else
        $display("%s: register 0x%02h reads %0d, %0d to %0d events counted", what, sat_address(c), value,
                 low[c], high);
    end
  endtask

  task automatic run_saturation();
    logic [31:0] status;
    logic [135:0] header;
    logic [135:0] payload;
    preset_short();
    header = header_word(3);
    payload = payload_word(SAT_LINK_ERR, 0, 3, 0, 4);
    burst_crc[SAT_LINK_ERR] = crc_word(crc_word(32'hFFFFFFFF, header[127:0]), payload[127:0]) ^ 32'hFFFFFFFF;
    tx_burst[SAT_LINK_ERR] = 1'b1;
    // TRIM 0 and WIDTH 4, so one payload word makes a line good; the panel stays off
    start(4, 4, 0, 0);
    pg_on = 0;
    for (int s = 0; s < 4; s++) begin
      mode[s] = MODE_IGNORE;
      tx_on[s] = (s == SAT_LINK_ERR);
    end
    wait_ns(4000.0);
    axi_read(REG_STATUS, status);
    if (status[7:4] != 4'b0100)
      fail($sformatf("live bits %b with three cut lines in every four on link 2 alone", status[7:4]));
    lock_toggle = 1;
    fork
      while (lock_toggle) begin
        link_lock[SAT_LINK_LOCK] = 1'b0;
        lock_falls++;
        wait_ns(40.0);
        link_lock[SAT_LINK_LOCK] = 1'b1;
        wait_ns(40.0);
      end
    join_none
    saturation_clear();

    // just below the limit
    while (sat_sent(0) - sat_after[0] < 60000)
      wait_ns(10000.0);
    saturation_read("below saturation", 0);

    // past it
    while (sat_sent(0) - sat_after[0] < 65535 + 300 || sat_sent(1) - sat_after[1] < 65535 + 300)
      wait_ns(10000.0);
    saturation_read("saturated", 1);

    // cleared from 0xFFFF, they count from 0 again
    saturation_clear();
    wait_ns(5000.0);
    saturation_read("after the clear", 0);
    lock_toggle = 0;
    tx_burst[SAT_LINK_ERR] = 1'b0;
    tx_on[SAT_LINK_ERR] = 1'b0;
    wait_ns(200.0);
  endtask

  // ---------------------------------------------------------------------------
  // A second chip reset while lines are in flight: a stripe leaving each partition's read
  // register, or a line half written on each link. Outputs are judged in every cycle of
  // the reset and after it, and nothing may be served or counted until traffic is set up again.

  task automatic run_reset_in_flight();
    int none [4] = '{0, 0, 0, 0};
    preset_short();
    start(4, 64, 16);
    wait_fs(2);
    for (int k = 0; k < 8; k++) begin
      if (k % 2 == 0) begin
        do
          @(posedge pclk);
        while (!px_valid);
        repeat (16 * (k / 2) + 3 + k)
          @(posedge pclk);
      end else begin
        wait_tx(k / 2, 1 + k % 3, 30);
      end
      chip_reset(200.0);
      expect_counters(REG_LINE_ERR, none, $sformatf("LINE_ERR after chip reset %0d in flight", k));
      expect_counters(REG_SLIP, none, $sformatf("SLIP after chip reset %0d in flight", k));
      expect_counters(REG_LOCK_LOSS, none, $sformatf("LOCK_LOSS after chip reset %0d in flight", k));
      write_width(64);
      write_height(4);
      write_safe_color(30'h0ABC_DEF0);
      axi_write(REG_FSYNC_WAIT, 32'(fsync_wait));
      set_panel(1);
      settle_all(2);
      wait_fs(3);
    end
    expect_counters(REG_LINE_ERR, none, "LINE_ERR at the end");
    expect_counters(REG_SLIP, none, "SLIP at the end");
  endtask

  // ---------------------------------------------------------------------------
  // TRIM writes against the settings handshake. A second write follows the first at every
  // pclk phase of its way to the link, so it lands before, during and after the
  // acknowledge; the frame after them must use the second. Settings written while a link is
  // in reset or has its clock stopped are taken before it is live again.

  task automatic run_cfg_handshake();
    preset_short();
    start(4, 64, 16);
    wait_fs(3);
    for (int k = 0; k < 16; k++) begin
      int link = k % 4;
      wait_fs(1);
      write_trim(link, 1 + k);
      repeat (k)
        @(posedge pclk);
      write_trim(link, 32 - k);
    end
    wait_fs(2);

    // two writes while link 2 is in reset
    wait_fs(1);
    write_ctrl(ctrl_value | 32'h400);
    disturb_begin(2);
    wait_ns(400.0);
    write_trim(2, 9);
    write_trim(2, 27);
    wait_ns(2000.0);
    write_ctrl(ctrl_value & ~32'h400);
    disturb_end(2);
    wait_fs(4);

    // two writes while the clock of link 3 is stopped, and one to a live link meanwhile
    wait_fs(1);
    write_ctrl(ctrl_value & ~32'h80);
    disturb_begin(3);
    wait_ns(1000.0);
    write_trim(3, 7);
    write_trim(3, 25);
    write_trim(1, 12);
    wait_ns(2000.0);
    write_ctrl(ctrl_value | 32'h80);
    disturb_end(3);
    wait_fs(4);
    for (int s = 0; s < 4; s++)
      if (mode[s] != MODE_STRICT)
        fail($sformatf("stripe %0d is not back after the settings run", s));

    trim_after_header();
  endtask

  // ---------------------------------------------------------------------------
  // A TRIM write done after the lclk edge that takes a frame's line 0 header at the pins is
  // not used in that frame (interface, "Trim and repack"). Link 3 gets setting A in line 1,
  // which waits for the next frame start, and then setting B at a phase that steps across
  // that frame's header. Times are taken at the ports: the header edge, and the aclk edges
  // of each write's handshake and response. The run has no lane skew, so every lane takes
  // the header at the same edge.

  real link3_header_time = -1.0e9;
  real write_done_time = -1.0e9;
  real write_response_time = -1.0e9;
  bit  write_address_taken = 0;
  bit  write_data_taken = 0;
  bit  write_response_seen = 0;

  always @(posedge lclk_pin[3])
    if (link_valid[3] && link_ctrl[3] == 8'hFF && link_data[3][31:24] == 8'h01 && link_data[3][10:0] == 11'd0)
      link3_header_time = $realtime;

  always @(posedge aclk) begin
    if (s_axi_awvalid && s_axi_awready)
      write_address_taken = 1;
    if (s_axi_wvalid && s_axi_wready)
      write_data_taken = 1;
    if (write_address_taken && write_data_taken) begin
      write_done_time = $realtime;
      write_address_taken = 0;
      write_data_taken = 0;
      write_response_seen = 0;
    end
    if (s_axi_bvalid && !write_response_seen) begin
      write_response_time = $realtime;
      write_response_seen = 1;
    end
  end

  task automatic trim_after_header();
    int judged = 0;
    int trim_a;
    int trim_b;
    real a_response;
    real b_done;
    real header;
    real first_after = 1.0e9;
    real last_after = -1.0e9;
    for (int k = 0; k < 16; k++) begin
      trim_a = 4 + k % 3;
      trim_b = 20 + k % 3;
      wait_tx(3, 1, 5);
      write_trim(3, trim_a);
      a_response = write_response_time;
      wait_tx(3, 0, 13);
      #(3.0 * lclk_period[3] - 47.0 + 2.9 * k);
      write_trim(3, trim_b);
      b_done = write_done_time;

      // the frame of that header
      wait_fs(1);
      header = link3_header_time;
      if (b_done >= header && header - a_response >= 250.0) begin
        frame_trim[3][0] = trim_a;
        frame_trim[3][1] = trim_a;
        judged++;
        if (b_done - header < first_after)
          first_after = b_done - header;
        if (b_done - header > last_after)
          last_after = b_done - header;
      end
      if (verbose)
        $display("%0.1f ns: TRIM3 %0d done %0.1f ns after the header", $realtime, trim_b, b_done - header);

      // the frame after it takes B
      wait_fs(1);
      if (frame_trim[3][0] != trim_b || frame_trim[3][1] != trim_b)
        fail($sformatf("TRIM3 %0d is not the only setting of the frame after its write", trim_b));
    end
    if (judged > 0)
      $display("TRIM3 after the header: %0d of 16 writes, done %0.1f to %0.1f ns after it", judged, first_after,
               last_after);
    if (judged < 8)
      fail($sformatf("only %0d of 16 TRIM3 writes were done after the header", judged));
  endtask

  // ---------------------------------------------------------------------------
  // Test mode holds lock high and the chip reset off in every domain. Lock toggles at the
  // pins count no loss then, and the counters and registers keep their values with the chip
  // reset low. Leaving test mode while the chip reset is low resets every domain.

  task automatic run_test_mode();
    logic [31:0] value;
    int losses [4] = '{0, 2, 0, 0};
    int none [4] = '{0, 0, 0, 0};
    preset_short();
    rst_n = 1'b0;
    #(250.0);
    rst_n = 1'b1;
    repeat (4)
      @(posedge aclk);
    check_on = 1;
    for (int s = 0; s < 4; s++)
      link_lock[s] = 1'b1;
    wait_ns(500.0);
    for (int n = 0; n < 2; n++) begin
      link_lock[1] = 1'b0;
      wait_ns(300.0);
      link_lock[1] = 1'b1;
      wait_ns(300.0);
    end
    write_safe_color(30'h0135_7BDF);
    expect_counters(REG_LOCK_LOSS, losses, "LOCK_LOSS before test mode");

    // outputs and AXI handshakes are not judged while test mode is on
    check_on = 0;
    axi_check = 0;
    test_mode_pin = 1'b1;
    wait_ns(300.0);
    link_lock[0] = 1'b0;
    link_lock[2] = 1'b0;
    for (int n = 0; n < 3; n++) begin
      link_lock[1] = 1'b0;
      wait_ns(300.0);
      link_lock[1] = 1'b1;
      wait_ns(300.0);
    end
    axi_read(REG_STATUS, value);
    if (value[3:0] != 4'hF)
      fail($sformatf("STATUS lock bits %b in test mode with the lock of links 0 and 2 low", value[3:0]));
    expect_counters(REG_LOCK_LOSS, losses, "LOCK_LOSS after lock toggles in test mode");
    rst_n = 1'b0;
    wait_ns(250.0);
    expect_counters(REG_LOCK_LOSS, losses, "LOCK_LOSS with the chip reset low in test mode");
    expect_register(REG_SAFE_COLOR, 32'h0135_7BDF, "SAFE_COLOR with the chip reset low in test mode");
    axi_read(REG_STATUS, value);
    if (value[3:0] != 4'hF)
      fail($sformatf("STATUS lock bits %b with the chip reset low in test mode", value[3:0]));

    // test mode off under the chip reset
    test_mode_pin = 1'b0;
    repeat (2)
      @(posedge aclk);
    axi_check = 1;
    wait_ns(200.0);
    @(negedge pclk);
    rst_n = 1'b1;
    shadow_at_reset();
    check_on = 1;
    expect_reset_values("after test mode ended under the chip reset");
    axi_read(REG_STATUS, value);
    if (value[3:0] != 4'b1010)
      fail($sformatf("STATUS lock bits %b after test mode, lock of links 0 and 2 low", value[3:0]));

    // traffic on every link, exact from the second frame start
    for (int s = 0; s < 4; s++) begin
      link_lock[s] = 1'b1;
      tx_on[s] = 1'b1;
    end
    write_width(64);
    write_height(4);
    write_safe_color(30'h0ABC_DEF0);
    axi_write(REG_FSYNC_WAIT, 32'(fsync_wait));
    set_panel(1);
    settle_all(2);
    pg_on = 1;
    wait_fs(4);
    for (int s = 0; s < 4; s++)
      if (mode[s] != MODE_STRICT)
        fail($sformatf("stripe %0d is not exact after test mode", s));
    expect_counters(REG_LINE_ERR, none, "LINE_ERR after test mode");
    expect_counters(REG_LOCK_LOSS, none, "LOCK_LOSS after test mode");
    expect_counters(REG_SLIP, none, "SLIP after test mode");
  endtask


  // ---------------------------------------------------------------------------
  // A link returning alone while the frame timer runs. Only link 0 sends: 16 lines and a
  // 4-slot blank in 3.2 us slots, as long as FRAME_PERIOD, with its blank's only marker right
  // after line 15. It returns 0.5 to 2 us before a timer frame start, after that marker, and
  // its line 0 follows 2.5 us after the frame start, so it can only go live with the line 0
  // after. The timer lets one period pass while link 0 has lock but is not live, so that
  // line 0 raises the second frame start after the return (interface, "Frame start" and
  // "Resets").

  localparam int TIMER_PERIOD  = 6400;
  localparam int RETURN_LOCK   = 0;
  localparam int RETURN_RESET  = 1;
  localparam int RETURN_ENABLE = 2;

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  function automatic longint last_frame_period();
    int n = fsync_edge.size();
    return (n < 2) ? 0 : fsync_edge[n - 1] - fsync_edge[n - 2];
  endfunction

  // the falling edge of lclk_run after which link i's transmitter makes the word at this position
  task automatic wait_position(input int link, input int position);
    do
      @(negedge lclk_run[link]);
    while (tx_pos[link] != position);
  endtask

  function automatic real next_aclk_edge(input real after);
    real period = 2.0 * pclk_period;
    return 1.0 + period * $ceil((after - 1.0) / period);
  endfunction

  // every line of stripe 0 served since the frame start that took link 0 back is exact
  task automatic returned_exact(input string what, input int exact, input int served);
    $display("%s: stripe 0 exact in %0d of %0d lines", what, exact, served);
    if (exact != served || served < 12)
      fail($sformatf("%s: stripe 0 exact in %0d of %0d lines of the frame that took link 0 back", what, exact,
                     served));
  endtask

  // link 0 down by its lock, its link reset or its clock enable
  task automatic link0_hold(input int how);
    case (how)
      RETURN_LOCK:  link_lock[0] = 1'b0;
      RETURN_RESET: write_ctrl(ctrl_value | 32'h100);
      default:      write_ctrl(ctrl_value & ~32'h10);
    endcase
  endtask

  task automatic link0_return(input int how);
    case (how)
      RETURN_LOCK:  link_lock[0] = 1'b1;
      RETURN_RESET: write_ctrl(ctrl_value & ~32'h100);
      default:      write_ctrl(ctrl_value | 32'h10);
    endcase
  endtask

  // Move the transmitter of a link so that the slot of a line 0 starts at the given time.
  // Further ahead than a frame, it sends idle words and then a whole frame.
  task automatic tx_phase(input int link, input real slot_start);
    int frame_words;
    int words;
    @(negedge lclk_run[link]);
    frame_words = tx_height[link] * tx_slot[link] + tx_blank[link];
    words = int'((slot_start - $realtime - lclk_period[link] / 2.0) / lclk_period[link]);
    if (words > frame_words)
      tx_frame[link]++;
    tx_pos[link] = frame_words - words;
  endtask

  task automatic run_timer_return();
    real lead [5] = '{500.0, 1000.0, 1250.0, 1600.0, 2000.0};
    int how [5] = '{RETURN_LOCK, RETURN_RESET, RETURN_LOCK, RETURN_ENABLE, RETURN_LOCK};
    string names [3] = '{"lock", "link reset", "clock enable"};
    string returned = "";
    real timer_time;
    real return_time;
    longint last_edge;
    int first_line = 0;
    int first_exact = 0;
    int expected_frame;
    int lines_before = lines_served;
    set_links(16, 288, 120, 480);
    tx_blank_marker[0] = 1'b1;
    fsync_wait = 100;
    pg_lines = 16;
    pg_period = 320;
    pg_offset = 150;
    start(16, 256, 16, 1, 4'b0000);
    for (int s = 1; s < 4; s++)
      tx_on[s] = 1'b0;

    // a short first period, then FRAME_PERIOD, which the timer keeps with no live link
    axi_write(REG_FRAME_PERIOD, 32'd1000);
    wait_fs(1);
    axi_write(REG_FRAME_PERIOD, 32'(TIMER_PERIOD));
    wait_fs(1);
    if (last_frame_period() != TIMER_PERIOD)
      wait_fs(1);
    if (last_frame_period() != TIMER_PERIOD)
      fail($sformatf("frame timer period %0d cycles with no live link, FRAME_PERIOD %0d", last_frame_period(),
                     TIMER_PERIOD));

    for (int c = 0; c < 5; c++) begin
      // The frame that took link 0 is exact throughout. Link 0 then goes down in its blank, and
      // its transmitter moves so that its blank's marker passes before the return.
      if (c > 0) begin
        while (lines_served < first_line + 16)
          @(posedge pclk);
        returned_exact(returned, exact_lines[0] - first_exact, 16);
      end
      timer_time = fsync_time_last + TIMER_PERIOD * pclk_period;
      last_edge = fsync_edge[fsync_edge.size() - 1];
      if (c > 0) begin
        link0_hold(how[c]);
        mode[0] = MODE_FILLED;
        wait_until(timer_time - 10000.0);
      end
      tx_phase(0, timer_time + 2500.0);

      // back before the timer frame start
      wait_until(timer_time - lead[c] - ((how[c] == RETURN_LOCK) ? 0.0 : 3.0 * pclk_period));
      link0_return(how[c]);
      return_time = (how[c] == RETURN_LOCK) ? $realtime : write_done_time;
      returned = $sformatf("link 0 back by its %s %0.0f ns before a timer frame start", names[how[c]],
                           timer_time - return_time);
      expected_frame = tx_frame[0] + 2;

      // no frame start for one period, since link 0 has lock but is not live
      wait_fs(1);
      if (fsync_edge[fsync_edge.size() - 1] - last_edge != 2 * TIMER_PERIOD)
        fail($sformatf("%s: the next frame start came %0d cycles after the last, expected %0d", returned,
                       fsync_edge[fsync_edge.size() - 1] - last_edge, 2 * TIMER_PERIOD));

      // The second frame start is link 0's next line 0, and takes it. It comes while line 1
      // of the timer's frame is served, which stays filled.
      wait_fs(1);
      if (exp_frame[0] != expected_frame || $realtime - tx_line0_time[0] > 1000.0)
        fail($sformatf("%s: the second frame start came %0.1f ns after its line 0 of frame %0d, expected frame %0d",
                       returned, $realtime - tx_line0_time[0], exp_frame[0], expected_frame));
      while (in_line)
        @(posedge pclk);
      mode[0] = MODE_STRICT;
      first_line = lines_served;
      first_exact = exact_lines[0];
    end
    while (lines_served < first_line + 16)
      @(posedge pclk);
    returned_exact(returned, exact_lines[0] - first_exact, 16);
    for (int s = 1; s < 4; s++)
      if (filled_lines[s] != lines_served - lines_before)
        fail($sformatf("stripe %0d filled in %0d of %0d lines with its lock low", s, filled_lines[s],
                       lines_served - lines_before));
  endtask

  // ---------------------------------------------------------------------------
  // A link that keeps coming back without going live while the frame timer runs. Only link 0
  // sends, with its line 0 slot half a period away from every timer expiry. Its lock rises
  // 2 to 4 us before each of eight expiries in a row and falls 2 to 4 us after it, so link 0
  // is on its way back at every one of them and never reaches a line 0 with lock. The same
  // follows by its link reset and by its clock enable, each part ending with an expiry that
  // finds link 0 down, and last its lock at random while it sends only idle words. Each
  // return may let one expiry pass, but never two in a row, and every line is served filled
  // (interface, "Frame start", "Line requests" and "Resets").

  localparam int BOUNCE_FRAMES = 20;

  bit bounce_watch = 0;

  // every frame start while link 0 bounces is followed by the whole frame's lines
  task automatic watch_frame_lines();
    int seen = fsync_count;
    int lines_at = lines_served;
    while (bounce_watch) begin
      @(posedge pclk);
      if (fsync_count != seen) begin
        if (lines_served - lines_at != pg_lines)
          fail($sformatf("%0d lines served between two px_frame_sync, expected %0d", lines_served - lines_at,
                         pg_lines));
        seen = fsync_count;
        lines_at = lines_served;
      end
    end
  endtask

  // longest gap between two px_frame_sync from the given one on, the open one included
  function automatic longint longest_gap(input int first);
    longint longest = edge_count - fsync_edge[fsync_edge.size() - 1];
    for (int n = first + 1; n < fsync_edge.size(); n++)
      if (fsync_edge[n] - fsync_edge[n - 1] > longest)
        longest = fsync_edge[n] - fsync_edge[n - 1];
    return longest;
  endfunction

  task automatic bounce_gap(input string what, input int first);
    longint gap = longest_gap(first);
    $display("%s: %0d px_frame_sync, longest gap %0d cycles", what, fsync_count - 1 - first, gap);
    if (gap > 2 * TIMER_PERIOD)
      fail($sformatf("%s: no px_frame_sync for %0d cycles, at most %0d", what, gap, 2 * TIMER_PERIOD));
    else if (gap < 2 * TIMER_PERIOD)
      fail($sformatf("%s: no expiry passed with link 0 on its way back, longest gap %0d cycles", what, gap));
  endtask

  // link 0 held down by one control and let back by the other two
  task automatic link0_only_held(input int how);
    link0_hold(how);
    for (int k = RETURN_LOCK; k <= RETURN_ENABLE; k++)
      if (k != how)
        link0_return(k);
  endtask

  task automatic run_timer_bounce();
    real lead [8] = '{2100.0, 3900.0, 3000.0, 2500.0, 3500.0, 2200.0, 3700.0, 2800.0};
    real lag [8] = '{3900.0, 2100.0, 2500.0, 3500.0, 2200.0, 3700.0, 3000.0, 2800.0};
    int how [3] = '{RETURN_LOCK, RETURN_RESET, RETURN_ENABLE};
    int returns [3] = '{8, 4, 4};
    string names [3] = '{"lock", "link reset", "clock enable"};
    real period_ns = TIMER_PERIOD * pclk_period;
    real expiry_zero;
    real expiry;
    real write_lead;
    real random_end;
    int expiry_index = 0;
    int first;
    int lines_before = lines_served;
    int last_line;
    set_links(16, 288, 120, 480);
    fsync_wait = 100;
    pg_lines = 16;
    pg_period = 320;
    pg_offset = 150;
    start(16, 256, 16, 1, 4'b0000);
    for (int s = 1; s < 4; s++)
      tx_on[s] = 1'b0;

    // a short first period, then FRAME_PERIOD
    axi_write(REG_FRAME_PERIOD, 32'd1000);
    wait_fs(1);
    axi_write(REG_FRAME_PERIOD, 32'(TIMER_PERIOD));
    wait_fs(2);
    if (last_frame_period() != TIMER_PERIOD)
      fail($sformatf("frame timer period %0d cycles with no live link, FRAME_PERIOD %0d", last_frame_period(),
                     TIMER_PERIOD));

    // Expiries fall on one grid from here, whether they start a frame or pass.
    expiry_zero = fsync_time_last;
    tx_phase(0, expiry_zero + 0.5 * period_ns);
    bounce_watch = 1;
    fork
      watch_frame_lines();
    join_none

    // link 0 back around every expiry, then down across one
    for (int p = 0; p < 3; p++) begin
      first = fsync_count - 1;
      link0_only_held(how[p]);
      write_lead = (how[p] == RETURN_LOCK) ? 0.0 : 3.0 * pclk_period;
      for (int b = 0; b < returns[p]; b++) begin
        expiry_index++;
        expiry = expiry_zero + expiry_index * period_ns;
        wait_until(expiry - lead[b] - write_lead);
        link0_return(how[p]);
        wait_until(expiry + lag[b] - write_lead);
        link0_hold(how[p]);
      end
      expiry_index++;
      wait_until(expiry_zero + expiry_index * period_ns + 1000.0);
      bounce_gap($sformatf("link 0 back by its %s at %0d expiries in a row", names[p], returns[p]), first);
    end

    // Random lock with only idle words, so that link 0 never goes live whatever the phase.
    link0_only_held(RETURN_LOCK);
    tx_on[0] = 1'b0;
    void'($urandom(seed));
    first = fsync_count - 1;
    random_end = $realtime + 2 * BOUNCE_FRAMES * period_ns;
    while (fsync_count - 1 - first < BOUNCE_FRAMES && $realtime < random_end) begin
      link_lock[0] = 1'b1;
      wait_ns(real'($urandom_range(30000, 10000)));
      link_lock[0] = 1'b0;
      wait_ns(real'($urandom_range(30000, 10000)));
    end
    wait_fs(1);
    bounce_gap($sformatf("link 0 back by its lock at random, seed %0d", seed), first);

    // the last frame's lines
    bounce_watch = 0;
    last_line = lines_served + pg_lines;
    while (lines_served < last_line)
      @(posedge pclk);
    for (int s = 0; s < 4; s++)
      if (filled_lines[s] != lines_served - lines_before)
        fail($sformatf("stripe %0d filled in %0d of %0d lines with no link live", s, filled_lines[s],
                       lines_served - lines_before));
  endtask

  // ---------------------------------------------------------------------------
  // Empty lines with cycles between their two headers. The first header starts a line that
  // holds no word, which is dropped with no tag, no count and no bad line in a row, whether
  // valid is low or every lane idle between the headers (interface, "Link state").

  task automatic wait_link_frame(input int link, input int frame);
    while (exp_frame[link] < frame)
      wait_fs(1);
  endtask

  task automatic run_empty_line();
    int f;
    int none [4] = '{0, 0, 0, 0};
    int bad_lines [4] = '{3, 0, 3, 0};
    preset_frame16();
    start(16, 256, 16);
    wait_fs(1);
    f = tx_frame[0] + 1;

    // valid low for 1 to 5 cycles, or 1 to 4 idle words, after the first header
    add_fault(0, f, 2, FAULT_EMPTY, 2, 1, EMPTY_VALID_LOW);
    add_fault(0, f, 5, FAULT_EMPTY, 11, 3, EMPTY_VALID_LOW);
    add_fault(0, f, 9, FAULT_EMPTY, 9, 1, EMPTY_IDLE);
    add_fault(0, f, 12, FAULT_EMPTY, 3, 4, EMPTY_IDLE);
    add_fault(1, f, 7, FAULT_EMPTY, 7, 2, EMPTY_IDLE);
    add_fault(2, f, 1, FAULT_EMPTY, 14, 5, EMPTY_VALID_LOW);
    add_fault(3, f, 15, FAULT_EMPTY, 15, 2, EMPTY_VALID_LOW);

    // three bad lines in a row with pairs among them and after them
    add_fault(0, f + 1, 5, FAULT_CRC);
    add_fault(0, f + 1, 6, FAULT_CRC);
    add_fault(0, f + 1, 6, FAULT_EMPTY, 6, 2, EMPTY_VALID_LOW);
    add_fault(0, f + 1, 7, FAULT_CRC);
    add_fault(0, f + 1, 7, FAULT_EMPTY, 12, 2, EMPTY_IDLE);
    add_fault(0, f + 1, 8, FAULT_EMPTY, 8, 1, EMPTY_VALID_LOW);
    add_fault(2, f + 1, 10, FAULT_CRC);
    add_fault(2, f + 1, 10, FAULT_EMPTY, 10, 1, EMPTY_IDLE);
    add_fault(2, f + 1, 11, FAULT_CRC);
    add_fault(2, f + 1, 11, FAULT_EMPTY, 4, 3, EMPTY_IDLE);
    add_fault(2, f + 1, 12, FAULT_CRC);
    add_fault(2, f + 1, 12, FAULT_EMPTY, 12, 4, EMPTY_VALID_LOW);

    wait_link_frame(0, f + 1);
    expect_counters(REG_LINE_ERR, none, "LINE_ERR after empty lines");
    wait_link_frame(0, f + 2);
    expect_counters(REG_LINE_ERR, bad_lines, "LINE_ERR after three bad lines with empty lines among them");
  endtask

  // ---------------------------------------------------------------------------
  // Bad lines in a row (interface, "Link state"). Four take a live link to search, and it is
  // live again from the next line 0. A good line starts the count again, and so does going
  // live, while a frame start does not.

  // STATUS with every lock and the given live bits
  task automatic expect_live(input logic [3:0] live, input string what);
    logic [31:0] status;
    axi_read(REG_STATUS, status);
    if (status[7:0] != {live, 4'hF})
      fail($sformatf("STATUS lock %b live %b %s, expected lock 1111 live %b", status[3:0], status[7:4],
                     what, live));
  endtask

  // Link 3 is the latest link, so at word 60 of its slot of line n every link has ended
  // line n - 1 at least 35 words ago and none has ended line n.
  task automatic wait_after_line(input int frame, input int line);
    while (tx_frame[3] < frame)
      @(posedge lclk_run[3]);
    wait_tx(3, line + 1, 60);
  endtask

  task automatic run_bad_lines();
    int f;
    int filled_before [4];
    int filled [4] = '{16, 8, 0, 4};
    int link_errors [4] = '{0, 4, 6, 4};
    int bad_lines [4] = '{4, 4, 6, 7};
    preset_frame16();
    start(16, 256, 16);
    wait_fs(1);
    f = tx_frame[0] + 1;
    for (int s = 0; s < 4; s++)
      filled_before[s] = filled_lines[s];

    // four on link 1
    for (int n = 5; n <= 8; n++)
      add_fault(1, f, n, FAULT_CRC);

    // three, a good line and three on link 2
    for (int n = 3; n <= 9; n++)
      if (n != 6)
        add_fault(2, f, n, FAULT_CRC);

    // the last four of a frame on link 3, then three as soon as it is back
    for (int n = 12; n <= 15; n++)
      add_fault(3, f, n, FAULT_CRC);
    for (int n = 0; n <= 2; n++)
      add_fault(3, f + 1, n, FAULT_CRC);

    // four across a frame start on link 0
    add_fault(0, f + 1, 14, FAULT_CRC);
    add_fault(0, f + 1, 15, FAULT_CRC);
    add_fault(0, f + 2, 0, FAULT_CRC);
    add_fault(0, f + 2, 1, FAULT_CRC);

    wait_after_line(f, 5);
    expect_live(4'b1111, "after three bad lines of link 2");
    wait_after_line(f, 7);
    expect_live(4'b1111, "after three bad lines of link 1");
    wait_after_line(f, 8);
    expect_live(4'b1101, "after four bad lines of link 1");
    wait_after_line(f, 9);
    expect_live(4'b1101, "after three more bad lines of link 2 behind a good one");
    wait_after_line(f, 14);
    expect_live(4'b1101, "after three bad lines of link 3");
    wait_after_line(f, 15);
    expect_live(4'b0101, "after four bad lines of link 3 at the end of a frame");
    expect_counters(REG_LINE_ERR, link_errors, "LINE_ERR after the first faulted frame");

    // links 1 and 3 back from line 0, link 3 with three bad lines at once
    wait_link_frame(1, f + 1);
    wait_link_frame(3, f + 1);
    wait_after_line(f + 1, 0);
    expect_live(4'b1111, "after links 1 and 3 went live at line 0");
    wait_after_line(f + 1, 2);
    expect_live(4'b1111, "after three bad lines of link 3 from going live");

    wait_after_line(f + 2, 0);
    expect_live(4'b1111, "after three bad lines of link 0 across a frame start");
    wait_after_line(f + 2, 1);
    expect_live(4'b1110, "after four bad lines of link 0 across a frame start");

    wait_link_frame(0, f + 3);
    wait_after_line(f + 3, 0);
    expect_live(4'b1111, "after link 0 went live at line 0");
    wait_fs(1);

    for (int s = 0; s < 4; s++)
      if (filled_lines[s] - filled_before[s] != filled[s])
        fail($sformatf("stripe %0d filled in %0d lines, expected %0d", s, filled_lines[s] - filled_before[s],
                       filled[s]));
    expect_counters(REG_LINE_ERR, bad_lines, "LINE_ERR");
    for (int s = 0; s < 4; s++) begin
      int value;
      read_counter(REG_SLIP, s, value);
      if (value < slip_sure[s] || value > slip_sure[s] + slip_maybe[s])
        fail($sformatf("SLIP%0d counts %0d, expected %0d to %0d", s, value, slip_sure[s],
                       slip_sure[s] + slip_maybe[s]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Deskew after a split marker row. Link 0's lanes arrive 4, 8, 0 and 4 words late, and its
  // blank's marker follows line 15's trailer. Link 0 returns so that its first word taken
  // comes 3 to 6 words after lane 2's marker of the gap before line 15, while lanes 0, 3 and
  // 1 still bring theirs. It must align at the blank's marker row and go live with the line 0
  // behind it, so the next frame start takes it (interface, "Link state").

  task automatic run_deskew_gap();
    int lanes [4] = '{4, 8, 0, 4};
    int slot;
    int marker;
    int first_line = -1;
    int first_exact = 0;
    int expected_frame;
    string returned = "";
    preset_frame16();
    for (int k = 0; k < 4; k++)
      tx_skew[0][k] = lanes[k];
    tx_blank_marker[0] = 1'b1;
    start(16, 256, 16);
    // no marker ahead of link 0's first line 0, so it joins at the second frame start
    mode[0] = MODE_FILLED;
    release_fs[0] = 2;
    wait_fs(2);
    slot = tx_slot[0];
    marker = 16 * slot - (tx_columns[0] + 3) / 4 - 3;

    for (int c = 0; c < 8; c++) begin
      int offset = 3 + c / 2;
      bit by_reset = c % 2;

      // down once every lane has brought line 14's trailer
      wait_position(0, 15 * slot + 10);
      if (first_line >= 0)
        returned_exact(returned, exact_lines[0] - first_exact, lines_served - first_line);
      if (by_reset)
        write_ctrl(ctrl_value | 32'h100);
      else
        link_lock[0] = 1'b0;
      disturb_begin(0);

      // Lock rises, or the reset clear is done, between the lclk edges that take the words
      // offset - 4 and offset - 3 after lane 2's marker at the pins. Two synchronizer stages
      // and leaving down follow, so the first word taken is offset words after the marker.
      if (by_reset) begin
        real edge_time;
        real done;
        wait_position(0, marker - 4);
        edge_time = $realtime + lclk_period[0] / 2.0 + (offset + 1) * lclk_period[0];
        done = next_aclk_edge(edge_time + 1.0);
        wait_until(done - 1.5 * pclk_period);
        write_ctrl(ctrl_value & ~32'h100);
        if (write_done_time != done)
          fail($sformatf("link reset clear done at %0.1f ns, planned at %0.1f ns", write_done_time, done));
      end else begin
        wait_position(0, marker + offset - 2);
        link_lock[0] = 1'b1;
      end
      returned = $sformatf("link 0 back by its lock, first word %0d words after lane 2's marker", offset);
      if (by_reset)
        returned = $sformatf("link 0 back by its link reset, first word %0d words after lane 2's marker", offset);
      release_fs[0] = 1;
      expected_frame = tx_frame[0] + 1;
      wait_fs(1);
      if (exp_frame[0] != expected_frame)
        fail($sformatf("%s: frame start of its frame %0d, expected %0d", returned, exp_frame[0], expected_frame));
      first_line = lines_served;
      first_exact = exact_lines[0];
    end
    while (lines_served < first_line + 16)
      @(posedge pclk);
    returned_exact(returned, exact_lines[0] - first_exact, 16);
    expect_register(REG_LINE_ERR, 32'd0, "LINE_ERR0 after link 0 returned in line gaps");
  endtask

  // ---------------------------------------------------------------------------
  // Start-up and the end of a run

  task automatic check_functions();
    logic [159:0] spots [5];
    $readmemh("tests/cases/functions.hex", spots);
    for (int n = 0; n < 4; n++) begin
      logic [31:0] crc;
      int link = spots[n][159:128];
      int frame = spots[n][127:96];
      int line = spots[n][95:64];
      int columns = spots[n][63:32];
      logic [31:0] saved = pix_seed;
      pix_seed = 32'h1234ABCD;
      crc = crc_word(32'hFFFFFFFF, header_word(line));
      for (int w = 0; w < (columns + 3) / 4; w++)
        crc = crc_word(crc, payload_word(link, frame, line, w, columns));
      pix_seed = saved;
      if ((crc ^ 32'hFFFFFFFF) != spots[n][31:0])
        fail($sformatf("bench CRC 0x%08h of spot line %0d, model 0x%08h", crc ^ 32'hFFFFFFFF, n, spots[n][31:0]));
    end
    begin
      logic [31:0] crc = 32'hFFFFFFFF;
      logic [71:0] digits = 72'h393837363534333231;
      for (int i = 0; i < 72; i++)
        if (crc[0] ^ digits[i])
          crc = (crc >> 1) ^ 32'hEDB88320;
        else
          crc = crc >> 1;
      if ((crc ^ 32'hFFFFFFFF) != 32'hCBF43926 || spots[4][31:0] != 32'hCBF43926)
        fail("CRC-32 check value on \"123456789\"");
    end
  endtask

  // Transmitters, scoreboard and panel timing back to their state at time 0
  task automatic bench_defaults();
    for (int i = 0; i < 4; i++) begin
      link_lock[i] = 1'b0;
      lclk_period[i] = 26.658 * (1.0 + ((i == 0) ? 300.0 : (i == 1) ? -300.0 : (i == 2) ? 120.0 : -50.0) * 1.0e-6);
      lclk_offset[i] = 3.7 * i + 0.9;
      lclk_stop[i] = 0;
      tx_on[i] = 0;
      tx_burst[i] = 0;
      burst_pos[i] = 0;
      burst_bad[i] = 0;
      burst_crc[i] = '0;
      tx_height[i] = 4;
      tx_columns[i] = 96;
      tx_slot[i] = 40;
      tx_blank[i] = 40;
      tx_frame[i] = 0;
      tx_pos[i] = -(3 + 5 * i);
      tx_gap_rate[i] = 0;
      tx_debt[i] = 0;
      tx_pause[i] = 0;
      tx_hold[i] = 0;
      tx_marker_bad[i] = 0;
      tx_blank_marker[i] = 0;
      tx_crc[i] = '0;
      tx_cycle[i] = 0;
      payload_first[i] = 0;
      tx_line0_frame[i] = -1;
      tx_line0_time[i] = -1.0;
      tx_line0_header_time[i] = -1.0e9;
      fault_count[i] = 0;
      line_fault[i] = 0;
      line_fault_index[i] = 0;
      line_empty[i] = -1;
      for (int d = 0; d < 16; d++)
        tx_history[i][d] = uniform_word(SYM_IDLE, 32'd0, 32'd0, 32'd0, 32'd0);
      for (int k = 0; k < 4; k++)
        tx_skew[i][k] = 0;
      for (int f = 0; f < 4; f++) begin
        tx_slot_frame[i][f] = -1;
        for (int n = 0; n < LINES_MAX; n++) begin
          tx_trailer_time[i][f][n] = -1.0;
          tx_header_time[i][f][n] = -1.0;
          tx_bad[i][f][n] = 1'b0;
          tx_notag[i][f][n] = 1'b0;
        end
      end
      trim_cur[i] = 16;
      trim_prev[i] = 16;
      trim_write_time[i] = -1.0e9;
      exp_frame[i] = 0;
      line_frame[i] = 0;
      mode[i] = MODE_IGNORE;
      release_fs[i] = -1;
      down_time[i] = 0.0;
      budget[i] = 0;
      bad_run[i] = 0;
      tx_search[i] = 0;
      live_lost[i] = -1.0;
      live_back[i] = -1.0;
      live_lost_frame[i] = -1;
      frame_trim[i][0] = 16;
      frame_trim[i][1] = 16;
      frame_trim_seen[i] = -1;
      slip_sure[i] = 0;
      slip_maybe[i] = 0;
      filled_lines[i] = 0;
      exact_lines[i] = 0;
      repeat_lines[i] = 0;
    end
    for (int n = 0; n < 8; n++)
      pg_offsets[n] = 100;
    for (int n = 0; n < 16; n++) begin
      exp_edge[n] = 0;
      exp_time[n] = 0.0;
      exp_ambiguous[n] = 0;
      exp_line[n] = 0;
    end
    pg_on = 0;
    pg_free = 0;
    pg_once = 0;
    pg_offset = 100;
    pg_period = 267;
    pg_lines = 16;
    pg_offset_count = 0;
    pg_frame_index = 0;
    pg_running = 0;
    fsync_wait = 700;
    tx_file_mode = 0;
    compare_file = 0;
    in_line = 0;
    exp_head = exp_tail;
    have_frame = 0;
    panel_state = PANEL_OFF;
    next_line = 0;
    last_accept = -1000000;
    ambiguous_until = 0;
    ctrl_value = 32'h0000_00F0;
    width_cur = 1440;
    width_prev = 1440;
    height_cur = 1080;
    safe_color = 0;
    test_mode_pin = 1'b0;
    axi_check = 1;
    idle_run = 0;
  endtask

  // A later test of a run starts from a chip reset with the bench at its defaults. The
  // reset stays applied until the test's own start releases it.
  task automatic next_test();
    check_on = 0;
    for (int s = 0; s < 4; s++)
      tx_on[s] = 0;
    pg_on = 0;
    pg_free = 0;
    rst_n = 1'b0;
    #(250.0);
    bench_defaults();
  endtask

  // Run time limit of each test, in ns of simulation
  function automatic real test_budget(input string name);
    if (name == "saturation")
      return 7000000.0;
    if (name == "timer_bounce")
      return 5000000.0;
    return 3000000.0;
  endfunction

  task automatic run_test(input string name);
    watchdog_ns = $realtime + test_budget(name);
    case (name)
      "workload":        run_workload();
      "link_stop":       run_link_stop();
      "crc_errors":      run_crc_errors();
      "trim":            run_trim();
      "skew":            run_skew();
      "resets":          run_resets();
      "axi":             run_axi();
      "strobes":         run_strobes();
      "strobe_traffic":  run_strobe_traffic();
      "idle":            run_idle();
      "panel_gate":      run_panel_gate();
      "drift":           run_drift();
      "cfg_change":      run_cfg_change();
      "link_faults":     run_link_faults();
      "saturation":      run_saturation();
      "reset_in_flight": run_reset_in_flight();
      "cfg_handshake":   run_cfg_handshake();
      "test_mode":       run_test_mode();
      "timer_return":    run_timer_return();
      "timer_bounce":    run_timer_bounce();
      "empty_line":      run_empty_line();
      "bad_lines":       run_bad_lines();
      "deskew_gap":      run_deskew_gap();
      default:           fail($sformatf("unknown test %s", name));
    endcase
    for (int n = 0; n < 2000 && in_line; n++)
      @(posedge pclk);
    if (in_line)
      fail($sformatf("test %s ended inside a line", name));
  endtask

  // +test= names one test or several, separated by commas, run in turn
  string tests [$];

  function automatic void split_tests(input string list);
    int first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list.getc(i) == ",") begin
        if (i > first)
          tests.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  // The chip reset is asserted with an edge just after time 0, as an asynchronous assert is.
  initial begin
    #0.5;
    if (tests.size() == 0 || tests[0] != "resets")
      rst_n = 1'b0;
  end

  initial begin
    // bench state
    rst_n = 1'b1;
    px_line_req = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    b_held = 1'b0;
    r_held = 1'b0;
    r_data_held = '0;
    for (int i = 0; i < 4; i++) begin
      link_data[i] = '0;
      link_ctrl[i] = 8'h55;
      link_valid[i] = 1'b0;
      tx_out_data[i] = '0;
      tx_out_ctrl[i] = 8'h55;
      tx_out_valid[i] = 1'b0;
    end
    bench_defaults();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    split_tests(test_name);
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", pclk_period))
      pclk_period = 10.0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    check_functions();

    if (tests.size() == 0)
      fail($sformatf("no test in %s", test_name));
    foreach (tests[n]) begin
      if (n > 0)
        next_test();
      run_test(tests[n]);
    end

    $display("run %s: %0d lines served, %0d frame starts, %0.1f us", test_name, lines_served, fsync_count,
             $realtime / 1000.0);
    for (int s = 0; s < 4; s++)
      $display("  stripe %0d: %0d exact, %0d repeated, %0d filled", s, exact_lines[s], repeat_lines[s],
               filled_lines[s]);
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(1.0);
    while ($realtime < watchdog_ns)
      #(watchdog_ns - $realtime);
    if (!finished) begin
      $display("BENCH FAIL: watchdog at %0.1f us in run %s", $realtime / 1000.0, test_name);
      $finish;
    end
  end

endmodule
