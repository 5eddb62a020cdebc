--- a/rtl/srx_regs.sv
+++ b/rtl/srx_regs.sv
@@ -1,9 +1,10 @@
 // AXI4-Lite register bank on aclk, with the status pipeline and counter clears in pclk.
-// Address and data of a write are taken on their own channels and the write is done in the
-// cycle in which both are held. A read samples the registers at its address handshake, so a
-// read accepted with a write returns the old value. The write response waits two aclk
-// cycles so that a counter clear has reached the partitions and come back through the
-// status pipeline before the next read can be accepted.
+// Address, data and strobes of a write are taken on their own channels and the write is done
+// in the cycle in which both are held. Each byte of a register is written only where its
+// strobe is set, and a counter is cleared only with a strobe in its low half. A read samples
+// the registers at its address handshake, so a read accepted with a write returns the old
+// value. The write response waits two aclk cycles so that a counter clear has reached the
+// partitions and come back through the status pipeline before the next read can be accepted.
 module srx_regs (
   input  logic              aclk,
   input  logic              aclk_rst_n,
@@ -82,6 +83,7 @@
   logic [7:0]  aw_addr;
   logic        w_full;
   logic [31:0] w_data;
+  logic [3:0]  w_strb;
   logic        write_busy;
   logic [1:0]  resp_delay;
   logic        aw_take;
@@ -91,6 +93,7 @@
   logic [3:0]  write_group;
   logic [1:0]  write_link;
   logic [31:0] write_data;
+  logic [3:0]  write_strb;
   logic        capture_clk;
 
   assign s_axi_awready = aclk_rst_n & ~aw_full & ~write_busy;
@@ -104,6 +107,7 @@
   assign write_group = write_index[5:2];
   assign write_link  = write_index[1:0];
   assign write_data  = w_full ? w_data : s_axi_wdata;
+  assign write_strb  = w_full ? w_strb : s_axi_wstrb;
 
   always_ff @(posedge aclk or negedge aclk_rst_n) begin
     if (!aclk_rst_n) begin
@@ -143,12 +147,14 @@
     if (!aclk_rst_n) begin
       aw_addr <= '0;
       w_data <= '0;
+      w_strb <= '0;
     end else begin
       if (aw_take) begin
         aw_addr <= s_axi_awaddr;
       end
       if (w_take) begin
         w_data <= s_axi_wdata;
+        w_strb <= s_axi_wstrb;
       end
     end
   end
@@ -156,6 +162,7 @@
   // register bank, clocked only by a write
   // The limited copies of WIDTH, HEIGHT and TRIM are computed here at the write, so the
   // partitions and the sequencer read plain registers. Reads return the value as written.
+  // The bank keeps its one clock gate, so the byte strobes act in the flops' data path.
   logic             bank_clk;
   logic             ctrl_panel_en;
   logic [3:0]       ctrl_clk_en;
@@ -172,6 +179,7 @@
   logic [8:0]       width_written;
   logic [10:0]      height_written;
   logic [5:0]       trim_written;
+  logic             clear_written;
   logic [3:0]       clr_err_toggle;
   logic [3:0]       clr_lock_toggle;
   logic [3:0]       clr_slip_toggle;
@@ -183,9 +191,13 @@
     .gclk        (bank_clk)
   );
 
-  assign width_written  = write_data[10:2];
-  assign height_written = write_data[10:0];
-  assign trim_written   = write_data[5:0];
+  // a field that spans bytes is limited on its value after the write
+  assign width_written[5:0]  = write_strb[0] ? write_data[7:2] : width_words[5:0];
+  assign width_written[8:6]  = write_strb[1] ? write_data[10:8] : width_words[8:6];
+  assign height_written[7:0] = write_strb[0] ? write_data[7:0] : height_lines[7:0];
+  assign height_written[10:8] = write_strb[1] ? write_data[10:8] : height_lines[10:8];
+  assign trim_written        = write_data[5:0];
+  assign clear_written       = write_strb[1] | write_strb[0];
 
   always_ff @(posedge bank_clk or negedge aclk_rst_n) begin
     if (!aclk_rst_n) begin
@@ -207,9 +219,13 @@
     end else begin
       case (write_index)
         ADDR_CTRL: begin
-          ctrl_panel_en <= write_data[0];
-          ctrl_clk_en <= write_data[7:4];
-          ctrl_link_rst <= write_data[11:8];
+          if (write_strb[0]) begin
+            ctrl_panel_en <= write_data[0];
+            ctrl_clk_en <= write_data[7:4];
+          end
+          if (write_strb[1]) begin
+            ctrl_link_rst <= write_data[11:8];
+          end
         end
         ADDR_WIDTH: begin
           width_words <= width_written;
@@ -231,18 +247,62 @@
             height_limited <= height_written;
           end
         end
-        ADDR_SAFE_COLOR:   safe_value <= write_data[29:0];
-        ADDR_FSYNC_WAIT:   fsync_wait_value <= write_data[15:0];
-        ADDR_FRAME_PERIOD: frame_period_value <= write_data[23:0];
+        ADDR_SAFE_COLOR: begin
+          if (write_strb[0]) begin
+            safe_value[7:0] <= write_data[7:0];
+          end
+          if (write_strb[1]) begin
+            safe_value[15:8] <= write_data[15:8];
+          end
+          if (write_strb[2]) begin
+            safe_value[23:16] <= write_data[23:16];
+          end
+          if (write_strb[3]) begin
+            safe_value[29:24] <= write_data[29:24];
+          end
+        end
+        ADDR_FSYNC_WAIT: begin
+          if (write_strb[0]) begin
+            fsync_wait_value[7:0] <= write_data[7:0];
+          end
+          if (write_strb[1]) begin
+            fsync_wait_value[15:8] <= write_data[15:8];
+          end
+        end
+        ADDR_FRAME_PERIOD: begin
+          if (write_strb[0]) begin
+            frame_period_value[7:0] <= write_data[7:0];
+          end
+          if (write_strb[1]) begin
+            frame_period_value[15:8] <= write_data[15:8];
+          end
+          if (write_strb[2]) begin
+            frame_period_value[23:16] <= write_data[23:16];
+          end
+        end
         default: begin
           case (write_group)
             GROUP_TRIM: begin
-              trim_value[write_link] <= trim_written;
-              trim_limited[write_link] <= (trim_written > 6'd32) ? 6'd32 : trim_written;
+              if (write_strb[0]) begin
+                trim_value[write_link] <= trim_written;
+                trim_limited[write_link] <= (trim_written > 6'd32) ? 6'd32 : trim_written;
+              end
+            end
+            GROUP_LINE_ERR: begin
+              if (clear_written) begin
+                clr_err_toggle[write_link] <= ~clr_err_toggle[write_link];
+              end
+            end
+            GROUP_LOCK_LOSS: begin
+              if (clear_written) begin
+                clr_lock_toggle[write_link] <= ~clr_lock_toggle[write_link];
+              end
+            end
+            GROUP_SLIP: begin
+              if (clear_written) begin
+                clr_slip_toggle[write_link] <= ~clr_slip_toggle[write_link];
+              end
             end
-            GROUP_LINE_ERR:  clr_err_toggle[write_link] <= ~clr_err_toggle[write_link];
-            GROUP_LOCK_LOSS: clr_lock_toggle[write_link] <= ~clr_lock_toggle[write_link];
-            GROUP_SLIP:      clr_slip_toggle[write_link] <= ~clr_slip_toggle[write_link];
             default: ;
           endcase
         end
