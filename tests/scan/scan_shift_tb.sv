`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  // PHASES
  // Zeros flush every chain, then a single one walks through, then 0011 repeats.
  localparam int FLUSH = LONGEST + MARGIN;
  localparam int WALK_END = 2 * FLUSH + 1;
  localparam int CYCLES = WALK_END + FLUSH;

  // Both clocks start high, so the first event is a falling edge and edge n takes bit n.
  logic clk = 1'b1;
  logic pclk = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "dut.svh"

  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  function automatic logic pattern(int cycle);
    if (cycle < 0) return 1'bx;
    if (cycle == FLUSH) return 1'b1;
    if (cycle >= WALK_END) return ((cycle - WALK_END) >> 1) & 1;
    return 1'b0;
  endfunction

  int mismatches [CHAINS];
  int arrival [CHAINS];
  logic polarity [CHAINS];

  initial begin
    int failed;
    logic expected;

    foreach (arrival[chain]) begin
      arrival[chain] = -1;
      mismatches[chain] = 0;
    end

    // SHIFT
    // The output before edge n is compared with the bit that entered LENGTH edges earlier.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle == FLUSH) polarity[chain] = scan_out[chain];
        if (cycle > FLUSH && cycle <= WALK_END && arrival[chain] < 0 && !$isunknown(polarity[chain])
            && scan_out[chain] === !polarity[chain])
          arrival[chain] = cycle - FLUSH;
        if (cycle >= LENGTH[chain]) begin
          expected = pattern(cycle - LENGTH[chain]) ^ INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end
      scan_in = {CHAINS{pattern(cycle)}};
    end

    // RESULTS
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d measured %0d inverted %0d measured %s mismatches %0d", chain, LENGTH[chain],
               arrival[chain], INVERTED[chain], $isunknown(polarity[chain]) ? "x" : (polarity[chain] ? "1" : "0"),
               mismatches[chain]);
      if (mismatches[chain] || arrival[chain] != LENGTH[chain] || polarity[chain] !== INVERTED[chain]) failed++;
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL");
      $error("%0d of %0d chains failed", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
