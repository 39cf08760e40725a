`timescale 1ns / 1ps

module bist_netlist_tb;

  `include "dut.svh"
  `include "tap.svh"

  localparam real CORE_PERIOD = 1.111;
  localparam int  CYCLE_LIMIT = 40000;
  localparam int  MACROS = 12;

  localparam string MACRO_NAMES [MACROS] = '{
    "u_dir0", "u_dir1", "u_dir2", "u_dir3", "u_tag0", "u_tag1", "u_tag2", "u_tag3",
    "u_repl", "u_pay0", "u_pay1", "u_pay2"
  };

  longint cycle = 0;
  longint start_cycle;
  longint done_cycle;
  logic [127:0] status;
  logic [127:0] ignored;
  logic [11:0]  fail;
  int polls;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    ctrl_phase <= !ctrl_phase;
  end

  initial begin
    // resets are held for a few cycles of every clock
    repeat (16) @(posedge core_clk);
    tap_idle(2);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    tap_trst_n = 1'b1;
    tap_reset();

    tap_instruction(4'h1);
    tap_data(32, '0, status);
    if (status[31:0] !== 32'h0D15_0001)
      $error("IDCODE reads %h", status[31:0]);

    tap_instruction(4'h2);
    tap_data(1, 128'd1, ignored);
    start_cycle = cycle - longint'(0.5 * TCK_PERIOD / CORE_PERIOD);
    tap_instruction(4'h3);

    // done and pass are read until done is set
    polls = 0;
    done_cycle = 0;
    while (done_cycle == 0 && cycle - start_cycle < CYCLE_LIMIT) begin
      longint capture_cycle;
      capture_cycle = cycle + longint'(2.5 * TCK_PERIOD / CORE_PERIOD);
      tap_data(2, '0, status);
      polls++;
      if (status[0] === 1'b1)
        done_cycle = capture_cycle;
      else if (status[0] !== 1'b0)
        $error("BIST_STATUS done reads %b", status[0]);
    end
    if (done_cycle == 0) begin
      $error("BIST FAIL: not done after %0d core cycles", cycle - start_cycle);
      $finish;
    end

    tap_data(110, '0, status);
    fail = status[13:2];
    for (int macro = 0; macro < MACROS; macro++) begin
      if (fail[macro] !== 1'b0)
        $display("macro %s failed, first at address 0x%02h", MACRO_NAMES[macro], status[14 + 8 * macro +: 8]);
    end
    $display("FIGURE bist_cycles %0d", done_cycle - start_cycle);
    $display("BIST run: done %b pass %b fail %b after %0d core cycles (%0d polls)",
             status[0], status[1], fail, done_cycle - start_cycle, polls);
    if (status[1:0] === 2'b11 && fail === '0 && done_cycle - start_cycle <= CYCLE_LIMIT)
      $display("BIST PASS: %0d macros", MACROS);
    else
      $error("BIST FAIL");
    $finish;
  end

endmodule
