`timescale 1ns / 1ps

module dir_slice_bist_fail_tb;

  `include "dut.svh"
  `include "tap.svh"

  localparam int CYCLE_LIMIT = 40000;
  localparam int MACROS = 12;
  localparam int ARRAYS = 9;
  localparam logic [7:0] STUCK_ADDRESS = `FAKERAM_STUCK_ADDRESS;

  localparam string MACRO_NAMES [MACROS] = '{
    "directory 0", "directory 1", "directory 2", "directory 3", "RDC tags 0", "RDC tags 1", "RDC tags 2",
    "RDC tags 3", "replacement", "payload 0", "payload 1", "payload 2"
  };

  real period_ns = 1.111;
  longint cycle = 0;
  int errors = 0;
  logic [127:0] status;
  logic [11:0] fail;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(0.25);
    forever #(period_ns / 2.0) core_clk = !core_clk;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    ctrl_phase <= !ctrl_phase;
    if (cycle > 2 * CYCLE_LIMIT) begin
      $display("ERROR watchdog: still running after %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  task automatic error(string text);
    $display("ERROR %s", text);
    errors++;
  endtask

  initial begin
    repeat (16) @(posedge core_clk);
    tap_idle(2);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    tap_trst_n = 1'b1;
    tap_reset();

    tap_instruction(4'h1);
    tap_data(32, '0, status);
    if (status[31:0] !== 32'h0D15_0001)
      error($sformatf("IDCODE reads %08h", status[31:0]));

    // run, then poll done
    tap_instruction(4'h2);
    tap_data(1, 128'd1, status);
    tap_instruction(4'h3);
    do tap_data(2, '0, status);
    while (status[0] !== 1'b1 && cycle < CYCLE_LIMIT);

    // every 256-word macro fails, first at the stuck word, and the register files pass
    tap_data(110, '0, status);
    fail = status[13:2];
    for (int macro = 0; macro < MACROS; macro++)
      if (fail[macro] !== 1'b0)
        $display("macro %0d (%s) failed, first at address 0x%02h", macro, MACRO_NAMES[macro], status[14 + 8 * macro +: 8]);
    if (status[0] !== 1'b1)
      error($sformatf("BIST not done after %0d cycles", cycle));
    if (status[1] !== 1'b0)
      error("BIST passed with a stuck cell in every 256-word macro");
    if (fail !== 12'h1FF)
      error($sformatf("fail bits %b, expected the nine 256-word macros alone", fail));
    for (int macro = 0; macro < ARRAYS; macro++)
      if (status[14 + 8 * macro +: 8] !== STUCK_ADDRESS)
        error($sformatf("%s first failed at 0x%02h, expected 0x%02h", MACRO_NAMES[macro], status[14 + 8 * macro +: 8],
                        STUCK_ADDRESS));

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
