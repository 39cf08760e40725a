localparam real TCK_PERIOD = 20.0;

// tdi and tms change while tck is low, tdo is sampled at the rising edge
task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
  tap_tms = tms;
  tap_tdi = tdi;
  #(TCK_PERIOD / 2);
  tdo = tap_tdo;
  tap_tck = 1'b1;
  #(TCK_PERIOD / 2);
  tap_tck = 1'b0;
endtask

task automatic tap_idle(input int steps);
  logic tdo;
  for (int i = 0; i < steps; i++)
    tap_step(1'b0, 1'b0, tdo);
endtask

task automatic tap_reset();
  logic tdo;
  for (int i = 0; i < 5; i++)
    tap_step(1'b1, 1'b0, tdo);
  tap_step(1'b0, 1'b0, tdo);
endtask

// from Run-Test/Idle back to Run-Test/Idle
task automatic tap_instruction(input logic [3:0] code);
  logic tdo;
  tap_step(1'b1, 1'b0, tdo);
  tap_step(1'b1, 1'b0, tdo);
  tap_step(1'b0, 1'b0, tdo);
  tap_step(1'b0, 1'b0, tdo);
  for (int i = 0; i < 4; i++)
    tap_step(i == 3, code[i], tdo);
  tap_step(1'b1, 1'b0, tdo);
  tap_step(1'b0, 1'b0, tdo);
endtask

// shifts the first bits of the selected data register, bit 0 first
task automatic tap_data(input int bits, input logic [127:0] data_in, output logic [127:0] data_out);
  logic tdo;
  data_out = '0;
  tap_step(1'b1, 1'b0, tdo);
  tap_step(1'b0, 1'b0, tdo);
  tap_step(1'b0, 1'b0, tdo);
  for (int i = 0; i < bits; i++) begin
    tap_step(i == bits - 1, data_in[i], tdo);
    data_out[i] = tdo;
  end
  tap_step(1'b1, 1'b0, tdo);
  tap_step(1'b0, 1'b0, tdo);
endtask
