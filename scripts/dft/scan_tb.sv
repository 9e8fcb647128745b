// Scan shift through every chain of a routed netlist
module scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_params.svh"

  localparam int CYCLES = 2 * LONGEST + 32;
  localparam int RESET_CYCLES = 16;

  logic [CLOCKS-1:0] clock = '0;
  logic [RESETS-1:0] reset_n = '1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  // Shift clocks, 40 ns on every port, offset from each other
  always #20 clock[0] = ~clock[0];
  if (CLOCKS > 1) begin : g_second_clock
    initial begin
      #7;
      forever #20 clock[1] = ~clock[1];
    end
  end

  bit shifting = 1'b0;
  bit sent [CHAINS][CYCLES];
  bit seen [CHAINS][CYCLES];
  int count [CHAINS];
  logic [31:0] state [CHAINS];
  int seed = 1;

  function automatic bit next_bit(int chain);
    logic [31:0] value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  function automatic void step(int clock_index);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_CLOCK[chain] == clock_index && count[chain] < CYCLES) begin
        seen[chain][count[chain]] = scan_out[chain];
        sent[chain][count[chain]] = next_bit(chain);
        scan_in[chain] = sent[chain][count[chain]];
        count[chain]++;
      end
    end
  endfunction

  for (genvar index = 0; index < CLOCKS; index++) begin : g_shift
    always @(negedge clock[index]) if (shifting) step(index);
  end

  function automatic bit finished();
    for (int chain = 0; chain < CHAINS; chain++) if (count[chain] < CYCLES) return 1'b0;
    return 1'b1;
  endfunction

  int failed_chains = 0;
  int bits_compared = 0;

  initial begin
    bit reset_first;
    string run;
    void'($value$plusargs("seed=%d", seed));
    reset_first = $test$plusargs("reset_first");
    run = reset_first ? {LEVEL, " from reset"} : LEVEL;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (seed * 32'h0101_0101) ^ (chain * 32'h85eb_ca6b);
      if (state[chain] == 0) state[chain] = 1;
      count[chain] = 0;
    end

    // Functional reset, then shift mode while the ports are still asserted
    if (reset_first) begin
      test_mode = 1'b0;
      scan_en = 1'b0;
      reset_n = '0;
      repeat (RESET_CYCLES) @(negedge clock[0]);
      test_mode = 1'b1;
      scan_en = 1'b1;
      @(negedge clock[0]);
      reset_n = '1;
    end else begin
      repeat (2) @(negedge clock[0]);
    end
    #1 shifting = 1'b1;

    while (!finished()) @(negedge clock[0]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int errors = 0;
      automatic int first_error = -1;
      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
        bits_compared++;
        if (seen[chain][cycle] != (sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin
          if (errors == 0) first_error = cycle;
          errors++;
        end
      end
      if (errors != 0) begin
        failed_chains++;
        $display("chain %0d length %0d: %0d of %0d bits differ, first at shift %0d",
                 chain, LENGTH[chain], errors, CYCLES - LENGTH[chain], first_error);
      end else begin
        $display("chain %0d length %0d: %0d bits out as shifted in", chain, LENGTH[chain],
                 CYCLES - LENGTH[chain]);
      end
    end

    if (failed_chains != 0) begin
      $display("FAIL  scan shift %s: %0d of %0d chains wrong", run, failed_chains, CHAINS);
      $fatal(1);
    end
    $display("PASS  scan shift %s: %0d chains, %0d bits compared", run, CHAINS, bits_compared);
    $finish;
  end

  // Time-out
  initial begin
    #(40 * (CYCLES + 4 * RESET_CYCLES));
    $display("FAIL  scan shift %s: timed out", LEVEL);
    $fatal(1);
  end
endmodule
