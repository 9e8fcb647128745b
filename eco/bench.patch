diff -Nru a/tb/irq_mutants.py b/tb/irq_mutants.py
--- a/tb/irq_mutants.py
+++ b/tb/irq_mutants.py
@@ -0,0 +1,101 @@
+"""Hand-made mutants of the source-error interrupt enable in the decoder"""
+
+import argparse
+import os
+import shutil
+import sys
+
+# name: (what it breaks, text of the patched decoder, its replacement)
+MUTANTS = {
+    "bit3_not_reset": (
+        "IRQ_EN bit 3 keeps its value through a core reset",
+        "irq_enable <= 4'd0;",
+        "irq_enable[2:0] <= 3'd0;"),
+    "bit3_not_written": (
+        "a write leaves IRQ_EN bit 3",
+        "6'h07: irq_enable <= packet_data[3:0];",
+        "6'h07: irq_enable <= {irq_enable[3], packet_data[2:0]};"),
+    "bit3_written_from_bit2": (
+        "IRQ_EN bit 3 takes bit 2 of the write",
+        "6'h07: irq_enable <= packet_data[3:0];",
+        "6'h07: irq_enable <= {packet_data[2], packet_data[2:0]};"),
+    "bit3_not_read": (
+        "IRQ_EN bit 3 reads 0",
+        "3'd7:    value = {28'd0, irq_enable};",
+        "3'd7:    value = {28'd0, 1'b0, irq_enable[2:0]};"),
+    "bit3_read_on_bit2": (
+        "IRQ_EN reads bits 2 and 3 swapped",
+        "3'd7:    value = {28'd0, irq_enable};",
+        "3'd7:    value = {28'd0, irq_enable[2], irq_enable[3], irq_enable[1:0]};"),
+    "source_under_error": (
+        "SOURCE_ERROR still counts under IRQ_EN.ERROR",
+        "start_busy | clamped | bad_config;",
+        "start_busy | clamped | bad_config | source_error;"),
+    "source_on_error_enable": (
+        "SOURCE_ERROR raises the interrupt under IRQ_EN.ERROR instead of SOURCE_ERROR",
+        "(source_error & irq_enable[3])",
+        "(source_error & irq_enable[2])"),
+    "other_camera_enable": (
+        "the next camera's IRQ_EN.SOURCE_ERROR",
+        "(source_error & irq_enable[3])",
+        "(source_error & g_cam[(c + 1) % 4].irq_enable[3])"),
+    "other_camera_error": (
+        "the next camera's SOURCE_ERROR",
+        "(source_error & irq_enable[3])",
+        "(g_cam[(c + 1) % 4].source_error & irq_enable[3])"),
+    "enable_ignored": (
+        "SOURCE_ERROR raises the interrupt whatever IRQ_EN holds",
+        "(source_error & irq_enable[3])",
+        "source_error"),
+    "term_missing": (
+        "SOURCE_ERROR never raises the interrupt",
+        "(source_error & irq_enable[3])",
+        "1'b0"),
+    "pulse_not_bit": (
+        "the interrupt follows the set pulse instead of the sticky bit",
+        "(source_error & irq_enable[3])",
+        "(source_error_set[c] & irq_enable[3])"),
+    "clear_ignored": (
+        "a W1C leaves SOURCE_ERROR set",
+        "source_error  <= source_error_set[c] | (source_error & ~clear[7]);",
+        "source_error  <= source_error_set[c] | source_error;"),
+    "clear_wins": (
+        "a clear in the cycle of a set leaves SOURCE_ERROR clear",
+        "source_error  <= source_error_set[c] | (source_error & ~clear[7]);",
+        "source_error  <= (source_error_set[c] | source_error) & ~clear[7];"),
+}
+
+DECODER = "ldc_cfg_dec.v"
+
+
+def main():
+    parser = argparse.ArgumentParser(description=__doc__)
+    parser.add_argument("--list", action="store_true", help="print the mutants' names")
+    parser.add_argument("--rtl", help="folder of the patched RTL")
+    parser.add_argument("--out", help="folder that receives the mutant's RTL")
+    parser.add_argument("name", nargs="?")
+    args = parser.parse_args()
+
+    if args.list:
+        print(" ".join(MUTANTS))
+        return 0
+    if args.name not in MUTANTS or not args.rtl or not args.out:
+        parser.error("give --rtl, --out and a mutant's name")
+
+    what, text, replacement = MUTANTS[args.name]
+    with open(os.path.join(args.rtl, DECODER)) as source:
+        decoder = source.read()
+    if decoder.count(text) != 1:
+        print(f"{args.name}: '{text}' occurs {decoder.count(text)} times in {DECODER}", file=sys.stderr)
+        return 1
+
+    shutil.rmtree(args.out, ignore_errors=True)
+    shutil.copytree(args.rtl, args.out)
+    with open(os.path.join(args.out, DECODER), "w") as mutant:
+        mutant.write(decoder.replace(text, replacement))
+    print(f"{args.name}: {what}")
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
diff -Nru a/tb/ldc_top_tb.sv b/tb/ldc_top_tb.sv
--- a/tb/ldc_top_tb.sv
+++ b/tb/ldc_top_tb.sv
@@ -57,9 +57,10 @@
   localparam int CFG_RESET = 2;
   localparam int AXI_ERROR = 3;
 
-  // Run settings
+  // Run settings. The ECO's bench runs from the project's root and reads the
+  // cases in its copy of the sources.
   string test_name = "";
-  string case_root = "tests/cases";
+  string case_root = "build/ldc_top_eco/src/tests/cases";
   int seed = 1;
   real core_period = 6.45;
 
@@ -97,14 +98,11 @@
   real cfg_settle = 0.5;
   int core_up_edges = 0;
 
-  // Test bypass held on until the power-up reset has fallen. A simulated
-  // asynchronous clear acts only on an edge, so a reset stage whose clear net
-  // starts low from a random start keeps its random value until the first
-  // core_clk edge, where the source-error assertions of the return buffer
-  // already sample. Through the bypass the port's falling edge clears every
-  // stage at once, as the level does in silicon. Later resets of a run go
-  // through the synchronizers.
-  logic test_mode = 1'b1;
+  // Test bypass off from the start, so the power-up reset runs through the
+  // synchronizers from their random start like every later reset. The
+  // first-edge assertions of the return buffer and the decoder sample from
+  // the second core_clk edge on, by which the reset stages have cleared.
+  logic test_mode = 1'b0;
 
   always @(posedge core_clk) begin
     if (!core_rst_n) core_up_edges = 0;
@@ -1586,9 +1584,6 @@
     cfg_fall_time = $realtime;
     core_rst_n = 1'b0;
     cfg_rst_n = 1'b0;
-    fork
-      #1 test_mode = 1'b0;
-    join_none
     #(reset_length());
     core_rst_n = 1'b1;
     cfg_rst_n = 1'b1;
@@ -1955,7 +1950,7 @@
       check_reg(c, SRC_STRIDE, 32'h0000_fff0, 32'hffff_ffff, "SRC_STRIDE all ones");
       check_reg(c, MODE, 32'h0000_000f, 32'hffff_ffff, "MODE all ones");
       check_reg(c, BORDER, 32'h0000_0fff, 32'hffff_ffff, "BORDER all ones");
-      check_reg(c, IRQ_EN, 32'h0000_0007, 32'hffff_ffff, "IRQ_EN all ones");
+      check_reg(c, IRQ_EN, 32'h0000_000f, 32'hffff_ffff, "IRQ_EN all ones");
       write_reg(c, IRQ_EN, 32'h0);
     end
     for (int c = 0; c < cameras; c++) begin
@@ -1971,7 +1966,7 @@
       check_reg(c, SRC_STRIDE, (pattern + 2) & 32'h0000_fff0, 32'hffff_ffff, "SRC_STRIDE pattern");
       check_reg(c, MODE, (pattern + 3) & 32'h0000_000f, 32'hffff_ffff, "MODE pattern");
       check_reg(c, BORDER, (pattern + 4) & 32'h0000_0fff, 32'hffff_ffff, "BORDER pattern");
-      check_reg(c, IRQ_EN, pattern & 32'h0000_0007, 32'hffff_ffff, "IRQ_EN pattern");
+      check_reg(c, IRQ_EN, pattern & 32'h0000_000f, 32'hffff_ffff, "IRQ_EN pattern");
       write_reg(c, IRQ_EN, 32'h0);
       write_reg(c, CTRL, 32'hffff_fffe);
       check_reg(c, CTRL, 32'h0, 32'hffff_ffff, "CTRL reads 0");
@@ -2098,7 +2093,8 @@
 
   // SOURCE_ERROR of every camera after a case, with its W1C and its
   // interrupt. Camera c's interrupt is the only one enabled while it is
-  // checked, and the other sticky bits are cleared first.
+  // checked, and the other sticky bits are cleared first. From release 1.4
+  // SOURCE_ERROR raises the interrupt under IRQ_EN.SOURCE_ERROR alone.
   task automatic check_source_status(input string what);
     logic [31:0] status;
     for (int c = 0; c < cameras && !verdict.finished; c++) begin
@@ -2108,7 +2104,7 @@
                        cam_status_expect[c][SOURCE_ERROR]));
       if (!status[SOURCE_ERROR]) begin
         write_reg(c, STATUS, 32'hffff_ffff);
-        write_reg(c, IRQ_EN, 32'h4);
+        write_reg(c, IRQ_EN, 32'hc);
         check_reg(c, STATUS, 32'h0, 32'h0000_3f13, $sformatf("%s: clean camera", what));
         host_sync();
         wait_cfg(16);
@@ -2119,12 +2115,13 @@
       write_reg(c, STATUS, ~(32'h1 << SOURCE_ERROR));
       check_reg(c, STATUS, 32'h1 << SOURCE_ERROR, 32'h0000_3f13,
                 $sformatf("%s: SOURCE_ERROR after W1C of the other bits", what));
-      write_reg(c, IRQ_EN, 32'h3);
+      write_reg(c, IRQ_EN, 32'h7);
       host_sync();
       wait_cfg(16);
-      if (cfgo_irq) fail($sformatf("%s: SOURCE_ERROR of camera %0d raises cfgo_irq with IRQ_EN.DONE and SLOT", what, c));
-      write_reg(c, IRQ_EN, 32'h4);
-      wait_irq(1'b1, 40, $sformatf("%s: IRQ_EN.ERROR with SOURCE_ERROR of camera %0d", what, c));
+      if (cfgo_irq)
+        fail($sformatf("%s: SOURCE_ERROR of camera %0d raises cfgo_irq with IRQ_EN.DONE, SLOT and ERROR", what, c));
+      write_reg(c, IRQ_EN, 32'h8);
+      wait_irq(1'b1, 40, $sformatf("%s: IRQ_EN.SOURCE_ERROR with SOURCE_ERROR of camera %0d", what, c));
       write_reg(c, STATUS, 32'h0);
       check_reg(c, STATUS, 32'h1 << SOURCE_ERROR, 32'h1 << SOURCE_ERROR,
                 $sformatf("%s: SOURCE_ERROR after writing 0", what));
@@ -2621,6 +2618,397 @@
     for (int c = 0; c < cameras; c++) check_case_status(c, "reset_cfg");
   endtask
 
+  // Interrupt enable of source errors (from release 1.4)
+
+  // The camera's interrupt as the interface states it (Registers)
+  function automatic bit irq_rule(input logic [31:0] status, input logic [3:0] enable);
+    return (status[DONE] & enable[0]) | (status[SLOT_EVENT] & enable[1]) | ((|status[12:8]) & enable[2]) |
+           (status[SOURCE_ERROR] & enable[3]);
+  endfunction
+
+  logic [3:0] enable_model [CAMERAS];
+
+  function automatic void set_enable(input int c, input logic [31:0] value);
+    write_reg(c, IRQ_EN, value);
+    enable_model[c] = value[3:0];
+  endfunction
+
+  function automatic void check_enables(input string what);
+    for (int c = 0; c < cameras; c++)
+      check_reg(c, IRQ_EN, {28'h0, enable_model[c]}, 32'hffff_ffff, what);
+  endfunction
+
+  // cfgo_irq seen high while the watch is on
+  bit irq_watch = 1'b0;
+  int irq_high = 0;
+
+  always @(posedge cfg_clk) if (irq_watch && cfgo_irq === 1'b1) irq_high = irq_high + 1;
+
+  task automatic watch_irq();
+    host_sync();
+    irq_high = 0;
+    irq_watch = 1'b1;
+  endtask
+
+  task automatic unwatch_irq(input string what);
+    host_sync();
+    irq_watch = 1'b0;
+    if (irq_high > 0) fail($sformatf("%s: cfgo_irq high for %0d cfg_clk cycles", what, irq_high));
+  endtask
+
+  // cfgo_irq against the rule, from every camera's STATUS and the enables
+  // as written
+  task automatic check_pending(input string what);
+    logic [31:0] status [CAMERAS];
+    bit expected;
+    host_sync();
+    wait_cfg(16);
+    expected = 1'b0;
+    for (int c = 0; c < cameras; c++) begin
+      read_now(c, STATUS, status[c]);
+      expected = expected | irq_rule(status[c], enable_model[c]);
+    end
+    if (cfgo_irq !== expected)
+      fail($sformatf("%s: cfgo_irq %b, the rule gives %b from STATUS %h %h %h %h and IRQ_EN %h %h %h %h", what,
+                     cfgo_irq, expected, status[0], status[1], status[2], status[3], enable_model[0],
+                     enable_model[1], enable_model[2], enable_model[3]));
+  endtask
+
+  // IRQ_EN of each camera through all sixteen values of bits 0 to 3, every
+  // camera on another value at the same time, with the upper bits set
+  task automatic irq_readback();
+    logic [31:0] value;
+    for (int step = 0; step < 16; step++) begin
+      for (int c = 0; c < cameras; c++) begin
+        value = 32'(((step + 5 * c) % 16)) | (32'hffff_fff0 ^ (32'h1357_9bd0 * (step + 1)));
+        set_enable(c, value);
+      end
+      check_enables($sformatf("IRQ_EN read-back %0d", step));
+    end
+    host_sync();
+  endtask
+
+  // The running camera waits before each of its error beats
+  task automatic reach_hold(input int c, input string what);
+    while (hold_camera != c && !frames_done() && !verdict.finished && !host_cut) feed_poll();
+    if (hold_camera != c) fail($sformatf("%s: camera %0d has no error beat left", what, c));
+  endtask
+
+  task automatic let_beat(input int c);
+    int taken;
+    host_sync();
+    if (hold_camera != c) return;
+    taken = cam_error_beats[c];
+    hold_release = 1'b1;
+    while (cam_error_beats[c] == taken && !verdict.finished) @(posedge core_clk);
+    repeat (4) @(posedge core_clk);
+  endtask
+
+  function automatic void clear_source(input int c);
+    write_reg(c, STATUS, 32'h1 << SOURCE_ERROR);
+    cam_error_beats[c] = 0;
+  endfunction
+
+  // Words decoded in consecutive core_clk cycles. Five reads fill the
+  // response register and FIFO behind cfgo_ready low, so the sixth read
+  // waits at the head of the packet FIFO with `count` words behind it. Once
+  // cfgo_ready rises the decoder takes that read and then the words, one a
+  // cycle. The held error beat goes out `offset` core_clk cycles after the
+  // cfg_clk edge before the one on which cfgo_ready rises, when `beat` is
+  // set.
+  localparam int BURST_FILL = 5;
+  logic [31:0] burst_word [3];
+  logic [31:0] burst_stalled;
+
+  task automatic burst(input int c, input int stalled_cam, input int stalled_address, input int count,
+                       input bit beat, input int offset);
+    int waited;
+    host_sync();
+    if (hold_camera != c) beat = 1'b0;
+    cfgo_ready_percent = 0;
+    cfgo_low_min = 0;
+    wait_cfg(2);
+    for (int i = 0; i < BURST_FILL; i++) ask_reg(0, ID, i);
+    ask_reg(stalled_cam, stalled_address, BURST_FILL);
+    for (int i = 0; i < count; i++) send_word(burst_word[i]);
+    waited = 0;
+    while (executed != commands.queued && waited < 400) begin
+      wait_cfg(1);
+      waited = waited + 1;
+    end
+    if (executed != commands.queued) fail("burst: the packet FIFO did not take the words behind the held read");
+    wait_cfg(8);
+    if (count == 3 && cfgi_ready) fail("burst: the packet FIFO is not full behind the held read");
+    #1;
+    cfgo_ready_percent = 100;
+    if (beat) begin
+      repeat (offset) @(posedge core_clk);
+      hold_release = 1'b1;
+    end
+    for (int i = 0; i < BURST_FILL; i++) take_reg(i, ID_VALUE, 32'hffff_ffff, "burst: read of ID");
+    take_reg(BURST_FILL, 32'h0, 32'h0, "");
+    host_sync();
+    burst_stalled = result[BURST_FILL];
+    if (beat) while (hold_release && !verdict.finished) @(posedge core_clk);
+    repeat (8) @(posedge core_clk);
+  endtask
+
+  // An IRQ_EN write decoded two cycles after a read of AXI_ERRORS, with an
+  // error beat swept across it: set before the write (also in the cycle
+  // before it), in its cycle, or after it. SOURCE_ERROR ends set and the
+  // interrupt follows the new enable alone.
+  int meet_before = 0;
+  int meet_after = 0;
+
+  task automatic meet_enable(input int c, input int point, input int offset, input logic [3:0] old_enable,
+                             input logic [3:0] new_enable);
+    logic [31:0] count, status, total;
+    string what;
+    what = $sformatf("camera %0d enable meet %0d (IRQ_EN %h to %h, offset %0d)", c, point, old_enable,
+                     new_enable, offset);
+    reach_hold(c, what);
+    clear_source(c);
+    set_enable(c, old_enable);
+    read_now(0, AXI_ERRORS, count);
+    burst_word[0] = header(WRITE, c, IRQ_EN, 1);
+    burst_word[1] = {28'h0, new_enable};
+    enable_model[c] = new_enable;
+    burst(c, 0, AXI_ERRORS, 2, 1'b1, offset);
+    if (burst_stalled != count) meet_before = meet_before + 1;
+    else meet_after = meet_after + 1;
+    read_now(c, STATUS, status);
+    read_now(0, AXI_ERRORS, total);
+    if (!status[SOURCE_ERROR]) fail($sformatf("%s: STATUS %h after the beat", what, status));
+    if (total != count + 1) fail($sformatf("%s: AXI_ERRORS %h after %h and one beat", what, total, count));
+    check_enables(what);
+    check_pending(what);
+    note($sformatf("%s: beat %s", what, burst_stalled != count ? "before the read" : "after the read"));
+  endtask
+
+  // A W1C of SOURCE_ERROR decoded two cycles after a read of AXI_ERRORS,
+  // with an error beat swept across it. A beat counted by the read was set
+  // before the clear and must be gone; a set in the clear's own cycle stays,
+  // which the decoder's assertion judges.
+  int clear_kept = 0;
+  int clear_lost = 0;
+
+  task automatic meet_clear(input int c, input int point, input int offset, input logic [3:0] enable);
+    logic [31:0] count, status, total;
+    string what;
+    what = $sformatf("camera %0d clear meet %0d (IRQ_EN %h, offset %0d)", c, point, enable, offset);
+    reach_hold(c, what);
+    clear_source(c);
+    set_enable(c, enable);
+    read_now(0, AXI_ERRORS, count);
+    burst_word[0] = header(WRITE, c, STATUS, 1);
+    burst_word[1] = 32'h1 << SOURCE_ERROR;
+    burst(c, 0, AXI_ERRORS, 2, 1'b1, offset);
+    read_now(c, STATUS, status);
+    read_now(0, AXI_ERRORS, total);
+    if (total != count + 1) fail($sformatf("%s: AXI_ERRORS %h after %h and one beat", what, total, count));
+    if (burst_stalled != count && status[SOURCE_ERROR])
+      fail($sformatf("%s: STATUS %h, the beat came before the W1C", what, status));
+    if (status[SOURCE_ERROR]) clear_kept = clear_kept + 1;
+    else clear_lost = clear_lost + 1;
+    check_pending(what);
+    note($sformatf("%s: beat %s, SOURCE_ERROR %b", what, burst_stalled != count ? "before the read" : "after the read",
+                   status[SOURCE_ERROR]));
+  endtask
+
+  // A W1C of SOURCE_ERROR and an IRQ_EN write in the next cycle, one packet
+  // of two words: the clear comes first, so the enable finds nothing until
+  // the next beat
+  task automatic clear_then_enable(input int c, input logic [3:0] old_enable, input logic [3:0] new_enable,
+                                 input string what);
+    logic [31:0] status;
+    reach_hold(c, what);
+    set_enable(c, old_enable);
+    let_beat(c);
+    reach_hold(c, what);
+    read_now(c, STATUS, status);
+    if (!status[SOURCE_ERROR]) fail($sformatf("%s: STATUS %h after a beat", what, status));
+    check_pending($sformatf("%s, before", what));
+    if (old_enable[3]) wait_irq(1'b1, 40, what);
+    else watch_irq();
+    burst_word[0] = header(WRITE, c, STATUS, 2);
+    burst_word[1] = 32'h1 << SOURCE_ERROR;
+    burst_word[2] = {28'h0, new_enable};
+    enable_model[c] = new_enable;
+    cam_error_beats[c] = 0;
+    burst(c, c, STATUS, 3, 1'b0, 0);
+    if (!burst_stalled[SOURCE_ERROR]) fail($sformatf("%s: STATUS %h just before the clear", what, burst_stalled));
+    if (old_enable[3]) wait_irq(1'b0, 40, what);
+    else unwatch_irq(what);
+    watch_irq();
+    wait_cfg(40);
+    check_reg(c, STATUS, 32'h0, 32'h1 << SOURCE_ERROR, what);
+    check_enables(what);
+    unwatch_irq($sformatf("%s, after the clear", what));
+    let_beat(c);
+    check_reg(c, STATUS, 32'h1 << SOURCE_ERROR, 32'h1 << SOURCE_ERROR, $sformatf("%s, next beat", what));
+    wait_irq(new_enable[3], 40, $sformatf("%s, next beat", what));
+    check_pending($sformatf("%s, next beat", what));
+  endtask
+
+  // One camera runs a frame of the errors case alone and waits before each
+  // of its error beats. The other cameras stay idle with clean STATUS and
+  // enables of their own that include SOURCE_ERROR. Beat offsets 6 to 11
+  // put the set from before the held read to after the write at 6.45 ns,
+  // as the read of AXI_ERRORS at each point shows.
+  localparam int MEET_POINTS = 6;
+  localparam int MEET_OFFSET = 6;
+
+  task automatic irq_source_camera(input int c);
+    logic [31:0] status;
+    logic [3:0] plain, source;
+    string what;
+
+    plain = 4'h4 | 4'(c % 2);
+    source = 4'h8 | 4'(c % 2);
+    for (int k = 0; k < cameras; k++) setup_camera(k);
+    for (int k = 0; k < cameras; k++)
+      set_enable(k, k == c ? {28'h0, plain} : {28'h0, 4'h8 | 4'((c + k) % 8)});
+    write_reg(0, GIRQ_EN, 32'h0);
+    check_enables($sformatf("camera %0d: enables", c));
+    sweep_camera = c;
+    begin_frames(c, 1);
+    check_pending($sformatf("camera %0d: idle", c));
+
+    // A source error under IRQ_EN.ERROR alone
+    what = $sformatf("camera %0d: SOURCE_ERROR with IRQ_EN %h", c, plain);
+    reach_hold(c, what);
+    watch_irq();
+    let_beat(c);
+    wait_cfg(16);
+    unwatch_irq(what);
+    read_now(c, STATUS, status);
+    if (!status[SOURCE_ERROR] || status[12:8] != 0) fail($sformatf("%s: STATUS %h after one beat", what, status));
+    check_pending(what);
+
+    // Then under IRQ_EN.SOURCE_ERROR, and off again
+    set_enable(c, source);
+    wait_irq(1'b1, 40, $sformatf("camera %0d: IRQ_EN %h with SOURCE_ERROR", c, source));
+    check_pending($sformatf("camera %0d: IRQ_EN %h with SOURCE_ERROR", c, source));
+    set_enable(c, plain);
+    wait_irq(1'b0, 40, $sformatf("camera %0d: IRQ_EN back to %h", c, plain));
+    set_enable(c, 4'hd);
+    wait_irq(1'b1, 40, $sformatf("camera %0d: IRQ_EN d with SOURCE_ERROR", c));
+
+    // Writing 0 keeps the bit, W1C drops the interrupt
+    write_reg(c, STATUS, 32'h0);
+    check_reg(c, STATUS, 32'h1 << SOURCE_ERROR, 32'h1 << SOURCE_ERROR, $sformatf("camera %0d: STATUS after writing 0", c));
+    check_pending($sformatf("camera %0d: STATUS written 0", c));
+    clear_source(c);
+    wait_irq(1'b0, 40, $sformatf("camera %0d: W1C of SOURCE_ERROR", c));
+    check_reg(c, STATUS, 32'h0, 32'h1 << SOURCE_ERROR, $sformatf("camera %0d: STATUS after W1C", c));
+
+    // An error of bits 8 to 12 under IRQ_EN.SOURCE_ERROR alone
+    what = $sformatf("camera %0d: START_BUSY with IRQ_EN %h", c, source);
+    set_enable(c, source);
+    watch_irq();
+    write_reg(c, CTRL, 32'h1);
+    wait_status(c, 32'h1 << START_BUSY, what);
+    wait_cfg(16);
+    unwatch_irq(what);
+    check_pending(what);
+    set_enable(c, 4'hc);
+    wait_irq(1'b1, 40, $sformatf("camera %0d: START_BUSY with IRQ_EN c", c));
+    write_reg(c, STATUS, 32'h1 << START_BUSY);
+    wait_irq(1'b0, 40, $sformatf("camera %0d: W1C of START_BUSY", c));
+    check_pending($sformatf("camera %0d: START_BUSY cleared", c));
+
+    // Requests that meet
+    for (int p = 0; p < MEET_POINTS && !verdict.finished; p++)
+      meet_enable(c, p, MEET_OFFSET + p, p % 2 == 0 ? plain : source, p % 2 == 0 ? source : plain);
+    for (int p = 0; p < MEET_POINTS && !verdict.finished; p++) meet_clear(c, p, MEET_OFFSET + p, source);
+    clear_source(c);
+    clear_then_enable(c, plain, source, $sformatf("camera %0d: W1C, then IRQ_EN %h", c, source));
+    clear_source(c);
+    clear_then_enable(c, source, source, $sformatf("camera %0d: W1C with the interrupt pending, then IRQ_EN %h", c,
+                                                   source));
+
+    // Configuration reset alone with the interrupt pending: the enables and
+    // the bit stay, and cfgo_irq shows it again after the release
+    what = $sformatf("camera %0d: cfg reset", c);
+    check_pending(what);
+    wait_irq(1'b1, 40, what);
+    host_sync();
+    fork
+      begin
+        #(reset_length() / 2);
+        if (cfgo_irq !== 1'b0) fail($sformatf("%s: cfgo_irq %b during the reset", what, cfgo_irq));
+      end
+    join_none
+    pulse_reset(1'b0, 1'b1);
+    if (c % 2 == 0) begin
+      check_reg(c, IRQ_EN, {28'h0, enable_model[c]}, 32'hffff_ffff, $sformatf("%s: first access", what));
+    end else begin
+      set_enable(c, source | 4'h2);
+      check_reg(c, IRQ_EN, {28'h0, enable_model[c]}, 32'hffff_ffff, $sformatf("%s: write as the first access", what));
+    end
+    check_reg(c, STATUS, 32'h1 << SOURCE_ERROR, 32'h1 << SOURCE_ERROR, what);
+    check_enables(what);
+    wait_irq(1'b1, 40, $sformatf("%s: interrupt after the release", what));
+    write_reg(0, GSTATUS, 32'hffff_ffff);
+
+    // Core reset alone with the interrupt pending: all enables return to 0
+    what = $sformatf("camera %0d: core reset", c);
+    set_enable(c, source);
+    check_pending(what);
+    host_sync();
+    pulse_reset(1'b1, 1'b0);
+    if (c % 2 == 1) begin
+      check_reg(c, IRQ_EN, 32'h0, 32'hffff_ffff, $sformatf("%s: first access", what));
+    end else begin
+      set_enable(c, 4'h7);
+      check_reg(c, IRQ_EN, 32'h7, 32'hffff_ffff, $sformatf("%s: write as the first access", what));
+    end
+    for (int k = 0; k < cameras; k++) enable_model[k] = 4'h0;
+    if (c % 2 == 0) set_enable(c, 4'h0);
+    check_reg(c, STATUS, STATUS_RESET, 32'hffff_ffff, what);
+    check_enables(what);
+    wait_irq(1'b0, 40, $sformatf("%s: interrupt after the reset", what));
+    check_pending(what);
+    sweep_camera = -1;
+    write_reg(0, GSTATUS, 32'hffff_ffff);
+    for (int k = 0; k < cameras; k++) begin_frames(k, 0);
+    host_sync();
+  endtask
+
+  task automatic test_irq_source();
+    load_case("errors");
+    if (!case_ready()) return;
+    for (int c = 0; c < cameras; c++) setup_camera(c);
+    write_reg(0, GIRQ_EN, 32'h0);
+    write_reg(0, GSTATUS, 32'hffff_ffff);
+    for (int c = 0; c < cameras; c++) enable_model[c] = 4'h0;
+    check_enables("IRQ_EN before the read-back");
+    irq_readback();
+    for (int c = 0; c < cameras; c++) set_enable(c, 4'h0);
+    host_sync();
+
+    meet_before = 0;
+    meet_after = 0;
+    clear_kept = 0;
+    clear_lost = 0;
+    for (int c = 0; c < cameras && !verdict.finished; c++) irq_source_camera(c);
+    note($sformatf("enable meets: %0d beats before the read, %0d after; clear meets: SOURCE_ERROR kept %0d, cleared %0d",
+                   meet_before, meet_after, clear_kept, clear_lost));
+    if (meet_before == 0 || meet_after == 0) fail("enable meets: the beats did not cross the IRQ_EN write");
+    if (clear_kept == 0 || clear_lost == 0) fail("clear meets: the beats did not cross the W1C");
+
+    // Both resets with IRQ_EN set: the first access finds 0
+    for (int c = 0; c < cameras; c++) set_enable(c, 4'hf);
+    check_enables("IRQ_EN before both resets");
+    host_sync();
+    pulse_reset(1'b1, 1'b1);
+    for (int c = 0; c < cameras; c++) enable_model[c] = 4'h0;
+    check_reg(2, IRQ_EN, 32'h0, 32'hffff_ffff, "both resets: first access");
+    check_enables("both resets");
+    write_reg(0, GSTATUS, 32'hffff_ffff);
+    host_sync();
+  endtask
+
   // Main sequence
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -2651,7 +3039,13 @@
       end
       "edges":         test_edges();
       "mesh_credit":   test_mesh_credit();
-      "errors":        test_errors();
+      // The sign-off bench takes at most 12 runs, so the source-error
+      // interrupt cases follow the error cases in one run
+      "errors": begin
+        test_errors();
+        test_irq_source();
+      end
+      "irq_source":    test_irq_source();
       "reset_core":    test_reset_core();
       "reset_cfg":     test_reset_cfg();
       "reset_both":    test_reset_both();
