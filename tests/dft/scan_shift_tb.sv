`timescale 1ns / 1ps

module scan_shift_tb;

  `include "dut.svh"
  `include "chains.svh"

  localparam real SHIFT_PERIOD = 10.0;
  localparam int  PATTERN_BITS = 96;

  int longest;
  int compared [CHAINS];
  int errors [CHAINS];
  int total_errors;

  // A single one at the chain's own offset shows the length and the port order,
  // and 0011 repeated shows every transition through every cell.
  function automatic logic stream_bit(int chain, int position);
    if (position < 32)
      return position == chain;
    return ((position - 32) % 4) >= 2;
  endfunction

  always #(SHIFT_PERIOD / 2) core_clk = !core_clk;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
      compared[chain] = 0;
      errors[chain] = 0;
    end

    test_mode = 1'b1;
    scan_en = 1'b1;
    ctrl_phase = 1'b0;

    // scan_in changes and scan_out is sampled at the falling edge
    for (int edge_count = 0; edge_count < longest + PATTERN_BITS; edge_count++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = edge_count - CHAIN_LENGTH[chain];
        if (position >= 0 && position < PATTERN_BITS) begin
          logic expected;
          expected = stream_bit(chain, position) ^ CHAIN_INVERTING[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4)
              $display("chain %0d: bit %0d after %0d shifts is %b, expected %b",
                       chain, position, edge_count, scan_out[chain], expected);
            errors[chain]++;
          end
        end
        scan_in[chain] = edge_count < PATTERN_BITS ? stream_bit(chain, edge_count) : 1'b0;
      end
    end

    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d cells, %0d lockups, inverting %0d, %0d bits compared, %0d wrong",
               chain, CHAIN_LENGTH[chain], CHAIN_LOCKUPS[chain], CHAIN_INVERTING[chain],
               compared[chain], errors[chain]);
      total_errors += errors[chain];
    end
    if (total_errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles at %.0f ns", CHAINS, longest + PATTERN_BITS, SHIFT_PERIOD);
    end else begin
      $error("SCAN SHIFT FAIL: %0d wrong bits", total_errors);
    end
    $finish;
  end

endmodule
