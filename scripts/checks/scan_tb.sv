module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"

  localparam int PRINT_LIMIT = 20;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  // shift clock, 100 MHz
  always #5 clk = ~clk;

  bit pattern [CHAINS][CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int early [CHAINS];
  int printed = 0;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  initial begin
    logic [31:0] state;
    logic expected;
    logic seen;
    int failures;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = xorshift(state);
        pattern[chain][cycle] = state[16];
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      early[chain] = 0;
    end

    // a bit driven in cycle t leaves the chain in cycle t + LENGTH, inverted where the chain inverts;
    // every flop starts unknown, so the output must stay unknown until then
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #2.5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < LENGTH[chain]) begin
          if (!$isunknown(scan_out[OUTPUT[chain]]))
            early[chain]++;
          continue;
        end
        expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
        seen = scan_out[OUTPUT[chain]];
        compared[chain]++;
        if ($isunknown(seen))
          unknown[chain]++;
        else if (seen !== expected)
          mismatches[chain]++;
        if (seen !== expected && printed < PRINT_LIMIT) begin
          $display("ERROR chain %0d cycle %0d: scan_out[%0d] is %b, %b expected", chain, cycle, OUTPUT[chain],
            seen, expected);
          printed++;
        end
      end
    end

    failures = 0;
    $display("chain length inverted compared unknown mismatches early");
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      good = unknown[chain] == 0 && mismatches[chain] == 0 && early[chain] == 0 && compared[chain] > LENGTH[chain];
      $display("%5d %6d %8s %8d %7d %10d %5d  %s", chain, LENGTH[chain], INVERTED[chain] ? "yes" : "no",
        compared[chain], unknown[chain], mismatches[chain], early[chain], good ? "pass" : "FAIL");
      if (!good)
        failures++;
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "%0d chains failed", failures);
    end
    $finish;
  end

endmodule
