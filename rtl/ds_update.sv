module ds_update
  import ds_pkg::*;
(
  // operation
  input  logic [1:0]       op,
  input  logic             directory,
  input  logic             install_replay,
  input  logic [3:0]       cmd,
  input  logic [2:0]       requester_board,
  input  logic [51:0]      addr,
  input  logic [5:0]       entry,
  input  logic [5:0]       victim_entry,
  input  logic [2:0]       home_board,
  input  logic [7:0]       pending_boards,
  input  logic             install_hit,
  input  logic             install_excl,
  input  logic             install_wide,
  input  logic             narrowed,
  input  logic [2:0]       board_id,
  input  logic [7:0]       tag_base,

  // set as read in S2
  input  logic [7:0][56:0] way_data,
  input  logic [7:0]       tag_match,
  input  logic [7:0]       uncorrectable,
  input  logic [7:0]       busy,
  input  logic [6:0]       tree,

  // messages
  output logic             request_valid,
  output message_t         request_message,
  output logic             socket_probe_valid,
  output message_t         socket_probe_message,
  output logic             board_probe_valid,
  output message_t         board_probe_message,

  // pending entry
  output logic [10:0]      owed,
  output logic             grant_shared,
  output logic             grant_excl,
  output logic             served,
  output logic             hold,
  output logic [2:0]       hold_way,
  output logic             install,
  output logic             victim_insert,
  output logic [51:6]      victim_addr,
  output logic [10:0]      victim_owed,
  output logic             wide,
  output logic             narrow,

  // array write
  output logic             target_valid,
  output logic [2:0]       target_way,
  output logic [56:0]      target_data,
  output logic [6:0]       new_tree,

  // events
  output logic             line_hit,
  output logic             eviction
);

  logic       line;
  logic [7:0] usable;
  logic [7:0] way_valid;
  logic [7:0] sector_hit;
  logic [7:0][1:0] state0;
  logic [7:0][1:0] state1;
  logic       hit;
  logic [2:0] hit_way;
  logic [56:0] hit_data;
  logic [1:0] line_state;
  logic [7:0] line_presence;

  assign line = addr[8];

  // ways of the set
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      state0[w] = way_data[w][36:35];
      state1[w] = directory ? way_data[w][46:45] : way_data[w][38:37];
      usable[w] = ~(directory & uncorrectable[w]);
      way_valid[w] = ~uncorrectable[w] & ((state0[w] != 2'd0) | (state1[w] != 2'd0));
      sector_hit[w] = tag_match[w] & way_valid[w];
    end
  end

  always_comb begin
    hit = 1'b0;
    hit_way = 3'd0;
    for (int w = 7; w >= 0; w--) begin
      if (sector_hit[w]) begin
        hit = 1'b1;
        hit_way = 3'(w);
      end
    end
    hit_data = way_data[hit_way];
    line_state = 2'd0;
    line_presence = 8'd0;
    if (hit) begin
      line_state = line ? state1[hit_way] : state0[hit_way];
      if (directory) begin
        line_presence = line ? hit_data[54:47] : hit_data[44:37];
      end
    end
  end

  // protocol tables
  logic       unusable_miss;
  logic [1:0] state;
  logic [7:0] presence;
  logic [7:0] requester;
  logic [7:0] others;
  logic       allocate;
  logic       allow_evict;
  logic [1:0] new_state;
  logic [7:0] new_presence;
  logic [3:0] request_cmd;
  logic [10:0] request_dst;
  logic [3:0] board_probe_cmd;
  logic [7:0] board_probe_dst;
  logic       probe_boards;

  assign unusable_miss = directory & ~hit & (|uncorrectable);
  assign requester = 8'd1 << requester_board;

  always_comb begin
    state = line_state;
    presence = line_presence;
    allow_evict = 1'b1;
    // a memory probe that misses sees the contents that a waiting install will write
    if ((op == OP_MEMORY_PROBE) & ~hit & install_hit) begin
      state = install_excl ? DIR_M : (install_wide ? DIR_O : DIR_S);
      presence = install_wide ? ~(8'd1 << board_id) : pending_boards;
    end
    // a bad way may hold the line, so treat it as held modified on every other board
    if (unusable_miss & (cmd != CMD_WB)) begin
      state = DIR_M;
      presence = ~(8'd1 << board_id);
      allow_evict = install_replay;
    end
    others = presence & ~requester;

    request_valid = 1'b0;
    request_cmd = cmd;
    request_dst = 11'd0;
    probe_boards = 1'b0;
    board_probe_cmd = cmd;
    board_probe_dst = 8'd0;
    socket_probe_valid = 1'b0;
    owed = 11'd0;
    grant_shared = 1'b0;
    grant_excl = 1'b0;
    served = 1'b0;
    allocate = 1'b0;
    new_state = state;
    new_presence = presence;

    case (op)
      OP_REMOTE_REQUEST: begin
        if (cmd == CMD_RD_SH) begin
          grant_shared = 1'b1;
          allocate = ~hit;
          request_valid = 1'b1;
          request_cmd = CMD_MEM_RD;
          request_dst = MASK_MEMORY;
          owed = MASK_MEMORY;
          new_state = DIR_S;
          // a dirty owner's answer replaces the memory data
          if ((state == DIR_O) | (state == DIR_M)) begin
            new_state = DIR_O;
            if (others != 8'd0) begin
              probe_boards = 1'b1;
              board_probe_cmd = CMD_PRB_SH;
              board_probe_dst = others;
              owed = MASK_MEMORY | {3'd0, others};
            end
          end
          new_presence = (install_replay & narrowed) ? requester : (presence | requester);
        end else if (cmd == CMD_RD_EX) begin
          grant_excl = 1'b1;
          allocate = ~hit;
          request_valid = 1'b1;
          request_cmd = CMD_MEM_RDX;
          request_dst = MASK_MEMORY;
          owed = MASK_MEMORY;
          if ((state != DIR_I) & (others != 8'd0)) begin
            probe_boards = 1'b1;
            board_probe_cmd = CMD_PRB_INV;
            board_probe_dst = others;
            owed = MASK_MEMORY | {3'd0, others};
          end
          new_state = DIR_M;
          new_presence = requester;
        end else if (((state == DIR_O) | (state == DIR_M)) & ((presence & requester) != 8'd0)) begin
          request_valid = 1'b1;
          request_cmd = CMD_MEM_WR;
          request_dst = MASK_MEMORY;
          owed = MASK_MEMORY;
          new_presence = presence & ~requester;
          new_state = (new_presence == 8'd0) ? DIR_I : DIR_S;
        end
      end

      OP_MEMORY_PROBE: begin
        // boards still waiting for memory data keep what their lookups wrote
        if (cmd == CMD_PRB_SH) begin
          if ((state == DIR_O) | (state == DIR_M)) begin
            probe_boards = 1'b1;
            board_probe_dst = presence;
            owed = {3'd0, presence};
            if (pending_boards == 8'd0) begin
              new_state = DIR_S;
            end
          end
        end else begin
          if (state != DIR_I) begin
            probe_boards = 1'b1;
            board_probe_dst = presence;
            owed = {3'd0, presence};
            new_presence = pending_boards;
            if (pending_boards == 8'd0) begin
              new_state = DIR_I;
            end
          end
        end
      end

      OP_LOCAL_REQUEST: begin
        if (cmd == CMD_RD_SH) begin
          if ((state == RDC_S) | (state == RDC_E)) begin
            served = 1'b1;
            grant_shared = 1'b1;
          end else begin
            allocate = ~hit;
            request_valid = 1'b1;
            new_state = RDC_S;
          end
        end else if (cmd == CMD_RD_EX) begin
          if (state == RDC_E) begin
            served = 1'b1;
            grant_excl = 1'b1;
          end else begin
            allocate = ~hit;
            request_valid = 1'b1;
            new_state = RDC_E;
          end
        end else begin
          request_valid = 1'b1;
          new_state = RDC_I;
        end
        request_dst = 11'd1 << home_board;
        if (request_valid) begin
          owed = 11'd1 << home_board;
        end
      end

      default: begin
        socket_probe_valid = 1'b1;
        owed = MASK_SOCKETS;
        if (cmd == CMD_PRB_SH) begin
          new_state = (state == RDC_E) ? RDC_S : state;
        end else begin
          new_state = RDC_I;
        end
      end
    endcase
  end

  // way allocation
  logic [7:0] allowed;
  logic [7:0] empty_ways;
  logic       empty_found;
  logic [2:0] empty_way;
  logic [2:0] plru_victim;
  logic [6:0] plru_updated;
  logic       allocated;
  logic [2:0] allocated_way;
  logic       evicting;
  logic [54:0] victim_data;
  logic [7:0] flush_boards;

  assign allowed = ~busy & usable;
  assign empty_ways = ~way_valid & allowed;

  always_comb begin
    empty_found = 1'b0;
    empty_way = 3'd0;
    for (int w = 7; w >= 0; w--) begin
      if (empty_ways[w]) begin
        empty_found = 1'b1;
        empty_way = 3'(w);
      end
    end
  end

  ds_plru u_plru (
    .tree(tree),
    .access_way(hit ? hit_way : allocated_way),
    .allowed(allowed),
    .updated(plru_updated),
    .victim(plru_victim)
  );

  always_comb begin
    allocated = 1'b0;
    allocated_way = plru_victim;
    evicting = 1'b0;
    if (allocate & empty_found) begin
      allocated = 1'b1;
      allocated_way = empty_way;
    end else if (allocate & (allowed != 8'd0) & allow_evict) begin
      allocated = 1'b1;
      evicting = 1'b1;
    end
    // with every way bad there is nothing to install
    install = allocate & ~allocated & (usable != 8'd0);
  end

  // eviction of a directory sector flushes both lines
  always_comb begin
    victim_data = way_data[allocated_way][54:0];
    flush_boards = 8'd0;
    if (victim_data[36:35] != DIR_I) begin
      flush_boards = flush_boards | victim_data[44:37];
    end
    if (victim_data[46:45] != DIR_I) begin
      flush_boards = flush_boards | victim_data[54:47];
    end
    victim_insert = evicting & directory & (flush_boards != 8'd0);
    victim_addr = {victim_data[34:0], addr[16:9], 1'b0, addr[7:6]};
    victim_owed = {3'd0, flush_boards};
    eviction = evicting;
  end

  // an install that holds every board, and a probe that cuts it down to the waiting board
  assign wide = (op == OP_REMOTE_REQUEST) & (cmd == CMD_RD_SH) & install & unusable_miss;
  assign narrow = (op == OP_MEMORY_PROBE) & (cmd == CMD_PRB_INV) & ~hit & install_hit & install_wide & (state != DIR_I)
                & (pending_boards != 8'd0);

  // new contents of the way
  always_comb begin
    hold = hit | allocated;
    hold_way = hit ? hit_way : allocated_way;
    target_valid = hold;
    target_way = hold_way;
    target_data = hit ? hit_data : {22'd0, addr[51:17]};
    if (directory) begin
      if (line) begin
        target_data[46:45] = new_state;
        target_data[54:47] = new_presence;
      end else begin
        target_data[36:35] = new_state;
        target_data[44:37] = new_presence;
      end
    end else begin
      if (line) begin
        target_data[38:37] = new_state;
      end else begin
        target_data[36:35] = new_state;
      end
      // a flush from the home takes the whole sector
      if ((op == OP_REMOTE_PROBE) & (cmd == CMD_PRB_FLUSH)) begin
        target_data[38:35] = {RDC_I, RDC_I};
      end
    end
    new_tree = hold ? plru_updated : tree;
    line_hit = hit & (line_state != 2'd0);
  end

  // messages
  always_comb begin
    request_message = '0;
    request_message.cmd = request_cmd;
    request_message.src = {1'b0, board_id};
    request_message.tid = tag_base | {2'd0, entry};
    request_message.dst = request_dst;
    request_message.addr = addr;

    socket_probe_message = '0;
    socket_probe_message.cmd = cmd;
    socket_probe_message.src = {1'b0, board_id};
    socket_probe_message.tid = tag_base | {2'd0, entry};
    socket_probe_message.dst = MASK_SOCKETS;
    socket_probe_message.addr = addr;

    // the eviction never shares the channel with another probe of the same op
    board_probe_valid = probe_boards | victim_insert;
    board_probe_message = '0;
    board_probe_message.src = {1'b0, board_id};
    if (victim_insert) begin
      board_probe_message.cmd = CMD_PRB_FLUSH;
      board_probe_message.tid = tag_base | {2'd0, victim_entry};
      board_probe_message.dst = {3'd0, flush_boards};
      board_probe_message.addr = {victim_addr, 6'd0};
    end else begin
      board_probe_message.cmd = board_probe_cmd;
      board_probe_message.tid = tag_base | {2'd0, entry};
      board_probe_message.dst = {3'd0, board_probe_dst};
      board_probe_message.addr = addr;
    end
  end

endmodule
