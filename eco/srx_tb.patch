--- a/tb/srx_tb.sv
+++ b/tb/srx_tb.sv
@@ -705,6 +705,115 @@
     axi_busy = 0;
   endtask
 
+  // Byte strobes (interface, "Registers"): every byte whose strobe is set comes from the new data
+  function automatic logic [31:0] byte_merge(input logic [31:0] old_value, input logic [31:0] data,
+                                             input logic [3:0] strobe);
+    logic [31:0] result = old_value;
+    for (int k = 0; k < 4; k++)
+      if (strobe[k])
+        result[8 * k +: 8] = data[8 * k +: 8];
+    return result;
+  endfunction
+
+  // Every write of axi_write_then_read must answer after the same number of cycles.
+  int write_response_cycles = -1;
+  int reads_after_write = 0;
+  int reads_after_write_late = 0;
+
+  // A write, then a read presented in the first cycle after the write response. Data and
+  // strobes are driven inverted while wvalid is low, so that a slave that takes them outside
+  // their handshake reads the wrong bytes.
+  task automatic axi_write_then_read(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
+                                     input logic [7:0] read_address, output logic [31:0] read_data,
+                                     input int w_delay = 0, input int aw_delay = 0);
+    bit aw_done;
+    bit w_done;
+    bit aw_take;
+    bit w_take;
+    bit b_take;
+    bit ar_take;
+    bit r_take;
+    int cycle;
+    axi_acquire();
+    @(negedge aclk);
+    s_axi_wdata = ~data;
+    s_axi_wstrb = ~strobe;
+    aw_done = 0;
+    w_done = 0;
+    cycle = 0;
+    while (!(aw_done && w_done)) begin
+      if (!aw_done && cycle == aw_delay) begin
+        s_axi_awaddr = address;
+        s_axi_awvalid = 1'b1;
+      end
+      if (!w_done && cycle == w_delay) begin
+        s_axi_wdata = data;
+        s_axi_wstrb = strobe;
+        s_axi_wvalid = 1'b1;
+      end
+      #1;
+      aw_take = s_axi_awvalid && s_axi_awready;
+      w_take = s_axi_wvalid && s_axi_wready;
+      @(negedge aclk);
+      cycle++;
+      if (aw_take) begin
+        aw_done = 1;
+        s_axi_awvalid = 1'b0;
+        s_axi_awaddr = ~address;
+      end
+      if (w_take) begin
+        w_done = 1;
+        s_axi_wvalid = 1'b0;
+        s_axi_wdata = ~data;
+        s_axi_wstrb = ~strobe;
+      end
+    end
+
+    // response, counted from the cycle after the last of address and data was taken
+    s_axi_bready = 1'b1;
+    cycle = 0;
+    do begin
+      #1;
+      b_take = s_axi_bvalid;
+      if (b_take && s_axi_bresp != 2'b00)
+        fail($sformatf("write to 0x%02h with wstrb %b answered %0d", address, strobe, s_axi_bresp));
+      @(negedge aclk);
+      cycle++;
+    end while (!b_take);
+    s_axi_bready = 1'b0;
+    if (write_response_cycles < 0)
+      write_response_cycles = cycle;
+    else if (cycle != write_response_cycles)
+      fail($sformatf("write to 0x%02h with wstrb %b answered after %0d cycles, other writes after %0d",
+                     address, strobe, cycle, write_response_cycles));
+
+    // read from the first cycle after the response
+    s_axi_araddr = read_address;
+    s_axi_arvalid = 1'b1;
+    s_axi_rready = 1'b1;
+    reads_after_write++;
+    cycle = 0;
+    do begin
+      #1;
+      ar_take = s_axi_arvalid && s_axi_arready;
+      r_take = s_axi_rvalid;
+      if (r_take) begin
+        read_data = s_axi_rdata;
+        if (s_axi_rresp != 2'b00)
+          fail($sformatf("read of 0x%02h answered %0d", read_address, s_axi_rresp));
+      end
+      @(negedge aclk);
+      if (ar_take) begin
+        s_axi_arvalid = 1'b0;
+        if (cycle > 0)
+          reads_after_write_late++;
+      end
+      cycle++;
+    end while (!r_take);
+    s_axi_rready = 1'b0;
+    axi_busy = 0;
+  endtask
+
   task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
     logic [31:0] value;
     axi_read(address, value);
@@ -790,6 +899,62 @@
     axi_write(REG_SAFE_COLOR, {2'b00, value});
   endtask
 
+  function automatic logic [31:0] register_mask(input logic [7:0] address);
+    case (address)
+      REG_CTRL:         return 32'h0000_0FF1;
+      REG_WIDTH:        return 32'h0000_07FC;
+      REG_HEIGHT:       return 32'h0000_07FF;
+      REG_SAFE_COLOR:   return 32'h3FFF_FFFF;
+      REG_FSYNC_WAIT:   return 32'h0000_FFFF;
+      REG_FRAME_PERIOD: return 32'h00FF_FFFF;
+      default:          return (address >= REG_TRIM && address < REG_LINE_ERR) ? 32'h0000_003F : 32'h0;
+    endcase
+  endfunction
+
+  // A byte write to a RW register, kept in the bench's copy of the settings. CTRL's old value
+  // is the bench's copy, any other register is read first. The merged value must be read
+  // back in the first cycle after the write response.
+  task automatic write_bytes(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
+    logic [31:0] old_value;
+    logic [31:0] merged;
+    logic [31:0] value;
+    int field;
+    if (address == REG_CTRL)
+      old_value = ctrl_value;
+    else
+      axi_read(address, old_value);
+    merged = byte_merge(old_value, data, strobe) & register_mask(address);
+    field = merged;
+    case (address)
+      REG_CTRL:
+        ctrl_value = merged;
+      REG_WIDTH: begin
+        ambiguous_until = edge_count + 100000;
+        width_prev = width_cur;
+        width_cur = (field < 4) ? 4 : (field > 1440) ? 1440 : field;
+      end
+      REG_HEIGHT: begin
+        ambiguous_until = edge_count + 100000;
+        height_cur = (field < 1) ? 1 : (field > 1080) ? 1080 : field;
+      end
+      REG_SAFE_COLOR:
+        safe_color = merged[29:0];
+      default:
+        if (address >= REG_TRIM && address < REG_LINE_ERR) begin
+          int link = (address - REG_TRIM) / 4;
+          trim_prev[link] = trim_cur[link];
+          trim_cur[link] = (field > 32) ? 32 : field;
+          trim_write_time[link] = $realtime;
+        end
+    endcase
+    axi_write_then_read(address, data, strobe, address, value);
+    if (address == REG_WIDTH || address == REG_HEIGHT)
+      ambiguous_until = edge_count + 16;
+    if (value !== merged)
+      fail($sformatf("0x%08h with wstrb %b over 0x%08h: register 0x%02h reads 0x%08h next, expected 0x%08h",
+                     data, strobe, old_value, address, value, merged));
+  endtask
+
   // ---------------------------------------------------------------------------
   // Panel timing generator. It restarts on every px_frame_sync, requests line 0
   // pg_offset cycles later and every further line pg_period cycles after that.
@@ -1927,7 +2092,7 @@
     axi_write(REG_TRIM, 32'd16);
     axi_write(REG_TRIM + 8'd12, 32'd16);
 
-    // read-only and unmapped addresses; wstrb is ignored
+    // read-only and unmapped addresses
     axi_write(REG_ID, 32'h0);
     expect_register(REG_ID, 32'h5352_5801, "ID after a write");
     axi_write(REG_STATUS, 32'hFFFF_FFFF);
@@ -1936,14 +2101,15 @@
       expect_register(8'(a), 32'd0, "unmapped address");
     end
     expect_register(8'h5C, 32'd0, "SLIP3");
+    axi_write(REG_SAFE_COLOR, 32'h0AAA_5555);
     axi_write(REG_SAFE_COLOR, 32'h1234_5678, 4'b0001);
-    expect_register(REG_SAFE_COLOR, 32'h1234_5678, "write with wstrb 0001");
+    expect_register(REG_SAFE_COLOR, 32'h0AAA_5578, "write with wstrb 0001");
     axi_write(REG_SAFE_COLOR, 32'h0765_4321, 4'b0000);
-    expect_register(REG_SAFE_COLOR, 32'h0765_4321, "write with wstrb 0000");
+    expect_register(REG_SAFE_COLOR, 32'h0AAA_5578, "write with wstrb 0000");
 
     // write and read in the same cycle: the read returns the value before the write
     axi_write_read(REG_SAFE_COLOR, 32'h0111_2222, REG_SAFE_COLOR, value);
-    if (value != 32'h0765_4321)
+    if (value != 32'h0AAA_5578)
       fail($sformatf("read beside a write of the same register returned 0x%08h", value));
     expect_register(REG_SAFE_COLOR, 32'h0111_2222, "after the write beside a read");
     axi_write_read(REG_FSYNC_WAIT, 32'd650, REG_SAFE_COLOR, value);
@@ -2033,6 +2199,292 @@
     expect_register(REG_WIDTH, 32'd2044, "WIDTH out of range reads back as written");
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Byte strobes. Every strobe pattern goes to every RW register and to a counter, and
+  // every write is followed by a read in the first cycle after its response.
+
+  // A word whose bytes are never 0x00 or 0xFF, turned by the given number of bits
+  function automatic logic [31:0] strobe_pattern(input int turn);
+    logic [63:0] doubled = {2{32'hC3A5_5A3C}};
+    return doubled[turn % 32 +: 32];
+  endfunction
+
+  task automatic run_strobes();
+    logic [7:0] rw_address [10] = '{REG_CTRL, REG_WIDTH, REG_HEIGHT, REG_SAFE_COLOR, REG_FSYNC_WAIT,
+                                    REG_FRAME_PERIOD, REG_TRIM, REG_TRIM + 8'd4, REG_TRIM + 8'd8,
+                                    REG_TRIM + 8'd12};
+    logic [31:0] rw_value [10];
+    logic [31:0] value;
+    logic [31:0] status;
+    int losses;
+    preset_short();
+    rst_n = 1'b0;
+    #(250.0);
+    rst_n = 1'b1;
+    repeat (4)
+      @(posedge aclk);
+    check_on = 1;
+
+    // every pattern on every RW register, over a whole-word write of the inverse data
+    for (int r = 0; r < 10; r++)
+      for (int s = 0; s < 16; s++) begin
+        logic [3:0] strobe = 4'(s);
+        logic [31:0] old_value = strobe_pattern(3 * s + r);
+        logic [31:0] data = ~old_value;
+        logic [31:0] expected;
+        // PANEL_EN stays 0, since no line is requested here
+        if (rw_address[r] == REG_CTRL) begin
+          old_value[0] = 1'b0;
+          data[0] = 1'b0;
+        end
+        axi_write(rw_address[r], old_value);
+        expected = byte_merge(old_value, data, strobe) & register_mask(rw_address[r]);
+        axi_write_then_read(rw_address[r], data, strobe, rw_address[r], value,
+                            (s % 4 == 1) ? 2 : 0, (s % 4 == 2) ? 3 : 0);
+        if (value !== expected)
+          fail($sformatf("0x%08h with wstrb %b over 0x%08h: register 0x%02h reads 0x%08h next, expected 0x%08h",
+                         data, strobe, old_value, rw_address[r], value, expected));
+        rw_value[r] = expected;
+      end
+    write_ctrl(32'h0000_00F0);
+    rw_value[0] = 32'h0000_00F0;
+
+    // LOCK_LOSS1 takes every pattern, with two lock falls before each write. LOCK_LOSS2
+    // counts the same falls and is never written.
+    link_lock[1] = 1'b1;
+    link_lock[2] = 1'b1;
+    #(500.0);
+    losses = 0;
+    for (int s = 0; s < 16; s++) begin
+      logic [3:0] strobe = 4'(s);
+      repeat (2) begin
+        link_lock[1] = 1'b0;
+        link_lock[2] = 1'b0;
+        #(300.0);
+        link_lock[1] = 1'b1;
+        link_lock[2] = 1'b1;
+        #(300.0);
+      end
+      losses += 2;
+      expect_register(REG_LOCK_LOSS + 8'd4, 32'(losses), $sformatf("LOCK_LOSS1 before a write with wstrb %b", strobe));
+      axi_write_then_read(REG_LOCK_LOSS + 8'd4, (s % 2 == 0) ? 32'h0000_0000 : 32'hFFFF_FFFF, strobe,
+                          REG_LOCK_LOSS + 8'd4, value);
+      if (strobe[1:0] != 2'b00)
+        losses = 0;
+      if (value !== 32'(losses))
+        fail($sformatf("LOCK_LOSS1 reads %0d after a write with wstrb %b, expected %0d", value, strobe, losses));
+    end
+    expect_register(REG_LOCK_LOSS + 8'd8, 32'd32, "LOCK_LOSS2 after the writes to LOCK_LOSS1");
+
+    // ID, STATUS and unmapped addresses keep their values under every pattern
+    axi_read(REG_STATUS, status);
+    for (int s = 0; s < 16; s++) begin
+      logic [3:0] strobe = 4'(s);
+      logic [7:0] unmapped = 8'h64 + 8'(8 * s);
+      axi_write_then_read(REG_ID, 32'hFFFF_FFFF, strobe, REG_ID, value);
+      if (value !== 32'h5352_5801)
+        fail($sformatf("ID reads 0x%08h after a write with wstrb %b", value, strobe));
+      axi_write_then_read(REG_STATUS, ~status, strobe, REG_STATUS, value);
+      if (value !== status)
+        fail($sformatf("STATUS reads 0x%08h after a write with wstrb %b, 0x%08h before", value, strobe, status));
+      axi_write_then_read(unmapped, 32'hFFFF_FFFF, strobe, unmapped, value);
+      if (value !== 32'h0)
+        fail($sformatf("unmapped address 0x%02h reads 0x%08h after a write with wstrb %b", unmapped, value, strobe));
+    end
+
+    // every strobe low: nothing changes, and the response comes as for any other write
+    for (int r = 0; r < 10; r++) begin
+      axi_write_then_read(rw_address[r], ~rw_value[r], 4'b0000, rw_address[r], value);
+      if (value !== rw_value[r])
+        fail($sformatf("register 0x%02h reads 0x%08h after a write with every strobe low, 0x%08h before",
+                       rw_address[r], value, rw_value[r]));
+    end
+    axi_write_then_read(REG_LOCK_LOSS + 8'd8, 32'h0, 4'b0000, REG_LOCK_LOSS + 8'd8, value);
+    if (value !== 32'd32)
+      fail($sformatf("LOCK_LOSS2 reads %0d after a write with every strobe low, 32 before", value));
+    for (int r = 0; r < 10; r++)
+      expect_register(rw_address[r], rw_value[r], "after the writes to other addresses");
+
+    // WIDTH and HEIGHT are limited after the merge. Lines on the fill path, with no live
+    // link. Each write follows a frame start, ahead of the frame's first request.
+    link_lock[1] = 1'b0;
+    link_lock[2] = 1'b0;
+    axi_write(REG_FRAME_PERIOD, 32'd3200);
+    write_safe_color(30'h2468_ACE0);
+    write_width(64);
+    write_height(4);
+    for (int s = 0; s < 4; s++)
+      mode[s] = MODE_FILLED;
+    pg_lines = 2;
+    pg_period = 1500;
+    pg_on = 1;
+    set_panel(1);
+    wait_fs(2);
+    // 0, limited to 4 columns
+    write_bytes(REG_WIDTH, 32'hFFFF_FF00, 4'b0001);
+    frame_lines(2, "WIDTH 0 by byte 0");
+    // 1,536, limited to 1,440
+    write_bytes(REG_WIDTH, 32'h0000_06FF, 4'b0010);
+    frame_lines(2, "WIDTH 1,536 by byte 1");
+    write_bytes(REG_WIDTH, 32'hFFFF_0040, 4'b0011);
+    axi_write(REG_FRAME_PERIOD, 32'd1600);
+    pg_lines = 4;
+    pg_period = 300;
+    wait_fs(1);
+    write_height(258);
+    frame_lines(4, "HEIGHT 258");
+    // 2 lines
+    write_bytes(REG_HEIGHT, 32'hFFFF_00FF, 4'b0010);
+    frame_lines(2, "HEIGHT 2 by byte 1");
+    // 1,282, limited to 1,080
+    write_bytes(REG_HEIGHT, 32'h0000_0507, 4'b0010);
+    frame_lines(4, "HEIGHT 1,282 by byte 1");
+    // 0, limited to 1 line
+    write_bytes(REG_HEIGHT, 32'h0000_FF00, 4'b0001);
+    write_bytes(REG_HEIGHT, 32'hFFFF_00FF, 4'b0010);
+    frame_lines(1, "HEIGHT 0 by bytes 0 and 1");
+    write_height(4);
+    frame_lines(4, "HEIGHT 4");
+    $display("%0d reads in the first cycle after a write response, %0d of them not taken in that cycle",
+             reads_after_write, reads_after_write_late);
+  endtask
+
+  // One frame after a setting written at its start. Its lines must all have the new width.
+  task automatic frame_lines(input int expected, input string what);
+    int first = lines_served;
+    width_prev = width_cur;
+    wait_fs(1);
+    if (lines_served - first != expected)
+      fail($sformatf("%s: %0d lines served in a frame, expected %0d", what, lines_served - first, expected));
+  endtask
+
+  // after the frame's events: line 2 has been requested
+  task automatic wait_quiet();
+    longint limit = edge_count + 1000;
+    while (next_line < 3 && edge_count < limit)
+      @(posedge pclk);
+    if (next_line < 3)
+      fail("line 2 not requested within 1,000 cycles of the frame start");
+    wait_ns(200.0);
+  endtask
+
+  // Byte writes in mid-traffic. CTRL byte 1 alone sets and clears a link reset while the panel
+  // and the other links run on, byte 0 alone stops a link clock, and two counters take every
+  // strobe pattern between their events.
+  task automatic run_strobe_traffic();
+    logic [31:0] value;
+    int line_errors;
+    int slips;
+    preset_frame16();
+    start(16, 256, 16);
+    wait_fs(1);
+
+    // CTRL at 0x0000_00F1: link 1's reset by byte 1, mid-line, set and cleared
+    wait_tx(1, 6, 40);
+    write_bytes(REG_CTRL, 32'h0000_0200, 4'b0010);
+    disturb_begin(1);
+    repeat (8)
+      @(posedge aclk);
+    write_bytes(REG_CTRL, 32'h0000_0000, 4'b0010);
+    disturb_end(1);
+    wait_fs(3);
+    for (int s = 0; s < 4; s++)
+      if (mode[s] != MODE_STRICT)
+        fail($sformatf("stripe %0d is not back after a link reset by CTRL byte 1", s));
+
+    // short frames
+    pg_on = 0;
+    settle_all(3);
+    relink(4, 96, 40, 40);
+    write_width(64);
+    write_height(4);
+    pg_lines = 4;
+    pg_period = 107;
+    pg_offset = 90;
+    wait_fs(1);
+    pg_on = 1;
+    wait_fs(3);
+    width_prev = width_cur;
+
+    // Line 1 of every frame has a bad CRC on link 2 and loses its header on link 3, so
+    // LINE_ERR2 and SLIP3 count one event each early in every frame. They are written once
+    // a frame after line 2 has been requested, where no event falls.
+    for (int f = 0; f < 22; f++) begin
+      add_fault(2, tx_frame[2] + 1 + f, 1, FAULT_CRC);
+      add_fault(3, tx_frame[3] + 1 + f, 1, FAULT_HEADER);
+    end
+    wait_fs(2);
+    wait_quiet();
+    for (int s = 0; s < 4; s++) begin
+      axi_write(REG_LINE_ERR + 8'(4 * s), 32'hFFFF_FFFF);
+      axi_write(REG_SLIP + 8'(4 * s), 32'hFFFF_FFFF);
+    end
+    line_errors = 0;
+    slips = 0;
+    for (int s = 0; s < 16; s++) begin
+      logic [3:0] strobe = 4'(s);
+      wait_fs(1);
+      wait_quiet();
+      line_errors++;
+      slips++;
+      expect_register(REG_LINE_ERR + 8'd8, 32'(line_errors), $sformatf("LINE_ERR2 before a write with wstrb %b", strobe));
+      expect_register(REG_SLIP + 8'd12, 32'(slips), $sformatf("SLIP3 before a write with wstrb %b", strobe));
+      axi_write_then_read(REG_LINE_ERR + 8'd8, {4{8'(17 * s)}}, strobe, REG_LINE_ERR + 8'd8, value);
+      if (strobe[1:0] != 2'b00)
+        line_errors = 0;
+      if (value !== 32'(line_errors))
+        fail($sformatf("LINE_ERR2 reads %0d after a write with wstrb %b, expected %0d", value, strobe, line_errors));
+      axi_write_then_read(REG_SLIP + 8'd12, ~{4{8'(17 * s)}}, strobe, REG_SLIP + 8'd12, value);
+      if (strobe[1:0] != 2'b00)
+        slips = 0;
+      if (value !== 32'(slips))
+        fail($sformatf("SLIP3 reads %0d after a write with wstrb %b, expected %0d", value, strobe, slips));
+    end
+    expect_register(REG_LINE_ERR, 32'd0, "LINE_ERR0 with faults on links 2 and 3");
+    expect_register(REG_LINE_ERR + 8'd4, 32'd0, "LINE_ERR1 with faults on links 2 and 3");
+    for (int s = 0; s < 3; s++)
+      expect_register(REG_SLIP + 8'(4 * s), 32'd0, $sformatf("SLIP%0d with lost headers on link 3", s));
+
+    // Each link's reset by CTRL byte 1 alone, and its clock enable by byte 0 alone. The bytes
+    // whose strobes are low carry values that would stop the panel and every link.
+    for (int link = 0; link < 4; link++) begin
+      wait_tx(link, 1, 13 + 7 * link);
+      write_bytes(REG_CTRL, {8'hFF, 8'hFF, 8'hF0 | (8'h01 << link), 8'h0E}, 4'b0010);
+      disturb_begin(link);
+      repeat (8)
+        @(posedge aclk);
+      write_bytes(REG_CTRL, {8'hFF, 8'hF0, 8'hF0, 8'h00}, 4'b1010);
+      disturb_end(link);
+      wait_fs(3);
+      wait_tx(link, 2, 5 + 9 * link);
+      write_bytes(REG_CTRL, {8'hFF, 8'hFF, 8'h0F, 8'hF1 & ~(8'h10 << link)}, 4'b0001);
+      disturb_begin(link);
+      wait_ns(400.0);
+      write_bytes(REG_CTRL, {8'h00, 8'hFF, 8'h0F, 8'hF1}, 4'b0101);
+      disturb_end(link);
+      wait_fs(3);
+    end
+
+    // every strobe low in mid-traffic
+    write_bytes(REG_CTRL, 32'h0000_0F00, 4'b0000);
+    write_bytes(REG_WIDTH, 32'h0000_0004, 4'b0000);
+    write_bytes(REG_HEIGHT, 32'h0000_0001, 4'b0000);
+    write_bytes(REG_SAFE_COLOR, 32'h0000_0000, 4'b0000);
+    write_bytes(REG_TRIM + 8'd8, 32'h0000_0000, 4'b0000);
+    wait_fs(2);
+
+    // TRIM by byte 0 alone past its limit, and by the other bytes alone
+    write_bytes(REG_TRIM, 32'hFFFF_FF28, 4'b0001);
+    write_bytes(REG_TRIM + 8'd4, 32'h0000_0000, 4'b1110);
+    write_bytes(REG_TRIM + 8'd12, 32'hFFFF_0007, 4'b0011);
+    wait_fs(3);
+    for (int s = 0; s < 4; s++)
+      if (mode[s] != MODE_STRICT)
+        fail($sformatf("stripe %0d is not back after the byte writes", s));
+    $display("%0d reads in the first cycle after a write response, %0d of them not taken in that cycle",
+             reads_after_write, reads_after_write_late);
+  endtask
+
   task automatic run_idle();
     logic [31:0] status;
     idle_run = 1;
@@ -2719,6 +3171,91 @@
     for (int s = 0; s < 4; s++)
       if (mode[s] != MODE_STRICT)
         fail($sformatf("stripe %0d is not back after the settings run", s));
+
+    trim_after_header();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // A TRIM write done after the lclk edge that takes a frame's line 0 header at the pins is
+  // not used in that frame (interface, "Trim and repack"). Link 3 gets setting A in line 1,
+  // which waits for the next frame start, and then setting B at a phase that steps across
+  // that frame's header. Times are taken at the ports: the header edge, and the aclk edges
+  // of each write's handshake and response. The run has no lane skew, so every lane takes
+  // the header at the same edge.
+
+  real link3_header_time = -1.0e9;
+  real write_done_time = -1.0e9;
+  real write_response_time = -1.0e9;
+  bit  write_address_taken = 0;
+  bit  write_data_taken = 0;
+  bit  write_response_seen = 0;
+
+  always @(posedge lclk_pin[3])
+    if (link_valid[3] && link_ctrl[3] == 8'hFF && link_data[3][31:24] == 8'h01 && link_data[3][10:0] == 11'd0)
+      link3_header_time = $realtime;
+
+  always @(posedge aclk) begin
+    if (s_axi_awvalid && s_axi_awready)
+      write_address_taken = 1;
+    if (s_axi_wvalid && s_axi_wready)
+      write_data_taken = 1;
+    if (write_address_taken && write_data_taken) begin
+      write_done_time = $realtime;
+      write_address_taken = 0;
+      write_data_taken = 0;
+      write_response_seen = 0;
+    end
+    if (s_axi_bvalid && !write_response_seen) begin
+      write_response_time = $realtime;
+      write_response_seen = 1;
+    end
+  end
+
+  task automatic trim_after_header();
+    int judged = 0;
+    int trim_a;
+    int trim_b;
+    real a_response;
+    real b_done;
+    real header;
+    real first_after = 1.0e9;
+    real last_after = -1.0e9;
+    for (int k = 0; k < 16; k++) begin
+      trim_a = 4 + k % 3;
+      trim_b = 20 + k % 3;
+      wait_tx(3, 1, 5);
+      write_trim(3, trim_a);
+      a_response = write_response_time;
+      wait_tx(3, 0, 13);
+      #(3.0 * lclk_period[3] - 47.0 + 2.9 * k);
+      write_trim(3, trim_b);
+      b_done = write_done_time;
+
+      // the frame of that header
+      wait_fs(1);
+      header = link3_header_time;
+      if (b_done >= header && header - a_response >= 250.0) begin
+        frame_trim[3][0] = trim_a;
+        frame_trim[3][1] = trim_a;
+        judged++;
+        if (b_done - header < first_after)
+          first_after = b_done - header;
+        if (b_done - header > last_after)
+          last_after = b_done - header;
+      end
+      if (verbose)
+        $display("%0.1f ns: TRIM3 %0d done %0.1f ns after the header", $realtime, trim_b, b_done - header);
+
+      // the frame after it takes B
+      wait_fs(1);
+      if (frame_trim[3][0] != trim_b || frame_trim[3][1] != trim_b)
+        fail($sformatf("TRIM3 %0d is not the only setting of the frame after its write", trim_b));
+    end
+    if (judged > 0)
+      $display("TRIM3 after the header: %0d of 16 writes, done %0.1f to %0.1f ns after it", judged, first_after,
+               last_after);
+    if (judged < 8)
+      fail($sformatf("only %0d of 16 TRIM3 writes were done after the header", judged));
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2973,6 +3510,8 @@
       "skew":            run_skew();
       "resets":          run_resets();
       "axi":             run_axi();
+      "strobes":         run_strobes();
+      "strobe_traffic":  run_strobe_traffic();
       "idle":            run_idle();
       "panel_gate":      run_panel_gate();
       "drift":           run_drift();
