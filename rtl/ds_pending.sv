module ds_pending
  import ds_pkg::*;
#(
  parameter int ENTRIES = 48
) (
  input  logic               clk,
  input  logic               rst,

  // free entries and class room for stage P
  output logic               first_free_valid,
  output logic [5:0]         first_free,
  output logic               second_free_valid,
  output logic [5:0]         second_free,
  output logic               local_room,
  output logic               home_room,
  output logic               home_room_two,
  output logic               probe_room,
  output logic               memory_room,
  output logic               class_full,

  // claims made in stage P
  input  logic               claim_valid,
  input  logic [5:0]         claim_entry,
  input  logic [1:0]         claim_class,
  input  logic               victim_claim_valid,
  input  logic [5:0]         victim_claim_entry,
  input  logic               victim_release,
  input  logic [5:0]         victim_release_entry,

  // replay candidate
  output logic               replay_valid,
  output logic [5:0]         replay_entry,
  output logic [1:0]         replay_op,
  output logic               replay_install,
  output logic [3:0]         replay_cmd,
  output logic [3:0]         replay_src,
  output logic [51:6]        replay_addr,
  input  logic               replay_take,

  // stage S0
  input  logic               s0_valid,
  input  logic               s0_replay,
  input  logic [1:0]         s0_op,
  input  logic [5:0]         s0_entry,
  input  logic [3:0]         s0_cmd,
  input  logic [3:0]         s0_src,
  input  logic [51:6]        s0_addr,
  output logic               s0_blocked,
  output logic [7:0]         s0_pending_boards,
  output logic               s0_install_hit,
  output logic               s0_install_excl,
  output logic               s0_install_wide,
  output logic [5:0]         s0_install_entry,
  output logic               s0_narrowed,
  output logic               s0_pass_valid,
  output logic [5:0]         s0_pass_entry,

  // stage S1
  input  logic               s1_directory,
  input  logic [7:0]         s1_set,
  output logic [7:0]         s1_busy,

  // stage S4, the outcome of the lookup registered after S3
  input  logic               s4_update,
  input  logic [5:0]         s4_entry,
  input  logic               s4_memory_wait,
  input  logic               s4_probe_blocks,
  input  logic               s4_wide,
  input  logic               s4_narrow,
  input  logic [5:0]         s4_narrow_entry,
  input  logic               s4_squash,
  input  logic [5:0]         s4_squash_victim,
  input  logic               s4_squash_freed,
  input  logic               s4_pass,
  input  logic [5:0]         s4_pass_entry,
  input  logic               s4_install_replay,
  input  logic [10:0]        s4_owed,
  input  logic               s4_shared,
  input  logic               s4_excl,
  input  logic               s4_hit,
  input  logic               s4_hold,
  input  logic [2:0]         s4_way,
  input  logic               s4_install,
  input  logic               s4_victim_insert,
  input  logic [5:0]         s4_victim_entry,
  input  logic [51:6]        s4_victim_addr,
  input  logic [10:0]        s4_victim_owed,

  // responses
  input  logic               response_valid,
  input  logic [5:0]         response_entry,
  input  logic [3:0]         response_src,
  input  logic               response_dirty,
  input  logic               response_shared,
  input  logic               response_excl,
  input  logic               response_data,
  input  logic [7:0]         response_rtag,
  output logic               response_accepted,

  // completion
  output logic [ENTRIES-1:0] complete,
  output logic [ENTRIES-1:0] entry_victim,
  output logic [ENTRIES-1:0] entry_dirty,
  output logic [ENTRIES-1:0] entry_shared,
  output logic [ENTRIES-1:0] entry_excl,
  output logic [ENTRIES-1:0] entry_hit,
  output logic [ENTRIES-1:0] entry_acknowledged,
  output logic [ENTRIES-1:0] entry_acknowledge,
  output logic [ENTRIES-1:0] entry_onward,
  output logic [ENTRIES-1:0] entry_home_side,
  output logic [51:6]        entry_addr [ENTRIES],
  output logic [3:0]         entry_src [ENTRIES],
  output logic [7:0]         entry_home_tag [ENTRIES],
  input  logic               free_valid,
  input  logic [5:0]         free_entry,
  input  logic               answer_valid,
  input  logic [5:0]         answer_entry,
  input  logic [10:0]        answer_owed,

  output logic [7:0]         used,
  output logic               empty
);

  // entry state
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] claimed;
  logic [ENTRIES-1:0] victim;
  logic [ENTRIES-1:0] blocked;
  logic [ENTRIES-1:0] tail;
  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] install;
  logic [ENTRIES-1:0] looked_up;
  logic [ENTRIES-1:0] in_flight;
  logic [ENTRIES-1:0] way_held;
  logic [ENTRIES-1:0] dirty;
  logic [ENTRIES-1:0] shared;
  logic [ENTRIES-1:0] excl;
  logic [ENTRIES-1:0] hit;
  logic [ENTRIES-1:0] answered;
  logic [ENTRIES-1:0] memory_wait;
  logic [ENTRIES-1:0] probe_blocks;
  logic [ENTRIES-1:0] wide;
  logic [ENTRIES-1:0] probe_tail;
  logic [ENTRIES-1:0] narrowed;
  logic [ENTRIES-1:0] pass_wait;
  logic [ENTRIES-1:0] passed;
  logic [1:0]         op [ENTRIES];
  logic [51:6]        addr [ENTRIES];
  logic [3:0]         cmd [ENTRIES];
  logic [3:0]         src [ENTRIES];
  logic [2:0]         way [ENTRIES];
  logic [10:0]        owed [ENTRIES];
  logic [5:0]         wait_on [ENTRIES];
  logic [7:0]         home_tag [ENTRIES];
  logic [5:0]         passer [ENTRIES];

  logic [6:0] used_local;
  logic [6:0] used_home;
  logic [6:0] used_probe;
  logic [6:0] used_memory;

  // sector match in S0
  logic [ENTRIES-1:0] same_sector;
  logic [ENTRIES-1:0] victim_same_sector;
  logic [ENTRIES-1:0] completing;
  logic [ENTRIES-1:0] select;
  logic               new_request;
  logic               victim_match_only;
  logic               probe_match;
  logic               new_probe;
  logic [ENTRIES-1:0] order_select;
  logic [ENTRIES-1:0] other_select;
  logic [5:0]         order_index;
  logic [5:0]         other_index;
  logic [5:0]         wait_index;
  logic               victim_tail_taken;
  logic [ENTRIES-1:0] looking_up;
  logic [ENTRIES-1:0] probe_kind;
  logic               probe_looked_up;

  assign new_request = s0_valid & ~s0_replay & ~s0_op[1];
  assign victim_match_only = s0_valid & (s0_replay ? (s0_op != OP_REMOTE_PROBE) : (s0_op == OP_MEMORY_PROBE));
  assign probe_match = s0_valid & s0_op[1];
  assign new_probe = s0_valid & ~s0_replay & s0_op[1];

  // the victim entering in S4 has comparators of its own
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      same_sector[e] = valid[e] & (addr[e][51:9] == s0_addr[51:9]);
      victim_same_sector[e] = valid[e] & (addr[e][51:9] == s4_victim_addr[51:9]);
      completing[e] = free_valid & (free_entry == 6'(e));
      looking_up[e] = s4_update & ~s4_squash & (s4_entry == 6'(e));
      probe_kind[e] = op[e][1];
    end
  end

  // the probe looked up in S4 releases the probe queued behind it
  assign probe_looked_up = |(looking_up & probe_kind);

  // a new probe queues behind an earlier probe of its sector that has not been looked up, so that
  // probes woken together still look up in arrival order
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      order_select[e] = new_probe & same_sector[e] & ~completing[e] & probe_tail[e] & ~looked_up[e] & ~looking_up[e];
      if (new_request) begin
        other_select[e] = same_sector[e] & ~completing[e] & tail[e] & (victim[e] | ~op[e][1]);
      end else begin
        other_select[e] = same_sector[e] & ~completing[e] & ((victim_match_only & victim[e]) | (probe_match & probe_blocks[e]));
      end
    end
  end

  // each select is one-hot: a sector has one tail of each kind and one looked-up request
  always_comb begin
    order_index = 6'd0;
    other_index = 6'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      order_index = order_index | (order_select[e] ? 6'(e) : 6'd0);
      other_index = other_index | (other_select[e] ? 6'(e) : 6'd0);
    end
  end

  // a write back waits for memory probes of its sector that owe its board a response, or may still
  // come to owe it because they are ahead of it in the pipeline, so that its RSP_DONE cannot pass
  // the board's probe response
  logic               write_back;
  logic [ENTRIES-1:0] owing_probe;
  logic [ENTRIES-1:0] owing_select;
  logic [5:0]         owing_index;

  assign write_back = s0_valid & (s0_op == OP_REMOTE_REQUEST) & (s0_cmd == CMD_WB);

  always_comb begin
    owing_select = '0;
    owing_index = 6'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      owing_probe[e] = write_back & same_sector[e] & ~completing[e] & (op[e] == OP_MEMORY_PROBE)
                     & (in_flight[e] | (looked_up[e] & owed[e][{1'b0, s0_src[2:0]}]));
      if (owing_probe[e]) begin
        owing_select = ENTRIES'(1) << e;
        owing_index = 6'(e);
      end
    end
  end

  assign select = (order_select != '0) ? order_select : ((other_select != '0) ? other_select : owing_select);
  assign wait_index = (order_select != '0) ? order_index : ((other_select != '0) ? other_index : owing_index);
  assign s0_blocked = (order_select != '0) | (other_select != '0) | (owing_select != '0);
  // a request written in S0 in the same cycle takes the tail first, and S2 later puts it behind the victim
  assign victim_tail_taken = |(victim_same_sector & tail & ~completing) | (new_request & (s0_addr[51:9] == s4_victim_addr[51:9]));

  // boards with a request pending for the line of a memory probe, which the probe passes
  logic [ENTRIES-1:0] pass_match;

  always_comb begin
    s0_pending_boards = 8'd0;
    s0_pass_entry = 6'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      pass_match[e] = same_sector[e] & ~completing[e] & memory_wait[e] & (addr[e][8] == s0_addr[8]);
      if (pass_match[e]) begin
        s0_pending_boards[src[e][2:0]] = 1'b1;
      end
      s0_pass_entry = s0_pass_entry | (pass_match[e] ? 6'(e) : 6'd0);
    end
  end

  assign s0_pass_valid = |pass_match;

  // a read of the line that waits to install and still waits for memory data
  logic [ENTRIES-1:0] install_match;

  always_comb begin
    s0_install_entry = 6'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      install_match[e] = same_sector[e] & ~completing[e] & install[e] & memory_wait[e] & (addr[e][8] == s0_addr[8]);
      s0_install_entry = s0_install_entry | (install_match[e] ? 6'(e) : 6'd0);
    end
  end

  assign s0_install_hit = |install_match;
  assign s0_install_excl = |(install_match & excl);
  assign s0_install_wide = |(install_match & wide & ~narrowed);
  assign s0_narrowed = narrowed[s0_entry[$clog2(ENTRIES)-1:0]];

  // busy ways of the set in S1
  always_comb begin
    s1_busy = 8'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (way_held[e] & (((op[e] == OP_REMOTE_REQUEST) | (op[e] == OP_MEMORY_PROBE)) == s1_directory) & (addr[e][16:9] == s1_set)) begin
        s1_busy[way[e]] = 1'b1;
      end
    end
  end

  // responses
  logic [ENTRIES-1:0] response_hit;
  logic [10:0]        response_unit;

  assign response_unit = (response_src < 4'd11) ? (11'd1 << response_src) : 11'd0;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      response_hit[e] = response_valid & (response_entry == 6'(e)) & valid[e] & ((owed[e] & response_unit) != 11'd0);
    end
  end

  assign response_accepted = |response_hit;

  // A memory probe that passes a read takes every dirty board response of that read until the
  // read has no board response left, and answers only then (its pass_wait).
  logic [ENTRIES-1:0] pass_now;
  logic [ENTRIES-1:0] board_left;
  logic [ENTRIES-1:0] handed;
  logic               hand_over;
  logic               pass_release;
  logic [5:0]         pass_target;
  logic               response_board;

  assign response_board = response_unit[7:0] != 8'd0;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      pass_now[e] = s4_update & ~s4_squash & s4_pass & (s4_pass_entry == 6'(e));
      board_left[e] = ((owed[e] & ~(response_hit[e] ? response_unit : 11'd0)) & 11'h0ff) != 11'd0;
      handed[e] = response_hit[e] & response_board & (passed[e] | pass_now[e]);
    end
  end

  assign hand_over = |(handed & ~pass_now) & response_dirty;
  assign pass_release = |(handed & ~pass_now & ~board_left);
  assign pass_target = passer[response_entry[$clog2(ENTRIES)-1:0]];

  // completion
  logic [1:0] freed_class;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      complete[e] = valid[e] & looked_up[e] & ~install[e] & ~in_flight[e] & ~blocked[e] & ~answered[e] & ~pass_wait[e]
                  & (owed[e] == 11'd0);
      entry_acknowledged[e] = valid[e] & answered[e] & (owed[e] == 11'd0);
      // every request is acknowledged. A remote slice passes the acknowledgement on to the home for
      // each request that went there, and the home to memory for each read.
      entry_acknowledge[e] = ~victim[e] & ~op[e][1];
      entry_onward[e] = entry_acknowledge[e] & ((op[e] == OP_REMOTE_REQUEST) ? (cmd[e] != CMD_WB) : ~hit[e]);
      entry_home_side[e] = (op[e] == OP_REMOTE_REQUEST);
    end
  end

  assign entry_addr = addr;
  assign entry_src = src;
  assign entry_home_tag = home_tag;

  assign entry_victim = victim;
  assign entry_dirty = dirty;
  assign entry_shared = shared;
  assign entry_excl = excl;
  assign entry_hit = hit;
  // the freed entry's class, from its one-hot select
  logic [ENTRIES-1:0] freed_local;
  logic [ENTRIES-1:0] freed_probe;
  logic [ENTRIES-1:0] freed_memory;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      freed_local[e] = completing[e] & ~victim[e] & (op[e] == OP_LOCAL_REQUEST);
      freed_probe[e] = completing[e] & ~victim[e] & (op[e] == OP_REMOTE_PROBE);
      freed_memory[e] = completing[e] & ~victim[e] & (op[e] == OP_MEMORY_PROBE);
    end
    if (|freed_local) begin
      freed_class = CLASS_LOCAL;
    end else if (|freed_probe) begin
      freed_class = CLASS_PROBE;
    end else if (|freed_memory) begin
      freed_class = CLASS_MEMORY;
    end else begin
      freed_class = CLASS_HOME;
    end
  end


  // entry updates, later statements take precedence
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (rst) begin
        valid[e] <= 1'b0;
        claimed[e] <= 1'b0;
        victim[e] <= 1'b0;
        blocked[e] <= 1'b0;
        tail[e] <= 1'b0;
        ready[e] <= 1'b0;
        install[e] <= 1'b0;
        looked_up[e] <= 1'b0;
        in_flight[e] <= 1'b0;
        way_held[e] <= 1'b0;
        dirty[e] <= 1'b0;
        shared[e] <= 1'b0;
        excl[e] <= 1'b0;
        hit[e] <= 1'b0;
        answered[e] <= 1'b0;
        memory_wait[e] <= 1'b0;
        probe_blocks[e] <= 1'b0;
        wide[e] <= 1'b0;
        narrowed[e] <= 1'b0;
        probe_tail[e] <= 1'b0;
        pass_wait[e] <= 1'b0;
        passed[e] <= 1'b0;
        owed[e] <= 11'd0;
      end else begin
        // claims
        if (claim_valid & (claim_entry == 6'(e))) begin
          claimed[e] <= 1'b1;
        end
        if (victim_claim_valid & (victim_claim_entry == 6'(e))) begin
          claimed[e] <= 1'b1;
        end
        if (victim_release & (victim_release_entry == 6'(e))) begin
          claimed[e] <= 1'b0;
        end

        // replay leaves for the pipeline
        if (replay_take & (replay_entry == 6'(e))) begin
          ready[e] <= 1'b0;
          in_flight[e] <= 1'b1;
        end

        // S0 write
        if (s0_valid & (s0_entry == 6'(e))) begin
          if (~s0_replay) begin
            valid[e] <= 1'b1;
            claimed[e] <= 1'b0;
            victim[e] <= 1'b0;
            tail[e] <= new_request;
            ready[e] <= 1'b0;
            install[e] <= 1'b0;
            looked_up[e] <= 1'b0;
            way_held[e] <= 1'b0;
            owed[e] <= 11'd0;
            dirty[e] <= 1'b0;
            shared[e] <= 1'b0;
            excl[e] <= 1'b0;
            hit[e] <= 1'b0;
            answered[e] <= 1'b0;
            memory_wait[e] <= 1'b0;
            probe_blocks[e] <= 1'b0;
            wide[e] <= 1'b0;
            narrowed[e] <= 1'b0;
            probe_tail[e] <= new_probe;
            pass_wait[e] <= 1'b0;
            passed[e] <= 1'b0;
          end
          blocked[e] <= s0_blocked;
          in_flight[e] <= ~s0_blocked;
        end
        if (new_request & select[e]) begin
          tail[e] <= 1'b0;
        end
        if (new_probe & same_sector[e]) begin
          probe_tail[e] <= 1'b0;
        end

        // wakeup by a completing entry
        if (free_valid & blocked[e] & (wait_on[e] == free_entry)) begin
          blocked[e] <= 1'b0;
          ready[e] <= 1'b1;
        end
        if (free_valid & install[e]) begin
          ready[e] <= 1'b1;
        end

        // wakeup by the probe ahead, looked up now
        if (probe_looked_up & blocked[e] & (wait_on[e] == s4_entry)) begin
          blocked[e] <= 1'b0;
          ready[e] <= 1'b1;
        end

        // lookup outcome
        if (s4_update & (s4_entry == 6'(e))) begin
          in_flight[e] <= 1'b0;
          if (s4_squash) begin
            if (s4_squash_freed | (free_valid & (free_entry == s4_squash_victim))) begin
              ready[e] <= 1'b1;
            end else begin
              blocked[e] <= 1'b1;
            end
          end else begin
            looked_up[e] <= 1'b1;
            way_held[e] <= s4_hold;
            install[e] <= s4_install;
            if (~s4_install) begin
              ready[e] <= 1'b0;
            end
            if (~s4_install_replay) begin
              memory_wait[e] <= s4_memory_wait;
              probe_blocks[e] <= s4_probe_blocks;
              wide[e] <= s4_wide;
              owed[e] <= s4_owed;
              shared[e] <= s4_shared;
              excl[e] <= s4_excl;
              hit[e] <= s4_hit;
            end
            if (s4_pass) begin
              pass_wait[e] <= board_left[s4_pass_entry[$clog2(ENTRIES)-1:0]];
              dirty[e] <= dirty[e] | dirty[s4_pass_entry[$clog2(ENTRIES)-1:0]]
                        | (|(handed & pass_now) & response_dirty);
            end
          end
        end

        // victim entry
        if (s4_victim_insert & (s4_victim_entry == 6'(e))) begin
          valid[e] <= 1'b1;
          claimed[e] <= 1'b0;
          victim[e] <= 1'b1;
          tail[e] <= ~victim_tail_taken;
          blocked[e] <= 1'b0;
          ready[e] <= 1'b0;
          install[e] <= 1'b0;
          looked_up[e] <= 1'b1;
          in_flight[e] <= 1'b0;
          way_held[e] <= 1'b0;
          owed[e] <= s4_victim_owed;
          dirty[e] <= 1'b0;
          shared[e] <= 1'b0;
          excl[e] <= 1'b0;
          hit[e] <= 1'b0;
          answered[e] <= 1'b0;
          memory_wait[e] <= 1'b0;
          probe_blocks[e] <= 1'b0;
          wide[e] <= 1'b0;
          narrowed[e] <= 1'b0;
          pass_wait[e] <= 1'b0;
          passed[e] <= 1'b0;
        end

        // a memory probe took the waiting install's contents and left only the waiting board
        if (s4_narrow & (s4_narrow_entry == 6'(e))) begin
          narrowed[e] <= 1'b1;
        end

        // waiting for an acknowledgement
        if (answer_valid & (answer_entry == 6'(e))) begin
          answered[e] <= 1'b1;
          owed[e] <= answer_owed;
        end

        // response crosses off its source
        if (response_hit[e]) begin
          owed[e] <= owed[e] & ~response_unit;
          if (response_unit[10]) begin
            memory_wait[e] <= 1'b0;
          end
          // the data from upstream has arrived, so probes of the sector now wait
          if ((op[e] == OP_REMOTE_REQUEST) ? response_unit[10] : ((op[e] == OP_LOCAL_REQUEST) & (response_unit[7:0] != 8'd0))) begin
            probe_blocks[e] <= ~victim[e];
          end
          if (~handed[e]) begin
            dirty[e] <= dirty[e] | response_dirty;
          end
          // a directory request keeps the grant that its lookup wrote
          if (response_data & (op[e] == OP_LOCAL_REQUEST)) begin
            shared[e] <= shared[e] | response_shared;
            excl[e] <= excl[e] | response_excl;
          end
        end

        // the read passed by a memory probe hands its dirty flag over
        if (pass_now[e]) begin
          dirty[e] <= 1'b0;
          passed[e] <= board_left[e];
        end
        if (hand_over & (pass_target == 6'(e))) begin
          dirty[e] <= 1'b1;
        end
        if (pass_release & (pass_target == 6'(e))) begin
          pass_wait[e] <= 1'b0;
        end
        if (handed[e] & ~pass_now[e] & ~board_left[e]) begin
          passed[e] <= 1'b0;
        end

        // free
        if (free_valid & (free_entry == 6'(e))) begin
          valid[e] <= 1'b0;
          victim[e] <= 1'b0;
          tail[e] <= 1'b0;
          blocked[e] <= 1'b0;
          ready[e] <= 1'b0;
          install[e] <= 1'b0;
          looked_up[e] <= 1'b0;
          in_flight[e] <= 1'b0;
          way_held[e] <= 1'b0;
          answered[e] <= 1'b0;
          memory_wait[e] <= 1'b0;
          probe_blocks[e] <= 1'b0;
          wide[e] <= 1'b0;
          narrowed[e] <= 1'b0;
          pass_wait[e] <= 1'b0;
          passed[e] <= 1'b0;
        end
      end
    end
  end

  // Entry contents have no reset, because every read of them is qualified by
  // valid, blocked or looked_up, which reset clears. Writes follow the order of
  // the block above.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (s0_valid & (s0_entry == 6'(e))) begin
        if (~s0_replay) begin
          op[e] <= s0_op;
          addr[e] <= s0_addr;
          cmd[e] <= s0_cmd;
          src[e] <= s0_src;
        end
        wait_on[e] <= wait_index;
      end

      if (s4_update & (s4_entry == 6'(e))) begin
        if (s4_squash) begin
          if (~s4_squash_freed & ~(free_valid & (free_entry == s4_squash_victim))) begin
            wait_on[e] <= s4_squash_victim;
          end
        end else begin
          way[e] <= s4_way;
        end
      end

      if (s4_victim_insert & (s4_victim_entry == 6'(e))) begin
        op[e] <= OP_REMOTE_REQUEST;
        addr[e] <= s4_victim_addr;
        cmd[e] <= CMD_PRB_FLUSH;
        src[e] <= 4'd0;
      end

      if (response_hit[e] & (response_data | ((cmd[e] == CMD_WB) & ~answered[e]))) begin
        home_tag[e] <= response_rtag;
      end

      if (pass_now[e]) begin
        passer[e] <= s4_entry;
      end
    end
  end

  // class counts include claimed entries. Claims from stage P are counted a cycle late, and the room
  // flags add them back in the meantime.
  logic [6:0] local_change;
  logic [6:0] home_change;
  logic [6:0] probe_change;
  logic [6:0] memory_change;
  logic       claim_local;
  logic       claim_probe;
  logic       claim_memory;
  logic [1:0] claim_home;

  // frees are counted a cycle late as well, which only holds back room for that cycle
  logic freed_local_count;
  logic freed_probe_count;
  logic freed_home_count;
  logic freed_memory_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      freed_local_count <= 1'b0;
      freed_probe_count <= 1'b0;
      freed_home_count <= 1'b0;
      freed_memory_count <= 1'b0;
    end else begin
      freed_local_count <= free_valid & (freed_class == CLASS_LOCAL);
      freed_probe_count <= free_valid & (freed_class == CLASS_PROBE);
      freed_home_count <= free_valid & (freed_class == CLASS_HOME);
      freed_memory_count <= free_valid & (freed_class == CLASS_MEMORY);
    end
  end

  always_comb begin
    local_change = {6'd0, claim_local} - {6'd0, freed_local_count};
    home_change = {5'd0, claim_home} - {6'd0, freed_home_count} - {6'd0, victim_release};
    probe_change = {6'd0, claim_probe} - {6'd0, freed_probe_count};
    memory_change = {6'd0, claim_memory} - {6'd0, freed_memory_count};
  end

  // room per class, registered for stage P
  logic [7:0] free_total;
  logic [7:0] probe_short;
  logic [7:0] home_short;
  logic [7:0] memory_short;
  logic [6:0] home_counted;
  logic [6:0] probe_counted;
  logic [6:0] memory_counted;
  logic       local_fits;
  logic       home_fits;
  logic       home_fits_two;
  logic       probe_fits;
  logic       memory_fits;

  assign used = {1'b0, used_local} + {1'b0, used_home} + {1'b0, used_probe} + {1'b0, used_memory};
  assign home_counted = used_home + {5'd0, claim_home};
  assign probe_counted = used_probe + {6'd0, claim_probe};
  assign memory_counted = used_memory + {6'd0, claim_memory};
  assign free_total = 8'(ENTRIES) - used - {7'd0, claim_local} - {6'd0, claim_home} - {7'd0, claim_probe} - {7'd0, claim_memory};
  assign probe_short = (probe_counted < 7'(PROBE_RESERVE)) ? 8'(PROBE_RESERVE) - {1'b0, probe_counted} : 8'd0;
  assign home_short = (home_counted < 7'(HOME_RESERVE)) ? 8'(HOME_RESERVE) - {1'b0, home_counted} : 8'd0;
  assign memory_short = (memory_counted < 7'(MEMORY_RESERVE)) ? 8'(MEMORY_RESERVE) - {1'b0, memory_counted} : 8'd0;
  assign local_fits = free_total > probe_short + home_short + memory_short;
  assign home_fits = free_total > probe_short + memory_short;
  assign home_fits_two = free_total > probe_short + memory_short + 8'd1;
  assign probe_fits = free_total > home_short + memory_short;
  assign memory_fits = free_total > probe_short + home_short;
  assign empty = ~|valid & ~|claimed;

  always_ff @(posedge clk) begin
    if (rst) begin
      claim_local <= 1'b0;
      claim_probe <= 1'b0;
      claim_memory <= 1'b0;
      claim_home <= 2'd0;
      used_local <= 7'd0;
      used_home <= 7'd0;
      used_probe <= 7'd0;
      used_memory <= 7'd0;
      local_room <= 1'b0;
      home_room <= 1'b0;
      home_room_two <= 1'b0;
      probe_room <= 1'b0;
      memory_room <= 1'b0;
      class_full <= 1'b0;
    end else begin
      claim_local <= claim_valid & (claim_class == CLASS_LOCAL);
      claim_probe <= claim_valid & (claim_class == CLASS_PROBE);
      claim_memory <= claim_valid & (claim_class == CLASS_MEMORY);
      claim_home <= {1'b0, claim_valid & (claim_class == CLASS_HOME)} + {1'b0, victim_claim_valid};
      used_local <= used_local + local_change;
      used_home <= used_home + home_change;
      used_probe <= used_probe + probe_change;
      used_memory <= used_memory + memory_change;
      local_room <= local_fits;
      home_room <= home_fits;
      home_room_two <= home_fits_two;
      probe_room <= probe_fits;
      memory_room <= memory_fits;
      class_full <= ~local_fits | ~home_fits | ~probe_fits | ~memory_fits;
    end
  end

  // first two free entries, registered for stage P
  logic [ENTRIES-1:0] free_vector;
  logic               first_found;
  logic               second_found;
  logic [5:0]         first_index;
  logic [5:0]         second_index;

  assign free_vector = ~valid & ~claimed;

  always_comb begin
    first_found = 1'b0;
    second_found = 1'b0;
    first_index = 6'd0;
    second_index = 6'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (free_vector[e]) begin
        second_found = first_found;
        second_index = first_index;
        first_found = 1'b1;
        first_index = 6'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_free_valid <= 1'b0;
      first_free <= 6'd0;
      second_free_valid <= 1'b0;
      second_free <= 6'd0;
    end else begin
      first_free_valid <= first_found;
      first_free <= first_index;
      second_free_valid <= second_found;
      second_free <= second_index;
    end
  end

  // replay candidate, held until stage P takes it
  logic [ENTRIES-1:0] eligible;
  logic               eligible_found;
  logic [5:0]         eligible_index;
  logic [1:0]         eligible_op;
  logic               eligible_install;
  logic [3:0]         eligible_cmd;
  logic [3:0]         eligible_src;
  logic [51:6]        eligible_addr;

  assign eligible = valid & ready & ~in_flight & ~blocked;

  always_comb begin
    eligible_found = 1'b0;
    eligible_index = 6'd0;
    eligible_op = 2'd0;
    eligible_install = 1'b0;
    eligible_cmd = 4'd0;
    eligible_src = 4'd0;
    eligible_addr = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (eligible[e]) begin
        eligible_found = 1'b1;
        eligible_index = 6'(e);
        eligible_op = op[e];
        eligible_install = install[e];
        eligible_cmd = cmd[e];
        eligible_src = src[e];
        eligible_addr = addr[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_valid <= 1'b0;
    end else if (replay_take) begin
      replay_valid <= 1'b0;
    end else if (~replay_valid & eligible_found) begin
      replay_valid <= 1'b1;
    end
  end

  // replay contents, read only with replay_valid
  always_ff @(posedge clk) begin
    if (~replay_take & ~replay_valid & eligible_found) begin
      replay_entry <= eligible_index;
      replay_op <= eligible_op;
      replay_install <= eligible_install;
      replay_cmd <= eligible_cmd;
      replay_src <= eligible_src;
      replay_addr <= eligible_addr;
    end
  end

  // a memory probe passes at most one read of its line
  property single_pass;
    @(posedge clk) disable iff (rst) ((s0_valid & (s0_op == OP_MEMORY_PROBE)) |-> $onehot0(pass_match));
  endproperty
  assert property (single_pass);

  // a sector never has two tails
  property single_tail;
    @(posedge clk) disable iff (rst) (new_request |-> ((select & (select - 1'b1)) == '0));
  endproperty
  assert property (single_tail);

endmodule
