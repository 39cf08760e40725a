`timescale 1ns / 1ps

module xprop_tb;

  `include "dut.svh"
  `include "tap.svh"

  localparam real CORE_PERIOD = 1.111;
  localparam int  RESET_CYCLES = 16;
  localparam int  FIRST_CHECK = 10;
  localparam int  TIMEOUT = 200;

  localparam int CONTROLS = 12;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "xb_lreq_credit", "xb_rreq_credit", "xb_prsp_credit", "xb_fwd_valid", "xb_rsp_valid",
    "axi_awready", "axi_wready", "axi_arready", "axi_bvalid", "axi_rvalid", "irq", "tap_tdo"
  };

  logic ctrl_phase_seen = 1'b0;
  logic checking = 1'b0;
  logic skip_ctrl_reset;
  int cycle = 0;
  int checked = 0;
  int unknown = 0;
  int unknown_cycles [CONTROLS] = '{default: 0};
  logic [31:0] read_data;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  // a core edge is also a ctrl_clk edge when ctrl_phase was high one edge before
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    ctrl_phase_seen <= ctrl_phase;
    ctrl_phase <= !ctrl_phase;
  end

  function automatic logic [CONTROLS-1:0] control_unknown();
    logic [CONTROLS-1:0] result;
    result[0]  = $isunknown(xb_lreq_credit);
    result[1]  = $isunknown(xb_rreq_credit);
    result[2]  = $isunknown(xb_prsp_credit);
    result[3]  = $isunknown(xb_fwd_valid) || (xb_fwd_valid === 1'b1 && $isunknown(xb_fwd_data));
    result[4]  = $isunknown(xb_rsp_valid) || (xb_rsp_valid === 1'b1 && $isunknown(xb_rsp_data));
    result[5]  = $isunknown(axi_awready);
    result[6]  = $isunknown(axi_wready);
    result[7]  = $isunknown(axi_arready);
    result[8]  = $isunknown(axi_bvalid) || (axi_bvalid === 1'b1 && $isunknown(axi_bresp));
    result[9]  = $isunknown(axi_rvalid) || (axi_rvalid === 1'b1 && $isunknown({axi_rdata, axi_rresp}));
    result[10] = $isunknown(irq);
    result[11] = $isunknown(tap_tdo);
    return result;
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      logic [CONTROLS-1:0] found;
      found = control_unknown();
      checked++;
      for (int i = 0; i < CONTROLS; i++) begin
        if (found[i]) begin
          if (unknown < 10)
            $display("cycle %0d: %s is unknown", cycle, CONTROL_NAMES[i]);
          unknown++;
          unknown_cycles[i]++;
        end
      end
    end
  end

  task automatic wait_ctrl_edge();
    do
      @(posedge core_clk);
    while (!ctrl_phase_seen);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    logic address_done;
    logic data_done;
    int waited;
    address_done = 1'b0;
    data_done = 1'b0;
    @(negedge core_clk);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_bready = 1'b1;
    waited = 0;
    while (!(address_done && data_done) && waited < TIMEOUT) begin
      wait_ctrl_edge();
      if (axi_awvalid && axi_awready === 1'b1) address_done = 1'b1;
      if (axi_wvalid && axi_wready === 1'b1) data_done = 1'b1;
      @(negedge core_clk);
      if (address_done) axi_awvalid = 1'b0;
      if (data_done) axi_wvalid = 1'b0;
      waited++;
    end
    do begin
      wait_ctrl_edge();
      waited++;
    end while (axi_bvalid !== 1'b1 && waited < TIMEOUT);
    @(negedge core_clk);
    axi_bready = 1'b0;
    if (waited >= TIMEOUT)
      $error("write to 0x%03h not answered", address);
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

  initial begin
    // the negative run leaves the control reset unasserted
    skip_ctrl_reset = $test$plusargs("skip_ctrl_reset");
    if (skip_ctrl_reset)
      ctrl_rst_n = 1'b1;

    repeat (FIRST_CHECK) @(posedge core_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - FIRST_CHECK) @(posedge core_clk);
    tap_idle(1);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    tap_trst_n = 1'b1;

    // array initialization and the credit grants
    repeat (400) @(posedge core_clk);

    axi_write(16'h010, 32'h0000_00FF);
    axi_read(16'h000, read_data);
    if (read_data !== 32'h0001_0500)
      $error("VERSION reads %h", read_data);
    axi_read(16'h008, read_data);
    if (read_data[0] !== 1'b1)
      $error("STATUS reads %h, the arrays are not initialized", read_data);

    tap_reset();
    tap_instruction(4'h1);
    tap_idle(4);
    repeat (100) @(posedge core_clk);

    checking = 1'b0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_cycles[i] > 0)
        $display("%s unknown in %0d cycles", CONTROL_NAMES[i], unknown_cycles[i]);
    end
    if (unknown == 0)
      $display("XPROP PASS: %0d control outputs known in %0d cycles after reset", CONTROLS, checked);
    else
      $error("XPROP FAIL: %0d unknown control outputs in %0d cycles", unknown, checked);
    $finish;
  end

endmodule
