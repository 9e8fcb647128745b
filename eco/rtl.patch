diff -Nru a/rtl/ldc_cfg_dec.v b/rtl/ldc_cfg_dec.v
--- a/rtl/ldc_cfg_dec.v
+++ b/rtl/ldc_cfg_dec.v
@@ -8,6 +8,8 @@
 // decode of its row's header until the partition shows it free again.
 // From release 1.2, the return buffer reads each camera's BORDER register,
 // and an error beat of a camera's span sets its STATUS.SOURCE_ERROR.
+// From release 1.4, SOURCE_ERROR raises the camera's interrupt under its own
+// enable, IRQ_EN bit 3, and no longer under the error enable.
 
 module ldc_cfg_dec (
     input  wire         clk,
@@ -170,7 +172,7 @@
             reg [11:0] stride;
             reg [3:0]  mode;
             reg [11:0] border;
-            reg [2:0]  irq_enable;
+            reg [3:0]  irq_enable;
             reg        done;
             reg        slot_event;
             reg        mesh_overflow;
@@ -191,7 +193,7 @@
             wire [7:0] clear     = {8{select & (addr[5:0] == 6'h06)}} & {packet_data[13:8], packet_data[4], packet_data[1]};
             wire [1:0] slot_free = mesh_free_q & ~pending;
             wire [1:0] mark      = {2{mesh_accept & (head_cam == c)}} & {head_addr[0], ~head_addr[0]};
-            wire       errors    = mesh_overflow | border_pass | start_busy | clamped | bad_config | source_error;
+            wire       errors    = mesh_overflow | border_pass | start_busy | clamped | bad_config;
 
             // A row cut by a configuration reset after its first node leaves
             // the slot full but never valid, so the partition never frees it.
@@ -252,7 +254,7 @@
                     stride     <= 12'd0;
                     mode       <= 4'd0;
                     border     <= 12'd0;
-                    irq_enable <= 3'd0;
+                    irq_enable <= 4'd0;
                 end else if (select) begin
                     case (addr[5:0])
                         6'h01: begin
@@ -263,7 +265,7 @@
                         6'h03: stride     <= packet_data[15:4];
                         6'h04: mode       <= packet_data[3:0];
                         6'h05: border     <= packet_data[11:0];
-                        6'h07: irq_enable <= packet_data[2:0];
+                        6'h07: irq_enable <= packet_data[3:0];
                         default: ;
                     endcase
                 end
@@ -281,7 +283,7 @@
                     3'd5:    value = {20'd0, border};
                     3'd6:    value = {18'd0, source_error, bad_config, clamped, start_busy, border_pass, mesh_overflow,
                                       3'd0, slot_event, slot_free, done, busy_q};
-                    3'd7:    value = {29'd0, irq_enable};
+                    3'd7:    value = {28'd0, irq_enable};
                     default: value = 32'd0;
                 endcase
             end
@@ -292,11 +294,14 @@
             assign src_base[28*c +: 28]  = base;
             assign src_stride[12*c +: 12] = stride;
             assign border_all[12*c +: 12] = border;
-            assign cam_irq[c] = (done & irq_enable[0]) | (slot_event & irq_enable[1]) | (errors & irq_enable[2]);
+            assign cam_irq[c] = (done & irq_enable[0]) | (slot_event & irq_enable[1]) | (errors & irq_enable[2]) |
+                                (source_error & irq_enable[3]);
 
             // SOURCE_ERROR is set on the edge after its pulse, a clear in the
-            // same cycle notwithstanding
-            assert property (@(posedge clk) disable iff (!rst_n) $past(source_error_set[c]) |-> source_error);
+            // same cycle notwithstanding. The first check falls on the second
+            // edge, since from a random start the reset stage may clear only
+            // at the first.
+            assert property (@(posedge clk) disable iff (!rst_n) source_error_set[c] |=> source_error);
         end
     endgenerate
 
diff -Nru a/rtl/ldc_retbuf.v b/rtl/ldc_retbuf.v
--- a/rtl/ldc_retbuf.v
+++ b/rtl/ldc_retbuf.v
@@ -285,10 +285,11 @@
     assert property (@(posedge clk) disable iff (!rst_n) 1'b1 ##1 (~pair_hold | pair_valid));
     assert property (@(posedge clk) disable iff (!rst_n) 1'b1 ##1 (~(arrive & spare_valid)));
 
-    // An error beat's SOURCE_ERROR pulse and its count fall on one edge
+    // An error beat's SOURCE_ERROR pulse and its count fall on one edge. The
+    // first checks fall on the second edge, as above.
     assert property (@(posedge clk) disable iff (!rst_n)
-        $past(|source_error) |-> (axi_errors == $past(axi_errors) + 16'd1) || (&$past(axi_errors)));
+        (|source_error) |=> (axi_errors == $past(axi_errors) + 16'd1) || (&$past(axi_errors)));
     assert property (@(posedge clk) disable iff (!rst_n)
-        !$past(|source_error) |-> (axi_errors == $past(axi_errors)));
+        (~|source_error) |=> (axi_errors == $past(axi_errors)));
 
 endmodule
