`timescale 1ns / 1ps

module version_tb;

  `include "dut.svh"
  `include "tap.svh"

  localparam real         CORE_PERIOD = 1.111;
  localparam int          TIMEOUT = 200;
  localparam logic [31:0] VERSION = 32'h0001_0500;

  // net of each wrapper's driving tie cell, by its name in the flat netlist
  `define VERSION_NET(k, net) \
    k: if (apply) force dut.net = flip_level[k]; else release dut.net;

  logic ctrl_phase_seen = 1'b0;
  logic [31:0] flip_level;
  logic [31:0] read_data;
  int skip_force;
  int wrong;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  // a core edge is also a ctrl_clk edge when ctrl_phase was high one edge before
  always @(posedge core_clk) begin
    ctrl_phase_seen <= ctrl_phase;
    ctrl_phase <= !ctrl_phase;
  end

  task automatic wait_ctrl_edge();
    do
      @(posedge core_clk);
    while (!ctrl_phase_seen);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    int waited;
    @(negedge core_clk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    waited = 0;
    do begin
      wait_ctrl_edge();
      waited++;
    end while (axi_arready !== 1'b1 && waited < TIMEOUT);
    @(negedge core_clk);
    axi_arvalid = 1'b0;
    do begin
      wait_ctrl_edge();
      waited++;
    end while (axi_rvalid !== 1'b1 && waited < TIMEOUT);
    data = axi_rdata;
    @(negedge core_clk);
    axi_rready = 1'b0;
    if (waited >= TIMEOUT)
      $error("read of 0x%03h not answered", address);
  endtask

  task automatic drive_bit(input int k, input bit apply);
    case (k)
      `VERSION_NET(0, \u_regs.g_version[0].u_version_bit.level )
      `VERSION_NET(1, \u_regs.g_version[1].u_version_bit.level )
      `VERSION_NET(2, \u_regs.g_version[2].u_version_bit.level )
      `VERSION_NET(3, \u_regs.g_version[3].u_version_bit.level )
      `VERSION_NET(4, \u_regs.g_version[4].u_version_bit.level )
      `VERSION_NET(5, \u_regs.g_version[5].u_version_bit.level )
      `VERSION_NET(6, \u_regs.g_version[6].u_version_bit.level )
      `VERSION_NET(7, \u_regs.g_version[7].u_version_bit.level )
      `VERSION_NET(8, \u_regs.g_version[8].u_version_bit.level )
      `VERSION_NET(9, \u_regs.g_version[9].u_version_bit.level )
      `VERSION_NET(10, \u_regs.g_version[10].u_version_bit.level )
      `VERSION_NET(11, \u_regs.g_version[11].u_version_bit.level )
      `VERSION_NET(12, \u_regs.g_version[12].u_version_bit.level )
      `VERSION_NET(13, \u_regs.g_version[13].u_version_bit.level )
      `VERSION_NET(14, \u_regs.g_version[14].u_version_bit.level )
      `VERSION_NET(15, \u_regs.g_version[15].u_version_bit.level )
      `VERSION_NET(16, \u_regs.g_version[16].u_version_bit.level )
      `VERSION_NET(17, \u_regs.g_version[17].u_version_bit.level )
      `VERSION_NET(18, \u_regs.g_version[18].u_version_bit.level )
      `VERSION_NET(19, \u_regs.g_version[19].u_version_bit.level )
      `VERSION_NET(20, \u_regs.g_version[20].u_version_bit.level )
      `VERSION_NET(21, \u_regs.g_version[21].u_version_bit.level )
      `VERSION_NET(22, \u_regs.g_version[22].u_version_bit.level )
      `VERSION_NET(23, \u_regs.g_version[23].u_version_bit.level )
      `VERSION_NET(24, \u_regs.g_version[24].u_version_bit.level )
      `VERSION_NET(25, \u_regs.g_version[25].u_version_bit.level )
      `VERSION_NET(26, \u_regs.g_version[26].u_version_bit.level )
      `VERSION_NET(27, \u_regs.g_version[27].u_version_bit.level )
      `VERSION_NET(28, \u_regs.g_version[28].u_version_bit.level )
      `VERSION_NET(29, \u_regs.g_version[29].u_version_bit.level )
      `VERSION_NET(30, \u_regs.g_version[30].u_version_bit.level )
      `VERSION_NET(31, \u_regs.g_version[31].u_version_bit.level )
      default: $error("no VERSION bit %0d", k);
    endcase
  endtask

  initial begin
    // the negative run leaves one bit unforced
    if (!$value$plusargs("skip_force=%d", skip_force))
      skip_force = -1;
    flip_level = ~VERSION;
    wrong = 0;

    repeat (16) @(posedge core_clk);
    tap_idle(2);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    tap_trst_n = 1'b1;
    repeat (20) @(posedge core_clk);

    axi_read(16'h000, read_data);
    $display("VERSION reads 0x%08h, expected 0x%08h", read_data, VERSION);
    if (read_data !== VERSION)
      wrong++;

    // each wrapper forced to the other value must flip its bit alone
    for (int k = 0; k < 32; k++) begin
      logic [31:0] expected;
      string action;
      expected = VERSION ^ (32'd1 << k);
      action = $sformatf("forced to %0d", flip_level[k]);
      if (k == skip_force)
        action = "left unforced";
      else
        drive_bit(k, 1'b1);
      axi_read(16'h000, read_data);
      if (k != skip_force)
        drive_bit(k, 1'b0);
      if (read_data === expected) begin
        $display("bit %0d: %s, read 0x%08h", k, action, read_data);
      end else begin
        $display("bit %0d: %s, read 0x%08h, expected 0x%08h, wrong", k, action, read_data, expected);
        wrong++;
      end
    end

    axi_read(16'h000, read_data);
    if (read_data !== VERSION) begin
      $display("VERSION reads 0x%08h after the forces are released", read_data);
      wrong++;
    end

    if (wrong == 0)
      $display("VERSION PASS: 0x%08h, and each of the 32 bits flips alone when its tie net is forced", VERSION);
    else
      $error("VERSION FAIL: %0d of 34 reads wrong", wrong);
    $finish;
  end

endmodule
