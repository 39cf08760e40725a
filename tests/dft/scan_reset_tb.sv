`timescale 1ns / 1ps

module scan_reset_tb;

  `include "dut.svh"
  `include "tap.svh"
  `include "chains.svh"
  `include "reset_cells.svh"

  localparam real SHIFT_PERIOD = 10.0;
  localparam real CORE_PERIOD = 1.111;

  logic test_mode_low;
  logic [63:0] read_value [REGISTERS];
  logic [2:0] ready_after_release;
  int wrong_flops;
  int wrong_registers;
  int changing;

  always #(SHIFT_PERIOD / 2) core_clk = !core_clk;

  // The capture constraints let a reset change take two core cycles to reach the
  // registers, so no capture edge may come sooner after it.
  realtime reset_changed = 0.0;
  int early_edges = 0;

  always @(core_rst_n or ctrl_rst_n)
    reset_changed = $realtime;

  always @(posedge core_clk) begin
    if (!scan_en && $realtime - reset_changed < 2 * CORE_PERIOD) begin
      $display("a reset changed %.3f ns before a capture edge", $realtime - reset_changed);
      early_edges++;
    end
  end

  initial begin
    // The negative run holds test_mode low, which leaves each synchronizer in its
    // reset path as it was before the bypass.
    test_mode_low = $test$plusargs("test_mode_low");
    test_mode = !test_mode_low;
    scan_en = 1'b1;
    ctrl_phase = 1'b1;
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    for (int register = 0; register < REGISTERS; register++)
      read_value[register] = '0;

    // TAP held in reset, so that its requests to the core are known
    tap_idle(2);

    // load every flop with 1
    for (int step = 0; step < LONGEST; step++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = CHAIN_LOAD[chain][step];
    end

    // The reset stages take the ports at one capture edge and reset the
    // registers at the next, so the first capture with both resets asserted
    // only loads the stages. The second, with both released, resets the
    // registers and the third releases them.
    @(negedge core_clk);
    scan_en = 1'b0;
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    @(negedge core_clk);
    @(negedge core_clk);
    ready_after_release = {axi_awready, axi_wready, axi_arready};

    // unload, scan_out sampled before each shift edge
    scan_en = 1'b1;
    for (int step = 0; step < LONGEST; step++) begin
      for (int check = 0; check < CHECKED; check++) begin
        if (CHECK_STEP[check] == step)
          read_value[CHECK_REGISTER[check]][CHECK_BIT[check]] = scan_out[CHECK_CHAIN[check]] ^ CHECK_FLIP[check];
      end
      @(negedge core_clk);
    end

    wrong_flops = 0;
    wrong_registers = 0;
    changing = 0;
    for (int register = 0; register < REGISTERS; register++) begin
      if (REGISTER_RESET[register] != REGISTER_RELEASE[register])
        changing++;
    end
    $display("%0d registers leave their reset value in the released cycle", changing);
    for (int register = 0; register < REGISTERS; register++) begin
      logic [63:0] mask;
      string verdict;
      mask = (64'd1 << REGISTER_BITS[register]) - 64'd1;
      if (read_value[register] === (REGISTER_RELEASE[register] & mask)) begin
        verdict = "released";
      end else begin
        wrong_registers++;
        for (int bit_index = 0; bit_index < REGISTER_BITS[register]; bit_index++) begin
          if (read_value[register][bit_index] !== REGISTER_RELEASE[register][bit_index])
            wrong_flops++;
        end
        verdict = read_value[register] === (REGISTER_RESET[register] & mask) ? "still in reset" : "wrong";
      end
      $display("%s: read 0x%0h, reset 0x%0h, expected 0x%0h, %s", REGISTER_NAME[register], read_value[register],
               REGISTER_RESET[register], REGISTER_RELEASE[register], verdict);
    end
    $display("axi ready outputs after the release: %b, expected 111", ready_after_release);

    if (wrong_registers == 0 && ready_after_release === 3'b111 && early_edges == 0)
      $display("SCAN RESET PASS: %0d flops of %0d registers and the axi ready outputs reset through the reset stages and released by the next capture",
               CHECKED, REGISTERS);
    else
      $error("SCAN RESET FAIL: %0d of %0d registers wrong (%0d flops), axi ready outputs %b, %0d capture edges too soon after a reset change",
             wrong_registers, REGISTERS, wrong_flops, ready_after_release, early_edges);
    $finish;
  end

endmodule
