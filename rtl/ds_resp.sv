module ds_resp
  import ds_pkg::*;
#(
  parameter int ENTRIES = 48
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        head_valid,
  input  logic [95:0] head_data,
  output logic        pop,

  // one response per cycle into the pending table
  output logic        response_valid,
  output logic [5:0]  response_entry,
  output logic [3:0]  response_src,
  output logic        response_dirty,
  output logic        response_shared,
  output logic        response_excl,
  output logic        response_data,
  output logic [7:0]  response_rtag,
  input  logic        response_accepted,

  output logic        taken,
  output logic        dropped
);

  message_t message;
  logic     in_range;
  logic     pending;

  assign pop = head_valid;
  assign message = message_t'(head_data);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      in_range <= 1'b0;
      response_entry <= 6'd0;
      response_src <= 4'd0;
      response_dirty <= 1'b0;
      response_shared <= 1'b0;
      response_excl <= 1'b0;
      response_data <= 1'b0;
      response_rtag <= 8'd0;
    end else begin
      pending <= head_valid;
      in_range <= (message.tid < 8'(ENTRIES));
      response_entry <= message.tid[5:0];
      response_src <= message.src;
      response_dirty <= message.dirty;
      response_shared <= message.shared;
      response_excl <= message.excl;
      response_data <= (message.cmd == CMD_RSP_DATA);
      response_rtag <= message.rtag;
    end
  end

  assign response_valid = pending & in_range;
  assign taken = pending;
  assign dropped = pending & ~response_accepted;

  logic unused_fields;
  assign unused_fields = ^{message.dst, message.addr, message.hit, message.vc, message.reserved};

endmodule
