module ds_out_port
  import ds_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,

  // channels 0 to 2 forward, 3 response
  input  logic [3:0]       may_push,
  input  logic [3:0]       push,
  input  logic [3:0][95:0] push_data,
  input  logic [3:0]       reserve,
  input  logic [3:0]       extra_reserve,
  input  logic [3:0]       release_place,
  output logic [3:0]       space,
  output logic [3:0]       space_two,
  output logic             empty,

  input  logic [2:0]       fwd_credit,
  input  logic             rsp_credit,
  output logic             fwd_valid,
  output logic [95:0]      fwd_data,
  output logic             rsp_valid,
  output logic [95:0]      rsp_data,

  output logic             forward_sent,
  output logic             probe_sent,
  output logic             response_sent
);

  logic [3:0]       fifo_empty;
  logic [3:0][3:0]  fifo_count;
  logic [3:0][95:0] fifo_head;
  logic [3:0][3:0]  reserved;
  logic [3:0][3:0]  settled;
  logic [3:0][3:0]  credits;
  logic [3:0]       credit_in;
  logic [3:0]       available;
  logic [3:0]       chosen;
  logic [3:0]       sent;
  logic [3:0]       pushed;
  logic [3:0][95:0] head;
  logic [1:0]       last;
  logic [1:0]       pick;
  logic             pick_valid;
  message_t         forward_message;
  message_t         response_message;

  assign credit_in = {rsp_credit, fwd_credit};

  for (genvar c = 0; c < 4; c++) begin : g_channel
    ds_fifo #(
      .DEPTH(DEPTH),
      .WIDTH(96)
    ) u_fifo (
      .clk(clk),
      .rst(rst),
      .push(push[c] & ~(fifo_empty[c] & chosen[c])),
      .push_data(push_data[c]),
      .pop(chosen[c] & ~fifo_empty[c]),
      .empty(fifo_empty[c]),
      .count(fifo_count[c]),
      .head(fifo_head[c])
    );

    // a message into an empty queue can leave in the same cycle. The arbiter looks only at whether
    // the op in S3 may use the channel, which is registered, and a choice that the op then leaves
    // unused costs one idle cycle.
    assign available[c] = (~fifo_empty[c] | may_push[c]) & (credits[c] != 4'd0);
    assign head[c] = fifo_empty[c] ? push_data[c] : fifo_head[c];
    assign sent[c] = chosen[c] & (~fifo_empty[c] | push[c]);
    // a reservation is dropped a cycle after its message arrives, so for that cycle the place counts twice
    assign space[c] = ({1'b0, fifo_count[c]} + {1'b0, reserved[c]}) < 5'(DEPTH);
    // a second reserver takes a place only when two are left, so both can reserve in one cycle
    assign space_two[c] = ({1'b0, fifo_count[c]} + {1'b0, reserved[c]}) < 5'(DEPTH - 1);

    // the reservations arrive late in the cycle, so they only pick among sums formed early
    assign settled[c] = reserved[c] - {3'd0, release_place[c]} - {3'd0, pushed[c]};

    always_ff @(posedge clk) begin
      if (rst) begin
        pushed[c] <= 1'b0;
        reserved[c] <= 4'd0;
        credits[c] <= 4'd0;
      end else begin
        pushed[c] <= push[c];
        case ({reserve[c], extra_reserve[c]})
          2'b00:   reserved[c] <= settled[c];
          2'b11:   reserved[c] <= settled[c] + 4'd2;
          default: reserved[c] <= settled[c] + 4'd1;
        endcase
        if (credit_in[c] & ~sent[c] & (credits[c] != 4'd15)) begin
          credits[c] <= credits[c] + 4'd1;
        end else if (~credit_in[c] & sent[c]) begin
          credits[c] <= credits[c] - 4'd1;
        end
      end
    end
  end

  // round robin over the three forward channels
  always_comb begin
    pick = last;
    pick_valid = 1'b0;
    for (int step = 3; step >= 1; step--) begin
      logic [2:0] sum;
      logic [1:0] candidate;
      sum = {1'b0, last} + 3'(step);
      candidate = (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
      if (available[candidate]) begin
        pick = candidate;
        pick_valid = 1'b1;
      end
    end
    chosen = 4'd0;
    chosen[pick] = pick_valid;
    chosen[3] = available[3];
  end

  always_comb begin
    case (pick)
      2'd0: forward_message = message_t'(head[0]);
      2'd1: forward_message = message_t'(head[1]);
      default: forward_message = message_t'(head[2]);
    endcase
    forward_message.vc = pick;
    response_message = message_t'(head[3]);
    response_message.vc = 2'(VC_RESPONSE);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last <= 2'd2;
      fwd_valid <= 1'b0;
      fwd_data <= 96'd0;
      rsp_valid <= 1'b0;
      rsp_data <= 96'd0;
      forward_sent <= 1'b0;
      probe_sent <= 1'b0;
      response_sent <= 1'b0;
    end else begin
      if (|sent[2:0]) begin
        last <= pick;
      end
      fwd_valid <= |sent[2:0];
      fwd_data <= forward_message;
      rsp_valid <= sent[3];
      rsp_data <= response_message;
      forward_sent <= sent[VC_REQUEST];
      probe_sent <= sent[VC_SOCKET_PROBE] | sent[VC_BOARD_PROBE];
      response_sent <= sent[3];
    end
  end

  assign empty = (&fifo_empty) & (reserved == '0);

endmodule
