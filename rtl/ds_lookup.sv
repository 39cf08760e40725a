module ds_lookup
  import ds_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic [7:0]        tag_base,
  input  logic [2:0]        board_id,
  input  logic [5:0]        home_shift,
  output logic              init_done,

  // stage S0 from issue and the pending table
  input  logic              s0_valid,
  input  logic [1:0]        s0_op,
  input  logic              s0_replay,
  input  logic              s0_install,
  input  logic [5:0]        s0_entry,
  input  logic              s0_victim_valid,
  input  logic [5:0]        s0_victim_entry,
  input  logic [3:0]        s0_reserve,
  input  logic [3:0]        s0_cmd,
  input  logic [3:0]        s0_src,
  input  logic [51:0]       s0_addr,
  input  logic              s0_blocked,
  input  logic [7:0]        s0_pending_boards,
  input  logic              s0_install_hit,
  input  logic              s0_install_excl,
  input  logic              s0_install_wide,
  input  logic [5:0]        s0_install_entry,
  input  logic              s0_narrowed,
  input  logic              s0_pass_valid,
  input  logic [5:0]        s0_pass_entry,

  // entry freed by the completion unit
  input  logic              free_valid,
  input  logic [5:0]        free_entry,

  // busy ways from the pending table
  output logic              s1_directory,
  output logic [7:0]        s1_set,
  input  logic [7:0]        s1_busy,
  output logic              s2_valid,

  // outcome into the pending table, a cycle after S3
  output logic              s4_update,
  output logic [5:0]        s4_entry,
  output logic              s4_memory_wait,
  output logic              s4_probe_blocks,
  output logic              s4_wide,
  output logic              s4_narrow,
  output logic [5:0]        s4_narrow_entry,
  output logic              s4_squash,
  output logic [5:0]        s4_squash_victim,
  output logic              s4_squash_freed,
  output logic              s4_pass,
  output logic [5:0]        s4_pass_entry,
  output logic              s4_install_replay,
  output logic [10:0]       s4_owed,
  output logic              s4_shared,
  output logic              s4_excl,
  output logic              s4_hit,
  output logic              s4_hold,
  output logic [2:0]        s4_way,
  output logic              s4_install,
  output logic              s4_victim_insert,
  output logic [5:0]        s4_victim_entry,
  output logic [51:6]       s4_victim_addr,
  output logic [10:0]       s4_victim_owed,
  output logic              victim_release,
  output logic [5:0]        victim_release_entry,

  // messages into the output queues
  output logic [3:0]        may_push,
  output logic [3:0]        push,
  output logic [3:0][95:0]  push_data,
  output logic [3:0]        release_place,

  // error injection
  input  logic              inj_arm,
  input  logic [1:0]        inj_array,
  input  logic [2:0]        inj_way,
  input  logic [6:0]        inj_mask,
  output logic              inj_done,

  // events and errors of the op in S3
  output logic              busy,
  output logic [15:0]       events,
  output logic              error_valid,
  output logic              error_directory,
  output logic [7:0]        error_set,
  output logic [7:0]        error_corrected,
  output logic [7:0]        error_uncorrectable,
  output logic              error_repl_corrected,
  output logic              error_repl_uncorrectable,

  // macros
  output logic [7:0]        way_ce,
  output logic [7:0]        way_we,
  output logic [7:0][7:0]   way_addr,
  output logic [7:0][127:0] way_wdata,
  input  logic [7:0][127:0] way_rdata,
  output logic              repl_ce,
  output logic              repl_we,
  output logic [7:0]        repl_addr,
  output logic [31:0]       repl_wdata,
  input  logic [31:0]       repl_rdata
);

  typedef struct packed {
    logic [1:0]  op;
    logic        replay;
    logic        install;
    logic [5:0]  entry;
    logic        victim_valid;
    logic [5:0]  victim_entry;
    logic [3:0]  reserve;
    logic [3:0]  cmd;
    logic [3:0]  src;
    logic [51:0] addr;
    logic [7:0]  pending_boards;
    logic        install_hit;
    logic        install_excl;
    logic        install_wide;
    logic [5:0]  install_entry;
    logic        narrowed;
    logic        pass_valid;
    logic [5:0]  pass_entry;
    logic [2:0]  home_board;
  } stage_t;

  // S3 outcome before its register
  logic  s3_update;
  logic [5:0]  s3_entry;
  logic  s3_install_replay;
  logic [10:0]  s3_owed;
  logic  s3_shared;
  logic  s3_excl;
  logic  s3_hit;
  logic  s3_hold;
  logic [2:0]  s3_way;
  logic  s3_install;
  logic  s3_victim_insert;
  logic [5:0]  s3_victim_entry;
  logic [51:6]  s3_victim_addr;
  logic [10:0]  s3_victim_owed;
  logic  s3_wide;
  logic  s3_narrow;

  stage_t s0;
  stage_t s1;
  stage_t s2;
  stage_t s3;
  stage_t s2_forward;
  logic   s1_valid;
  logic   s3_valid;
  logic   s2_directory;
  logic   s3_directory;

  assign s0.op = s0_op;
  assign s0.replay = s0_replay;
  assign s0.install = s0_install;
  assign s0.entry = s0_entry;
  assign s0.victim_valid = s0_victim_valid;
  assign s0.victim_entry = s0_victim_entry;
  assign s0.reserve = s0_reserve;
  assign s0.cmd = s0_cmd;
  assign s0.src = s0_src;
  assign s0.addr = s0_addr;
  assign s0.pending_boards = s0_pending_boards;
  assign s0.install_hit = s0_install_hit;
  assign s0.install_excl = s0_install_excl;
  assign s0.install_wide = s0_install_wide;
  assign s0.install_entry = s0_install_entry;
  assign s0.narrowed = s0_narrowed;
  assign s0.pass_valid = s0_pass_valid;
  assign s0.pass_entry = s0_pass_entry;
  assign s0.home_board = 3'(s0_addr >> home_shift);

  function automatic logic is_directory(input logic [1:0] op);
    is_directory = (op == OP_REMOTE_REQUEST) | (op == OP_MEMORY_PROBE);
  endfunction

  // array initialization after reset
  logic       init_active;
  logic [7:0] init_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b1;
      init_set <= 8'd0;
      init_done <= 1'b0;
    end else if (init_active) begin
      init_set <= init_set + 8'd1;
      if (init_set == 8'd255) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // stage registers
  logic        s3_squash;
  logic [5:0]  s3_squash_victim;
  logic        s3_squash_next;
  logic [5:0]  s3_squash_victim_next;
  logic        s3_squash_freed;
  logic        s3_squash_freed_next;
  logic        s3_write;
  logic        s4_write;
  logic        s4_directory;
  logic [7:0]  s4_set;
  logic [51:9] s4_victim_sector;
  logic        s5_victim_valid;
  logic [51:9] s5_victim_sector;
  logic [5:0]  s5_victim_entry;
  logic        s6_victim_valid;
  logic [51:9] s6_victim_sector;
  logic [5:0]  s6_victim_entry;
  logic [7:0]  s2_busy;
  logic        s4_hold_same_set;

  assign s1_directory = is_directory(s1.op);
  assign s1_set = s1.addr[16:9];
  assign s2_directory = is_directory(s2.op);
  assign s3_write = s3_valid & ~s3_squash;

  // the op in S4 holds its way from the end of this cycle, after the table was read in S1
  assign s4_hold_same_set = s4_update & ~s4_squash & s4_hold & (s4_directory == s2_directory) & (s4_set == s2.addr[16:9]);

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s2_busy <= 8'd0;
      s3_squash <= 1'b0;
      s3_directory <= 1'b0;
      s4_write <= 1'b0;
      s4_directory <= 1'b0;
      s5_victim_valid <= 1'b0;
      s6_victim_valid <= 1'b0;
      s3_squash_freed <= 1'b0;
    end else begin
      s1_valid <= s0_valid & ~s0_blocked;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s2_busy <= s1_busy;
      s3_squash <= s3_squash_next;
      s3_directory <= s2_directory;
      s4_write <= s3_write;
      s4_directory <= s3_directory;
      s5_victim_valid <= s4_victim_insert;
      s6_victim_valid <= s5_victim_valid & ~(free_valid & (free_entry == s5_victim_entry));
      s3_squash_freed <= s3_squash_freed_next;
    end
  end

  // stage contents, qualified by the valid bits above
  always_ff @(posedge clk) begin
    s1 <= s0;
    s2 <= s1;
    s3 <= s2_forward;
    s3_squash_victim <= s3_squash_victim_next;
    s4_set <= s3.addr[16:9];
    s4_victim_sector <= s3_victim_addr[51:9];
    s5_victim_sector <= s4_victim_sector;
    s5_victim_entry <= s4_victim_entry;
    s6_victim_sector <= s5_victim_sector;
    s6_victim_entry <= s5_victim_entry;
  end

  // table update, one cycle after S3
  always_ff @(posedge clk) begin
    if (rst) begin
      s4_update <= 1'b0;
      s4_entry <= 6'd0;
      s4_squash <= 1'b0;
      s4_squash_victim <= 6'd0;
      s4_squash_freed <= 1'b0;
      s4_pass <= 1'b0;
      s4_pass_entry <= 6'd0;
      s4_install_replay <= 1'b0;
      s4_owed <= 11'd0;
      s4_shared <= 1'b0;
      s4_excl <= 1'b0;
      s4_hit <= 1'b0;
      s4_hold <= 1'b0;
      s4_way <= 3'd0;
      s4_install <= 1'b0;
      s4_victim_insert <= 1'b0;
      s4_victim_entry <= 6'd0;
      s4_victim_owed <= 11'd0;
      s4_wide <= 1'b0;
      s4_narrow <= 1'b0;
      s4_narrow_entry <= 6'd0;
    end else begin
      s4_update <= s3_update;
      s4_entry <= s3_entry;
      s4_squash <= s3_squash;
      s4_squash_victim <= s3_squash_victim;
      s4_squash_freed <= s3_squash_freed | (free_valid & (free_entry == s3_squash_victim));
      s4_pass <= (s3.op == OP_MEMORY_PROBE) & s3.pass_valid;
      s4_pass_entry <= s3.pass_entry;
      s4_install_replay <= s3_install_replay;
      s4_owed <= s3_owed;
      s4_shared <= s3_shared;
      s4_excl <= s3_excl;
      s4_hit <= s3_hit;
      s4_hold <= s3_hold;
      s4_way <= s3_way;
      s4_install <= s3_install;
      s4_victim_insert <= s3_victim_insert;
      s4_victim_entry <= s3_victim_entry;
      s4_victim_owed <= s3_victim_owed;
      s4_wide <= s3_wide;
      s4_narrow <= s3_write & s3_narrow;
      s4_narrow_entry <= s3.install_entry;
    end
  end

  // victim address, qualified by s4_victim_insert
  always_ff @(posedge clk) begin
    s4_victim_addr <= s3_victim_addr;
  end

  // S2: read data, bypass from the write in S4, check and correct
  logic [7:0][63:0] raw;
  logic [7:0][63:0] corrected;
  logic [7:0]       way_corrected;
  logic [7:0]       way_uncorrectable;
  logic [7:0]       tag_match;
  logic [19:0]      repl_raw;
  logic [13:0]      repl_corrected;
  logic             repl_error_corrected;
  logic             repl_error_uncorrectable;

  // the bypass and array selects are decided in S1, one copy per way, so that S2 starts from a
  // register with a small load. The bypass is against the op then in S3.
  logic [7:0] way_bypass;
  logic [7:0] way_directory;
  logic       repl_bypass;
  logic       same_set_s1_s3;

  assign same_set_s1_s3 = s3_write & (s3.addr[16:9] == s1_set);

  always_ff @(posedge clk) begin
    if (rst) begin
      way_bypass <= 8'd0;
      way_directory <= 8'd0;
      repl_bypass <= 1'b0;
    end else begin
      way_directory <= {8{s1_directory}};
      way_bypass <= {8{same_set_s1_s3 & (s3_directory == s1_directory)}};
      repl_bypass <= same_set_s1_s3;
    end
  end

  assign repl_raw = repl_bypass ? repl_wdata[19:0] : repl_rdata[19:0];

  // the upper replacement bits are always zero
  logic unused_repl_bits;
  assign unused_repl_bits = ^repl_rdata[31:20];

  for (genvar w = 0; w < 8; w++) begin : g_way
    assign raw[w] = way_bypass[w] ? way_wdata[(way_directory[w] ? 0 : 4) + w / 2][64 * (w % 2) +: 64]
                                  : way_rdata[(way_directory[w] ? 0 : 4) + w / 2][64 * (w % 2) +: 64];

    ds_ecc64_dec u_decode (
      .codeword(raw[w]),
      .corrected(corrected[w]),
      .error_corrected(way_corrected[w]),
      .error_uncorrectable(way_uncorrectable[w])
    );

    assign tag_match[w] = (corrected[w][34:0] == s2.addr[51:17]);
  end

  ds_ecc20_dec u_repl_decode (
    .codeword(repl_raw),
    .corrected(repl_corrected),
    .error_corrected(repl_error_corrected),
    .error_uncorrectable(repl_error_uncorrectable)
  );

  // requests looked up in the two slots before a probe, which the table shows too late for its S0 match
  logic        s3_record;
  logic        s3_read;
  logic        s3_memory_wait;
  logic        s3_upstream_wait;
  logic        s4_record;
  logic        s4_record_blocks;
  logic        s5_record_blocks;
  logic        s6_record_blocks;
  logic [2:0]  s4_record_install;
  logic [2:0]  s5_record_install;
  logic [2:0]  s6_record_install;
  logic [51:8] s4_record_line;
  logic [5:0]  s4_record_entry;
  logic        s4_record_memory_wait;
  logic [2:0]  s4_record_board;
  logic        s5_record;
  logic [51:8] s5_record_line;
  logic [5:0]  s5_record_entry;
  logic        s5_record_memory_wait;
  logic [2:0]  s5_record_board;
  logic        s6_record;
  logic [51:8] s6_record_line;
  logic [5:0]  s6_record_entry;
  logic        s6_record_memory_wait;
  logic [2:0]  s6_record_board;
  logic        record_near;
  logic        record_far;
  logic [7:0]  record_boards;

  assign s3_record = s3_write & ~s3.install & ((s3.op == OP_LOCAL_REQUEST) | (s3.op == OP_REMOTE_REQUEST));
  assign s3_read = (s3.cmd != CMD_WB);
  assign s3_memory_wait = s3_directory & s3_read & s3_owed[10];
  // at a remote slice a forwarded WB waits for the home as a read does, and the home serves it only
  // after its own probe, so that probe must not wait on it
  assign s3_upstream_wait = s3_directory ? (s3_read & s3_owed[10]) : (s3_owed[7:0] != 8'd0);
  assign s4_memory_wait = s4_record & s4_record_memory_wait;
  assign s4_probe_blocks = s4_record & s4_record_blocks;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_record <= 1'b0;
      s5_record <= 1'b0;
      s6_record <= 1'b0;
    end else begin
      s4_record <= s3_record;
      s5_record <= s4_record & ~(free_valid & (free_entry == s4_record_entry));
      s6_record <= s5_record & ~(free_valid & (free_entry == s5_record_entry));
    end
  end

  // record contents, qualified by s4_record, s5_record and s6_record
  always_ff @(posedge clk) begin
    s4_record_line <= s3.addr[51:8];
    s4_record_entry <= s3.entry;
    s4_record_memory_wait <= s3_memory_wait;
    s4_record_board <= s3.src[2:0];
    s4_record_blocks <= ~s3_upstream_wait;
    s5_record_blocks <= s4_record_blocks;
    s6_record_blocks <= s5_record_blocks;
    s4_record_install <= {s3_install & s3_memory_wait, s3.cmd == CMD_RD_EX, s3_wide};
    s5_record_install <= s4_record_install;
    s6_record_install <= s5_record_install;
    s5_record_line <= s4_record_line;
    s5_record_entry <= s4_record_entry;
    s5_record_memory_wait <= s4_record_memory_wait;
    s5_record_board <= s4_record_board;
    s6_record_line <= s5_record_line;
    s6_record_entry <= s5_record_entry;
    s6_record_memory_wait <= s5_record_memory_wait;
    s6_record_board <= s5_record_board;
  end

  assign record_near = s4_record & (s4_record_line[51:9] == s2.addr[51:9]);
  assign record_far = s6_record & (s6_record_line[51:9] == s2.addr[51:9]);

  always_comb begin
    record_boards = 8'd0;
    if (record_near & s4_record_memory_wait & (s4_record_line[8] == s2.addr[8])) begin
      record_boards[s4_record_board] = 1'b1;
    end
    if (record_far & s6_record_memory_wait & (s6_record_line[8] == s2.addr[8])) begin
      record_boards[s6_record_board] = 1'b1;
    end
    s2_forward = s2;
    s2_forward.pending_boards = s2.pending_boards | record_boards;
    if (record_near & s4_record_memory_wait & (s4_record_line[8] == s2.addr[8])) begin
      s2_forward.pass_valid = 1'b1;
      s2_forward.pass_entry = s4_record_entry;
    end
    if (record_far & s6_record_memory_wait & (s6_record_line[8] == s2.addr[8])) begin
      s2_forward.pass_valid = 1'b1;
      s2_forward.pass_entry = s6_record_entry;
    end
    if (record_near & s4_record_install[2] & (s4_record_line[8] == s2.addr[8])) begin
      s2_forward.install_hit = 1'b1;
      s2_forward.install_excl = s4_record_install[1];
      s2_forward.install_wide = s4_record_install[0];
      s2_forward.install_entry = s4_record_entry;
    end
    if (record_far & s6_record_install[2] & (s6_record_line[8] == s2.addr[8])) begin
      s2_forward.install_hit = 1'b1;
      s2_forward.install_excl = s6_record_install[1];
      s2_forward.install_wide = s6_record_install[0];
      s2_forward.install_entry = s6_record_entry;
    end
  end

  // an op that issued before its sector's victim entry existed waits behind it. The victim two ops
  // back counts too, because it enters the table in the cycle in which the op is in S0.
  logic victim_match_near;
  logic victim_match_far;

  assign victim_match_near = s4_victim_insert & (s4_victim_sector == s2.addr[51:9]);
  assign victim_match_far = s6_victim_valid & (s6_victim_sector == s2.addr[51:9]);
  // a probe also waits on a request looked up just before it that no longer waits for the probe sender's data
  logic probe_match_near;
  logic probe_match_far;
  logic directory_victim;

  assign probe_match_near = s2.op[1] & record_near & s4_record_blocks;
  assign probe_match_far = s2.op[1] & record_far & s6_record_blocks;
  assign directory_victim = s2_directory & (victim_match_near | victim_match_far);
  assign s3_squash_next = s2_valid & ~s2.install & (directory_victim | probe_match_near | probe_match_far);

  always_comb begin
    if (directory_victim) begin
      s3_squash_victim_next = victim_match_near ? s4_victim_entry : s6_victim_entry;
    end else begin
      s3_squash_victim_next = probe_match_near ? s4_record_entry : s6_record_entry;
    end
  end

  // The records and victim stages outlive a free of their entry by up to two cycles. A free from
  // the compare on is carried to S4, which then makes the operation ready instead of blocked.
  assign s3_squash_freed_next = free_valid & (free_entry == s3_squash_victim_next);

  logic [7:0][63:0] s3_codeword;
  logic [7:0]       s3_tag_match;
  logic [7:0]       s3_corrected;
  logic [7:0]       s3_uncorrectable;
  logic [7:0]       s3_busy;
  logic [13:0]      s3_repl;
  logic             s3_repl_corrected;
  logic             s3_repl_uncorrectable;

  // a bad replacement word restarts the set's trees
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_corrected <= 8'd0;
      s3_uncorrectable <= 8'd0;
      s3_busy <= 8'd0;
      s3_repl_corrected <= 1'b0;
      s3_repl_uncorrectable <= 1'b0;
    end else begin
      s3_corrected <= s2_valid ? way_corrected : 8'd0;
      s3_uncorrectable <= s2_valid ? way_uncorrectable : 8'd0;
      s3_busy <= s2_busy | (s4_hold_same_set ? (8'd1 << s4_way) : 8'd0);
      s3_repl_corrected <= s2_valid & repl_error_corrected;
      s3_repl_uncorrectable <= s2_valid & repl_error_uncorrectable;
    end
  end

  // read results, qualified by s3_valid
  always_ff @(posedge clk) begin
    s3_codeword <= corrected;
    s3_tag_match <= tag_match;
    s3_repl <= repl_error_uncorrectable ? 14'd0 : repl_corrected;
  end

  // S3: protocol decision
  logic [7:0][56:0] s3_way_data;
  logic             request_valid;
  message_t         request_message;
  logic             socket_probe_valid;
  message_t         socket_probe_message;
  logic             board_probe_valid;
  message_t         board_probe_message;
  logic             victim_insert;
  logic             target_valid;
  logic [2:0]       target_way;
  logic [56:0]      target_data;
  logic [6:0]       new_tree;
  logic             line_hit;
  logic             eviction;
  logic             send;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      s3_way_data[w] = s3_codeword[w][56:0];
    end
  end

  ds_update u_update (
    .op(s3.op),
    .directory(s3_directory),
    .install_replay(s3.install),
    .cmd(s3.cmd),
    .requester_board(s3.src[2:0]),
    .addr(s3.addr),
    .entry(s3.entry),
    .victim_entry(s3.victim_entry),
    .home_board(s3.home_board),
    .pending_boards(s3.pending_boards),
    .install_hit(s3.install_hit),
    .install_excl(s3.install_excl),
    .install_wide(s3.install_wide),
    .narrowed(s3.narrowed),
    .board_id(board_id),
    .tag_base(tag_base),
    .way_data(s3_way_data),
    .tag_match(s3_tag_match),
    .uncorrectable(s3_uncorrectable),
    .busy(s3_busy),
    .tree(s3_directory ? s3_repl[6:0] : s3_repl[13:7]),
    .request_valid(request_valid),
    .request_message(request_message),
    .socket_probe_valid(socket_probe_valid),
    .socket_probe_message(socket_probe_message),
    .board_probe_valid(board_probe_valid),
    .board_probe_message(board_probe_message),
    .owed(s3_owed),
    .grant_shared(s3_shared),
    .grant_excl(s3_excl),
    .served(s3_hit),
    .hold(s3_hold),
    .hold_way(s3_way),
    .install(s3_install),
    .victim_insert(victim_insert),
    .victim_addr(s3_victim_addr),
    .victim_owed(s3_victim_owed),
    .wide(s3_wide),
    .narrow(s3_narrow),
    .target_valid(target_valid),
    .target_way(target_way),
    .target_data(target_data),
    .new_tree(new_tree),
    .line_hit(line_hit),
    .eviction(eviction)
  );

  assign s3_update = s3_valid;
  assign s3_entry = s3.entry;
  assign s3_install_replay = s3.install;
  assign s3_victim_insert = s3_write & s3.victim_valid & victim_insert;
  assign s3_victim_entry = s3.victim_entry;

  // an install replay only writes the array
  assign send = s3_write & ~s3.install;
  assign push[VC_REQUEST] = send & request_valid;
  assign push[VC_SOCKET_PROBE] = send & socket_probe_valid;
  assign push[VC_BOARD_PROBE] = (send & board_probe_valid) | s3_victim_insert;
  assign push[VC_RESPONSE] = 1'b0;
  // an op that may use both channels mostly uses the request channel, so only that one is offered early
  always_comb begin
    may_push = (s3_valid & ~s3.install) ? s3.reserve : 4'd0;
    if (may_push[VC_REQUEST]) begin
      may_push[VC_BOARD_PROBE] = 1'b0;
    end
  end
  assign push_data[VC_REQUEST] = request_message;
  assign push_data[VC_SOCKET_PROBE] = socket_probe_message;
  assign push_data[VC_BOARD_PROBE] = board_probe_message;
  assign push_data[VC_RESPONSE] = 96'd0;

  // places and victim entries that go unused, returned a cycle late to keep them off the S3 paths
  logic [3:0] release_next;
  logic       victim_release_next;
  logic [5:0] victim_release_entry_next;

  always_comb begin
    release_next = 4'd0;
    victim_release_next = 1'b0;
    victim_release_entry_next = s3.victim_entry;
    if (s0_valid & s0_blocked) begin
      release_next = s0_reserve;
      victim_release_next = s0_victim_valid;
      victim_release_entry_next = s0_victim_entry;
    end else if (s3_valid) begin
      release_next = s3.reserve & ~push;
      victim_release_next = s3.victim_valid & ~s3_victim_insert;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_place <= 4'd0;
      victim_release <= 1'b0;
      victim_release_entry <= 6'd0;
    end else begin
      release_place <= release_next;
      victim_release <= victim_release_next;
      victim_release_entry <= victim_release_entry_next;
    end
  end

  // write data for S4
  logic [63:0]       target_codeword;
  logic [7:0][63:0]  write_way;
  logic [19:0]       repl_codeword;
  logic [31:0]       write_repl;
  logic              inject_way;
  logic              inject_repl;
  logic              injected;
  logic [1:0]        inj_done_pulse;

  ds_ecc64_enc u_encode (
    .data(target_data),
    .codeword(target_codeword)
  );

  ds_ecc20_enc u_repl_encode (
    .data(s3_directory ? {s3_repl[13:7], new_tree} : {new_tree, s3_repl[6:0]}),
    .codeword(repl_codeword)
  );

  assign inject_way = s3_write & inj_arm & ~injected & (inj_array == (s3_directory ? 2'd0 : 2'd1));
  assign inject_repl = s3_write & inj_arm & ~injected & (inj_array == 2'd2);

  // a bad cache tag way is written back invalid, a bad directory way as it was read
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      if (target_valid & (target_way == 3'(w))) begin
        write_way[w] = target_codeword;
      end else if (~s3_directory & s3_uncorrectable[w]) begin
        write_way[w] = 64'd0;
      end else begin
        write_way[w] = s3_codeword[w];
      end
      if (inject_way & (inj_way == 3'(w))) begin
        write_way[w][63:57] = write_way[w][63:57] ^ inj_mask;
      end
    end
    write_repl = {12'd0, repl_codeword};
    if (inject_repl) begin
      write_repl[19:14] = write_repl[19:14] ^ inj_mask[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      injected <= 1'b0;
      inj_done_pulse <= 2'd0;
    end else begin
      injected <= inj_arm & (injected | inject_way | inject_repl);
      inj_done_pulse <= {inj_done_pulse[0], inject_way | inject_repl};
    end
  end

  // the register block samples every other cycle, so done stays up for two
  assign inj_done = |inj_done_pulse;

  // macro ports: reads from S0, writes from S3, never both in one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      way_ce <= 8'd0;
      way_we <= 8'd0;
      way_addr <= '0;
      repl_ce <= 1'b0;
      repl_we <= 1'b0;
      repl_addr <= 8'd0;
    end else if (init_active) begin
      way_ce <= 8'hff;
      way_we <= 8'hff;
      repl_ce <= 1'b1;
      repl_we <= 1'b1;
      repl_addr <= init_set;
      for (int m = 0; m < 8; m++) begin
        way_addr[m] <= init_set;
      end
    end else if (s3_write) begin
      way_ce <= s3_directory ? 8'h0f : 8'hf0;
      way_we <= s3_directory ? 8'h0f : 8'hf0;
      repl_ce <= 1'b1;
      repl_we <= 1'b1;
      repl_addr <= s3.addr[16:9];
      for (int m = 0; m < 8; m++) begin
        way_addr[m] <= s3.addr[16:9];
      end
    end else if (s0_valid) begin
      way_ce <= is_directory(s0_op) ? 8'h0f : 8'hf0;
      way_we <= 8'd0;
      repl_ce <= 1'b1;
      repl_we <= 1'b0;
      repl_addr <= s0_addr[16:9];
      for (int m = 0; m < 8; m++) begin
        way_addr[m] <= s0_addr[16:9];
      end
    end else begin
      way_ce <= 8'd0;
      way_we <= 8'd0;
      repl_ce <= 1'b0;
      repl_we <= 1'b0;
    end
  end

  // write data, used only with the write enables
  always_ff @(posedge clk) begin
    if (init_active) begin
      way_wdata <= '0;
      repl_wdata <= 32'd0;
    end else if (s3_write) begin
      repl_wdata <= write_repl;
      for (int m = 0; m < 4; m++) begin
        if (s3_directory) begin
          way_wdata[m] <= {write_way[2 * m + 1], write_way[2 * m]};
        end else begin
          way_wdata[m + 4] <= {write_way[2 * m + 1], write_way[2 * m]};
        end
      end
    end
  end

  // events and errors of the op in S3
  always_comb begin
    events = 16'd0;
    events[EVENT_LOOKUP] = s3_write;
    events[EVENT_DIR_HIT] = s3_write & ~s3.install & s3_directory & line_hit;
    events[EVENT_DIR_MISS] = s3_write & ~s3.install & s3_directory & ~line_hit;
    events[EVENT_RDC_HIT] = s3_write & ~s3.install & ~s3_directory & line_hit;
    events[EVENT_RDC_MISS] = s3_write & ~s3.install & ~s3_directory & ~line_hit;
    events[EVENT_EVICTION] = s3_write & eviction;
    events[EVENT_WAITED] = (s0_valid & s0_blocked & ~s0_replay) | (s3_valid & s3_squash & ~s3.replay);
  end

  assign error_valid = s3_write & ((|s3_corrected) | (|s3_uncorrectable) | s3_repl_corrected | s3_repl_uncorrectable);
  assign error_directory = s3_directory;
  assign error_set = s3.addr[16:9];
  assign error_corrected = s3_corrected;
  assign error_uncorrectable = s3_uncorrectable;
  assign error_repl_corrected = s3_repl_corrected;
  assign error_repl_uncorrectable = s3_repl_uncorrectable;

  assign busy = s0_valid | s1_valid | s2_valid | s3_valid | s4_write;

  // a macro is never read and written in one cycle
  property read_write_apart;
    @(posedge clk) disable iff (rst !== 1'b0) !(s0_valid && s3_valid);
  endproperty
  assert property (read_write_apart);

  property write_with_enable;
    @(posedge clk) disable iff (rst !== 1'b0) ((way_we & ~way_ce) == 8'd0) && (repl_we -> repl_ce);
  endproperty
  assert property (write_with_enable);

endmodule
