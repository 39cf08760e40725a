module ds_resp
  import ds_pkg::*;
#(
  parameter int ENTRIES = 48
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  tag_base,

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

  // A tag is the entry index below the epoch that the slice sent it with. The entry is the tag with
  // the epoch taken off, which leaves the index of a response of the current epoch.
  localparam int INDEX_BITS = $clog2(ENTRIES);

  message_t message;
  logic     in_range;
  logic     index_in_range;
  logic     epoch_matches;
  logic     pending;

  assign pop = head_valid;
  assign message = message_t'(head_data);
  assign index_in_range = 9'(message.tid[INDEX_BITS-1:0]) < 9'(ENTRIES);
  assign epoch_matches = ((message.tid ^ tag_base) >> INDEX_BITS) == 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      in_range <= 1'b0;
    end else begin
      pending <= head_valid;
      in_range <= index_in_range & epoch_matches;
    end
  end

  // response contents, read only with response_valid
  always_ff @(posedge clk) begin
    response_entry <= message.tid[5:0] ^ tag_base[5:0];
    response_src <= message.src;
    response_dirty <= message.dirty;
    response_shared <= message.shared;
    response_excl <= message.excl;
    response_data <= (message.cmd == CMD_RSP_DATA);
    response_rtag <= message.rtag;
  end

  assign response_valid = pending & in_range;
  assign taken = pending;
  assign dropped = pending & ~response_accepted;

  logic unused_fields;
  assign unused_fields = ^{message.dst, message.addr, message.hit, message.vc, message.reserved};

endmodule
