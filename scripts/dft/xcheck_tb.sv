// Unknown control outputs of ldc_top after reset, with idle inputs
module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD = 6.45ns;
  localparam realtime CFG_PERIOD = 20ns;
  // 8 cfg_clk cycles, which is longer than 16 core_clk cycles
  localparam realtime RESET_LENGTH = 8 * CFG_PERIOD;
  localparam realtime RESET_START = 1ns;
  localparam int CAMERAS = 4;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic cfg_rst_n = 1'bx;

  logic cfgi_valid = 1'b0;
  logic [31:0] cfgi_data = 'x;
  logic cfgo_ready = 1'b1;
  logic axi_arready = 1'b1;
  logic axi_rvalid = 1'b0;
  logic [3:0] axi_rid = 'x;
  logic [127:0] axi_rdata = 'x;
  logic [1:0] axi_rresp = 'x;
  logic axi_rlast = 1'bx;
  logic [CAMERAS-1:0] pix_ready = '1;

  wire cfgi_ready;
  wire cfgo_valid;
  wire [31:0] cfgo_data;
  wire cfgo_irq;
  wire [3:0] axi_arid;
  wire [31:0] axi_araddr;
  wire [7:0] axi_arlen;
  wire [2:0] axi_arsize;
  wire [1:0] axi_arburst;
  wire axi_arlock;
  wire [3:0] axi_arcache;
  wire [2:0] axi_arprot;
  wire [3:0] axi_arqos;
  wire axi_arvalid;
  wire axi_rready;
  wire [CAMERAS-1:0] pix_valid;
  wire [CAMERAS-1:0] pix_sof;
  wire [CAMERAS-1:0] pix_eot;
  wire [23:0] pix_data [CAMERAS];
  wire [39:0] scan_out;
  wire [61:0] address_bus = {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arlock,
                             axi_arcache, axi_arprot, axi_arqos};

  ldc_top dut (
    .core_clk    (core_clk),
    .cfg_clk     (cfg_clk),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (40'b0),
    .scan_out    (scan_out),
    .cfgi_valid  (cfgi_valid),
    .cfgi_ready  (cfgi_ready),
    .cfgi_data   (cfgi_data),
    .cfgo_valid  (cfgo_valid),
    .cfgo_ready  (cfgo_ready),
    .cfgo_data   (cfgo_data),
    .cfgo_irq    (cfgo_irq),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arlock  (axi_arlock),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_arqos   (axi_arqos),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .pix0_valid  (pix_valid[0]),
    .pix0_ready  (pix_ready[0]),
    .pix0_data   (pix_data[0]),
    .pix0_sof    (pix_sof[0]),
    .pix0_eot    (pix_eot[0]),
    .pix1_valid  (pix_valid[1]),
    .pix1_ready  (pix_ready[1]),
    .pix1_data   (pix_data[1]),
    .pix1_sof    (pix_sof[1]),
    .pix1_eot    (pix_eot[1]),
    .pix2_valid  (pix_valid[2]),
    .pix2_ready  (pix_ready[2]),
    .pix2_data   (pix_data[2]),
    .pix2_sof    (pix_sof[2]),
    .pix2_eot    (pix_eot[2]),
    .pix3_valid  (pix_valid[3]),
    .pix3_ready  (pix_ready[3]),
    .pix3_data   (pix_data[3]),
    .pix3_sof    (pix_sof[3]),
    .pix3_eot    (pix_eot[3])
  );

  // Clocks, cfg_clk on a phase of its own
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #3.1ns;
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // Reset at the minimum length
  initial begin
    #RESET_START;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #RESET_LENGTH;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  end

  int core_cycles = 400;
  int check_edges = 1;
  realtime check_from;
  bit checking = 1'b0;
  int samples = 0;
  int failures = 0;
  int failures_shown = 0;

  task automatic report(string name, string value);
    failures++;
    if (failures_shown < 20) begin
      failures_shown++;
      $display("unknown %s = %s at %0t", name, value, $realtime);
    end
  endtask

  task automatic sample();
    samples++;
    if ($isunknown(cfgi_ready)) report("cfgi_ready", $sformatf("%b", cfgi_ready));
    if ($isunknown(cfgo_valid)) report("cfgo_valid", $sformatf("%b", cfgo_valid));
    if ($isunknown(cfgo_irq)) report("cfgo_irq", $sformatf("%b", cfgo_irq));
    if ($isunknown(axi_arvalid)) report("axi_arvalid", $sformatf("%b", axi_arvalid));
    if ($isunknown(axi_rready)) report("axi_rready", $sformatf("%b", axi_rready));
    if (cfgo_valid === 1'b1 && $isunknown(cfgo_data))
      report("cfgo_data", $sformatf("%b", cfgo_data));
    if (axi_arvalid === 1'b1 && $isunknown(address_bus))
      report("axi_ar bus", $sformatf("%b", address_bus));
    for (int camera = 0; camera < CAMERAS; camera++) begin
      if ($isunknown(pix_valid[camera]))
        report($sformatf("pix%0d_valid", camera), $sformatf("%b", pix_valid[camera]));
      if (pix_valid[camera] === 1'b1 && $isunknown({pix_sof[camera], pix_eot[camera], pix_data[camera]}))
        report($sformatf("pix%0d sof, eot, data", camera),
               $sformatf("%b", {pix_sof[camera], pix_eot[camera], pix_data[camera]}));
    end
  endtask

  always @(negedge core_clk) if (checking) sample();
  always @(negedge cfg_clk) if (checking) sample();

  // The check starts once both clocks have risen check_edges times in reset
  initial begin
    $timeformat(-9, 2, " ns", 0);
    void'($value$plusargs("cycles=%d", core_cycles));
    void'($value$plusargs("check_edges=%d", check_edges));
    #RESET_START;
    fork
      repeat (check_edges) @(posedge core_clk);
      repeat (check_edges) @(posedge cfg_clk);
    join
    if (core_rst_n !== 1'b0 || cfg_rst_n !== 1'b0) begin
      $display("FAIL  xcheck ldc_top: the check would start after the reset ended");
      $fatal(1);
    end
    check_from = $realtime;
    checking = 1'b1;
    wait (core_rst_n === 1'b1);
    repeat (core_cycles) @(posedge core_clk);
    #1ns;
    checking = 1'b0;
    if (failures != 0) begin
      $display("FAIL  xcheck ldc_top: %0d unknown control outputs in %0d samples from %0t",
               failures, samples, check_from);
      $fatal(1);
    end
    if (samples == 0) begin
      $display("FAIL  xcheck ldc_top: no samples");
      $fatal(1);
    end
    $display("PASS  xcheck ldc_top: control outputs known in %0d samples from %0t to %0t, %0d core_clk cycles after release",
             samples, check_from, $realtime, core_cycles);
    $finish;
  end
endmodule
