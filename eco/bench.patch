--- a/tb/ldc_top_tb.sv
+++ b/tb/ldc_top_tb.sv
@@ -48,6 +48,7 @@
   localparam int START_BUSY = 10;
   localparam int CLAMPED = 11;
   localparam int BAD_CONFIG = 12;
+  localparam int SOURCE_ERROR = 13;
   localparam logic [31:0] STATUS_RESET = 32'h0000_000c;
 
   // GSTATUS bits
@@ -56,9 +57,10 @@
   localparam int CFG_RESET = 2;
   localparam int AXI_ERROR = 3;
 
-  // Run settings
+  // Run settings. The ECO's bench runs from the project's root and reads the
+  // cases generated beside it in the build folder.
   string test_name = "";
-  string case_root = "tests/cases";
+  string case_root = "build/ldc_top_eco/src/tests/cases";
   int seed = 1;
   real core_period = 6.45;
 
@@ -301,6 +303,14 @@
   logic [15:0] first_tile_border [CAMERAS];
   logic [15:0] last_tile_border [CAMERAS];
 
+  // Error beats of the case, as the rresp of each source beat, and the
+  // BORDER write that a camera takes before its beat rewrite_beat
+  localparam int BEAT_SPAN = SRC_SPAN / 8;
+  logic [1:0]  error_memory [CAMERAS*BEAT_SPAN];
+  int          cam_error_fetches [CAMERAS];
+  longint      rewrite_beat [CAMERAS];
+  logic [31:0] rewrite_border [CAMERAS];
+
   function automatic bit file_exists(input string path);
     int fd;
     fd = $fopen(path, "r");
@@ -427,6 +437,40 @@
     return 1'b1;
   endfunction
 
+  // An error list holds its length, the error beats that the frame's
+  // windows fetch, then a response and a byte address for each beat
+  function automatic bit load_errors(input string path, input int c);
+    int count, row, column;
+    longint offset;
+    logic [31:0] address;
+    logic [1:0] response;
+
+    load_buffer[0] = {1'b1, 32'h0};
+    $readmemh(path, load_buffer);
+    count = int'(load_buffer[0][31:0]);
+    if (load_buffer[0][32] || count > BEAT_SPAN) begin
+      fail($sformatf("%s: unusable length %h", path, load_buffer[0][31:0]));
+      return 1'b0;
+    end
+    if (!load_words(path, 2 + 2 * count)) return 1'b0;
+    cam_error_fetches[c] = int'(load_buffer[1][31:0]);
+    for (int i = 0; i < count; i++) begin
+      response = load_buffer[2+2*i][1:0];
+      address = load_buffer[3+2*i][31:0];
+      offset = longint'(address) - cam_base[c];
+      if (load_buffer[2+2*i][31:0] == 0 || load_buffer[2+2*i][31:0] > 3 || address[3:0] != 0 || offset < 0 ||
+          offset >= longint'(cam_height[c]) * cam_stride[c] || offset % cam_stride[c] >= 2 * cam_width[c]) begin
+        fail($sformatf("%s: error beat %0d (%h at %h) lies outside the camera's frame", path, i,
+                       load_buffer[2+2*i][31:0], address));
+        return 1'b0;
+      end
+      row = int'(offset / cam_stride[c]);
+      column = int'(offset % cam_stride[c]) / 16;
+      error_memory[c*BEAT_SPAN+row*(cam_width[c]/8)+column] = response;
+    end
+    return 1'b1;
+  endfunction
+
   function automatic void load_camera(input string name, input int c);
     string path;
     int count, t, x, y;
@@ -476,6 +520,19 @@
       src_memory[c*SRC_SPAN+i] = load_buffer[i][15:0];
     end
 
+    // Error beats and the BORDER write, for the cases that have them
+    for (int i = 0; i < count / 8; i++) error_memory[c*BEAT_SPAN+i] = 2'b00;
+    cam_error_fetches[c] = 0;
+    rewrite_beat[c] = -1;
+    path = $sformatf("%s/%s/cam%0d.errors", case_root, name, c);
+    if (file_exists(path) && !load_errors(path, c)) return;
+    path = $sformatf("%s/%s/cam%0d.rewrite", case_root, name, c);
+    if (file_exists(path)) begin
+      if (!load_words(path, 2)) return;
+      rewrite_beat[c] = longint'(load_buffer[0][31:0]);
+      rewrite_border[c] = load_buffer[1][31:0];
+    end
+
     // Expected transfers, checked against the tile order of the interface
     path = $sformatf("%s/%s/cam%0d.exp", case_root, name, c);
     count = cam_pairs[c];
@@ -552,12 +609,29 @@
     return 16'hdead;
   endfunction
 
+  // Camera whose source frame holds a beat, and the beat's response, or
+  // -1 and OKAY outside every frame
+  function automatic int beat_source(input longint address, output logic [1:0] response, output bit odd_row);
+    longint offset;
+    response = 2'b00;
+    odd_row = 1'b0;
+    for (int c = 0; c < cameras; c++) begin
+      if (!cam_loaded[c]) continue;
+      offset = address - cam_base[c];
+      if (offset < 0 || offset >= longint'(cam_height[c]) * cam_stride[c]) continue;
+      if (offset % cam_stride[c] >= 2 * cam_width[c]) continue;
+      odd_row = (offset / cam_stride[c]) % 2 == 1;
+      response = error_memory[c*BEAT_SPAN+int'(offset/cam_stride[c])*(cam_width[c]/8)+int'(offset%cam_stride[c])/16];
+      return c;
+    end
+    return -1;
+  endfunction
+
   // AXI read slave
   int read_latency = 48;
   int read_latency_max = 48;
   int ar_stall_percent = 0;
   int r_gap_percent = 0;
-  int error_every = 0;
 
   localparam int QUEUE = 256;
   logic [31:0] queue_address [QUEUE];
@@ -575,17 +649,98 @@
   longint      busy_beats = 0;
   logic [31:0] slave_random = 32'h2545_f491;
 
+  // Error beats since the last core reset, in all and for each camera since
+  // its STATUS was last cleared
+  int counted_errors = 0;
+  int cam_error_beats [CAMERAS];
+
+  // The R channel waits before camera c's beat rewrite_beat[c] of the frame,
+  // and in the sweep before each error beat of sweep_camera, until the test
+  // sets hold_release
+  longint cam_presented [CAMERAS];
+  int     sweep_camera = -1;
+  int     hold_camera = -1;
+  longint hold_cycle = 0;
+  bit     hold_release = 1'b0;
+
+  // Where the error beats fell, as seen at the ports
+  int     presented_camera = -1;
+  bit     presented_odd = 1'b0;
+  bit     presented_first = 1'b0;
+  bit     presented_single = 1'b0;
+  int     taken_camera = -1;
+  bit     taken_error = 1'b0;
+  longint taken_cycle = -2;
+  longint spare_cycle = -2;
+  int     errors_even = 0;
+  int     errors_odd = 0;
+  int     errors_single = 0;
+  int     errors_after_other = 0;
+  int     errors_back_to_back = 0;
+  int     errors_spare = 0;
+  int     error_codes [CAMERAS][4];
+
+  // W1C writes of SOURCE_ERROR to race_camera as seen on cfgi, and that
+  // camera's error beats as seen on the R channel. A write is near when one
+  // of the camera's error beats is taken within RACE_WINDOW core_clk cycles
+  // of it, and race_after counts the error beats taken more than 64 cycles
+  // after the last write, which set the bit after its clear.
+  localparam int RACE_WINDOW = 4;
+  int     race_camera = -1;
+  int     race_writes = 0;
+  int     race_near = 0;
+  int     race_after = 0;
+  bit     race_write_near = 1'b0;
+  longint race_write_cycle = -100;
+  longint race_error_cycle = -100;
+
+  function automatic void race_error_beat();
+    race_error_cycle = cycle;
+    if (cycle - race_write_cycle > 64) race_after = race_after + 1;
+    if (!race_write_near && cycle - race_write_cycle <= RACE_WINDOW) begin
+      race_near = race_near + 1;
+      race_write_near = 1'b1;
+    end
+  endfunction
+
+  // A core reset 0.3 ns after the handshake of error beat strike_after
+  // since arming
+  bit     strike_armed = 1'b0;
+  int     strike_after = 0;
+  bit     strike_fired = 1'b0;
+
+  initial begin
+    for (int c = 0; c < CAMERAS; c++) begin
+      cam_error_beats[c] = 0;
+      cam_presented[c] = 0;
+      rewrite_beat[c] = -1;
+      for (int r = 0; r < 4; r++) error_codes[c][r] = 0;
+    end
+  end
+
+  function automatic bit hold_wanted(input int c, input logic [1:0] response);
+    if (c < 0 || hold_release) return 1'b0;
+    if (rewrite_beat[c] >= 0 && cam_presented[c] == rewrite_beat[c]) return 1'b1;
+    return c == sweep_camera && response != 2'b00;
+  endfunction
+
   always @(posedge core_clk) begin
     logic [127:0] data;
     logic [15:0] word;
-    bit found;
-    int latency;
+    logic [1:0] response;
+    bit found, odd_row;
+    int latency, source;
+    longint address;
 
     if (!core_rst_n) begin
       queue_head = 0;
       queue_tail = 0;
       queue_count = 0;
       beat_index = 0;
+      counted_errors = 0;
+      for (int c = 0; c < cameras; c++) cam_error_beats[c] = 0;
+      hold_camera = -1;
+      taken_camera = -1;
       axi_arready <= 1'b0;
       axi_rvalid <= 1'b0;
       axi_rlast <= 1'b0;
@@ -603,9 +758,38 @@
         queue_count = queue_count + 1;
       end
 
+      // A beat that enters the R slice's spare register drops axi_rready
+      if (spare_cycle == cycle - 1 && !axi_rready) errors_spare = errors_spare + 1;
+
       if (axi_rvalid && axi_rready) begin
         beats_taken = beats_taken + 1;
-        if (axi_rresp != 2'b00) error_beats = error_beats + 1;
+        if (axi_rresp != 2'b00) begin
+          error_beats = error_beats + 1;
+          counted_errors = counted_errors + 1;
+          if (presented_camera >= 0) begin
+            cam_error_beats[presented_camera] = cam_error_beats[presented_camera] + 1;
+            error_codes[presented_camera][axi_rresp] = error_codes[presented_camera][axi_rresp] + 1;
+            if (presented_camera == race_camera) race_error_beat();
+          end
+          if (presented_odd) errors_odd = errors_odd + 1;
+          else errors_even = errors_even + 1;
+          if (presented_single) errors_single = errors_single + 1;
+          if (presented_first && taken_camera >= 0 && taken_camera != presented_camera)
+            errors_after_other = errors_after_other + 1;
+          if (taken_error && taken_cycle == cycle - 1 && taken_camera != presented_camera)
+            errors_back_to_back = errors_back_to_back + 1;
+          spare_cycle = cycle;
+          if (strike_armed) begin
+            if (strike_after == 0) begin
+              strike_armed = 1'b0;
+              strike_fired = 1'b1;
+            end
+            strike_after = strike_after - 1;
+          end
+        end
+        taken_camera = presented_camera;
+        taken_error = axi_rresp != 2'b00;
+        taken_cycle = cycle;
         if (measuring) busy_beats = busy_beats + 1;
         beat_index = beat_index + 1;
         if (beat_index == queue_beats[queue_head]) begin
@@ -619,20 +803,34 @@
 
       if (!axi_rvalid || axi_rready) begin
         slave_random = next_random(slave_random);
+        source = -1;
         if (queue_count > 0 && cycle + 1 >= queue_due[queue_head] &&
             int'(slave_random % 100) >= r_gap_percent) begin
+          address = longint'(queue_address[queue_head]) + 16 * beat_index;
+          source = beat_source(address, response, odd_row);
+        end
+        if (source >= 0 && hold_wanted(source, response)) begin
+          if (hold_camera < 0) hold_cycle = cycle;
+          hold_camera = source;
+          axi_rvalid <= 1'b0;
+        end else if (queue_count > 0 && cycle + 1 >= queue_due[queue_head] &&
+                     int'(slave_random % 100) >= r_gap_percent) begin
           for (int i = 0; i < 8; i++) begin
-            word = memory_word(longint'(queue_address[queue_head]) + 16 * beat_index + 2 * i, found);
+            word = memory_word(address + 2 * i, found);
             data[16*i+:16] = word;
           end
           beats_presented = beats_presented + 1;
+          if (source >= 0) cam_presented[source] = cam_presented[source] + 1;
+          hold_camera = -1;
+          hold_release = 1'b0;
+          presented_camera = source;
+          presented_odd = odd_row;
+          presented_first = beat_index == 0;
+          presented_single = queue_beats[queue_head] == 1;
           axi_rdata <= data;
           axi_rid <= 4'd0;
           axi_rlast <= (beat_index == queue_beats[queue_head] - 1);
-          if (error_every > 0 && beats_presented % error_every == 0)
-            axi_rresp <= 2'(1 + (beats_presented / error_every) % 3);
-          else
-            axi_rresp <= 2'b00;
+          axi_rresp <= response;
           axi_rvalid <= 1'b1;
         end else begin
           axi_rvalid <= 1'b0;
@@ -884,6 +1082,34 @@
     response_was_valid = cfgo_valid && cfg_rst_n;
   end
 
+  // Packets on cfgi during the race. It is armed between packets, and the
+  // first payload word of a write to race_camera's STATUS is the STATUS write.
+  int race_left = 0;
+  bit race_status = 1'b0;
+
+  always @(posedge cfg_clk) begin
+    if (!cfg_rst_n || race_camera < 0) begin
+      race_left = 0;
+      race_status = 1'b0;
+    end else if (cfgi_valid && cfgi_ready) begin
+      if (race_left == 0) begin
+        race_left = int'(cfgi_data[7:0]);
+        race_status = cfgi_data[31:28] == 4'(WRITE) && int'(cfgi_data[27:26]) == race_camera &&
+                      cfgi_data[23:16] == 8'(STATUS);
+      end else begin
+        if (race_status && cfgi_data[SOURCE_ERROR]) begin
+          race_writes = race_writes + 1;
+          race_write_cycle = cycle;
+          race_after = 0;
+          race_write_near = cycle - race_error_cycle <= RACE_WINDOW;
+          if (race_write_near) race_near = race_near + 1;
+        end
+        race_status = 1'b0;
+        race_left = race_left - 1;
+      end
+    end
+  end
+
   // Responses
   int          responses = 0;
   int          reads_sent = 0;
@@ -1239,6 +1465,7 @@
     send_word(cam_border[c]);
     write_reg(c, IRQ_EN, 32'h0);
     write_reg(c, STATUS, 32'hffff_ffff);
+    cam_error_beats[c] = 0;
     check_reg(c, SIZE, cam_size[c], 32'h007f_007f, "SIZE after setup");
     check_reg(c, MODE, cam_mode[c], 32'hf, "MODE after setup");
   endfunction
@@ -1256,13 +1483,31 @@
     wanted_frames[c] = seen_frames[c] + frames;
     first_cycle[c] = -1;
     last_cycle[c] = -1;
+    cam_presented[c] = 0;
   endfunction
 
+  // A camera held before its BORDER write: the beats already taken leave the
+  // R slice, the new BORDER is written and read back, and the beat goes on
+  task automatic serve_hold();
+    int c;
+    c = hold_camera;
+    if (c < 0 || c == sweep_camera || rewrite_beat[c] < 0) return;
+    while (cycle - hold_cycle < 100) @(posedge core_clk);
+    write_reg(c, BORDER, rewrite_border[c]);
+    check_reg(c, BORDER, rewrite_border[c], 32'hffff_ffff, "BORDER written while the camera runs");
+    host_sync();
+    note($sformatf("camera %0d: BORDER %h written before beat %0d of the frame", c, rewrite_border[c],
+                   rewrite_beat[c]));
+    rewrite_beat[c] = -1;
+    hold_release = 1'b1;
+  endtask
+
   task automatic run_frames(input real limit_ns, input string what);
     real stop;
     stop = $realtime + limit_ns;
     while (!frames_done() && !host_cut && !verdict.finished) begin
       feed_poll();
+      serve_hold();
       if ($realtime > stop) begin
         fail($sformatf("%s: frames not finished after %0.0f ns", what, limit_ns));
         report_progress();
@@ -1283,6 +1528,8 @@
                      cam_status_expect[c], cam_status_mask[c]));
     if (status[MESH_OVERFLOW] || status[START_BUSY] || status[BAD_CONFIG])
       fail($sformatf("%s: camera %0d STATUS %h flags an error the host never made", what, c, status));
+    if (status[SOURCE_ERROR] != (cam_error_beats[c] > 0))
+      fail($sformatf("%s: camera %0d STATUS %h after %0d of its error beats", what, c, status, cam_error_beats[c]));
   endtask
 
   task automatic run_case(input string name, input string what, input real limit_ns);
@@ -1294,6 +1541,10 @@
     run_frames(limit_ns, what);
     measuring = 1'b0;
     for (int c = 0; c < cameras; c++) check_case_status(c, what);
+    for (int c = 0; c < cameras; c++)
+      if (cam_error_beats[c] != cam_error_fetches[c] * cam_frames[c])
+        fail($sformatf("%s: camera %0d took %0d error beats, the model's windows fetch %0d", what, c,
+                       cam_error_beats[c], cam_error_fetches[c] * cam_frames[c]));
   endtask
 
   function automatic int lane_rate(input int c);
@@ -1788,14 +2039,14 @@
     check_reg(2, STATUS, STATUS_RESET, 32'hffff_ffff, "STATUS after the bad packets");
     check_reg(0, GIRQ_EN, 32'h0, 32'hffff_ffff, "GIRQ_EN after the write at 0x42");
 
-    // AXI error responses: the data is still used and every beat counted
-    error_every = 7;
+    // AXI error responses on about one beat in seven, picked by address:
+    // their pixels read as the camera's BORDER, and every beat is counted
     earlier = error_beats;
     write_reg(0, GIRQ_EN, 32'h1);
-    run_case("small", "AXI errors", 1.0e6);
+    run_case("errors", "AXI errors", 1.0e6);
     note($sformatf("%0d error beats among %0d", error_beats - earlier, beats_taken));
     if (error_beats == earlier) fail("no error beat was sent");
-    count = (error_beats > 32'hffff) ? 32'hffff : 32'(error_beats);
+    count = (counted_errors > 32'hffff) ? 32'hffff : 32'(counted_errors);
     check_reg(0, AXI_ERRORS, count, 32'hffff_ffff, "AXI_ERRORS");
     check_reg(0, GSTATUS, 32'h1 << AXI_ERROR, 32'hffff_ffff, "GSTATUS after error beats");
     wait_irq(1'b1, 40, "GIRQ_EN with AXI_ERROR");
@@ -1804,7 +2055,6 @@
     check_reg(0, AXI_ERRORS, count, 32'hffff_ffff, "AXI_ERRORS after W1C of AXI_ERROR");
     wait_irq(1'b0, 40, "AXI_ERROR cleared");
     write_reg(0, GIRQ_EN, 32'h0);
-    error_every = 0;
 
     // DONE interrupt, and a START while busy that must be ignored
     for (int c = 0; c < cameras; c++) write_reg(c, STATUS, 32'hffff_ffff);
@@ -1826,6 +2076,308 @@
     host_sync();
 
     test_response_flood();
+    test_source_errors();
+  endtask
+
+  // Source errors (from release 1.2)
+
+  function automatic logic [31:0] expected_errors();
+    return (counted_errors > 32'hffff) ? 32'hffff : 32'(counted_errors);
+  endfunction
+
+  // SOURCE_ERROR of every camera after a case, with its W1C and its
+  // interrupt. Camera c's interrupt is the only one enabled while it is
+  // checked, and the other sticky bits are cleared first.
+  task automatic check_source_status(input string what);
+    logic [31:0] status;
+    for (int c = 0; c < cameras && !verdict.finished; c++) begin
+      read_now(c, STATUS, status);
+      if (status[SOURCE_ERROR] != cam_status_expect[c][SOURCE_ERROR])
+        fail($sformatf("%s: camera %0d STATUS %h, the model gives SOURCE_ERROR %b", what, c, status,
+                       cam_status_expect[c][SOURCE_ERROR]));
+      if (!status[SOURCE_ERROR]) begin
+        write_reg(c, STATUS, 32'hffff_ffff);
+        write_reg(c, IRQ_EN, 32'h4);
+        check_reg(c, STATUS, 32'h0, 32'h0000_3f13, $sformatf("%s: clean camera", what));
+        host_sync();
+        wait_cfg(16);
+        if (cfgo_irq) fail($sformatf("%s: cfgo_irq from camera %0d without an error beat", what, c));
+        write_reg(c, IRQ_EN, 32'h0);
+        continue;
+      end
+      write_reg(c, STATUS, ~(32'h1 << SOURCE_ERROR));
+      check_reg(c, STATUS, 32'h1 << SOURCE_ERROR, 32'h0000_3f13,
+                $sformatf("%s: SOURCE_ERROR after W1C of the other bits", what));
+      write_reg(c, IRQ_EN, 32'h3);
+      host_sync();
+      wait_cfg(16);
+      if (cfgo_irq) fail($sformatf("%s: SOURCE_ERROR of camera %0d raises cfgo_irq with IRQ_EN.DONE and SLOT", what, c));
+      write_reg(c, IRQ_EN, 32'h4);
+      wait_irq(1'b1, 40, $sformatf("%s: IRQ_EN.ERROR with SOURCE_ERROR of camera %0d", what, c));
+      write_reg(c, STATUS, 32'h0);
+      check_reg(c, STATUS, 32'h1 << SOURCE_ERROR, 32'h1 << SOURCE_ERROR,
+                $sformatf("%s: SOURCE_ERROR after writing 0", what));
+      host_sync();
+      if (!cfgo_irq) fail($sformatf("%s: cfgo_irq fell with SOURCE_ERROR of camera %0d still set", what, c));
+      write_reg(c, STATUS, 32'h1 << SOURCE_ERROR);
+      cam_error_beats[c] = 0;
+      check_reg(c, STATUS, 32'h0, 32'h0000_3f13, $sformatf("%s: SOURCE_ERROR after W1C", what));
+      wait_irq(1'b0, 40, $sformatf("%s: SOURCE_ERROR of camera %0d cleared", what, c));
+      write_reg(c, IRQ_EN, 32'h0);
+    end
+    check_reg(0, AXI_ERRORS, expected_errors(), 32'hffff_ffff, $sformatf("%s: AXI_ERRORS", what));
+    host_sync();
+  endtask
+
+  // A sweep point: camera c's held error beat goes out `offset` core_clk
+  // cycles after the first of twelve reads that alternate between its STATUS
+  // and AXI_ERRORS is taken. In the reads' decode order, SOURCE_ERROR and the
+  // count must change at one place, so no read may see one of them changed
+  // and a later read the other unchanged. The first four reads are decoded
+  // one cfg_clk cycle apart and the rest wait for room in the response FIFO,
+  // so the change is placed among the first four.
+  int sweep_judged = 0;
+  int sweep_status_first = 0;
+
+  task automatic sweep_point(input int c, input int point, input int offset);
+    logic [31:0] count_before;
+    bit post [12];
+    int first, change;
+    bit ordered;
+    string trace;
+
+    read_now(0, AXI_ERRORS, count_before);
+    write_reg(c, STATUS, 32'h1 << SOURCE_ERROR);
+    check_reg(c, STATUS, 32'h0, 32'h1 << SOURCE_ERROR, $sformatf("sweep point %0d: SOURCE_ERROR cleared", point));
+    host_sync();
+    first = words_taken;
+    for (int i = 0; i < 12; i++) ask_reg(i % 2 == 0 ? c : 0, i % 2 == 0 ? STATUS : AXI_ERRORS, i);
+    for (int i = 0; i < 12; i++) take_reg(i, 32'h0, 32'h0, "");
+    wait (words_taken >= first + 1 || host_cut);
+    repeat (offset) @(posedge core_clk);
+    hold_release = 1'b1;
+    host_sync();
+
+    trace = "";
+    ordered = 1'b1;
+    change = -1;
+    for (int i = 0; i < 12; i++) begin
+      if (i % 2 == 0) post[i] = result[i][SOURCE_ERROR];
+      else post[i] = result[i] != count_before;
+      if (i % 2 == 1 && result[i] != count_before && result[i] != count_before + 1)
+        fail($sformatf("sweep point %0d: AXI_ERRORS %h after %h and one error beat", point, result[i], count_before));
+      trace = {trace, i % 2 == 0 ? (post[i] ? "S" : "s") : (post[i] ? "A" : "a")};
+      if (i > 0 && post[i - 1] && !post[i]) ordered = 1'b0;
+      if (post[i] && change < 0) change = i;
+    end
+    if (!ordered)
+      fail($sformatf("sweep point %0d, offset %0d: SOURCE_ERROR (S) and AXI_ERRORS (A) apart in the reads %s (capitals changed)",
+                     point, offset, trace));
+    if (change > 0) begin
+      sweep_judged = sweep_judged + 1;
+      if (change % 2 == 0) sweep_status_first = sweep_status_first + 1;
+    end
+    note($sformatf("sweep point %0d, offset %0d: %s", point, offset, trace));
+  endtask
+
+  task automatic run_sweep();
+    int point;
+    load_case("sweep");
+    if (!case_ready()) return;
+    for (int c = 1; c < cameras; c++) if (!load_cycles("sweep", c)) return;
+    for (int c = 0; c < cameras; c++) setup_camera(c);
+
+    // Camera 0 alone, held before each of its error beats
+    sweep_camera = 0;
+    sweep_judged = 0;
+    sweep_status_first = 0;
+    begin_frames(0, 1);
+    point = 0;
+    while (!frames_done() && !verdict.finished) begin
+      if (hold_camera == 0) begin
+        sweep_point(0, point, 2 + point % 10);
+        point = point + 1;
+      end else begin
+        feed_poll();
+      end
+    end
+    sweep_camera = -1;
+    check_case_status(0, "sweep");
+    if (cam_error_beats[0] != cam_error_fetches[0] || point != cam_error_fetches[0])
+      fail($sformatf("sweep: %0d points and %0d error beats of camera 0, the model's windows fetch %0d", point,
+                     cam_error_beats[0], cam_error_fetches[0]));
+    note($sformatf("sweep: %0d of %0d points judged, %0d with SOURCE_ERROR seen first", sweep_judged, point,
+                   sweep_status_first));
+    if (2 * sweep_judged < point) fail($sformatf("sweep: only %0d of %0d points judged", sweep_judged, point));
+
+    // The others alone, on the cycle model's cycles
+    for (int c = 1; c < cameras && !verdict.finished; c++) begin
+      first_ar[c] = -1;
+      on_time[c] = 0;
+      timed[c] = 1'b1;
+      begin_frames(c, 1);
+      run_frames(1.0e6, $sformatf("sweep camera %0d", c));
+      check_case_status(c, "sweep");
+      note($sformatf("camera %0d: %0d of %0d transfers on the cycle model's cycle, %0d error beats", c,
+                     on_time[c], cam_pairs[c], cam_error_beats[c]));
+      timed[c] = 1'b0;
+    end
+  endtask
+
+  // Traffic of a case until the camera's error beats have set SOURCE_ERROR,
+  // then an idle host
+  task automatic traffic_with_errors(input string name, input int c);
+    logic [31:0] status;
+    load_case(name);
+    if (!case_ready()) return;
+    for (int k = 0; k < cameras; k++) setup_camera(k);
+    for (int k = 0; k < cameras; k++) begin_frames(k, 1);
+    while (cam_error_beats[c] < 4 && !frames_done() && !verdict.finished) begin
+      feed_poll();
+      serve_hold();
+    end
+    host_sync();
+    read_now(c, STATUS, status);
+    if (!status[SOURCE_ERROR])
+      fail($sformatf("%s: camera %0d STATUS %h after %0d error beats", name, c, status, cam_error_beats[c]));
+  endtask
+
+  // Reset values, asked for in the first cfg_clk cycle after the release
+  task automatic check_after_reset(input int c, input string what);
+    check_reg(c, STATUS, STATUS_RESET, 32'hffff_ffff, $sformatf("%s: first access", what));
+    check_reg(0, AXI_ERRORS, 32'h0, 32'hffff_ffff, $sformatf("%s: AXI_ERRORS", what));
+    check_reg(0, GSTATUS, 32'h1 << CORE_RESET, 32'hffff_ffff, $sformatf("%s: GSTATUS", what));
+    for (int k = 0; k < cameras; k++) check_reg(k, STATUS, STATUS_RESET, 32'hffff_ffff, what);
+    host_sync();
+    write_reg(0, GSTATUS, 32'hffff_ffff);
+    for (int k = 0; k < cameras; k++) begin_frames(k, 0);
+    host_sync();
+  endtask
+
+  bit strike_late = 1'b0;
+
+  task automatic test_source_errors();
+    // Two cases of four cameras, each camera faulty in one of them, with a
+    // BORDER write in mid-frame
+    errors_even = 0;
+    errors_odd = 0;
+    errors_single = 0;
+    errors_after_other = 0;
+    errors_back_to_back = 0;
+    errors_spare = 0;
+    for (int c = 0; c < cameras; c++) for (int r = 0; r < 4; r++) error_codes[c][r] = 0;
+    run_case("sources_a", "sources_a", 1.0e6);
+    check_source_status("sources_a");
+    run_case("sources_b", "sources_b", 1.0e6);
+    check_source_status("sources_b");
+    note($sformatf("error beats: %0d even, %0d odd, %0d of one-beat bursts, %0d first after another camera's span, %0d back to back from two cameras, %0d through the spare register",
+                   errors_even, errors_odd, errors_single, errors_after_other, errors_back_to_back, errors_spare));
+    if (errors_even == 0 || errors_odd == 0 || errors_single == 0 || errors_after_other == 0 ||
+        errors_back_to_back == 0 || errors_spare == 0)
+      fail("the source cases left an error beat's place untried");
+    for (int c = 0; c < cameras; c++) begin
+      note($sformatf("camera %0d: %0d EXOKAY, %0d SLVERR, %0d DECERR", c, error_codes[c][1], error_codes[c][2],
+                     error_codes[c][3]));
+      if (error_codes[c][1] == 0 || error_codes[c][2] == 0 || error_codes[c][3] == 0)
+        fail($sformatf("camera %0d lacks an error response", c));
+    end
+
+    // SOURCE_ERROR against AXI_ERRORS, and single cameras on the cycle model
+    run_sweep();
+
+    // A cfg reset keeps SOURCE_ERROR
+    host_sync();
+    pulse_reset(1'b0, 1'b1);
+    check_reg(1, STATUS, 32'h1 << SOURCE_ERROR, 32'h1 << SOURCE_ERROR, "first access after a cfg reset");
+    check_reg(0, AXI_ERRORS, expected_errors(), 32'hffff_ffff, "AXI_ERRORS after a cfg reset");
+    check_reg(0, GSTATUS, 32'h1 << CFG_RESET, 32'h1 << CFG_RESET, "GSTATUS after a cfg reset");
+    write_reg(0, GSTATUS, 32'hffff_ffff);
+    host_sync();
+
+    // An error beat in the last cycle before a core reset
+    traffic_with_errors("sources_a", 2);
+    strike_fired = 1'b0;
+    strike_late = 1'b0;
+    strike_after = 2;
+    strike_armed = 1'b1;
+    fork
+      begin
+        #50000;
+        strike_late = 1'b1;
+      end
+    join_none
+    wait (strike_fired || strike_late);
+    if (!strike_fired) begin
+      fail("no error beat to strike a core reset on");
+      strike_armed = 1'b0;
+    end else begin
+      #0.3;
+      pulse_reset(1'b1, 1'b0);
+      check_after_reset(2, "core reset after an error beat");
+    end
+
+    // Both resets with SOURCE_ERROR set
+    traffic_with_errors("sources_b", 3);
+    pulse_reset(1'b1, 1'b1);
+    check_after_reset(3, "both resets");
+
+    run_clear_race();
+  endtask
+
+  // Camera 1 of sources_a runs its frame alone while the host clears its
+  // SOURCE_ERROR in batches of back-to-back W1C writes, with the feed's
+  // polls in between. A clear decoded in the cycle of a set must leave the
+  // bit set. The bench cannot see that cycle, so it counts the writes that
+  // met an error beat at the ports. The writes stop once three quarters of
+  // the camera's error beats are in, so the last beats set the bit after the
+  // last clear and the bit must read 1 after the frame.
+  localparam int RACE_BATCH = 16;
+
+  task automatic run_clear_race();
+    int c;
+    real stop;
+    c = 1;
+    load_case("sources_a");
+    if (!case_ready()) return;
+    for (int k = 0; k < cameras; k++) setup_camera(k);
+    host_sync();
+
+    race_writes = 0;
+    race_near = 0;
+    race_after = 0;
+    race_write_near = 1'b0;
+    race_write_cycle = -100;
+    race_error_cycle = -100;
+    race_camera = c;
+    begin_frames(c, 1);
+    stop = $realtime + 1.0e6;
+    while (!frames_done() && !host_cut && !verdict.finished) begin
+      if (4 * cam_error_beats[c] < 3 * cam_error_fetches[c])
+        repeat (RACE_BATCH) write_reg(c, STATUS, 32'h1 << SOURCE_ERROR);
+      feed_poll();
+      serve_hold();
+      if ($realtime > stop) begin
+        fail("clear race: frame not finished after 1000000 ns");
+        report_progress();
+        break;
+      end
+    end
+    host_sync();
+    race_camera = -1;
+
+    note($sformatf("clear race: %0d W1C writes of SOURCE_ERROR to camera %0d, %0d of them within %0d core_clk cycles of its error beats, %0d error beats after the last",
+                   race_writes, c, race_near, RACE_WINDOW, race_after));
+    if (race_near == 0) fail("clear race: no W1C write of SOURCE_ERROR met an error beat");
+    if (race_after == 0) fail("clear race: no error beat came after the last W1C write");
+    check_case_status(c, "clear race");
+    if (cam_error_beats[c] != cam_error_fetches[c])
+      fail($sformatf("clear race: camera %0d took %0d error beats, the model's windows fetch %0d", c,
+                     cam_error_beats[c], cam_error_fetches[c]));
+    write_reg(c, STATUS, 32'h1 << SOURCE_ERROR);
+    cam_error_beats[c] = 0;
+    check_reg(c, STATUS, 32'h0, 32'h1 << SOURCE_ERROR, "clear race: SOURCE_ERROR after the frame's W1C");
+    check_reg(0, AXI_ERRORS, expected_errors(), 32'hffff_ffff, "clear race: AXI_ERRORS");
+    host_sync();
   endtask
 
   // Resets in mid-traffic, swept over the crossing of one packet word
