`timescale 1ns / 1ps
module scan_shift_tb;

  `include "chain_table.svh"

  // The two clocks run at different periods, so a flop on the wrong clock
  // puts its chain out of step.
  localparam real CLK_PERIOD = 10.0;
  localparam real HCLK_PERIOD = 14.0;
  localparam int PASSES = 2;
  localparam int WALK_BITS = 32;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  bit pattern [PASSES][CHAINS][PATTERN_BITS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_pass [CHAINS];
  int first_cycle [CHAINS];
  bit first_expected [CHAINS];

  scan_harness u_harness (
    .clk      (clk),
    .hclk     (hclk),
    .rst_n    (rst_n),
    .hresetn  (hresetn),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // PATTERNS
  // A 0011 walk, then a PRBS seeded for each chain and pass. The PRBS part
  // catches a length error of any multiple of four and two chains swapped.
  initial begin
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic [30:0] lfsr;
        lfsr = 31'h2545F491 ^ (31'(chain + 1) * 31'h9E37) ^ (31'(pass) << 24);
        for (int index = 0; index < PATTERN_BITS; index++) begin
          if (index < WALK_BITS) begin
            pattern[pass][chain][index] = index[1];
          end else begin
            pattern[pass][chain][index] = lfsr[30] ^ lfsr[27];
            lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
          end
        end
      end
    end
  end

  // FLUSH OF ONE CLOCK'S CHAINS
  // scan_in changes a quarter period after the rising edge and scan_out is
  // read three quarters after it, clear of both edges.
  task automatic flush(input int domain, input int pass);
    int cycles;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_DOMAIN[chain] == domain && CHAIN_LATENCY[chain] + PATTERN_BITS > cycles)
        cycles = CHAIN_LATENCY[chain] + PATTERN_BITS;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (domain == 0) begin
        @(posedge clk);
        #(CLK_PERIOD / 4);
      end else begin
        @(posedge hclk);
        #(HCLK_PERIOD / 4);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_DOMAIN[chain] == domain)
          scan_in[chain] = cycle < PATTERN_BITS ? pattern[pass][chain][cycle] : 1'b0;
      end
      if (domain == 0)
        #(CLK_PERIOD / 2);
      else
        #(HCLK_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        bit expected;
        if (CHAIN_DOMAIN[chain] != domain)
          continue;
        index = cycle - CHAIN_LATENCY[chain];
        if (index < 0 || index >= PATTERN_BITS)
          continue;
        expected = pattern[pass][chain][index] ^ CHAIN_PARITY[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0) begin
            first_pass[chain] = pass;
            first_cycle[chain] = cycle;
            first_expected[chain] = expected;
          end
          mismatches[chain]++;
        end
      end
    end
  endtask

  // PASSES
  // Shift does not depend on the resets, so the first pass holds them off
  // and the second holds them on.
  initial begin
    bit failed;
    for (int pass = 0; pass < PASSES; pass++) begin
      rst_n = pass == 0;
      hresetn = pass == 0;
      fork
        flush(0, pass);
        flush(1, pass);
      join
    end

    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] == PASSES * PATTERN_BITS) begin
        $display("SCAN chain %0d flops %0d latency %0d parity %0d compared %0d PASS",
                 chain, CHAIN_FLOPS[chain], CHAIN_LATENCY[chain], CHAIN_PARITY[chain], compared[chain]);
      end else begin
        failed = 1'b1;
        $display("SCAN chain %0d flops %0d latency %0d parity %0d compared %0d FAIL mismatches %0d first at pass %0d cycle %0d bit %0d expected %0b",
                 chain, CHAIN_FLOPS[chain], CHAIN_LATENCY[chain], CHAIN_PARITY[chain], compared[chain],
                 mismatches[chain], first_pass[chain], first_cycle[chain],
                 first_cycle[chain] - CHAIN_LATENCY[chain], first_expected[chain]);
      end
    end
    $display("SCAN pattern %0d bits, %0d passes", PATTERN_BITS, PASSES);
    $display("SCAN RESULT %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
