--- a/rtl/ldc_cfg_dec.v
+++ b/rtl/ldc_cfg_dec.v
@@ -6,6 +6,8 @@
 // the response FIFO. Camera register writes and mesh nodes are forwarded to
 // the partitions on the creg port, and a mesh slot counts as full from the
 // decode of its row's header until the partition shows it free again.
+// From release 1.2, the return buffer reads each camera's BORDER register,
+// and an error beat of a camera's span sets its STATUS.SOURCE_ERROR.
 
 module ldc_cfg_dec (
     input  wire         clk,
@@ -29,7 +31,9 @@
     output wire [111:0] src_base,
     output wire [47:0]  src_stride,
     input  wire [15:0]  axi_errors,
-    input  wire         axi_error
+    input  wire         axi_error,
+    input  wire [3:0]   source_error_set,
+    output wire [47:0]  border_all
 );
 
     localparam [1:0] IDLE  = 2'd0;
@@ -174,6 +178,7 @@
             reg        start_busy;
             reg        clamped;
             reg        bad_config;
+            reg        source_error;
             reg [1:0]  pending;
             reg [1:0]  slot_free_q;
             reg [1:0]  mesh_free_q;
@@ -183,10 +188,10 @@
             reg [3:0]  err_q;
 
             wire       select    = write_word & cam_space & (cam == c);
-            wire [6:0] clear     = {7{select & (addr[5:0] == 6'h06)}} & {packet_data[12:8], packet_data[4], packet_data[1]};
+            wire [7:0] clear     = {8{select & (addr[5:0] == 6'h06)}} & {packet_data[13:8], packet_data[4], packet_data[1]};
             wire [1:0] slot_free = mesh_free_q & ~pending;
             wire [1:0] mark      = {2{mesh_accept & (head_cam == c)}} & {head_addr[0], ~head_addr[0]};
-            wire       errors    = mesh_overflow | border_pass | start_busy | clamped | bad_config;
+            wire       errors    = mesh_overflow | border_pass | start_busy | clamped | bad_config | source_error;
 
             // A row cut by a configuration reset after its first node leaves
             // the slot full but never valid, so the partition never frees it.
@@ -225,6 +230,7 @@
                     start_busy    <= 1'b0;
                     clamped       <= 1'b0;
                     bad_config    <= 1'b0;
+                    source_error  <= 1'b0;
                 end else begin
                     done          <= done_q | (done & ~clear[0]);
                     slot_event    <= |(slot_free & ~slot_free_q) | (slot_event & ~clear[1]);
@@ -233,6 +239,7 @@
                     start_busy    <= err_q[1] | (start_busy & ~clear[4]);
                     clamped       <= err_q[2] | (clamped & ~clear[5]);
                     bad_config    <= err_q[3] | (bad_config & ~clear[6]);
+                    source_error  <= source_error_set[c] | (source_error & ~clear[7]);
                 end
             end
 
@@ -272,7 +279,7 @@
                     3'd3:    value = {16'd0, stride, 4'd0};
                     3'd4:    value = {28'd0, mode};
                     3'd5:    value = {20'd0, border};
-                    3'd6:    value = {19'd0, bad_config, clamped, start_busy, border_pass, mesh_overflow,
+                    3'd6:    value = {18'd0, source_error, bad_config, clamped, start_busy, border_pass, mesh_overflow,
                                       3'd0, slot_event, slot_free, done, busy_q};
                     3'd7:    value = {29'd0, irq_enable};
                     default: value = 32'd0;
@@ -284,7 +291,12 @@
             assign slot_open_all[2*c +: 2] = slot_free | cut;
             assign src_base[28*c +: 28]  = base;
             assign src_stride[12*c +: 12] = stride;
+            assign border_all[12*c +: 12] = border;
             assign cam_irq[c] = (done & irq_enable[0]) | (slot_event & irq_enable[1]) | (errors & irq_enable[2]);
+
+            // SOURCE_ERROR is set on the edge after its pulse, a clear in the
+            // same cycle notwithstanding
+            assert property (@(posedge clk) disable iff (!rst_n) $past(source_error_set[c]) |-> source_error);
         end
     endgenerate
 
--- a/rtl/ldc_retbuf.v
+++ b/rtl/ldc_retbuf.v
@@ -8,6 +8,14 @@
 // and its partner give four quads for the fill unit. While the fill unit
 // cannot take them, the whole pipeline holds and the next R beat waits in a
 // spare register, which takes axi_rready low.
+//
+// From release 1.2, a beat with an error response (EXOKAY, SLVERR or DECERR)
+// leaves the R slice as eight copies of its camera's BORDER value, on the
+// store write and on the odd beat alike, so that no output pixel is made
+// from its data. The camera is that of the span register, which holds the
+// beat's span only once the beat leaves the slice, and the value is the
+// BORDER register in that cycle. The same beat sets the camera's
+// SOURCE_ERROR on the edge on which AXI_ERRORS counts it.
 
 module ldc_retbuf (
     input  wire         clk,
@@ -29,7 +37,9 @@
     output wire [191:0] pair_quads,
     input  wire         pair_hold,
     output reg  [15:0]  axi_errors,
-    output reg          axi_error
+    output reg          axi_error,
+    input  wire [47:0]  border,
+    output wire [3:0]   source_error
 );
 
     localparam SPANS = 128;
@@ -150,6 +160,12 @@
     wire store_even = beat_move & ~odd;
     wire fetch_odd  = beat_move & odd;
 
+    // An error beat's pixels, as its camera's BORDER value
+    wire [1:0]  beat_cam    = span[3:2];
+    wire [11:0] beat_border = border[12*beat_cam +: 12];
+    wire        beat_error  = beat_resp != 2'b00;
+    wire [95:0] beat_data   = beat_error ? {8{beat_border}} : beat_pixels;
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             write_pointer <= 8'd0;
@@ -171,7 +187,7 @@
         .enable     (beat_move),
         .write      (~odd),
         .address    (odd ? read_pointer : write_pointer),
-        .write_data (beat_pixels[63:0]),
+        .write_data (beat_data[63:0]),
         .read_data  (partner[63:0])
     );
 
@@ -180,7 +196,7 @@
         .enable     (beat_move),
         .write      (~odd),
         .address    (odd ? read_pointer : write_pointer),
-        .write_data ({32'd0, beat_pixels[95:64]}),
+        .write_data ({32'd0, beat_data[95:64]}),
         .read_data  (partner[127:64])
     );
 
@@ -212,7 +228,7 @@
     );
 
     always @(posedge odd_clk) begin
-        odd_beat <= beat_pixels;
+        odd_beat <= beat_data;
     end
 
     always @(posedge pair_clk) begin
@@ -245,8 +261,10 @@
         end
     endgenerate
 
-    // Error count
-    wire bad_beat = beat_move & (beat_resp != 2'b00);
+    // Error count, and the camera of each error beat for its STATUS
+    wire bad_beat = beat_move & beat_error;
+
+    assign source_error = {4{bad_beat}} & (4'b0001 << beat_cam);
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -267,4 +285,10 @@
     assert property (@(posedge clk) disable iff (!rst_n) 1'b1 ##1 (~pair_hold | pair_valid));
     assert property (@(posedge clk) disable iff (!rst_n) 1'b1 ##1 (~(arrive & spare_valid)));
 
+    // An error beat's SOURCE_ERROR pulse and its count fall on one edge
+    assert property (@(posedge clk) disable iff (!rst_n)
+        $past(|source_error) |-> (axi_errors == $past(axi_errors) + 16'd1) || (&$past(axi_errors)));
+    assert property (@(posedge clk) disable iff (!rst_n)
+        !$past(|source_error) |-> (axi_errors == $past(axi_errors)));
+
 endmodule
--- a/rtl/ldc_top.v
+++ b/rtl/ldc_top.v
@@ -102,6 +102,8 @@
     wire [47:0]  src_stride;
     wire [15:0]  axi_errors;
     wire         axi_error;
+    wire [47:0]  cam_border;
+    wire [3:0]   cam_source_error;
 
     ldc_cfg_if u_cfg_if (
         .cfg_clk        (cfg_clk),
@@ -149,7 +151,9 @@
         .src_base       (src_base),
         .src_stride     (src_stride),
         .axi_errors     (axi_errors),
-        .axi_error      (axi_error)
+        .axi_error      (axi_error),
+        .source_error_set (cam_source_error),
+        .border_all     (cam_border)
     );
 
     // Fetch
@@ -232,7 +236,9 @@
         .pair_quads    (pair_quads),
         .pair_hold     (pair_hold),
         .axi_errors    (axi_errors),
-        .axi_error     (axi_error)
+        .axi_error     (axi_error),
+        .border        (cam_border),
+        .source_error  (cam_source_error)
     );
 
     // Fill
