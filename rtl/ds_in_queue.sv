module ds_in_queue #(
  parameter int DEPTH = 4,
  parameter bit BYPASS = 1'b1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        init_done,

  input  logic        arrive,
  input  logic        acceptable,
  input  logic [95:0] arrive_data,

  input  logic        pop,
  output logic        head_valid,
  output logic [95:0] head_data,

  output logic        credit,
  output logic        proto_error,
  output logic        empty
);

  logic        granted;
  logic [3:0]  held;
  logic [3:0]  to_return;
  logic        accept;
  logic        drop;
  logic        push;
  logic        fifo_empty;
  logic [3:0]  fifo_count;
  logic [95:0] fifo_head;
  logic [1:0]  returned;

  // A message sent without a credit takes no place and returns none. During the
  // core reset nothing is taken or logged, even an unknown message.
  assign accept = arrive & ~rst & (held != 4'd0) & acceptable;
  assign drop = arrive & ~rst & (held != 4'd0) & ~acceptable;
  assign proto_error = arrive & ~rst & ~accept;

  // an empty queue passes an arriving message straight to issue, where it may
  assign head_valid = ~fifo_empty | (BYPASS & accept);
  assign head_data = (BYPASS & fifo_empty) ? arrive_data : fifo_head;
  assign push = accept & ~(BYPASS & fifo_empty & pop);
  assign empty = fifo_empty;

  ds_fifo #(
    .DEPTH(DEPTH),
    .WIDTH(96)
  ) u_fifo (
    .clk(clk),
    .rst(rst),
    .push(push),
    .push_data(arrive_data),
    .pop(pop & ~fifo_empty),
    .empty(fifo_empty),
    .count(fifo_count),
    .head(fifo_head)
  );

  // credit return, a cycle after the entry leaves, and the full grant once after array initialization

  always_ff @(posedge clk) begin
    if (rst) begin
      granted <= 1'b0;
      returned <= 2'd0;
      held <= 4'd0;
      to_return <= 4'd0;
      credit <= 1'b0;
    end else begin
      granted <= granted | init_done;
      returned <= {1'b0, pop} + {1'b0, drop};
      credit <= (to_return != 4'd0);
      if (init_done & ~granted) begin
        to_return <= 4'(DEPTH);
      end else begin
        to_return <= to_return + {2'd0, returned} - {3'd0, to_return != 4'd0};
      end
      held <= held + {3'd0, to_return != 4'd0} - {3'd0, arrive & (held != 4'd0)};
    end
  end

  property fifo_never_overflows;
    @(posedge clk) disable iff (rst !== 1'b0) (fifo_count <= 4'(DEPTH));
  endproperty
  assert property (fifo_never_overflows);

endmodule
