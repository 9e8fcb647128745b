// Directed testbench of the configuration path of ldc_top
module ldc_cfg_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CAMERAS = 4;

  // Packet types
  localparam int WRITE = 1;
  localparam int READ = 2;
  localparam int MESH = 3;

  // Registers
  localparam int CTRL = 8'h00;
  localparam int SIZE = 8'h01;
  localparam int SRC_BASE = 8'h02;
  localparam int MODE = 8'h04;
  localparam int BORDER = 8'h05;
  localparam int STATUS = 8'h06;
  localparam int ID = 8'h40;
  localparam int GSTATUS = 8'h41;
  localparam logic [31:0] ID_VALUE = 32'h4c44_4301;

  // STATUS and GSTATUS bits
  localparam logic [31:0] BUSY = 32'h0001;
  localparam logic [31:0] DONE = 32'h0002;
  localparam logic [31:0] SLOT0_FREE = 32'h0004;
  localparam logic [31:0] SLOT1_FREE = 32'h0008;
  localparam logic [31:0] SLOT_EVENT = 32'h0010;
  localparam logic [31:0] MESH_OVERFLOW = 32'h0100;
  localparam logic [31:0] BAD_CONFIG = 32'h1000;
  localparam logic [31:0] CORE_RESET = 32'h1;
  localparam logic [31:0] BAD_PACKET = 32'h2;
  localparam logic [31:0] CFG_RESET = 32'h4;
  localparam logic [31:0] ALL = 32'hffff_ffff;

  string test_name = "";

  // Clocks
  real    core_period = 6.45;
  logic   core_clk = 1'b0;
  logic   cfg_clk = 1'b0;
  real    cfg_stretch = 0.0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 6.45;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The offset keeps cfg_clk edges off the core_clk grid. A cfg_stretch set
  // by the host lengthens the next low phase once.
  initial begin
    #7.391;
    forever begin
      #10 cfg_clk = ~cfg_clk;
      if (!cfg_clk && cfg_stretch > 0.0) begin
        #(cfg_stretch);
        cfg_stretch = 0.0;
      end
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // Resets
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  real  core_fall = 0.0;
  real  cfg_fall = 0.0;

  function automatic real reset_length();
    return (16.0 * core_period > 160.0) ? 16.0 * core_period : 160.0;
  endfunction

  // Design under test
  logic        cfgi_valid = 1'b0;
  logic [31:0] cfgi_data = '0;
  wire         cfgi_ready;
  wire         cfgo_valid;
  logic        cfgo_ready = 1'b1;
  wire  [31:0] cfgo_data;
  wire         cfgo_irq;

  wire  [3:0]   axi_arid;
  wire  [31:0]  axi_araddr;
  wire  [7:0]   axi_arlen;
  wire  [2:0]   axi_arsize;
  wire  [1:0]   axi_arburst;
  wire          axi_arlock;
  wire  [3:0]   axi_arcache;
  wire  [2:0]   axi_arprot;
  wire  [3:0]   axi_arqos;
  wire          axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [3:0]   axi_rid = '0;
  logic [127:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = 2'b00;
  logic         axi_rlast = 1'b0;
  logic         axi_rvalid = 1'b0;
  wire          axi_rready;

  wire        pix0_valid, pix1_valid, pix2_valid, pix3_valid;
  wire        pix0_sof, pix1_sof, pix2_sof, pix3_sof;
  wire        pix0_eot, pix1_eot, pix2_eot, pix3_eot;
  wire [23:0] pix0_data, pix1_data, pix2_data, pix3_data;
  logic [3:0] pix_ready = 4'hf;
  wire [39:0] scan_out;

  ldc_top dut (
    .core_clk     (core_clk),
    .cfg_clk      (cfg_clk),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (40'd0),
    .scan_out     (scan_out),
    .cfgi_valid   (cfgi_valid),
    .cfgi_ready   (cfgi_ready),
    .cfgi_data    (cfgi_data),
    .cfgo_valid   (cfgo_valid),
    .cfgo_ready   (cfgo_ready),
    .cfgo_data    (cfgo_data),
    .cfgo_irq     (cfgo_irq),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_arlock   (axi_arlock),
    .axi_arcache  (axi_arcache),
    .axi_arprot   (axi_arprot),
    .axi_arqos    (axi_arqos),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .pix0_valid   (pix0_valid),
    .pix0_ready   (pix_ready[0]),
    .pix0_data    (pix0_data),
    .pix0_sof     (pix0_sof),
    .pix0_eot     (pix0_eot),
    .pix1_valid   (pix1_valid),
    .pix1_ready   (pix_ready[1]),
    .pix1_data    (pix1_data),
    .pix1_sof     (pix1_sof),
    .pix1_eot     (pix1_eot),
    .pix2_valid   (pix2_valid),
    .pix2_ready   (pix_ready[2]),
    .pix2_data    (pix2_data),
    .pix2_sof     (pix2_sof),
    .pix2_eot     (pix2_eot),
    .pix3_valid   (pix3_valid),
    .pix3_ready   (pix_ready[3]),
    .pix3_data    (pix3_data),
    .pix3_sof     (pix3_sof),
    .pix3_eot     (pix3_eot)
  );

  wire [3:0] pix_valid = {pix3_valid, pix2_valid, pix1_valid, pix0_valid};
  wire [3:0] pix_sof = {pix3_sof, pix2_sof, pix1_sof, pix0_sof};
  wire [3:0] pix_eot = {pix3_eot, pix2_eot, pix1_eot, pix0_eot};

  // Verdict
  int    failures = 0;
  string first_failure = "";

  function automatic void fail(input string message);
    failures = failures + 1;
    if (failures == 1) first_failure = message;
    if (failures <= 40) $display("FAILED at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failed checks, first: %s", test_name, failures, first_failure);
      $error("test %s failed", test_name);
    end
    $finish;
  endfunction

  // Watchdog
  real deadline = 1.0e6;

  initial begin
    forever begin
      #5000;
      if ($realtime > deadline) begin
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
        finish_run();
      end
    end
  end

  // AXI read slave: each beat after a fixed latency, its data a pattern of
  // its address
  localparam int LATENCY = 16;
  logic [31:0] beat_address [$];
  bit          beat_last [$];
  longint      beat_due [$];

  function automatic logic [127:0] beat_data(input logic [31:0] address);
    logic [127:0] data;
    for (int i = 0; i < 8; i++) data[16*i+:16] = {4'h0, address[11:4] ^ 8'(37 * i), 4'(i)};
    return data;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_address.delete();
      beat_last.delete();
      beat_due.delete();
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      if (axi_arvalid && axi_arready)
        for (int i = 0; i <= int'(axi_arlen); i++) begin
          beat_address.push_back(axi_araddr + 32'(16 * i));
          beat_last.push_back(i == int'(axi_arlen));
          beat_due.push_back(cycle + LATENCY);
        end
      if (axi_rvalid && axi_rready) begin
        beat_address.delete(0);
        beat_last.delete(0);
        beat_due.delete(0);
      end
      if (beat_due.size() > 0 && beat_due[0] <= cycle) begin
        axi_rvalid <= 1'b1;
        axi_rdata <= beat_data(beat_address[0]);
        axi_rlast <= beat_last[0];
      end else begin
        axi_rvalid <= 1'b0;
      end
      axi_arready <= 1'b1;
    end
  end

  // Pixel streams: pairs, SOF and EOT of each frame that the test started
  int frame_pairs [CAMERAS];
  int frame_tiles [CAMERAS];
  int pairs_seen [CAMERAS];
  int tiles_seen [CAMERAS];
  int frames_seen [CAMERAS];
  int frames_wanted [CAMERAS];

  initial begin
    for (int c = 0; c < CAMERAS; c++) begin
      frame_pairs[c] = 0;
      frame_tiles[c] = 0;
      pairs_seen[c] = 0;
      tiles_seen[c] = 0;
      frames_seen[c] = 0;
      frames_wanted[c] = 0;
    end
  end

  always @(posedge core_clk) begin
    for (int c = 0; c < CAMERAS; c++) begin
      if (core_rst_n && pix_valid[c] && pix_ready[c]) begin
        if (frames_seen[c] == frames_wanted[c]) begin
          fail($sformatf("camera %0d: pixel pair with no frame started", c));
        end else begin
          if (pix_sof[c] != (pairs_seen[c] == 0))
            fail($sformatf("camera %0d: pixN_sof %b on pair %0d of frame %0d", c, pix_sof[c], pairs_seen[c],
                           frames_seen[c]));
          pairs_seen[c] = pairs_seen[c] + 1;
          if (pix_eot[c]) tiles_seen[c] = tiles_seen[c] + 1;
          if (pairs_seen[c] == frame_pairs[c]) begin
            if (!pix_eot[c] || tiles_seen[c] != frame_tiles[c])
              fail($sformatf("camera %0d: frame %0d ended with %0d EOT pairs, expected %0d", c, frames_seen[c],
                             tiles_seen[c], frame_tiles[c]));
            frames_seen[c] = frames_seen[c] + 1;
            pairs_seen[c] = 0;
            tiles_seen[c] = 0;
          end
        end
      end
    end
  end

  // Configuration port: transfers, packet framing, reads taken and responses
  int          words_accepted = 0;
  int          reads_sent = 0;
  int          responses = 0;
  int          packet_left = 0;
  int          responses_in_reset = 0;
  logic [31:0] response_data [1024];

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      packet_left = 0;
      if ($realtime - cfg_fall > 0.5 && cfgi_ready) fail("cfgi_ready high while cfg_rst_n is low");
      if ($realtime - cfg_fall > 0.5 && cfgo_valid) fail("cfgo_valid high while cfg_rst_n is low");
    end else begin
      if (cfgi_valid && cfgi_ready) begin
        words_accepted = words_accepted + 1;
        if (packet_left > 0) packet_left = packet_left - 1;
        else if (cfgi_data[31:28] == 4'(READ)) reads_sent = reads_sent + 1;
        else packet_left = int'(cfgi_data[7:0]);
      end
      if (cfgo_valid && cfgo_ready) begin
        if (responses >= reads_sent) fail($sformatf("response %h without a pending read", cfgo_data));
        response_data[responses%1024] = cfgo_data;
        responses = responses + 1;
        if (!core_rst_n) responses_in_reset = responses_in_reset + 1;
      end
    end
  end

  // Reads lost in a reset are no longer awaited
  function automatic void forget_reads();
    reads_sent = responses;
  endfunction

  // Host. Inputs change 1 ns after a cfg_clk edge, so that no edge samples
  // them as they change.
  real taken_time = 0.0;

  function automatic logic [31:0] header(input int kind, input int cam, input int address, input int length);
    return {4'(kind), 2'(cam), 2'b00, 8'(address), 8'h00, 8'(length)};
  endfunction

  // Mesh node (i, j) at its own output pixel (16i, 16j)
  function automatic logic [31:0] node(input int i, input int j);
    return {16'(256 * j), 16'(256 * i)};
  endfunction

  task automatic align();
    @(posedge cfg_clk);
    #1;
  endtask

  task automatic put(input logic [31:0] word);
    int waited;
    bit taken;
    cfgi_data = word;
    cfgi_valid = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      taken = cfgi_ready && cfg_rst_n;
      waited = waited + 1;
    end while (!taken && waited < 4000);
    if (!taken) fail($sformatf("word %h not taken in 4000 cfg_clk cycles", word));
    taken_time = $realtime;
    #1;
    cfgi_valid = 1'b0;
  endtask

  // The next word is offered behind the last one taken, and cfg_rst_n falls
  // `delay` ns after the edge that took the last one, before the next edge
  task automatic cut_after(input logic [31:0] word, input real delay);
    int accepted;
    accepted = words_accepted;
    cfgi_data = word;
    cfgi_valid = 1'b1;
    #(taken_time + delay - $realtime);
    cfg_fall = $realtime;
    cfg_rst_n = 1'b0;
    @(posedge cfg_clk);
    #1;
    cfgi_valid = 1'b0;
    #(cfg_fall + reset_length() - $realtime);
    cfg_rst_n = 1'b1;
    if (words_accepted != accepted) fail($sformatf("word %h taken across a cfg reset", word));
    repeat (4) align();
    forget_reads();
  endtask

  task automatic pulse_reset(input bit core, input bit cfg);
    if (core) begin
      core_fall = $realtime;
      core_rst_n = 1'b0;
    end
    if (cfg) begin
      cfg_fall = $realtime;
      cfg_rst_n = 1'b0;
    end
    #(reset_length());
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  task automatic write_reg(input int cam, input int address, input logic [31:0] value);
    put(header(WRITE, cam, address, 1));
    put(value);
  endtask

  task automatic read_reg(input int cam, input int address, output logic [31:0] value);
    int index, waited;
    put(header(READ, cam, address, 0));
    index = reads_sent - 1;
    waited = 0;
    while (responses <= index && waited < 1000) begin
      align();
      waited = waited + 1;
    end
    if (responses <= index) begin
      fail($sformatf("no response to a read of camera %0d register %h", cam, address));
      forget_reads();
      value = 32'hx;
    end else begin
      value = response_data[index%1024];
    end
  endtask

  task automatic expect_reg(input int cam, input int address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;
    read_reg(cam, address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: camera %0d register %h reads %h, expected %h under mask %h", what, cam, address, value,
                     expected, mask));
  endtask

  // Polls STATUS until the bits under `mask` read `value`
  task automatic wait_status(input int cam, input logic [31:0] mask, input logic [31:0] value, input real limit_ns,
                             input string what);
    logic [31:0] status;
    real stop;
    stop = $realtime + limit_ns;
    read_reg(cam, STATUS, status);
    while ((status & mask) !== value && $realtime < stop) begin
      repeat (8) align();
      read_reg(cam, STATUS, status);
    end
    if ((status & mask) !== value)
      fail($sformatf("%s: camera %0d STATUS %h after %0.0f ns, expected %h under mask %h", what, cam, status, limit_ns,
                     value, mask));
  endtask

  task automatic send_row(input int cam, input int row, input int nodes);
    put(header(MESH, cam, row, nodes));
    for (int i = 0; i < nodes; i++) put(node(i, row));
  endtask

  task automatic setup_camera(input int cam, input logic [31:0] size, input logic [31:0] mode);
    put(header(WRITE, cam, SIZE, 5));
    put(size);
    put(32'h0100_0000 * (cam + 1));
    put(32'h0000_1000);
    put(mode);
    put(32'h0000_0a50 + cam);
    write_reg(cam, STATUS, ALL);
  endtask

  // START of a frame of SIZE `size` and MODE `mode`, whose pairs the
  // stream monitor then expects
  task automatic start_frame(input int cam, input logic [31:0] size, input logic [31:0] mode);
    int width, height, tile;
    width = 16 * int'(size[6:0]);
    height = 16 * int'(size[22:16]);
    tile = 16 * (int'(mode[3:2]) + 1);
    if (frames_seen[cam] != frames_wanted[cam]) fail($sformatf("camera %0d: START with a frame still expected", cam));
    frame_pairs[cam] = width * height / 2;
    frame_tiles[cam] = (height / 16) * ((width + tile - 1) / tile);
    frames_wanted[cam] = frames_wanted[cam] + 1;
    write_reg(cam, CTRL, 32'h1);
  endtask

  // Every pair of the frame, then DONE without BUSY in STATUS
  task automatic finish_frame(input int cam, input real limit_ns, input string what);
    real stop;
    stop = $realtime + limit_ns;
    while (frames_seen[cam] != frames_wanted[cam] && $realtime < stop) align();
    if (frames_seen[cam] != frames_wanted[cam]) begin
      fail($sformatf("%s: camera %0d frame not finished after %0.0f ns, %0d of %0d pairs", what, cam, limit_ns,
                     pairs_seen[cam], frame_pairs[cam]));
      return;
    end
    wait_status(cam, BUSY | DONE, DONE, 2000.0, $sformatf("%s: DONE", what));
  endtask

  task automatic power_up();
    #2;
    pulse_reset(1'b1, 1'b1);
    repeat (4) align();
  endtask

  // Crossing stores in a cfg reset: a data word offered behind a header as
  // cfg_rst_n falls is never transferred, so it is never decoded and SIZE
  // keeps its earlier value
  task automatic test_offered_word();
    logic [31:0] earlier;
    real delay;
    int counted, wrong;
    wrong = 0;
    for (int k = 0; k < 30; k++) begin
      counted = failures;
      delay = 10.0 + 0.3 * k;
      earlier = {9'd0, 7'(3 + k), 9'd0, 7'(40 + k)};
      write_reg(1, SIZE, earlier);
      write_reg(0, GSTATUS, ALL);
      expect_reg(0, GSTATUS, 32'h0, ALL, $sformatf("offered word %0d: GSTATUS before", k));
      pulse_reset(1'b0, 1'b1);
      align();
      put(header(WRITE, 1, SIZE, 1));
      cut_after(32'h0002_0004, delay);
      expect_reg(0, GSTATUS, CFG_RESET, ALL,
                 $sformatf("offered word %0d (cfg_rst_n %0.1f ns after the header)", k, delay));
      expect_reg(1, SIZE, earlier, ALL, $sformatf("offered word %0d (cfg_rst_n %0.1f ns after the header)", k, delay));
      if (failures > counted) wrong = wrong + 1;
    end
    note($sformatf("offered word: %0d of 30 cuts wrong", wrong));
  endtask

  // Camera 0 with MESH_OVERFLOW and BAD_CONFIG set and both slots held by
  // rows of a frame that never starts
  task automatic hold_status();
    write_reg(0, SIZE, 32'h0001_0001);
    send_row(0, 0, 2);
    send_row(0, 1, 2);
    send_row(0, 0, 2);
    write_reg(0, SIZE, 32'h0);
    write_reg(0, CTRL, 32'h1);
    wait_status(0, ALL, MESH_OVERFLOW | BAD_CONFIG, 4000.0, "camera 0 held at MESH_OVERFLOW and BAD_CONFIG");
    write_reg(0, GSTATUS, ALL);
  endtask

  // A W1C of DONE and SLOT_EVENT whose data word is in packet slot 0 (the
  // 5th or 9th word after the release), a read offered behind it and
  // cfg_rst_n 8 to 14 ns after the data word. The filler data and the
  // reserved bits of the offered header carry STATUS bits 8 and 12, so a W1C
  // that takes either as its data clears what it must keep.
  task automatic test_w1c_slot0();
    logic [31:0] offered, status;
    logic [7:0] reserved [4];
    real delay;
    int counted, wrong, cases;
    reserved = '{8'h11, 8'h10, 8'h01, 8'hff};
    hold_status();
    wrong = 0;
    cases = 0;
    for (int fill = 3; fill <= 7; fill += 4)
      for (int variant = 0; variant < 4; variant++)
        for (int step = 0; step <= 12; step++) begin
          counted = failures;
          delay = 8.0 + 0.5 * step;
          offered = header(READ, 0, STATUS, 0) | {16'h0, reserved[variant], 8'h0};
          write_reg(0, GSTATUS, ALL);
          pulse_reset(1'b0, 1'b1);
          align();
          put(header(WRITE, 2, SRC_BASE, 2));
          put(32'h0001_1100);
          put(32'h0000_1100);
          if (fill == 7) begin
            put(header(WRITE, 3, SRC_BASE, 3));
            put(32'h0003_1100);
            put(32'h0000_1100);
            put(32'h0000_000f);
          end
          put(header(WRITE, 0, STATUS, 1));
          put(32'h0000_0012);
          cut_after(offered, delay);
          read_reg(0, STATUS, status);
          if (status !== (MESH_OVERFLOW | BAD_CONFIG))
            fail($sformatf("W1C in slot 0 (%0d filler words, offered %h, cfg_rst_n %0.1f ns after the data word): STATUS %h, expected %h",
                           fill, offered, delay, status, MESH_OVERFLOW | BAD_CONFIG));
          expect_reg(0, GSTATUS, CFG_RESET, ALL,
                     $sformatf("W1C in slot 0 (%0d filler words, offered %h, cfg_rst_n %0.1f ns after the data word)", fill,
                               offered, delay));
          cases = cases + 1;
          if (failures > counted) begin
            wrong = wrong + 1;
            hold_status();
          end
        end
    note($sformatf("W1C in slot 0: %0d of %0d cuts wrong", wrong, cases));
  endtask

  // Crossing stores in a core reset: eight reads back to back and core_rst_n within a cfg_clk cycle
  // of the last one. Reads still crossing are lost or answered with the
  // value from before the reset, so the responses are a prefix of the
  // values that the registers held. Half the resets find GSTATUS at
  // BAD_PACKET instead of 0, so that a value from after the reset (0 or
  // CORE_RESET) differs from that of every register read. Reads of ID ahead
  // of the eight move them through the four response slots.
  localparam int CROSSING_RESETS = 80;

  task automatic test_crossing_reads();
    logic [31:0] expected [8];
    logic [31:0] held [3];
    int address [3];
    int first, received, counted, wrong, lost, shift, pick;
    real delay;
    address = '{MODE, BORDER, GSTATUS};
    wrong = 0;
    lost = 0;
    for (int k = 0; k < CROSSING_RESETS; k++) begin
      counted = failures;
      delay = 1.0 + 2.0 * (k % 10);
      shift = (k / 10) % 4;
      held[0] = 32'(2 + k % 13);
      held[1] = 32'h0000_05a0 + 32'(k);
      held[2] = (k % 2 == 1) ? BAD_PACKET : 32'h0;
      write_reg(3, MODE, held[0]);
      write_reg(3, BORDER, held[1]);
      write_reg(0, GSTATUS, ALL);
      if (held[2] == BAD_PACKET) put(header(0, 3, BORDER, 0));
      expect_reg(0, GSTATUS, held[2], ALL, $sformatf("crossing reads %0d: GSTATUS before", k));
      for (int i = 0; i < shift; i++) expect_reg(0, ID, ID_VALUE, ALL, $sformatf("crossing reads %0d: ID", k));
      first = responses;
      for (int i = 0; i < 8; i++) begin
        pick = (i + k) % 3;
        expected[i] = held[pick];
        put(header(READ, 3, address[pick], 0));
      end
      #(taken_time + delay - $realtime);
      pulse_reset(1'b1, 1'b0);
      repeat (40) align();
      received = responses - first;
      if (received > 8) fail($sformatf("crossing reads %0d: %0d responses to 8 reads", k, received));
      for (int i = 0; i < received && i < 8; i++)
        if (response_data[(first+i)%1024] !== expected[i])
          fail($sformatf("crossing reads %0d (core_rst_n %0.1f ns after the 8th read): response %0d, to a read of camera 3 register %h, is %h, the register held %h before the reset",
                         k, delay, i, address[(i+k)%3], response_data[(first+i)%1024], expected[i]));
      lost = lost + 8 - received;
      forget_reads();
      expect_reg(0, GSTATUS, CORE_RESET, ALL, $sformatf("crossing reads %0d: GSTATUS after the reset", k));
      expect_reg(3, MODE, 32'h0, ALL, $sformatf("crossing reads %0d: MODE after the reset", k));
      if (failures > counted) wrong = wrong + 1;
    end
    note($sformatf("crossing reads: %0d of %0d resets wrong, %0d of %0d reads lost, %0d answered while core_rst_n was low",
                   wrong, CROSSING_RESETS, lost, 8 * CROSSING_RESETS, responses_in_reset));
  endtask

  // A mesh row cut by a cfg reset, sent again and cut right after its first
  // node, then sent whole: the third send fills the slot and the frame ends
  task automatic test_cut_twice();
    int cut_words [3];
    real second_delay [3];
    logic [31:0] size;
    cut_words = '{5, 15, 25};
    second_delay = '{2.0, 9.0, 17.0};
    size = 32'h0002_001e;
    setup_camera(2, size, 32'hc);
    write_reg(0, GSTATUS, ALL);
    for (int run = 0; run < 3 && failures == 0; run++) begin
      start_frame(2, size, 32'hc);
      wait_status(2, BUSY | SLOT0_FREE | SLOT1_FREE, BUSY | SLOT0_FREE | SLOT1_FREE, 2000.0,
                  $sformatf("frame %0d: started with both slots free", run));

      // First send, cut after `cut_words` words
      put(header(MESH, 2, 0, 31));
      for (int i = 0; i < cut_words[run] - 1; i++) put(node(i, 0));
      cut_after(node(cut_words[run] - 1, 0), 3.0);
      expect_reg(0, GSTATUS, CFG_RESET, ALL, $sformatf("frame %0d: GSTATUS after the first cut", run));
      expect_reg(2, STATUS, BUSY, BUSY | SLOT0_FREE | MESH_OVERFLOW,
                 $sformatf("frame %0d: slot 0 after a cut after %0d words", run, cut_words[run]));
      write_reg(0, GSTATUS, ALL);

      // Second send, cut after its header and first node
      put(header(MESH, 2, 0, 31));
      put(node(0, 0));
      cut_after(node(1, 0), second_delay[run]);
      expect_reg(0, GSTATUS, CFG_RESET, ALL, $sformatf("frame %0d: GSTATUS after the second cut", run));
      expect_reg(2, STATUS, BUSY, BUSY | SLOT0_FREE | MESH_OVERFLOW,
                 $sformatf("frame %0d: slot 0 after a cut %0.1f ns after the first node", run, second_delay[run]));
      write_reg(0, GSTATUS, ALL);

      // Third send whole, then the rest as slots free
      send_row(2, 0, 31);
      send_row(2, 1, 31);
      expect_reg(2, STATUS, 32'h0, SLOT0_FREE | SLOT1_FREE | MESH_OVERFLOW,
                 $sformatf("frame %0d: rows 0 and 1 after the cuts", run));
      wait_status(2, SLOT0_FREE, SLOT0_FREE, 100000.0, $sformatf("frame %0d: slot 0 free for row 2", run));
      send_row(2, 2, 31);
      finish_frame(2, 200000.0, $sformatf("frame %0d", run));
      expect_reg(2, STATUS, DONE, DONE | MESH_OVERFLOW | BUSY, $sformatf("frame %0d: STATUS at the end", run));
      expect_reg(0, GSTATUS, 32'h0, ALL, $sformatf("frame %0d: GSTATUS at the end", run));
      write_reg(2, STATUS, ALL);
      if (failures == 0)
        note($sformatf("frame %0d: row 0 cut after %0d words, then %0.1f ns after its first node, frame complete",
                       run, cut_words[run], second_delay[run]));
    end
  endtask

  // SIZE written for the next frame while the frame runs: the running frame's
  // last row is checked at its own width, and the next frame's rows at the
  // new one
  task automatic next_rows(input int cam, input int nodes, input string what);
    logic [31:0] status;
    wait_status(cam, SLOT0_FREE | SLOT1_FREE, SLOT0_FREE | SLOT1_FREE, 100000.0, $sformatf("%s: slots free", what));
    read_reg(cam, STATUS, status);
    send_row(cam, 0, nodes);
    send_row(cam, 1, nodes);
    expect_reg(0, GSTATUS, 32'h0, ALL, $sformatf("%s: rows 0 and 1 of %0d nodes", what, nodes));
    note($sformatf("%s: rows 0 and 1 of %0d nodes sent with STATUS %h", what, nodes, status));
  endtask

  task automatic test_size_running();
    // Camera 0: 32 x 32, then 16 x 16 written while it runs
    setup_camera(0, 32'h0002_0002, 32'h0);
    write_reg(0, GSTATUS, ALL);
    send_row(0, 0, 3);
    send_row(0, 1, 3);
    start_frame(0, 32'h0002_0002, 32'h0);
    wait_status(0, BUSY, BUSY, 2000.0, "32 x 32 frame started");
    write_reg(0, SIZE, 32'h0001_0001);
    expect_reg(0, SIZE, 32'h0001_0001, ALL, "SIZE for the next frame");
    wait_status(0, SLOT0_FREE, SLOT0_FREE, 100000.0, "32 x 32 frame: slot 0 free for row 2");
    expect_reg(0, STATUS, BUSY, BUSY, "32 x 32 frame waits for row 2");
    send_row(0, 2, 3);
    expect_reg(0, GSTATUS, 32'h0, ALL, "row 2 of 3 nodes with SIZE at 16 x 16");
    next_rows(0, 2, "16 x 16 frame");
    finish_frame(0, 100000.0, "32 x 32 frame");
    expect_reg(0, STATUS, DONE, DONE | MESH_OVERFLOW | BAD_CONFIG, "32 x 32 frame: STATUS at the end");
    write_reg(0, STATUS, ALL);
    start_frame(0, 32'h0001_0001, 32'h0);
    finish_frame(0, 100000.0, "16 x 16 frame");
    expect_reg(0, STATUS, DONE, DONE | MESH_OVERFLOW | BAD_CONFIG, "16 x 16 frame: STATUS at the end");

    // Camera 3: 64 x 32, then 32 wide written while it runs. A row at the
    // new length is bad, the row at the running width is taken.
    setup_camera(3, 32'h0002_0004, 32'h4);
    write_reg(0, GSTATUS, ALL);
    send_row(3, 0, 5);
    send_row(3, 1, 5);
    start_frame(3, 32'h0002_0004, 32'h4);
    wait_status(3, BUSY, BUSY, 2000.0, "64 x 32 frame started");
    write_reg(3, SIZE, 32'h0002_0002);
    wait_status(3, SLOT0_FREE, SLOT0_FREE, 100000.0, "64 x 32 frame: slot 0 free for row 2");
    send_row(3, 2, 3);
    expect_reg(0, GSTATUS, BAD_PACKET, ALL, "row 2 of 3 nodes for the running 64-wide frame");
    expect_reg(3, STATUS, BUSY | SLOT0_FREE, BUSY | SLOT0_FREE | MESH_OVERFLOW, "slot 0 after the bad row");
    write_reg(0, GSTATUS, ALL);
    send_row(3, 2, 5);
    expect_reg(0, GSTATUS, 32'h0, ALL, "row 2 of 5 nodes with SIZE at 32 wide");
    next_rows(3, 3, "32 x 32 frame after the 64 x 32 frame");
    finish_frame(3, 100000.0, "64 x 32 frame");
    expect_reg(3, STATUS, DONE, DONE | MESH_OVERFLOW | BAD_CONFIG, "64 x 32 frame: STATUS at the end");
    write_reg(3, STATUS, ALL);
    start_frame(3, 32'h0002_0002, 32'h4);
    wait_status(3, SLOT0_FREE, SLOT0_FREE, 100000.0, "32 x 32 frame: slot 0 free for row 2");
    send_row(3, 2, 3);
    finish_frame(3, 100000.0, "32 x 32 frame after the 64 x 32 frame");
    expect_reg(3, STATUS, DONE, DONE | MESH_OVERFLOW | BAD_CONFIG, "32 x 32 frame: STATUS at the end");
    expect_reg(0, GSTATUS, 32'h0, ALL, "GSTATUS at the end");
  endtask

  // Mesh row length around a frame's last row. We move a row against the
  // START, or against the row ahead of it, in steps of 2.5 ns with idle
  // cfg_clk cycles and one stretched low phase of cfg_clk, because whole
  // cfg_clk cycles move it about three core_clk cycles at a time and can skip
  // a window of one cycle.
  localparam int PHASES = 2;
  localparam real STEP_NS = 2.5;

  real core_rise = 0.0;

  always @(posedge core_clk) core_rise = $realtime;

  // Waits for a cfg_clk edge in phase bin `phase` of core_clk. The trials
  // take turns between the bins, so that a run does not depend on where the
  // earlier trials left the two clocks.
  task automatic align_phase(input int phase);
    real low, offset;
    int waited;
    low = core_period * phase / PHASES;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      offset = $realtime - core_rise;
      waited = waited + 1;
    end while ((offset < low || offset >= low + core_period / PHASES) && waited < 400);
    if (waited >= 400) fail($sformatf("no cfg_clk edge %0.2f ns after core_clk in 400 cycles", low));
    #1;
  endtask

  // The next word is taken `delay` ns (20 or more) after the last one, if the
  // port is ready
  task automatic pause(input real delay);
    int cycles;
    cycles = int'($floor(delay / 20.0));
    cfg_stretch = delay - 20.0 * cycles;
    repeat (cycles - 1) align();
  endtask

  // Outcomes of a mesh row
  localparam int TAKEN = 0;
  localparam int REFUSED = 1;
  localparam int BAD = 2;

  int  outcomes [3];
  real last_refused;
  real first_taken;

  function automatic void clear_outcomes();
    outcomes = '{0, 0, 0};
    last_refused = -1.0;
    first_taken = 1.0e9;
  endfunction

  // A row whose header was taken `delay` ns after the reference word
  task automatic judge_row(input int cam, input real delay, input string what, output int outcome);
    logic [31:0] global_status, status;
    repeat (4) align();
    read_reg(0, GSTATUS, global_status);
    read_reg(cam, STATUS, status);
    if ((global_status & BAD_PACKET) != 0) begin
      fail($sformatf("%s: bad packet, GSTATUS %h, STATUS %h", what, global_status, status));
      outcome = BAD;
    end else if ((status & MESH_OVERFLOW) != 0) begin
      note($sformatf("%s: refused", what));
      if (delay > last_refused) last_refused = delay;
      outcome = REFUSED;
    end else begin
      note($sformatf("%s: taken", what));
      if (delay < first_taken) first_taken = delay;
      outcome = TAKEN;
    end
    outcomes[outcome] = outcomes[outcome] + 1;
    if (global_status !== 32'h0 && outcome != BAD) fail($sformatf("%s: GSTATUS %h", what, global_status));
    if (global_status !== 32'h0) write_reg(0, GSTATUS, ALL);
    if ((status & MESH_OVERFLOW) != 0) write_reg(cam, STATUS, MESH_OVERFLOW);
  endtask

  // Every trial of a run frees the slot at the same time after the reference
  // word, so a row refused more than a core_clk cycle later than a row that
  // was taken found its slot free
  function automatic void outcome_summary(input string run);
    note($sformatf("%s: %0d rows taken, %0d refused with MESH_OVERFLOW, %0d bad packets", run, outcomes[TAKEN],
                   outcomes[REFUSED], outcomes[BAD]));
    if (outcomes[REFUSED] == 0) fail($sformatf("%s: no row arrived while its slot was full", run));
    if (last_refused > first_taken + core_period)
      fail($sformatf("%s: a row %0.1f ns after the reference was refused, one %0.1f ns after it was taken", run,
                     last_refused, first_taken));
  endfunction

  task automatic end_frame(input int cam, input string what);
    finish_frame(cam, 20000.0, what);
    expect_reg(cam, STATUS, DONE, ALL & ~(SLOT0_FREE | SLOT1_FREE | SLOT_EVENT),
               $sformatf("%s: STATUS at the end", what));
    write_reg(cam, STATUS, ALL);
  endtask

  // Row 2 of a running 32 x 32 frame behind the START and a SIZE write for
  // a 16 x 16 frame, its header offered 60 to 197.5 ns after the START's
  // data word
  localparam int FREE_STEPS = 56;

  task automatic test_row_free_edge();
    int cam, phase, outcome;
    real start_time, delay;
    string what;
    clear_outcomes();
    for (int step = 0; step < FREE_STEPS; step++) begin
      cam = step % CAMERAS;
      phase = step % PHASES;
      setup_camera(cam, 32'h0002_0002, 32'h0);
      send_row(cam, 0, 3);
      send_row(cam, 1, 3);

      // START, SIZE and row 2
      align_phase(phase);
      start_frame(cam, 32'h0002_0002, 32'h0);
      start_time = taken_time;
      write_reg(cam, SIZE, 32'h0001_0001);
      pause(20.0 + STEP_NS * step);
      put(header(MESH, cam, 2, 3));
      delay = taken_time - start_time;
      for (int i = 0; i < 3; i++) put(node(i, 2));
      what = $sformatf("row 2 %0.1f ns after the START, phase %0d, camera %0d", delay, phase, cam);
      judge_row(cam, delay, what, outcome);

      // Row 2 again if it was refused or lost
      if (outcome != TAKEN) begin
        wait_status(cam, BUSY | SLOT0_FREE, BUSY | SLOT0_FREE, 20000.0, $sformatf("%s: waits for row 2", what));
        send_row(cam, 2, 3);
        expect_reg(0, GSTATUS, 32'h0, ALL, $sformatf("%s: row 2 sent again", what));
        write_reg(0, GSTATUS, ALL);
      end

      // The 16 x 16 frame behind it
      wait_status(cam, SLOT0_FREE | SLOT1_FREE, SLOT0_FREE | SLOT1_FREE, 20000.0, $sformatf("%s: slots free", what));
      send_row(cam, 0, 2);
      send_row(cam, 1, 2);
      end_frame(cam, $sformatf("%s: 32 x 32 frame", what));
      start_frame(cam, 32'h0001_0001, 32'h0);
      end_frame(cam, $sformatf("%s: 16 x 16 frame", what));
      expect_reg(0, GSTATUS, 32'h0, ALL, $sformatf("%s: GSTATUS at the end", what));
      write_reg(0, GSTATUS, ALL);
    end
    outcome_summary("row_free_edge");
    if (outcomes[TAKEN] == 0) fail("row_free_edge: no row 2 arrived after slot 0 was freed");
  endtask

  // Row 0 of a 32 x 16 frame behind the last row of a running 16 x 32
  // frame, its header offered 20 to 77.5 ns after that row's last node
  localparam int BEHIND_STEPS = 24;

  task automatic test_next_row_behind();
    int cam, phase, outcome;
    real last_time, delay;
    string what;
    clear_outcomes();
    for (int step = 0; step < BEHIND_STEPS; step++) begin
      cam = step % CAMERAS;
      phase = step % PHASES;
      setup_camera(cam, 32'h0002_0001, 32'h0);
      send_row(cam, 0, 2);
      send_row(cam, 1, 2);
      start_frame(cam, 32'h0002_0001, 32'h0);
      write_reg(cam, SIZE, 32'h0001_0002);
      wait_status(cam, SLOT0_FREE, SLOT0_FREE, 20000.0, $sformatf("camera %0d: slot 0 free for row 2", cam));

      // The last row, then the next frame's first
      align_phase(phase);
      send_row(cam, 2, 2);
      last_time = taken_time;
      pause(20.0 + STEP_NS * step);
      put(header(MESH, cam, 0, 3));
      delay = taken_time - last_time;
      for (int i = 0; i < 3; i++) put(node(i, 0));
      what = $sformatf("next row 0 %0.1f ns after row 2, phase %0d, camera %0d", delay, phase, cam);
      judge_row(cam, delay, what, outcome);

      // The 32 x 16 frame once the 16 x 32 one is done
      end_frame(cam, $sformatf("%s: 16 x 32 frame", what));
      if (outcome != TAKEN) send_row(cam, 0, 3);
      send_row(cam, 1, 3);
      expect_reg(0, GSTATUS, 32'h0, ALL, $sformatf("%s: rows of the 32 x 16 frame", what));
      start_frame(cam, 32'h0001_0002, 32'h0);
      end_frame(cam, $sformatf("%s: 32 x 16 frame", what));
      expect_reg(0, GSTATUS, 32'h0, ALL, $sformatf("%s: GSTATUS at the end", what));
      write_reg(0, GSTATUS, ALL);
    end
    outcome_summary("next_row_behind");
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    note($sformatf("test %s, core_clk %0.3f ns", test_name, core_period));
    power_up();
    expect_reg(0, ID, ID_VALUE, ALL, "ID after power-up");
    expect_reg(0, GSTATUS, CORE_RESET, ALL, "GSTATUS after power-up");
    write_reg(0, GSTATUS, ALL);

    case (test_name)
      "store_cfg_reset": begin
        deadline = 5.0e5;
        test_offered_word();
        test_w1c_slot0();
      end
      "store_core_reset": begin
        deadline = 5.0e5;
        test_crossing_reads();
      end
      "cut_twice": begin
        deadline = 1.0e6;
        test_cut_twice();
      end
      "size_running": begin
        deadline = 5.0e5;
        test_size_running();
      end
      "row_free_edge": begin
        deadline = 1.0e6;
        test_row_free_edge();
      end
      "next_row_behind": begin
        deadline = 5.0e5;
        test_next_row_behind();
      end
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    repeat (20) align();
    finish_run();
  end

endmodule
