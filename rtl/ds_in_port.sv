module ds_in_port
  import ds_pkg::*;
#(
  parameter int INPUT = 0,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             init_done,
  input  logic [2:0]       board_id,
  input  logic [5:0]       home_shift,

  input  logic             in_valid,
  input  logic [95:0]      in_data,

  input  logic [1:0]       pop,
  output logic [1:0]       head_valid,
  output logic [1:0][95:0] head_data,
  output logic [1:0]       credit,
  output logic [1:0]       proto_error,
  output logic [1:0]       empty
);

  localparam int INPUT_LOCAL = 0;
  localparam int INPUT_REMOTE = 1;
  localparam int INPUT_RESPONSE = 2;
  localparam int CHANNELS = (INPUT == INPUT_RESPONSE) ? 1 : 2;

  logic [3:0] command;
  logic [3:0] source;
  logic [2:0] home_board;
  logic       home_line;
  logic       request_command;
  logic       probe_command;
  logic [1:0] arrive;
  logic [1:0] acceptable;

  assign command = in_data[95:92];
  assign source = in_data[91:88];

  // the home field is found through masks decoded from the configuration a cycle ahead, which
  // keeps the shifter off the path to issue. The configuration changes only while the slice is idle.
  logic [2:0][51:0] field_mask;
  logic [51:0]      ones_mask;
  logic [51:0]      zeros_mask;
  logic             field_outside;
  logic [51:0]      address;

  always_ff @(posedge clk) begin
    if (rst) begin
      field_mask <= '0;
      ones_mask <= 52'd0;
      zeros_mask <= 52'd0;
      field_outside <= 1'b0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        for (int p = 0; p < 52; p++) begin
          field_mask[k][p] <= ({1'b0, home_shift} + 7'(k) == 7'(p));
        end
      end
      for (int p = 0; p < 52; p++) begin
        ones_mask[p] <= 1'b0;
        zeros_mask[p] <= 1'b0;
        for (int k = 0; k < 3; k++) begin
          if ({1'b0, home_shift} + 7'(k) == 7'(p)) begin
            ones_mask[p] <= board_id[k];
            zeros_mask[p] <= ~board_id[k];
          end
        end
      end
      field_outside <= ({1'b0, home_shift} + 7'd2 > 7'd51) & (board_id[2] | (board_id[1] & ({1'b0, home_shift} + 7'd1 > 7'd51)) | (board_id[0] & ({1'b0, home_shift} > 7'd51)));
    end
  end

  assign address = in_data[68:17];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      home_board[k] = |(address & field_mask[k]);
    end
  end

  assign home_line = ~field_outside & ((address & ones_mask) == ones_mask) & ((address & zeros_mask) == 52'd0);
  assign request_command = (command == CMD_RD_SH) | (command == CMD_RD_EX) | (command == CMD_WB);
  assign probe_command = (command == CMD_PRB_SH) | (command == CMD_PRB_INV);

  // accepted-message table
  always_comb begin
    arrive = 2'b00;
    acceptable = 2'b00;
    if (INPUT == INPUT_RESPONSE) begin
      arrive[0] = in_valid;
      acceptable[0] = (command == CMD_RSP_ACK) | (command == CMD_RSP_DATA) | (command == CMD_RSP_DONE);
    end else begin
      arrive[0] = in_valid & ~command[3];
      arrive[1] = in_valid & command[3];
      if (INPUT == INPUT_LOCAL) begin
        acceptable[0] = request_command & ((source == UNIT_SOCKET0) | (source == UNIT_SOCKET1)) & ~home_line;
        acceptable[1] = probe_command & (source == UNIT_MEMORY) & home_line;
      end else if (INPUT == INPUT_REMOTE) begin
        acceptable[0] = request_command & ~source[3] & home_line;
        acceptable[1] = (probe_command | (command == CMD_PRB_FLUSH)) & (source == {1'b0, home_board}) & ~home_line;
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_channel
    if (c < CHANNELS) begin : g_queue
      // Probes from a remote home always pass through the queue. Their source is compared with the
      // home field of the address, which leaves too little of the cycle for issue.
      ds_in_queue #(
        .DEPTH(DEPTH),
        .BYPASS(!((INPUT == INPUT_REMOTE) && (c == 1)))
      ) u_queue (
        .clk(clk),
        .rst(rst),
        .init_done(init_done),
        .arrive(arrive[c]),
        .acceptable(acceptable[c]),
        .arrive_data(in_data),
        .pop(pop[c]),
        .head_valid(head_valid[c]),
        .head_data(head_data[c]),
        .credit(credit[c]),
        .proto_error(proto_error[c]),
        .empty(empty[c])
      );
    end else begin : g_none
      assign head_valid[c] = 1'b0;
      assign head_data[c] = 96'd0;
      assign credit[c] = 1'b0;
      assign proto_error[c] = 1'b0;
      assign empty[c] = 1'b1;

      logic unused_channel;
      assign unused_channel = ^{pop[c], arrive[c], acceptable[c]};
    end
  end

endmodule
