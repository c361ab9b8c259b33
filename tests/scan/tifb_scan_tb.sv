`timescale 1ns / 1ps

module tifb_scan_tb;

  localparam real PERIOD     = 40.0;  // 25 MHz on both clocks
  localparam real RING_SHIFT = 13.0;  // clk_ring phase against clk_core
  localparam int  MARGIN     = 300;   // pattern bits checked past the longest chain
  localparam int  MAX_BITS   = 4096;

  logic       clk_core = 1'b0;
  logic       clk_ring = 1'b0;
  logic       rst_core_n = 1'b1;
  logic       rst_ring_n = 1'b1;
  logic       scan_en    = 1'b1;
  logic       test_mode  = 1'b1;
  logic [7:0] scan_in    = 8'h00;
  logic [7:0] scan_out;

  // DEVICE
  // Functional inputs are left open, because in shift only SCD reaches a flop.
  tifb dut (
    .clk_core, .clk_ring, .rst_core_n, .rst_ring_n,
    .scan_en, .test_mode, .scan_in, .scan_out
  );

  initial begin
    #(PERIOD / 2.0);
    forever #(PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(PERIOD / 2.0 + RING_SHIFT);
    forever #(PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // CHAIN LENGTHS
  int lengths [8];
  int shift_cycles;

  initial begin
    string path;
    int    handle, chain, length, longest;
    foreach (lengths[k]) lengths[k] = -1;
    if (!$value$plusargs("chains=%s", path)) path = "chains.txt";
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("SCANCHECK FAIL: cannot read chain lengths from %s", path);
      $fatal(1);
    end
    while ($fscanf(handle, "%d %d", chain, length) == 2)
      if (chain >= 0 && chain < 8) lengths[chain] = length;
    $fclose(handle);
    longest = 0;
    foreach (lengths[k]) if (lengths[k] > longest) longest = lengths[k];
    shift_cycles = longest + MARGIN;
    if (shift_cycles > MAX_BITS) begin
      $display("SCANCHECK FAIL: chain of %0d flops is longer than the bench allows", longest);
      $fatal(1);
    end
  end

  // PATTERNS
  // One 31-bit maximal-length LFSR per chain, each from its own seed.
  bit pattern [8][MAX_BITS];

  initial begin
    for (int k = 0; k < 8; k++) begin
      logic [30:0] state = 31'h1234567 + 31'(k * 32'h9E3779B);
      for (int n = 0; n < MAX_BITS; n++) begin
        pattern[k][n] = state[0];
        state = {state[0] ^ state[3], state[30:1]};
      end
    end
  end

  // SHIFT
  // Each falling edge reads the bit that came out at the rising edge before,
  // then puts the next pattern bit on scan_in.
  int cycles [8];
  int checked [8];
  int mismatches [8];
  int first_mismatch [8];

  initial begin
    for (int k = 0; k < 8; k++) begin
      cycles[k] = 0;
      checked[k] = 0;
      mismatches[k] = 0;
      first_mismatch[k] = -1;
    end
  end

  task automatic shift_step(input int k);
    int n = cycles[k];
    if (lengths[k] > 0 && n >= lengths[k] && n < shift_cycles) begin
      checked[k]++;
      if (scan_out[k] !== pattern[k][n - lengths[k]]) begin
        mismatches[k]++;
        if (first_mismatch[k] < 0) first_mismatch[k] = n;
      end
    end
    scan_in[k] = pattern[k][n];
    cycles[k] = n + 1;
  endtask

  always @(negedge clk_core) for (int k = 0; k < 7; k++) shift_step(k);
  always @(negedge clk_ring) shift_step(7);

  // RESULT
  initial begin
    int failed = 0;
    #1;
    wait (cycles[0] > shift_cycles && cycles[7] > shift_cycles);
    for (int k = 0; k < 8; k++) begin
      bit pass;
      pass = lengths[k] > 0 && checked[k] == shift_cycles - lengths[k] && mismatches[k] == 0;
      if (!pass) failed++;
      if (lengths[k] <= 0)
        $display("chain %0d: no length traced  FAIL", k);
      else if (pass)
        $display("chain %0d: %5d flops, %4d bits out unchanged  PASS", k, lengths[k], checked[k]);
      else
        $display("chain %0d: %5d flops, %4d of %4d bits wrong, first at shift %0d  FAIL",
                 k, lengths[k], mismatches[k], checked[k], first_mismatch[k]);
    end
    if (failed == 0) $display("SCANCHECK PASS: 8 chains");
    else $display("SCANCHECK FAIL: %0d of 8 chains", failed);
    $fflush();
    if (failed == 0) $finish(0);
    else $fatal(1);
  end

endmodule
