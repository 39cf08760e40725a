module ds_issue
  import ds_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,
  input  logic             s2_valid,

  // queue heads: memory probes, remote probes, local requests, remote requests
  input  logic [3:0]       head_valid,
  input  logic [3:0][95:0] head_data,
  output logic [3:0]       pop,

  // replay candidate
  input  logic             replay_valid,
  input  logic [5:0]       replay_entry,
  input  logic [1:0]       replay_op,
  input  logic             replay_install,
  input  logic [3:0]       replay_cmd,
  input  logic [3:0]       replay_src,
  input  logic [51:6]      replay_addr,
  output logic             replay_take,

  // pending table
  input  logic             first_free_valid,
  input  logic [5:0]       first_free,
  input  logic             second_free_valid,
  input  logic [5:0]       second_free,
  input  logic             local_room,
  input  logic             home_room,
  input  logic             home_room_two,
  input  logic             probe_room,
  input  logic             memory_room,
  output logic             claim_valid,
  output logic [5:0]       claim_entry,
  output logic [1:0]       claim_class,
  output logic             victim_claim_valid,
  output logic [5:0]       victim_claim_entry,

  // output queue places
  input  logic [3:0]       space,
  output logic [3:0]       reserve,

  // stage S0
  output logic             s0_valid,
  output logic [1:0]       s0_op,
  output logic             s0_replay,
  output logic             s0_install,
  output logic [5:0]       s0_entry,
  output logic             s0_victim_valid,
  output logic [5:0]       s0_victim_entry,
  output logic [3:0]       s0_reserve,
  output logic [3:0]       s0_cmd,
  output logic [3:0]       s0_src,
  output logic [7:0]       s0_tid,
  output logic [51:0]      s0_addr,

  // payload write in S0
  output logic [2:0]       pay_wen,
  output logic [5:0]       pay_waddr,
  output logic [2:0][63:0] pay_wdata,

  output logic             replay_issued
);

  localparam int SOURCE_MEMORY_PROBE = 0;
  localparam int SOURCE_REMOTE_PROBE = 1;
  localparam int SOURCE_LOCAL_REQUEST = 2;
  localparam int SOURCE_REMOTE_REQUEST = 3;

  function automatic logic [3:0] channels(input logic [1:0] op);
    case (op)
      OP_LOCAL_REQUEST: channels = 4'b0001;
      OP_REMOTE_REQUEST: channels = 4'b0101;
      OP_MEMORY_PROBE: channels = 4'b0100;
      default: channels = 4'b0010;
    endcase
  endfunction

  logic [1:0] queue_op [4];
  logic [3:0] queue_ready;
  logic       replay_ready;
  logic       probe_turn;
  logic       request_turn;
  logic       issue;
  logic [3:0] winner;
  logic       replay_wins;
  logic       free_slot;

  assign queue_op[SOURCE_MEMORY_PROBE] = OP_MEMORY_PROBE;
  assign queue_op[SOURCE_REMOTE_PROBE] = OP_REMOTE_PROBE;
  assign queue_op[SOURCE_LOCAL_REQUEST] = OP_LOCAL_REQUEST;
  assign queue_op[SOURCE_REMOTE_REQUEST] = OP_REMOTE_REQUEST;

  // an op may issue two cycles after the last one, or four or more, never one or three
  assign free_slot = enable & ~s0_valid & ~s2_valid;

  // each head needs its entries and a place in every output queue it may use
  always_comb begin
    queue_ready[SOURCE_MEMORY_PROBE] = head_valid[SOURCE_MEMORY_PROBE] & memory_room & first_free_valid;
    queue_ready[SOURCE_REMOTE_PROBE] = head_valid[SOURCE_REMOTE_PROBE] & probe_room & first_free_valid;
    queue_ready[SOURCE_LOCAL_REQUEST] = head_valid[SOURCE_LOCAL_REQUEST] & local_room & first_free_valid;
    queue_ready[SOURCE_REMOTE_REQUEST] = head_valid[SOURCE_REMOTE_REQUEST] & home_room_two & second_free_valid;
    for (int q = 0; q < 4; q++) begin
      queue_ready[q] = queue_ready[q] & ((channels(queue_op[q]) & ~space) == 4'd0);
    end
    replay_ready = replay_valid & ((channels(replay_op) & ~space) == 4'd0);
    if (replay_op == OP_REMOTE_REQUEST) begin
      replay_ready = replay_ready & home_room & first_free_valid;
    end
  end

  // probes, then replays, then requests
  always_comb begin
    winner = 4'd0;
    replay_wins = 1'b0;
    if (queue_ready[SOURCE_MEMORY_PROBE] & (~probe_turn | ~queue_ready[SOURCE_REMOTE_PROBE])) begin
      winner[SOURCE_MEMORY_PROBE] = 1'b1;
    end else if (queue_ready[SOURCE_REMOTE_PROBE]) begin
      winner[SOURCE_REMOTE_PROBE] = 1'b1;
    end else if (replay_ready) begin
      replay_wins = 1'b1;
    end else if (queue_ready[SOURCE_LOCAL_REQUEST] & (~request_turn | ~queue_ready[SOURCE_REMOTE_REQUEST])) begin
      winner[SOURCE_LOCAL_REQUEST] = 1'b1;
    end else if (queue_ready[SOURCE_REMOTE_REQUEST]) begin
      winner[SOURCE_REMOTE_REQUEST] = 1'b1;
    end
  end

  assign issue = free_slot & ((|winner) | replay_wins);
  assign pop = free_slot ? winner : 4'd0;
  assign replay_take = free_slot & replay_wins;

  // selected op
  logic [95:0] message;
  logic [1:0]  op;
  logic [3:0]  response_cmd;
  logic [10:0] response_dst;

  always_comb begin
    message = 96'd0;
    op = replay_op;
    for (int q = 0; q < 4; q++) begin
      if (winner[q]) begin
        message = head_data[q];
        op = queue_op[q];
      end
    end
  end

  always_comb begin
    if (message[95:92] == CMD_WB) begin
      response_cmd = CMD_RSP_DONE;
    end else if (message[95]) begin
      response_cmd = CMD_RSP_ACK;
    end else begin
      response_cmd = CMD_RSP_DATA;
    end
    response_dst = 11'd1 << message[91:88];
  end

  // claims and reservations
  always_comb begin
    claim_valid = issue & ~replay_wins;
    claim_entry = first_free;
    if (op == OP_LOCAL_REQUEST) begin
      claim_class = CLASS_LOCAL;
    end else if (op == OP_REMOTE_PROBE) begin
      claim_class = CLASS_PROBE;
    end else if (op == OP_MEMORY_PROBE) begin
      claim_class = CLASS_MEMORY;
    end else begin
      claim_class = CLASS_HOME;
    end
    victim_claim_valid = issue & (op == OP_REMOTE_REQUEST);
    victim_claim_entry = replay_wins ? first_free : second_free;
    reserve = issue ? channels(op) : 4'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      probe_turn <= 1'b0;
      request_turn <= 1'b0;
      s0_valid <= 1'b0;
      s0_replay <= 1'b0;
      s0_install <= 1'b0;
      s0_victim_valid <= 1'b0;
      s0_reserve <= 4'd0;
      pay_wen <= 3'd0;
      pay_waddr <= 6'd0;
      replay_issued <= 1'b0;
    end else begin
      if (pop[SOURCE_MEMORY_PROBE] | pop[SOURCE_REMOTE_PROBE]) begin
        probe_turn <= pop[SOURCE_MEMORY_PROBE];
      end
      if (pop[SOURCE_LOCAL_REQUEST] | pop[SOURCE_REMOTE_REQUEST]) begin
        request_turn <= pop[SOURCE_LOCAL_REQUEST];
      end
      s0_valid <= issue;
      s0_replay <= replay_wins;
      s0_install <= replay_wins & replay_install;
      s0_victim_valid <= victim_claim_valid;
      s0_reserve <= reserve;
      pay_wen <= (issue & ~replay_wins) ? 3'b111 : 3'b000;
      pay_waddr <= first_free;
      replay_issued <= replay_take;
    end
  end

  // stage contents, qualified by s0_valid, s0_victim_valid and pay_wen
  always_ff @(posedge clk) begin
    s0_op <= op;
    s0_entry <= replay_wins ? replay_entry : first_free;
    s0_victim_entry <= victim_claim_entry;
    s0_cmd <= replay_wins ? replay_cmd : message[95:92];
    s0_src <= replay_wins ? replay_src : message[91:88];
    s0_tid <= replay_wins ? 8'd0 : message[87:80];
    s0_addr <= replay_wins ? {replay_addr, 6'd0} : message[68:17];
    pay_wdata[0] <= message[63:0];
    pay_wdata[1] <= {32'd0, message[95:64]};
    pay_wdata[2] <= {49'd0, response_dst, response_cmd};
  end

endmodule
