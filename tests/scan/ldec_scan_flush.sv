`timescale 1ns/1ps

module ldec_scan_flush #(
  parameter int                CHAINS = 5,
  parameter logic [CHAINS-1:0] RING_CHAINS = '0
) (
  output logic              clk,
  output logic              ring_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real SHIFT_PERIOD = 50.0;
  localparam int  PATTERN = 656;
  localparam int  RANDOM_START = 144;
  localparam int  SEARCH = 64;

  int length [CHAINS];
  bit stream [CHAINS][PATTERN];
  bit captured [];
  int depth = 0;
  int failed = 0;

  // zeros, a walking one, ones with a walking zero, 0011, then a stream of its own for each chain
  function automatic void make_stream(int chain);
    logic [31:0] lfsr;
    lfsr = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    for (int index = 0; index < PATTERN; index++) begin
      if (index < 48)
        stream[chain][index] = index == 16;
      else if (index < 80)
        stream[chain][index] = index != 64;
      else if (index < RANDOM_START)
        stream[chain][index] = (index % 4) >= 2;
      else begin
        stream[chain][index] = lfsr[0];
        lfsr = (lfsr >> 1) ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
      end
    end
  endfunction

  // One clock shifts while the other is held low, so that a flop on the wrong clock holds its bit
  // and shows as a mismatch.
  task automatic shift(bit ring);
    int cycles;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (RING_CHAINS[chain] == ring && length[chain] + PATTERN + SEARCH > cycles)
        cycles = length[chain] + PATTERN + SEARCH;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (RING_CHAINS[chain] == ring) begin
          captured[chain * depth + cycle] = scan_out[chain];
          scan_in[chain] = cycle < PATTERN ? stream[chain][cycle] : 1'b0;
        end
      end
      #(SHIFT_PERIOD / 2);
      if (ring)
        ring_clk = 1'b1;
      else
        clk = 1'b1;
      #(SHIFT_PERIOD / 2);
      clk = 1'b0;
      ring_clk = 1'b0;
    end
  endtask

  // the first delay at which the whole pattern comes out intact
  function automatic int measured_length(int chain);
    for (int delay = 0; delay <= length[chain] + SEARCH; delay++) begin
      bit intact;
      intact = 1'b1;
      for (int index = 0; index < PATTERN && intact; index++)
        intact = captured[chain * depth + delay + index] == stream[chain][index];
      if (intact)
        return delay;
    end
    return -1;
  endfunction

  task automatic judge(int chain);
    int measured;
    int errors;
    int first;
    string clock_name;
    measured = measured_length(chain);
    errors = 0;
    first = -1;
    for (int index = 0; index < PATTERN; index++) begin
      if (captured[chain * depth + length[chain] + index] != stream[chain][index]) begin
        if (errors == 0)
          first = index;
        errors++;
      end
    end
    clock_name = RING_CHAINS[chain] ? "ring_clk" : "clk";
    if (measured == length[chain] && errors == 0)
      $display("chain %0d %s traced %0d measured %0d pass", chain, clock_name, length[chain], measured);
    else begin
      failed++;
      $display("chain %0d %s traced %0d measured %s errors %0d first at bit %0d FAIL", chain, clock_name, length[chain],
               measured < 0 ? "none" : $sformatf("%0d", measured), errors, first);
    end
  endtask

  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string argument;
      int found;
      argument = $sformatf("length%0d=%%d", chain);
      found = $value$plusargs(argument, length[chain]);
      if (found == 0 || length[chain] < 1) begin
        $display("SCAN FAIL no traced length for chain %0d", chain);
        $finish;
      end
      make_stream(chain);
      if (length[chain] + PATTERN + SEARCH > depth)
        depth = length[chain] + PATTERN + SEARCH;
    end
    captured = new[CHAINS * depth];

    shift(1'b0);
    shift(1'b1);

    for (int chain = 0; chain < CHAINS; chain++)
      judge(chain);
    if (failed == 0)
      $display("SCAN PASS %0d chains", CHAINS);
    else
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
