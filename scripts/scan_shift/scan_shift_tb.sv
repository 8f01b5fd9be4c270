// Scan shift through every chain of a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_parameters.svh"

  // Walking one, walking zero and a random word
  localparam int WALK_BITS = 9;
  localparam int RANDOM_BITS = 64;
  localparam int PATTERN_BITS = 2 * WALK_BITS + RANDOM_BITS;
  localparam int TAIL_BITS = 8;

  logic [CLOCKS-1:0] clocks = '0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  bit   pattern  [CHAINS][PATTERN_BITS];
  logic observed [CHAINS][$];
  int   cycles   [CLOCKS];
  int   failures = 0;
  int unsigned seed = 1;

  function automatic bit shifted_in(int chain, int cycle);
    return cycle >= 0 && cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
  endfunction

  // Whether scan_out shows the input delayed by the given shifts, over cycles first to last - 1
  function automatic bit follows(int chain, int delay, bit inverts, int first, int last);
    for (int cycle = first; cycle < last; cycle++) begin
      if (observed[chain][cycle] !== (shifted_in(chain, cycle - delay) ^ inverts)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic shift(int clock);
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_CLOCK[chain] == clock && CHAIN_LENGTH[chain] > length) begin
        length = CHAIN_LENGTH[chain];
      end
    end
    cycles[clock] = length + PATTERN_BITS + TAIL_BITS;

    // Drive while the clock is low, sample just before the rising edge
    for (int cycle = 0; cycle < cycles[clock]; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_CLOCK[chain] == clock) begin
          scan_in[chain] = shifted_in(chain, cycle);
        end
      end
      #(CLOCK_PERIOD[clock] / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_CLOCK[chain] == clock) begin
          observed[chain].push_back(scan_out[chain]);
        end
      end
      #(CLOCK_PERIOD[clock] / 4);
      clocks[clock] = 1'b1;
      #(CLOCK_PERIOD[clock] / 2);
      clocks[clock] = 1'b0;
    end
  endtask

  task automatic judge(int chain);
    int length = CHAIN_LENGTH[chain];
    bit inverts = CHAIN_INVERTS[chain];
    int last = cycles[CHAIN_CLOCK[chain]];
    int unknown = 0;
    string found = "";

    if (follows(chain, length, inverts, length, last)) begin
      $display("chain %2d (%s): %0d flops, %s, pattern out after %0d shifts: pass", chain,
               CLOCK_NAME[CHAIN_CLOCK[chain]], length, inverts ? "inverted" : "true", length);
      return;
    end

    // Look for the pattern at another delay or polarity, to name the fault
    for (int delay = 0; delay + PATTERN_BITS <= last && found == ""; delay++) begin
      for (int polarity = 0; polarity < 2 && found == ""; polarity++) begin
        if (follows(chain, delay, polarity[0], delay, delay + PATTERN_BITS)) begin
          found = $sformatf("the pattern comes out %s after %0d shifts",
                            polarity[0] ? "inverted" : "true", delay);
        end
      end
    end
    for (int cycle = length; cycle < last; cycle++) begin
      if ($isunknown(observed[chain][cycle])) begin
        unknown++;
      end
    end
    if (found == "") begin
      found = $sformatf("no shifted copy of the pattern, %0d of %0d outputs unknown", unknown, last - length);
    end
    failures++;
    $error("chain %2d (%s): expected %0d flops, %s, but %s", chain, CLOCK_NAME[CHAIN_CLOCK[chain]], length,
           inverts ? "inverted" : "true", found);
  endtask

  initial begin
    int flops;
    flops = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < WALK_BITS; bit_index++) begin
        pattern[chain][bit_index] = bit_index == WALK_BITS / 2;
        pattern[chain][WALK_BITS + bit_index] = bit_index != WALK_BITS / 2;
      end
      for (int bit_index = 0; bit_index < RANDOM_BITS; bit_index++) begin
        pattern[chain][2 * WALK_BITS + bit_index] = $urandom_range(1);
      end
    end

    // One clock at a time, so that a flop on the wrong clock breaks its chain
    #(1);
    for (int clock = 0; clock < CLOCKS; clock++) begin
      shift(clock);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      judge(chain);
      flops += CHAIN_LENGTH[chain];
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS %s: %0d chains, %0d flops, seed %0d", DESIGN, CHAINS, flops, seed);
    end else begin
      $display("SCAN SHIFT FAIL %s: %0d of %0d chains", DESIGN, failures, CHAINS);
    end
    $finish;
  end

endmodule
