module ds_core
  import ds_pkg::*;
#(
  parameter int PENDING_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [7:0]   tag_base,

  // crossbar inputs
  input  logic         lreq_valid,
  input  logic [95:0]  lreq_data,
  output logic [1:0]   lreq_credit,
  input  logic         rreq_valid,
  input  logic [95:0]  rreq_data,
  output logic [1:0]   rreq_credit,
  input  logic         prsp_valid,
  input  logic [95:0]  prsp_data,
  output logic         prsp_credit,

  // crossbar outputs
  output logic         fwd_valid,
  output logic [95:0]  fwd_data,
  input  logic [2:0]   fwd_credit,
  output logic         rsp_valid,
  output logic [95:0]  rsp_data,
  input  logic         rsp_credit,

  // configuration
  input  logic [2:0]   cfg_board_id,
  input  logic [5:0]   cfg_home_shift,

  // error injection
  input  logic         inj_arm,
  input  logic [1:0]   inj_array,
  input  logic [2:0]   inj_way,
  input  logic [6:0]   inj_mask,
  output logic         inj_done,

  // events and errors
  output logic [15:0]  event_pulse,
  output logic         err_valid,
  output logic [3:0]   err_class,
  output logic [7:0]   err_set,
  output logic [2:0]   err_way,
  output logic [7:0]   err_classes,
  output logic [3:0]   err_corrected,
  output logic [3:0]   err_uncorrectable,
  output logic [3:0]   err_other,

  // status
  output logic         init_done,
  output logic [7:0]   pending_used,

  // bist handshake
  input  logic         bist_request_hold,
  input  logic         bist_hold,
  output logic         core_idle,

  // directory and rdc tag macros, two ways each
  output logic [7:0]   way_ce,
  output logic [7:0]   way_we,
  output logic [7:0][7:0]   way_addr,
  output logic [7:0][127:0] way_wdata,
  input  logic [7:0][127:0] way_rdata,

  // replacement macro
  output logic         repl_ce,
  output logic         repl_we,
  output logic [7:0]   repl_addr,
  output logic [31:0]  repl_wdata,
  input  logic [31:0]  repl_rdata,

  // payload register files
  output logic [2:0]   pay_wen,
  output logic [5:0]   pay_waddr,
  output logic [2:0][63:0]  pay_wdata,
  output logic [2:0]   pay_ren,
  output logic [5:0]   pay_raddr,
  input  logic [2:0][63:0]  pay_rdata
);

  // input queues
  logic             init_done_core;
  logic [1:0]       local_pop;
  logic [1:0]       local_head_valid;
  logic [1:0][95:0] local_head_data;
  logic [1:0]       local_proto;
  logic [1:0]       local_empty;
  logic [1:0]       remote_pop;
  logic [1:0]       remote_head_valid;
  logic [1:0][95:0] remote_head_data;
  logic [1:0]       remote_proto;
  logic [1:0]       remote_empty;
  logic [1:0]       response_pop;
  logic [1:0]       response_head_valid;
  logic [1:0][95:0] response_head_data;
  logic [1:0]       response_credit;
  logic [1:0]       response_proto;
  logic [1:0]       response_empty;

  ds_in_port #(
    .INPUT(0),
    .DEPTH(4)
  ) u_local_port (
    .clk(clk),
    .rst(rst),
    .init_done(init_done_core),
    .board_id(cfg_board_id),
    .home_shift(cfg_home_shift),
    .in_valid(lreq_valid),
    .in_data(lreq_data),
    .pop(local_pop),
    .head_valid(local_head_valid),
    .head_data(local_head_data),
    .credit(lreq_credit),
    .proto_error(local_proto),
    .empty(local_empty)
  );

  ds_in_port #(
    .INPUT(1),
    .DEPTH(4)
  ) u_remote_port (
    .clk(clk),
    .rst(rst),
    .init_done(init_done_core),
    .board_id(cfg_board_id),
    .home_shift(cfg_home_shift),
    .in_valid(rreq_valid),
    .in_data(rreq_data),
    .pop(remote_pop),
    .head_valid(remote_head_valid),
    .head_data(remote_head_data),
    .credit(rreq_credit),
    .proto_error(remote_proto),
    .empty(remote_empty)
  );

  ds_in_port #(
    .INPUT(2),
    .DEPTH(8)
  ) u_response_port (
    .clk(clk),
    .rst(rst),
    .init_done(init_done_core),
    .board_id(cfg_board_id),
    .home_shift(cfg_home_shift),
    .in_valid(prsp_valid),
    .in_data(prsp_data),
    .pop(response_pop),
    .head_valid(response_head_valid),
    .head_data(response_head_data),
    .credit(response_credit),
    .proto_error(response_proto),
    .empty(response_empty)
  );

  assign prsp_credit = response_credit[0];

  // stage P
  logic [3:0]       issue_pop;
  logic             replay_valid;
  logic [5:0]       replay_entry;
  logic [1:0]       replay_op;
  logic             replay_install;
  logic [3:0]       replay_cmd;
  logic [3:0]       replay_src;
  logic [51:6]      replay_addr;
  logic             replay_take;
  logic             first_free_valid;
  logic [5:0]       first_free;
  logic             second_free_valid;
  logic [5:0]       second_free;
  logic             local_room;
  logic             home_room;
  logic             home_room_two;
  logic             probe_room;
  logic             memory_room;
  logic             class_full;
  logic             claim_valid;
  logic [5:0]       claim_entry;
  logic [1:0]       claim_class;
  logic             victim_claim_valid;
  logic [5:0]       victim_claim_entry;
  logic [3:0]       space;
  logic [3:0]       issue_reserve;
  logic             s0_valid;
  logic [1:0]       s0_op;
  logic             s0_replay;
  logic             s0_install;
  logic [5:0]       s0_entry;
  logic             s0_victim_valid;
  logic [5:0]       s0_victim_entry;
  logic [3:0]       s0_reserve;
  logic [3:0]       s0_cmd;
  logic [3:0]       s0_src;
  logic [7:0]       s0_tid;
  logic [51:0]      s0_addr;
  logic             s2_valid;
  logic             replay_issued;

  assign local_pop = {issue_pop[0], issue_pop[2]};
  assign remote_pop = {issue_pop[1], issue_pop[3]};

  ds_issue u_issue (
    .clk(clk),
    .rst(rst),
    .enable(init_done_core & ~bist_hold),
    .s2_valid(s2_valid),
    // while bist drains the core only the request channels are held
    .head_valid({remote_head_valid[0] & ~bist_request_hold, local_head_valid[0] & ~bist_request_hold,
                 remote_head_valid[1], local_head_valid[1]}),
    .head_data({remote_head_data[0], local_head_data[0], remote_head_data[1], local_head_data[1]}),
    .pop(issue_pop),
    .replay_valid(replay_valid),
    .replay_entry(replay_entry),
    .replay_op(replay_op),
    .replay_install(replay_install),
    .replay_cmd(replay_cmd),
    .replay_src(replay_src),
    .replay_addr(replay_addr),
    .replay_take(replay_take),
    .first_free_valid(first_free_valid),
    .first_free(first_free),
    .second_free_valid(second_free_valid),
    .second_free(second_free),
    .local_room(local_room),
    .home_room(home_room),
    .home_room_two(home_room_two),
    .probe_room(probe_room),
    .memory_room(memory_room),
    .claim_valid(claim_valid),
    .claim_entry(claim_entry),
    .claim_class(claim_class),
    .victim_claim_valid(victim_claim_valid),
    .victim_claim_entry(victim_claim_entry),
    .space(space),
    .reserve(issue_reserve),
    .s0_valid(s0_valid),
    .s0_op(s0_op),
    .s0_replay(s0_replay),
    .s0_install(s0_install),
    .s0_entry(s0_entry),
    .s0_victim_valid(s0_victim_valid),
    .s0_victim_entry(s0_victim_entry),
    .s0_reserve(s0_reserve),
    .s0_cmd(s0_cmd),
    .s0_src(s0_src),
    .s0_tid(s0_tid),
    .s0_addr(s0_addr),
    .pay_wen(pay_wen),
    .pay_waddr(pay_waddr),
    .pay_wdata(pay_wdata),
    .replay_issued(replay_issued)
  );

  // pending table
  logic                       s0_blocked;
  logic [7:0]                 s0_pending_boards;
  logic                       s0_install_hit;
  logic                       s0_install_excl;
  logic                       s0_install_wide;
  logic [5:0]                 s0_install_entry;
  logic                       s0_narrowed;
  logic                       s0_pass_valid;
  logic [5:0]                 s0_pass_entry;
  logic                       s1_directory;
  logic [7:0]                 s1_set;
  logic [7:0]                 s1_busy;
  logic                       s4_update;
  logic [5:0]                 s4_entry;
  logic                       s4_memory_wait;
  logic                       s4_probe_blocks;
  logic                       s4_wide;
  logic                       s4_narrow;
  logic [5:0]                 s4_narrow_entry;
  logic                       s4_squash;
  logic [5:0]                 s4_squash_victim;
  logic                       s4_squash_freed;
  logic                       s4_pass;
  logic [5:0]                 s4_pass_entry;
  logic                       s4_install_replay;
  logic [10:0]                s4_owed;
  logic                       s4_shared;
  logic                       s4_excl;
  logic                       s4_hit;
  logic                       s4_hold;
  logic [2:0]                 s4_way;
  logic                       s4_install;
  logic                       s4_victim_insert;
  logic [5:0]                 s4_victim_entry;
  logic [51:6]                s4_victim_addr;
  logic [10:0]                s4_victim_owed;
  logic                       victim_release;
  logic [5:0]                 victim_release_entry;
  logic                       response_valid;
  logic [5:0]                 response_entry;
  logic [3:0]                 response_src;
  logic                       response_dirty;
  logic                       response_shared;
  logic                       response_excl;
  logic                       response_data;
  logic [7:0]                 response_rtag;
  logic                       response_accepted;
  logic [PENDING_ENTRIES-1:0] complete;
  logic [PENDING_ENTRIES-1:0] entry_victim;
  logic [PENDING_ENTRIES-1:0] entry_dirty;
  logic [PENDING_ENTRIES-1:0] entry_shared;
  logic [PENDING_ENTRIES-1:0] entry_excl;
  logic [PENDING_ENTRIES-1:0] entry_hit;
  logic [PENDING_ENTRIES-1:0] entry_acknowledged;
  logic [PENDING_ENTRIES-1:0] entry_acknowledge;
  logic [PENDING_ENTRIES-1:0] entry_onward;
  logic [PENDING_ENTRIES-1:0] entry_home_side;
  logic [51:6]                entry_addr [PENDING_ENTRIES];
  logic [3:0]                 entry_src [PENDING_ENTRIES];
  logic [7:0]                 entry_home_tag [PENDING_ENTRIES];
  logic                       answer_valid;
  logic [5:0]                 answer_entry;
  logic [10:0]                answer_owed;
  logic                       free_valid;
  logic [5:0]                 free_entry;
  logic [7:0]                 used;
  logic                       table_empty;

  ds_pending #(
    .ENTRIES(PENDING_ENTRIES)
  ) u_pending (
    .clk(clk),
    .rst(rst),
    .first_free_valid(first_free_valid),
    .first_free(first_free),
    .second_free_valid(second_free_valid),
    .second_free(second_free),
    .local_room(local_room),
    .home_room(home_room),
    .home_room_two(home_room_two),
    .probe_room(probe_room),
    .memory_room(memory_room),
    .class_full(class_full),
    .claim_valid(claim_valid),
    .claim_entry(claim_entry),
    .claim_class(claim_class),
    .victim_claim_valid(victim_claim_valid),
    .victim_claim_entry(victim_claim_entry),
    .victim_release(victim_release),
    .victim_release_entry(victim_release_entry),
    .replay_valid(replay_valid),
    .replay_entry(replay_entry),
    .replay_op(replay_op),
    .replay_install(replay_install),
    .replay_cmd(replay_cmd),
    .replay_src(replay_src),
    .replay_addr(replay_addr),
    .replay_take(replay_take),
    .s0_valid(s0_valid),
    .s0_replay(s0_replay),
    .s0_op(s0_op),
    .s0_entry(s0_entry),
    .s0_cmd(s0_cmd),
    .s0_src(s0_src),
    .s0_addr(s0_addr[51:6]),
    .s0_blocked(s0_blocked),
    .s0_pending_boards(s0_pending_boards),
    .s0_install_hit(s0_install_hit),
    .s0_install_excl(s0_install_excl),
    .s0_install_wide(s0_install_wide),
    .s0_install_entry(s0_install_entry),
    .s0_narrowed(s0_narrowed),
    .s0_pass_valid(s0_pass_valid),
    .s0_pass_entry(s0_pass_entry),
    .s1_directory(s1_directory),
    .s1_set(s1_set),
    .s1_busy(s1_busy),
    .s4_update(s4_update),
    .s4_entry(s4_entry),
    .s4_memory_wait(s4_memory_wait),
    .s4_probe_blocks(s4_probe_blocks),
    .s4_wide(s4_wide),
    .s4_narrow(s4_narrow),
    .s4_narrow_entry(s4_narrow_entry),
    .s4_squash(s4_squash),
    .s4_squash_victim(s4_squash_victim),
    .s4_squash_freed(s4_squash_freed),
    .s4_pass(s4_pass),
    .s4_pass_entry(s4_pass_entry),
    .s4_install_replay(s4_install_replay),
    .s4_owed(s4_owed),
    .s4_shared(s4_shared),
    .s4_excl(s4_excl),
    .s4_hit(s4_hit),
    .s4_hold(s4_hold),
    .s4_way(s4_way),
    .s4_install(s4_install),
    .s4_victim_insert(s4_victim_insert),
    .s4_victim_entry(s4_victim_entry),
    .s4_victim_addr(s4_victim_addr),
    .s4_victim_owed(s4_victim_owed),
    .response_valid(response_valid),
    .response_entry(response_entry),
    .response_src(response_src),
    .response_dirty(response_dirty),
    .response_shared(response_shared),
    .response_excl(response_excl),
    .response_data(response_data),
    .response_rtag(response_rtag),
    .response_accepted(response_accepted),
    .complete(complete),
    .entry_victim(entry_victim),
    .entry_dirty(entry_dirty),
    .entry_shared(entry_shared),
    .entry_excl(entry_excl),
    .entry_hit(entry_hit),
    .entry_acknowledged(entry_acknowledged),
    .entry_acknowledge(entry_acknowledge),
    .entry_onward(entry_onward),
    .entry_home_side(entry_home_side),
    .entry_addr(entry_addr),
    .entry_src(entry_src),
    .entry_home_tag(entry_home_tag),
    .free_valid(free_valid),
    .free_entry(free_entry),
    .answer_valid(answer_valid),
    .answer_entry(answer_entry),
    .answer_owed(answer_owed),
    .used(used),
    .empty(table_empty)
  );

  // lookup pipeline
  logic [3:0]       lookup_may_push;
  logic [3:0]       lookup_push;
  logic [3:0][95:0] lookup_push_data;
  logic [3:0]       lookup_release;
  logic             lookup_busy;
  logic [15:0]      lookup_events;
  logic             array_error;
  logic             array_error_directory;
  logic [7:0]       array_error_set;
  logic [7:0]       array_error_corrected;
  logic [7:0]       array_error_uncorrectable;
  logic             repl_error_corrected;
  logic             repl_error_uncorrectable;

  ds_lookup u_lookup (
    .clk(clk),
    .rst(rst),
    .tag_base(tag_base),
    .board_id(cfg_board_id),
    .home_shift(cfg_home_shift),
    .init_done(init_done_core),
    .s0_valid(s0_valid),
    .s0_op(s0_op),
    .s0_replay(s0_replay),
    .s0_install(s0_install),
    .s0_entry(s0_entry),
    .s0_victim_valid(s0_victim_valid),
    .s0_victim_entry(s0_victim_entry),
    .s0_reserve(s0_reserve),
    .s0_cmd(s0_cmd),
    .s0_src(s0_src),
    .s0_addr(s0_addr),
    .s0_blocked(s0_blocked),
    .s0_pending_boards(s0_pending_boards),
    .s0_install_hit(s0_install_hit),
    .s0_install_excl(s0_install_excl),
    .s0_install_wide(s0_install_wide),
    .s0_install_entry(s0_install_entry),
    .s0_narrowed(s0_narrowed),
    .s0_pass_valid(s0_pass_valid),
    .s0_pass_entry(s0_pass_entry),
    .free_valid(free_valid),
    .free_entry(free_entry),
    .s1_directory(s1_directory),
    .s1_set(s1_set),
    .s1_busy(s1_busy),
    .s2_valid(s2_valid),
    .s4_update(s4_update),
    .s4_entry(s4_entry),
    .s4_memory_wait(s4_memory_wait),
    .s4_probe_blocks(s4_probe_blocks),
    .s4_wide(s4_wide),
    .s4_narrow(s4_narrow),
    .s4_narrow_entry(s4_narrow_entry),
    .s4_squash(s4_squash),
    .s4_squash_victim(s4_squash_victim),
    .s4_squash_freed(s4_squash_freed),
    .s4_pass(s4_pass),
    .s4_pass_entry(s4_pass_entry),
    .s4_install_replay(s4_install_replay),
    .s4_owed(s4_owed),
    .s4_shared(s4_shared),
    .s4_excl(s4_excl),
    .s4_hit(s4_hit),
    .s4_hold(s4_hold),
    .s4_way(s4_way),
    .s4_install(s4_install),
    .s4_victim_insert(s4_victim_insert),
    .s4_victim_entry(s4_victim_entry),
    .s4_victim_addr(s4_victim_addr),
    .s4_victim_owed(s4_victim_owed),
    .victim_release(victim_release),
    .victim_release_entry(victim_release_entry),
    .may_push(lookup_may_push),
    .push(lookup_push),
    .push_data(lookup_push_data),
    .release_place(lookup_release),
    .inj_arm(inj_arm),
    .inj_array(inj_array),
    .inj_way(inj_way),
    .inj_mask(inj_mask),
    .inj_done(inj_done),
    .busy(lookup_busy),
    .events(lookup_events),
    .error_valid(array_error),
    .error_directory(array_error_directory),
    .error_set(array_error_set),
    .error_corrected(array_error_corrected),
    .error_uncorrectable(array_error_uncorrectable),
    .error_repl_corrected(repl_error_corrected),
    .error_repl_uncorrectable(repl_error_uncorrectable),
    .way_ce(way_ce),
    .way_we(way_we),
    .way_addr(way_addr),
    .way_wdata(way_wdata),
    .way_rdata(way_rdata),
    .repl_ce(repl_ce),
    .repl_we(repl_we),
    .repl_addr(repl_addr),
    .repl_wdata(repl_wdata),
    .repl_rdata(repl_rdata)
  );

  // responses from the crossbar
  logic response_taken;
  logic response_dropped;

  ds_resp #(
    .ENTRIES(PENDING_ENTRIES)
  ) u_resp (
    .clk(clk),
    .rst(rst),
    .tag_base(tag_base),
    .head_valid(response_head_valid[0]),
    .head_data(response_head_data[0]),
    .pop(response_pop[0]),
    .response_valid(response_valid),
    .response_entry(response_entry),
    .response_src(response_src),
    .response_dirty(response_dirty),
    .response_shared(response_shared),
    .response_excl(response_excl),
    .response_data(response_data),
    .response_rtag(response_rtag),
    .response_accepted(response_accepted),
    .taken(response_taken),
    .dropped(response_dropped)
  );

  assign response_pop[1] = 1'b0;

  // completion
  logic        final_reserve;
  logic        final_push;
  logic [95:0] final_data;
  logic        write_reserve;
  logic        write_push;
  logic [95:0] write_data;
  logic        complete_busy;
  logic [3:0]  space_two;

  ds_complete #(
    .ENTRIES(PENDING_ENTRIES)
  ) u_complete (
    .clk(clk),
    .rst(rst),
    .tag_base(tag_base),
    .board_id(cfg_board_id),
    .home_shift(cfg_home_shift),
    .complete(complete),
    .entry_victim(entry_victim),
    .entry_dirty(entry_dirty),
    .entry_shared(entry_shared),
    .entry_excl(entry_excl),
    .entry_hit(entry_hit),
    .entry_acknowledged(entry_acknowledged),
    .entry_acknowledge(entry_acknowledge),
    .entry_onward(entry_onward),
    .entry_home_side(entry_home_side),
    .entry_addr(entry_addr),
    .entry_src(entry_src),
    .entry_home_tag(entry_home_tag),
    .free_valid(free_valid),
    .free_entry(free_entry),
    .answer_valid(answer_valid),
    .answer_entry(answer_entry),
    .answer_owed(answer_owed),
    .pay_ren(pay_ren[0]),
    .pay_raddr(pay_raddr),
    .pay_rdata(pay_rdata),
    // the op in S2 would push from S3 in the cycle of the write
    .request_space(space_two[VC_REQUEST] & ~s2_valid),
    .request_reserve(write_reserve),
    .request_push(write_push),
    .request_data(write_data),
    .response_space(space[VC_RESPONSE]),
    .response_reserve(final_reserve),
    .response_push(final_push),
    .response_data(final_data),
    .busy(complete_busy)
  );

  // the three payload files are always read together
  assign pay_ren[2:1] = {pay_ren[0], pay_ren[0]};

  // output queues
  logic [3:0]       out_push;
  logic [3:0][95:0] out_push_data;
  logic             out_empty;
  logic             forward_sent;
  logic             probe_sent;
  logic             response_sent;

  assign out_push = {final_push, lookup_push[2:1], lookup_push[0] | write_push};
  assign out_push_data = {final_data, lookup_push_data[2:1], write_push ? write_data : lookup_push_data[0]};

  ds_out_port #(
    .DEPTH(4)
  ) u_out_port (
    .clk(clk),
    .rst(rst),
    .may_push({final_push, lookup_may_push[2:0]}),
    .push(out_push),
    .push_data(out_push_data),
    .reserve({final_reserve, issue_reserve[2:0]}),
    .extra_reserve({3'd0, write_reserve}),
    .release_place({1'b0, lookup_release[2:0]}),
    .space(space),
    .space_two(space_two),
    .empty(out_empty),
    .fwd_credit(fwd_credit),
    .rsp_credit(rsp_credit),
    .fwd_valid(fwd_valid),
    .fwd_data(fwd_data),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .forward_sent(forward_sent),
    .probe_sent(probe_sent),
    .response_sent(response_sent)
  );

  // errors
  ds_errors u_errors (
    .clk(clk),
    .rst(rst),
    .array_valid(array_error),
    .array_directory(array_error_directory),
    .array_set(array_error_set),
    .way_corrected(array_error_corrected),
    .way_uncorrectable(array_error_uncorrectable),
    .repl_corrected(repl_error_corrected),
    .repl_uncorrectable(repl_error_uncorrectable),
    .response_dropped(response_dropped),
    .proto_errors({response_proto[0], |remote_proto, |local_proto}),
    .err_valid(err_valid),
    .err_class(err_class),
    .err_set(err_set),
    .err_way(err_way),
    .err_classes(err_classes),
    .err_corrected(err_corrected),
    .err_uncorrectable(err_uncorrectable),
    .err_other(err_other)
  );

  // events, status
  logic [15:0] events;

  always_comb begin
    events = lookup_events;
    events[EVENT_PROBE_SENT] = probe_sent;
    events[EVENT_FORWARD_SENT] = forward_sent;
    events[EVENT_RESPONSE_SENT] = response_sent;
    events[EVENT_RESPONSE_TAKEN] = response_taken;
    events[EVENT_REPLAY] = replay_issued;
    events[EVENT_CORRECTED] = |err_corrected;
    events[EVENT_UNCORRECTABLE] = |err_uncorrectable;
    events[EVENT_RESPONSE_DROP] = response_dropped;
    events[EVENT_CLASS_FULL] = class_full;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_pulse <= 16'd0;
      init_done <= 1'b0;
      pending_used <= 8'd0;
      core_idle <= 1'b0;
    end else begin
      event_pulse <= events;
      init_done <= init_done_core;
      pending_used <= used;
      core_idle <= init_done_core & table_empty & out_empty & ~lookup_busy & ~complete_busy & ~claim_valid & ~replay_take;
    end
  end

  logic unused_signals;
  assign unused_signals = ^{s0_tid, local_empty, remote_empty, response_empty, response_head_valid[1], response_head_data[1],
                            response_credit[1], response_proto[1], lookup_push[3], lookup_may_push[3], lookup_push_data[3], lookup_release[3],
                            issue_reserve[3], space_two[3:1]};

endmodule
