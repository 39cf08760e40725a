`timescale 1ns / 1ps

package ds_ref_pkg;

  typedef struct packed {
    logic [3:0]  cmd;
    logic [3:0]  src;
    logic [7:0]  tid;
    logic [10:0] dst;
    logic [51:0] addr;
    logic        dirty;
    logic        shared;
    logic        excl;
    logic        hit;
    logic [1:0]  vc;
    logic [2:0]  rsvd;
    logic [7:0]  rtag;
  } msg_t;

  localparam logic [3:0] RD_SH = 4'd0;
  localparam logic [3:0] RD_EX = 4'd1;
  localparam logic [3:0] WB = 4'd2;
  localparam logic [3:0] MEM_RD = 4'd3;
  localparam logic [3:0] MEM_RDX = 4'd4;
  localparam logic [3:0] MEM_WR = 4'd5;
  localparam logic [3:0] PRB_SH = 4'd8;
  localparam logic [3:0] PRB_INV = 4'd9;
  localparam logic [3:0] PRB_FLUSH = 4'd10;
  localparam logic [3:0] RSP_ACK = 4'd12;
  localparam logic [3:0] RSP_DATA = 4'd13;
  localparam logic [3:0] RSP_DONE = 4'd14;

  localparam int UNIT_SOCKET0 = 8;
  localparam int UNIT_SOCKET1 = 9;
  localparam int UNIT_MEMORY = 10;

  // input channels
  localparam int CH_LREQ = 0;
  localparam int CH_LPRB = 1;
  localparam int CH_RREQ = 2;
  localparam int CH_RPRB = 3;
  localparam int CH_PRSP = 4;

  // transaction kinds
  localparam int K_SOCKET = 0;
  localparam int K_BOARD = 1;
  localparam int K_MEMPRB = 2;
  localparam int K_HOMEPRB = 3;
  localparam int K_EVICT = 4;

  // directory and rdc states
  localparam int D_I = 0;
  localparam int D_S = 1;
  localparam int D_O = 2;
  localparam int D_M = 3;
  localparam int R_I = 0;
  localparam int R_S = 1;
  localparam int R_E = 2;

  // error classes
  localparam int E_DIR_CE = 0;
  localparam int E_DIR_UE = 1;
  localparam int E_TAG_CE = 2;
  localparam int E_TAG_UE = 3;
  localparam int E_REP_CE = 4;
  localparam int E_REP_UE = 5;
  localparam int E_RESP = 6;
  localparam int E_PROTO = 7;

  int errors;
  longint now;
  int max_printed = 60;

  function automatic void fail(string text);
    errors++;
    if (errors <= max_printed)
      $display("ERROR [%0d] %s", now, text);
  endfunction

  function automatic string cmd_name(logic [3:0] cmd);
    case (cmd)
      RD_SH: return "RD_SH";
      RD_EX: return "RD_EX";
      WB: return "WB";
      MEM_RD: return "MEM_RD";
      MEM_RDX: return "MEM_RDX";
      MEM_WR: return "MEM_WR";
      PRB_SH: return "PRB_SH";
      PRB_INV: return "PRB_INV";
      PRB_FLUSH: return "PRB_FLUSH";
      RSP_ACK: return "RSP_ACK";
      RSP_DATA: return "RSP_DATA";
      RSP_DONE: return "RSP_DONE";
      default: return $sformatf("cmd%0d", cmd);
    endcase
  endfunction

  function automatic string msg_text(msg_t m);
    return $sformatf("%s src %0d tid %0d dst %03h addr %013h d%0d s%0d e%0d h%0d vc%0d rtag %0d",
                     cmd_name(m.cmd), m.src, m.tid, m.dst, m.addr, m.dirty, m.shared,
                     m.excl, m.hit, m.vc, m.rtag);
  endfunction

  function automatic int ones(logic [10:0] v);
    int n = 0;
    for (int i = 0; i < 11; i++) n += v[i];
    return n;
  endfunction

  class txn_c;
    int id;
    int hold_ack;
    int hold_mem;
    int kind;
    int chan;
    msg_t m;
    longint t_in;
    longint t_issue = -1;
    bit executed;
    longint t_exec;
    int tag = -1;
    bit is_dir;
    logic [42:0] sector;
    logic [7:0] set;

    // expected forwards and probes
    logic [3:0] exp_cmd[$];
    logic [10:0] exp_must[$];
    logic [10:0] exp_may[$];
    bit exp_opt[$];

    bit [10:0] owed;
    bit [10:0] sent_to;
    bit dirty;
    bit data_sh;
    bit data_ex;
    longint t_last_delivery = -1;

    bit has_final;
    logic [3:0] fin_cmd = '0;
    bit fin_from_data;
    bit fin_sh;
    bit fin_ex;
    bit fin_hit;
    bit final_seen;
    longint t_final;
    msg_t fin_msg;
    longint t_first_out = -1;

    txn_c wait_evict;
    int hold;

    // a memory probe and the read of its line that it passed
    txn_c passed_read;
    txn_c passed_by;
    bit board_dirty;
    bit memory_dirty;
    longint t_boards_answered = -1;

    // the directory entry of a memory probe's sector as it stood before the first lookup after the probe's arrival
    bit pre_saved;
    bit pre_res;
    int pre_st0;
    int pre_st1;
    logic [7:0] pre_p0;
    logic [7:0] pre_p1;

    // state update, applied once the first message confirms the lookup
    bit upd_valid;
    int upd_state;
    logic [7:0] upd_p = '0;
    bit upd_present;
    bit install_waits;

    // completion acknowledgement
    bit needs_ack;
    bit ack_seen;
    longint t_ack = -1;
    bit post_needed;
    int post_unit;
    bit post_seen;
    longint t_post = -1;
    msg_t post_msg;
    int home_rtag = -1;
    int mem_rtag = -1;
    longint t_data = -1;
    bit memwr_added;
    bit emptied;
    longint t_answered[11];

    // a board's WB that writes nothing waits for the memory probes of its sector that the board still owes
    bit writes_nothing;
    txn_c owed_probes[$];

    function new(int i);
      id = i;
      foreach (t_answered[u]) t_answered[u] = -1;
    endfunction

    function bit owes(int unit);
      if (owed[unit]) return 1;
      foreach (exp_cmd[i])
        if (!exp_opt[i] && exp_must[i][unit]) return 1;
      return 0;
    endfunction

    function bit owes_boards();
      if (owed[7:0] != 0) return 1;
      foreach (exp_cmd[i])
        if (!exp_opt[i] && exp_must[i][7:0] != 0) return 1;
      return 0;
    endfunction

    function bit probes_answered();
      foreach (owed_probes[i])
        if (owed_probes[i].owes(m.src)) return 0;
      return 1;
    endfunction

    function longint t_probes_answered();
      longint t = -1;
      foreach (owed_probes[i])
        if (owed_probes[i].t_answered[m.src] > t) t = owed_probes[i].t_answered[m.src];
      return t;
    endfunction

    function bit messages_done();
      foreach (exp_cmd[i])
        if (!exp_opt[i] && exp_must[i] != 0) return 0;
      return 1;
    endfunction

    function bit complete();
      if (!executed) return 0;
      if (!messages_done()) return 0;
      if (owed != 0) return 0;
      if (wait_evict != null && !wait_evict.complete()) return 0;
      if (passed_read != null && passed_read.owes_boards()) return 0;
      if (!probes_answered()) return 0;
      return 1;
    endfunction

    function longint t_complete();
      longint t = t_exec;
      if (t_last_delivery > t) t = t_last_delivery;
      if (wait_evict != null && wait_evict.t_last_delivery > t) t = wait_evict.t_last_delivery;
      if (t_probes_answered() > t) t = t_probes_answered();
      if (passed_read != null && passed_read.t_boards_answered > t) t = passed_read.t_boards_answered;
      return t;
    endfunction

    // entry free after the acknowledgement
    function bit freed();
      if (!complete()) return 0;
      if (needs_ack && !ack_seen) return 0;
      return 1;
    endfunction

    function longint t_free();
      if (needs_ack) return t_ack;
      return t_complete();
    endfunction

    // the latest the entry may stay in use, until its final response and any passed-on RSP_DONE have left
    function longint t_release(longint at);
      longint last;
      if (!freed()) return at;
      last = t_free();
      if (kind == K_EVICT) return last;
      if (!final_seen) return at;
      if (t_final > last) last = t_final;
      if (post_needed) begin
        if (!post_seen) return at;
        if (t_post > last) last = t_post;
      end
      return last;
    endfunction

    // still waiting for the prober. A remote slice's WB waits for the home's RSP_DONE, which the home sends
    // only after its own probes of the sector have been answered.
    function bit waits_for_data();
      int unit;
      if (kind == K_BOARD) unit = UNIT_MEMORY;
      else if (kind == K_SOCKET) unit = home_unit;
      else return 0;
      if (kind == K_BOARD && m.cmd == WB) return 0;
      if (owed[unit]) return 1;
      foreach (exp_cmd[i])
        if (!exp_opt[i] && exp_must[i][unit] && exp_cmd[i] inside {MEM_RD, MEM_RDX, RD_SH, RD_EX, WB}) return 1;
      return 0;
    endfunction

    // the same at an earlier time
    function bit waited_for_data_at(longint t);
      if (!executed) return 1;
      if (kind == K_BOARD && m.cmd == WB) return 0;
      if (kind == K_SOCKET && m.cmd == WB) begin
        if (t_answered[home_unit] >= 0) return t_answered[home_unit] >= t;
        return waits_for_data();
      end
      if (kind == K_SOCKET && !fin_from_data) return 0;
      if (t_data >= 0) return t_data >= t;
      return waits_for_data();
    endfunction

    int home_unit;
  endclass

  class resp_item;
    txn_c txn;
    msg_t m;
    longint t_ready;
    int seq;
    bit bogus;
    bit ack;
    bit released;
  endclass

  class ds_model;
    // configuration
    logic [2:0] board_id;
    logic [1:0] slice_bits = 2'd2;
    int home_shift;

    // directory, per sector: presence of the way, state and presence vector per line
    bit dir_res[logic [42:0]];
    int dir_st0[logic [42:0]];
    int dir_st1[logic [42:0]];
    logic [7:0] dir_p0[logic [42:0]];
    logic [7:0] dir_p1[logic [42:0]];
    int dir_occ[256];
    int dir_cap[256];

    // Departure times of the messages on each forward channel. A message enters its output queue of four
    // only after the message four places ahead of it has left, so its lookup is no earlier than that.
    longint fwd_departed[4][$];
    longint fwd_queued_after;

    // rdc tags
    bit rdc_res[logic [42:0]];
    int rdc_st0[logic [42:0]];
    int rdc_st1[logic [42:0]];
    bit rdc_maybe[logic [42:0]];
    int rdc_occ[256];
    int rdc_cap[256];
    int rdc_absent_owed[256];

    bit dir_maybe[logic [42:0]];
    int dir_absent_owed[256];

    txn_c txns[$];
    txn_c tagmap[int];
    int next_id;

    // event counts for the counter check
    longint c_probes;
    longint c_forwards;
    longint c_responses;
    longint c_received;
    longint c_prsp_all;
    longint c_dropped;
    longint c_ce;
    longint c_ue;
    longint c_lookups;
    longint c_rdc_hits;
    longint c_flushes;
    longint c_waited_min;
    longint c_waited_max;
    longint c_ue_extra;

    // figures
    int max_miss_latency;
    bit latency_track;
    logic [42:0] last_flush_sector;
    logic [42:0] flush_log[$];
    logic [42:0] last_absent_sector;
    int pending_entries = 32;
    int order_violations;

    // tag epoch, the tid bits above the entry index
    int index_bits = 5;
    int epoch;
    int epoch_offset;
    bit epoch_fixed;

    function new();
      reset_core();
      clear_counts();
    endfunction

    function void clear_counts();
      c_probes = 0;
      c_forwards = 0;
      c_responses = 0;
      c_received = 0;
      c_prsp_all = 0;
      c_dropped = 0;
      c_ce = 0;
      c_ue = 0;
      c_lookups = 0;
      c_rdc_hits = 0;
      c_flushes = 0;
      flush_log.delete();
      c_waited_min = 0;
      c_waited_max = 0;
      c_ue_extra = 0;
    endfunction

    function void clear_arrays();
      dir_res.delete();
      dir_st0.delete();
      dir_st1.delete();
      dir_p0.delete();
      dir_p1.delete();
      dir_maybe.delete();
      rdc_res.delete();
      rdc_st0.delete();
      rdc_st1.delete();
      rdc_maybe.delete();
      for (int s = 0; s < 256; s++) begin
        dir_occ[s] = 0;
        dir_cap[s] = 8;
        rdc_occ[s] = 0;
        rdc_cap[s] = 8;
        rdc_absent_owed[s] = 0;
        dir_absent_owed[s] = 0;
      end
    endfunction

    function void reset_core();
      board_id = 0;
      home_shift = 40;
      clear_arrays();
      txns.delete();
      tagmap.delete();
    endfunction

    function void size_table(int entries);
      pending_entries = entries;
      index_bits = $clog2(entries);
    endfunction

    function int epoch_count();
      return 1 << (8 - index_bits);
    endfunction

    function void epoch_clear();
      epoch = 0;
    endfunction

    function void epoch_advance();
      if (!epoch_fixed) epoch = (epoch + 1) % epoch_count();
    endfunction

    function int expected_epoch();
      return (epoch + epoch_offset) % epoch_count();
    endfunction

    function int tag_index(logic [7:0] tid);
      return int'(tid) % (1 << index_bits);
    endfunction

    // the tid of a response to the slice's own entry
    function logic [7:0] full_tag(int index);
      return 8'((expected_epoch() << index_bits) | index);
    endfunction

    function void check_epoch(logic [7:0] tid, string field, msg_t o);
      int seen = int'(tid) >> index_bits;
      if (seen != expected_epoch())
        fail($sformatf("%s %0d carries epoch %0d, expected %0d: %s", field, tid, seen, expected_epoch(), msg_text(o)));
    endfunction

    function logic [2:0] home_of(logic [51:0] addr);
      return 3'((addr >> home_shift) & 52'h7);
    endfunction

    function bit is_home(logic [51:0] addr);
      return home_of(addr) == board_id;
    endfunction

    function logic [7:0] others(int requester);
      logic [7:0] v = 8'hFF;
      v[board_id] = 1'b0;
      if (requester < 8) v[requester] = 1'b0;
      return v;
    endfunction

    // input message accepted by the slice
    function txn_c add_input(msg_t m, int chan, longint t);
      txn_c x = new(next_id++);
      x.m = m;
      x.chan = chan;
      x.t_in = t;
      x.sector = m.addr[51:9];
      x.set = m.addr[16:9];
      case (chan)
        CH_LREQ: x.kind = K_SOCKET;
        CH_LPRB: x.kind = K_MEMPRB;
        CH_RREQ: x.kind = K_BOARD;
        default: x.kind = K_HOMEPRB;
      endcase
      x.is_dir = (x.kind == K_BOARD || x.kind == K_MEMPRB);
      x.home_unit = home_of(m.addr);
      txns.push_back(x);
      return x;
    endfunction

    function void drop_all();
      txns.delete();
      tagmap.delete();
    endfunction

    function bit sector_busy(logic [42:0] sector, bit dir, txn_c except);
      foreach (txns[i]) begin
        txn_c t = txns[i];
        if (t == except || !t.executed || t.sector != sector || t.is_dir != dir) continue;
        if (!t.freed()) return 1;
      end
      return 0;
    endfunction

    // lookup semantics

    function void exp_add(txn_c x, logic [3:0] cmd, logic [10:0] must, logic [10:0] may, bit opt);
      x.exp_cmd.push_back(cmd);
      x.exp_must.push_back(must);
      x.exp_may.push_back(may);
      x.exp_opt.push_back(opt);
    endfunction

    function void exp_clear(txn_c x);
      x.exp_cmd.delete();
      x.exp_must.delete();
      x.exp_may.delete();
      x.exp_opt.delete();
      x.has_final = 0;
      x.fin_from_data = 0;
      x.fin_sh = 0;
      x.fin_ex = 0;
      x.fin_hit = 0;
      x.upd_valid = 0;
      x.wait_evict = null;
      x.passed_read = null;
      x.needs_ack = 0;
      x.post_needed = 0;
      x.writes_nothing = 0;
      x.owed_probes.delete();
    endfunction

    function txn_c eviction_of(logic [42:0] sector, longint t_in);
      txn_c e = null;
      foreach (txns[i])
        if (txns[i].kind == K_EVICT && txns[i].sector == sector) begin
          if (!txns[i].complete() || txns[i].t_complete() > t_in - 6) e = txns[i];
        end
      return e;
    endfunction

    // K: boards whose read of the line still waits for the memory controller's data
    function logic [7:0] pending_boards(txn_c x);
      logic [7:0] k = 0;
      foreach (txns[i]) begin
        txn_c t = txns[i];
        if (t.kind != K_BOARD || !t.executed || !t.waits_for_data()) continue;
        if (t.m.addr[51:8] != x.m.addr[51:8]) continue;
        if (t.m.src < 8) k[t.m.src] = 1'b1;
      end
      return k;
    endfunction

    // the read in K, at most one, since one read of a line is looked up and pending at a time
    function txn_c read_in_k(txn_c x);
      foreach (txns[i]) begin
        txn_c t = txns[i];
        if (t.kind != K_BOARD || !t.executed || !t.waits_for_data()) continue;
        if (t.m.addr[51:8] == x.m.addr[51:8] && t.m.src < 8) return t;
      end
      return null;
    endfunction

    // memory probes of the sector that still wait for the writing board. A probe whose first message left
    // before the WB issued was looked up ahead of it, and later ones are not judged.
    function void probes_owed_by(txn_c x);
      longint issued = x.t_issue > x.t_in ? x.t_issue : x.t_in;
      foreach (txns[i]) begin
        txn_c t = txns[i];
        if (t.kind != K_MEMPRB || !t.executed || t.sector != x.sector || t.t_exec >= issued) continue;
        if (t.owes(x.m.src)) x.owed_probes.push_back(t);
      end
    endfunction

    function void lookup_dir(txn_c x, bit present);
      logic [42:0] sec = x.sector;
      bit line = x.m.addr[8];
      bit res = dir_res.exists(sec) && present;
      int st = 0;
      logic [7:0] p = 0;
      bit ue_set = dir_cap[x.set] < 8;
      int b = x.m.src;
      logic [7:0] q;
      exp_clear(x);
      if (res) begin
        st = line ? dir_st1[sec] : dir_st0[sec];
        p = line ? dir_p1[sec] : dir_p0[sec];
      end
      x.upd_present = res;
      x.has_final = 1;
      if (x.kind == K_BOARD) begin
        case (x.m.cmd)
          RD_SH: begin
            x.fin_cmd = RSP_DATA;
            x.fin_sh = 1;
            x.upd_valid = 1;
            x.needs_ack = 1;
            x.post_needed = 1;
            x.post_unit = UNIT_MEMORY;
            if (!res && ue_set) begin
              exp_add(x, PRB_SH, others(b), 0, 0);
              exp_add(x, MEM_RD, 11'(1) << UNIT_MEMORY, 0, 0);
              x.upd_state = D_O;
              x.upd_p = others(b) | (8'(1) << b);
            end else if (st == D_O || st == D_M) begin
              q = p & ~(8'(1) << b);
              if (q != 0) exp_add(x, PRB_SH, q, 0, 0);
              exp_add(x, MEM_RD, 11'(1) << UNIT_MEMORY, 0, 0);
              x.upd_state = D_O;
              x.upd_p = p | (8'(1) << b);
            end else begin
              exp_add(x, MEM_RD, 11'(1) << UNIT_MEMORY, 0, 0);
              x.upd_state = D_S;
              x.upd_p = p | (8'(1) << b);
            end
          end
          RD_EX: begin
            x.fin_cmd = RSP_DATA;
            x.fin_ex = 1;
            x.upd_valid = 1;
            x.needs_ack = 1;
            x.post_needed = 1;
            x.post_unit = UNIT_MEMORY;
            if (!res && ue_set) begin
              exp_add(x, PRB_INV, others(b), 0, 0);
            end else if (st != D_I) begin
              q = p & ~(8'(1) << b);
              if (q != 0) exp_add(x, PRB_INV, q, 0, 0);
            end
            exp_add(x, MEM_RDX, 11'(1) << UNIT_MEMORY, 0, 0);
            x.upd_state = D_M;
            x.upd_p = 8'(1) << b;
          end
          default: begin
            x.fin_cmd = RSP_DONE;
            x.needs_ack = 1;
            if ((st == D_O || st == D_M) && p[b]) begin
              exp_add(x, MEM_WR, 11'(1) << UNIT_MEMORY, 0, 0);
              x.upd_valid = 1;
              x.upd_p = p & ~(8'(1) << b);
              x.upd_state = (x.upd_p == 0) ? D_I : D_S;
            end else begin
              x.writes_nothing = 1;
              probes_owed_by(x);
            end
          end
        endcase
      end else begin
        // a read still waiting for memory data keeps the state its lookup wrote
        logic [7:0] k = pending_boards(x);
        x.fin_cmd = RSP_ACK;
        x.passed_read = read_in_k(x);
        if (x.m.cmd == PRB_SH) begin
          if (!res && ue_set) begin
            exp_add(x, PRB_SH, others(16), 0, 0);
          end else if ((st == D_O || st == D_M) && p != 0) begin
            exp_add(x, PRB_SH, p, 0, 0);
            x.upd_valid = k == 0;
            x.upd_state = D_S;
            x.upd_p = p;
          end
        end else begin
          if (!res && ue_set) begin
            exp_add(x, PRB_INV, others(16), 0, 0);
          end else if (st != D_I && p != 0) begin
            exp_add(x, PRB_INV, p, 0, 0);
            x.upd_valid = 1;
            x.upd_p = k;
            x.upd_state = (k == 0) ? D_I : st;
          end
        end
      end
    endfunction

    function void lookup_rdc(txn_c x, bit present);
      logic [42:0] sec = x.sector;
      bit line = x.m.addr[8];
      bit res = rdc_res.exists(sec) && present;
      int st = 0;
      logic [10:0] home_bit = 11'(1) << home_of(x.m.addr);
      exp_clear(x);
      if (res) st = line ? rdc_st1[sec] : rdc_st0[sec];
      x.upd_present = res;
      x.has_final = 1;
      if (x.kind == K_SOCKET) begin
        case (x.m.cmd)
          RD_SH: begin
            x.fin_cmd = RSP_DATA;
            x.needs_ack = 1;
            if (st == R_S || st == R_E) begin
              x.fin_sh = 1;
              x.fin_hit = 1;
            end else begin
              exp_add(x, RD_SH, home_bit, 0, 0);
              x.fin_from_data = 1;
              x.post_needed = 1;
              x.post_unit = home_of(x.m.addr);
              x.upd_valid = 1;
              x.upd_state = R_S;
            end
          end
          RD_EX: begin
            x.fin_cmd = RSP_DATA;
            x.needs_ack = 1;
            if (st == R_E) begin
              x.fin_ex = 1;
              x.fin_hit = 1;
            end else begin
              exp_add(x, RD_EX, home_bit, 0, 0);
              x.fin_from_data = 1;
              x.post_needed = 1;
              x.post_unit = home_of(x.m.addr);
              x.upd_valid = 1;
              x.upd_state = R_E;
            end
          end
          default: begin
            x.fin_cmd = RSP_DONE;
            x.needs_ack = 1;
            x.post_needed = 1;
            x.post_unit = home_of(x.m.addr);
            exp_add(x, WB, home_bit, 0, 0);
            x.upd_valid = res;
            x.upd_state = R_I;
          end
        endcase
      end else begin
        x.fin_cmd = RSP_ACK;
        exp_add(x, x.m.cmd, 11'h300, 0, 0);
        if (res) begin
          x.upd_valid = 1;
          if (x.m.cmd == PRB_SH) x.upd_state = (st == R_E) ? R_S : st;
          else x.upd_state = R_I;
        end
      end
    endfunction

    // a memory probe that meets an eviction of its sector is looked up once the eviction has completed, and
    // takes none of its data
    function void lookup(txn_c x, bit present);
      txn_c e = null;
      if (x.kind == K_MEMPRB) e = eviction_of(x.sector, x.t_in);
      if (x.is_dir) lookup_dir(x, present);
      else lookup_rdc(x, present);
      if (e != null) begin
        x.wait_evict = e;
        c_waited_max++;
      end
    endfunction

    logic [42:0] trace_sector = '1;

    function void commit(txn_c x);
      logic [42:0] sec = x.sector;
      bit line = x.m.addr[8];
      bit was_res;
      int other;
      if (sec == trace_sector)
        $display("trace %0d: txn %0d %s upd %0d state %0d p %02h present %0d", now, x.id, msg_text(x.m), x.upd_valid,
                 x.upd_state, x.upd_p, x.upd_present);
      save_before(x);
      x.executed = 1;
      x.t_exec = now;
      c_lookups++;
      if (x.passed_read != null && x.passed_read.passed_by == null) x.passed_read.passed_by = x;
      if (x.kind == K_SOCKET && x.fin_hit) c_rdc_hits++;
      if (!x.upd_valid) return;
      if (x.is_dir) begin
        was_res = dir_res.exists(sec);
        if (!was_res || !x.upd_present) begin
          if (x.upd_state == D_I) return;
          x.install_waits = dir_occ[x.set] >= dir_cap[x.set] && (dir_cap[x.set] < 8 || set_all_busy(x, 1));
          if (was_res) begin
            // a lost way: the sector gets a fresh way
            dir_maybe.delete(sec);
          end else begin
            dir_occ[x.set]++;
          end
          dir_res[sec] = 1;
          dir_st0[sec] = D_I;
          dir_st1[sec] = D_I;
          dir_p0[sec] = 0;
          dir_p1[sec] = 0;
        end
        if (line) begin
          dir_st1[sec] = x.upd_state;
          dir_p1[sec] = x.upd_p;
        end else begin
          dir_st0[sec] = x.upd_state;
          dir_p0[sec] = x.upd_p;
        end
        if (dir_st0[sec] == D_I && dir_st1[sec] == D_I) begin
          dir_res.delete(sec);
          dir_maybe.delete(sec);
          dir_occ[x.set]--;
          x.emptied = 1;
        end
      end else begin
        was_res = rdc_res.exists(sec);
        if (!was_res || !x.upd_present) begin
          if (x.upd_state == R_I) return;
          x.install_waits = rdc_occ[x.set] >= rdc_cap[x.set] && set_all_busy(x, 0);
          if (was_res) rdc_maybe.delete(sec);
          else rdc_occ[x.set]++;
          rdc_res[sec] = 1;
          rdc_st0[sec] = R_I;
          rdc_st1[sec] = R_I;
          if (rdc_occ[x.set] > rdc_cap[x.set]) begin
            // the slice overwrote one of the other ways without a message
            rdc_absent_owed[x.set]++;
            rdc_occ[x.set]--;
            foreach (rdc_res[k])
              if (k[7:0] == x.set && k != sec) rdc_maybe[k] = 1;
          end
        end
        if (line) rdc_st1[sec] = x.upd_state;
        else rdc_st0[sec] = x.upd_state;
        if (x.kind == K_HOMEPRB && x.m.cmd == PRB_FLUSH) begin
          rdc_st0[sec] = R_I;
          rdc_st1[sec] = R_I;
        end
        if (rdc_st0[sec] == R_I && rdc_st1[sec] == R_I) begin
          rdc_res.delete(sec);
          if (rdc_maybe.exists(sec)) rdc_maybe.delete(sec);
          rdc_occ[x.set]--;
        end
      end
    endfunction

    // A request that replays after a memory probe's arrival, on another input, may be looked up after the probe,
    // and the probe's answer at once can leave behind the request's first message. The sector's entry is kept for
    // such a probe, so that it can be judged as looked up ahead.
    function void save_before(txn_c x);
      foreach (txns[i]) begin
        txn_c t = txns[i];
        if (t == x || t.kind != K_MEMPRB || t.executed || t.pre_saved || t.sector != x.sector || t.t_in > now) continue;
        t.pre_saved = 1;
        t.pre_res = dir_res.exists(t.sector);
        if (t.pre_res) begin
          t.pre_st0 = dir_st0[t.sector];
          t.pre_st1 = dir_st1[t.sector];
          t.pre_p0 = dir_p0[t.sector];
          t.pre_p1 = dir_p1[t.sector];
        end
      end
    endfunction

    // the probe evaluated on the kept entry, accepted only when it is answered at once and changes nothing
    function bit fits_before(txn_c x);
      logic [42:0] sec = x.sector;
      bit had = dir_res.exists(sec);
      int st0;
      int st1;
      logic [7:0] p0;
      logic [7:0] p1;
      bit ok;
      if (x.kind != K_MEMPRB || !x.pre_saved) return 0;
      if (had) begin
        st0 = dir_st0[sec];
        st1 = dir_st1[sec];
        p0 = dir_p0[sec];
        p1 = dir_p1[sec];
      end
      if (x.pre_res) begin
        dir_res[sec] = 1;
        dir_st0[sec] = x.pre_st0;
        dir_st1[sec] = x.pre_st1;
        dir_p0[sec] = x.pre_p0;
        dir_p1[sec] = x.pre_p1;
      end else if (had) begin
        dir_res.delete(sec);
      end
      lookup(x, 1);
      ok = x.exp_cmd.size() == 0 && !x.upd_valid;
      if (had) begin
        dir_res[sec] = 1;
        dir_st0[sec] = st0;
        dir_st1[sec] = st1;
        dir_p0[sec] = p0;
        dir_p1[sec] = p1;
      end else if (dir_res.exists(sec)) begin
        dir_res.delete(sec);
      end
      x.passed_read = null;
      return ok;
    endfunction

    // a way freed within the last few cycles may still have been busy at the lookup, which came before
    // the first message that the model sees
    function bit set_all_busy(txn_c x, bit dir);
      if (dir) begin
        foreach (dir_res[k]) if (k[7:0] == x.set && k != x.sector && !sector_busy_recent(k, 1, x)) return 0;
      end else begin
        foreach (rdc_res[k]) if (k[7:0] == x.set && k != x.sector && !sector_busy_recent(k, 0, x)) return 0;
      end
      return 1;
    endfunction

    function bit sector_busy_recent(logic [42:0] sector, bit dir, txn_c except);
      foreach (txns[i]) begin
        txn_c t = txns[i];
        if (t == except || !t.executed || t.sector != sector || t.is_dir != dir) continue;
        if (!t.freed() || t.t_free() > except.t_in - 2) return 1;
      end
      return 0;
    endfunction

    // resolve the maybe-absent ways of a set once one is seen
    function void resolve_maybe(txn_c x);
      logic [42:0] sec = x.sector;
      int n;
      if (x.is_dir) begin
        if (!dir_maybe.exists(sec)) return;
        dir_maybe.delete(sec);
        if (!x.upd_present) begin
          dir_absent_owed[x.set]--;
          if (dir_absent_owed[x.set] == 0)
            foreach (dir_maybe[k]) if (k[7:0] == x.set) dir_maybe.delete(k);
        end else begin
          n = 0;
          foreach (dir_maybe[k]) if (k[7:0] == x.set) n++;
          if (n != 0 && n == dir_absent_owed[x.set]) begin
            foreach (dir_maybe[k]) if (k[7:0] == x.set) begin
              dir_maybe.delete(k);
              dir_res.delete(k);
              dir_occ[x.set]--;
            end
            dir_absent_owed[x.set] = 0;
          end
        end
      end else begin
        if (!rdc_maybe.exists(sec)) return;
        rdc_maybe.delete(sec);
        if (!x.upd_present) begin
          rdc_absent_owed[x.set]--;
          if (rdc_absent_owed[x.set] == 0)
            foreach (rdc_maybe[k]) if (k[7:0] == x.set) rdc_maybe.delete(k);
        end else begin
          n = 0;
          foreach (rdc_maybe[k]) if (k[7:0] == x.set) n++;
          if (n != 0 && n == rdc_absent_owed[x.set]) begin
            foreach (rdc_maybe[k]) if (k[7:0] == x.set) begin
              rdc_maybe.delete(k);
              rdc_res.delete(k);
            end
            rdc_absent_owed[x.set] = 0;
          end
        end
      end
    endfunction

    // a sector found lost leaves the way count for good
    function void drop_absent(txn_c x);
      if (x.upd_present) return;
      if (is_maybe(x)) last_absent_sector = x.sector;
      if (x.is_dir && dir_res.exists(x.sector) && dir_maybe.exists(x.sector)) begin
        dir_res.delete(x.sector);
        dir_occ[x.set]--;
      end
      if (!x.is_dir && rdc_res.exists(x.sector) && rdc_maybe.exists(x.sector)) begin
        rdc_res.delete(x.sector);
      end
    endfunction

    function bit is_maybe(txn_c x);
      if (x.is_dir) return dir_maybe.exists(x.sector);
      return rdc_maybe.exists(x.sector);
    endfunction

    // wait rules and lookup order checks, then the state update
    function void execute(txn_c x);
      foreach (txns[i]) begin
        txn_c t = txns[i];
        if (t == x || t.kind == K_EVICT || t.id > x.id || t.executed) continue;
        if (t.chan != x.chan) continue;
        // a probe that waits on a request of its sector is looked up later, and later probes of other sectors
        // may pass it
        if ((t.chan == CH_LPRB || t.chan == CH_RPRB) && t.sector != x.sector && probe_may_wait(t)) continue;
        if (t.chan == CH_LPRB || t.chan == CH_RPRB || t.sector == x.sector) begin
          lookup(t, 1);
          if (is_maybe(t))
            fail($sformatf("model: lookup order of txn %0d unknown on a way of unknown contents", t.id));
          if (t.kind == K_SOCKET || t.kind == K_BOARD) check_wait(t);
          commit(t);
        end
      end
      if (x.kind == K_SOCKET || x.kind == K_BOARD) check_wait(x);
      else check_probe_wait(x);
      commit(x);
    endfunction

    // a probe that met a pending entry of its sector at its arrival may replay much later, for example
    // when its output queue has no space, so it is not placed in order by later probes
    function bit probe_may_wait(txn_c x);
      int req_kind;
      req_kind = x.kind == K_MEMPRB ? K_BOARD : K_SOCKET;
      foreach (txns[i]) begin
        txn_c t = txns[i];
        if (t != x && t.kind == x.kind && !t.executed && t.sector == x.sector && t.id < x.id) return 1;
        if (t == x || !t.executed || t.sector != x.sector || t.is_dir != x.is_dir) continue;
        if (t.kind == K_EVICT && x.kind == K_MEMPRB && (!t.complete() || t.t_complete() > x.t_in - 8)) return 1;
        if (t.kind == x.kind && t.id < x.id && (!t.final_seen || t.t_final > x.t_in - 8)) return 1;
        if (t.kind == req_kind && t.t_exec <= x.t_in + 2 && t.t_release(now) > x.t_in - 8 &&
            !t.waited_for_data_at(x.t_in)) return 1;
      end
      return 0;
    endfunction

    // a probe waits on a looked-up request of its sector unless that request still waits for the
    // probe sender's data. A request that got its data before the probe arrived is certainly waited on.
    function void check_probe_wait(txn_c x);
      bit waited_min;
      longint t_issue;
      int req_kind;
      waited_min = 0;
      t_issue = x.t_issue >= 0 ? x.t_issue : x.t_in;
      req_kind = x.kind == K_MEMPRB ? K_BOARD : K_SOCKET;
      foreach (txns[i]) begin
        txn_c t = txns[i];
        // an older probe of the sector still in flight may also hold this one
        if (t != x && t.kind == x.kind && t.executed && t.sector == x.sector && t.id < x.id &&
            t.t_release(now) > x.t_in - 6) c_waited_max++;
        if (t == x || t.kind != req_kind || !t.executed || t.sector != x.sector) continue;
        // a request that issued just ahead of the probe may send its first output after the probe arrived
        if (t.t_exec > x.t_in) begin
          if (t.t_issue >= 0 && t.t_issue < t_issue) c_waited_max++;
          continue;
        end
        if (t.t_release(now) < x.t_in - 6) continue;
        c_waited_max++;
        if (t.waited_for_data_at(x.t_in)) continue;
        if (!t.freed() || t.t_free() >= now) begin
          fail($sformatf("%s txn %0d for %013h went ahead of %s txn %0d on its sector, which had its data and was still pending",
                         cmd_name(x.m.cmd), x.id, x.m.addr, cmd_name(t.m.cmd), t.id));
        end else if (t.t_free() > t_issue + 2) begin
          waited_min = 1;
        end
      end
      if (waited_min) c_waited_min++;
    endfunction

    function void check_wait(txn_c x);
      bit waited_min;
      waited_min = 0;
      foreach (txns[i]) begin
        txn_c t = txns[i];
        if (t == x || !t.executed || t.sector != x.sector || t.is_dir != x.is_dir) continue;
        // whether a request waits behind a probe of its sector is left open
        if (t.kind == K_MEMPRB || t.kind == K_HOMEPRB) begin
          if (t.t_release(now) > (x.t_issue < 0 ? x.t_in : x.t_issue) - 6) c_waited_max++;
          continue;
        end
        if (t.kind != K_EVICT && t.id > x.id) continue;
        // A request answered at once shows its lookup only by a final response, which may wait for response
        // credits, so it may have been looked up before an eviction whose flush appeared after it issued.
        if (t.kind == K_EVICT && x.exp_cmd.size() == 0 && (x.t_issue < 0 ? x.t_in : x.t_issue) < t.t_exec) begin
          if (t.t_release(now) > (x.t_issue < 0 ? x.t_in : x.t_issue) - 6) c_waited_max++;
          continue;
        end
        if (!t.freed()) begin
          fail($sformatf("%s txn %0d for %013h went ahead of txn %0d on its sector, which is still pending (owed %03h, acknowledged %0d)",
                         cmd_name(x.m.cmd), x.id, x.m.addr, t.id, t.owed, t.ack_seen));
        end else if (x.t_issue < 0) begin
          if (t.t_release(now) > x.t_in - 6) c_waited_max++;
        end else begin
          if (t.t_free() > x.t_issue + 2) waited_min = 1;
          if (t.t_release(now) > x.t_issue - 6) c_waited_max++;
        end
      end
      if (waited_min) c_waited_min++;
    endfunction

    function bit exp_match(txn_c x, msg_t o, bit consume);
      foreach (x.exp_cmd[i]) begin
        if (x.exp_cmd[i] != o.cmd) continue;
        if ((o.dst & ~(x.exp_must[i] | x.exp_may[i])) != 0) continue;
        if (consume) begin
          x.exp_must[i] &= ~o.dst;
          x.exp_may[i] &= ~o.dst;
        end
        return 1;
      end
      return 0;
    endfunction

    function bit addr_ok(txn_c x, msg_t o);
      if (o.cmd == PRB_FLUSH && x.kind == K_EVICT) return o.addr[51:9] == x.sector && o.addr[8:6] == {1'b0, slice_bits};
      if (o.cmd == MEM_WR && x.kind == K_EVICT) return o.addr[51:9] == x.sector;
      return o.addr[51:6] == x.m.addr[51:6];
    endfunction

    function logic [1:0] vc_of(logic [3:0] cmd, logic [10:0] dst);
      if (cmd < 8) return 2'd0;
      if (dst[10:8] != 0) return 2'd1;
      return 2'd2;
    endfunction

    // candidates for a message that opens a lookup
    function bit kind_fits(txn_c x, msg_t o);
      case (x.kind)
        K_SOCKET: return o.cmd == RD_SH || o.cmd == RD_EX || o.cmd == WB;
        K_BOARD: return o.cmd == MEM_RD || o.cmd == MEM_RDX || o.cmd == MEM_WR || o.cmd == PRB_SH || o.cmd == PRB_INV;
        K_MEMPRB: return o.cmd == PRB_SH || o.cmd == PRB_INV;
        K_HOMEPRB: return o.cmd == x.m.cmd;
        default: return 0;
      endcase
    endfunction

    function bit try_lookup(txn_c x, msg_t o, bit is_final);
      bit hyps[$];
      if (is_maybe(x)) begin
        hyps.push_back(1);
        hyps.push_back(0);
      end else begin
        hyps.push_back(1);
      end
      foreach (hyps[h]) begin
        lookup(x, hyps[h]);
        if (is_final) begin
          if (x.exp_cmd.size() == 0) begin
            if (o.cmd == x.fin_cmd) begin
              drop_absent(x);
              resolve_maybe(x);
              return 1;
            end
          end
        end else if (exp_match(x, o, 0)) begin
          drop_absent(x);
          resolve_maybe(x);
          return 1;
        end
      end
      return 0;
    endfunction

    // forward output message
    function txn_c on_forward(msg_t o);
      txn_c x = null;
      int tag = tag_index(o.tid);
      check_epoch(o.tid, "tid", o);
      if (tag >= pending_entries) fail($sformatf("tag %0d out of range: %s", tag, msg_text(o)));
      if (o.vc != vc_of(o.cmd, o.dst))
        fail($sformatf("wrong channel: %s", msg_text(o)));
      fwd_queued_after = fwd_departed[o.vc].size() >= 4 ? fwd_departed[o.vc][fwd_departed[o.vc].size() - 4] : 0;
      fwd_departed[o.vc].push_back(now);
      if (fwd_departed[o.vc].size() > 4) void'(fwd_departed[o.vc].pop_front());
      if (tagmap.exists(tag)) begin
        x = tagmap[tag];
        // an eviction's optional MEM_WR never sent leaves its tag free for another transaction
        if (exp_match(x, o, 0) && (x.kind != K_EVICT || addr_ok(x, o))) begin
          forward_seen(x, o);
          return x;
        end
        if (!x.freed())
          fail($sformatf("tag %0d reused while txn %0d still open: %s", tag, x.id, msg_text(o)));
        tagmap.delete(tag);
        x = null;
      end
      if (o.cmd == PRB_FLUSH && o.dst[10:8] == 0) return on_flush(o);
      // a lookup already placed in order by a later one on its input still waits for its first message
      foreach (txns[i]) begin
        txn_c t = txns[i];
        if (!t.executed || t.tag >= 0 || t.kind == K_EVICT) continue;
        if (t.m.addr[51:8] != o.addr[51:8] || !exp_match(t, o, 0)) continue;
        t.tag = tag;
        tagmap[tag] = t;
        forward_seen(t, o);
        return t;
      end
      foreach (txns[i]) begin
        txn_c t = txns[i];
        if (t.executed || t.kind == K_EVICT) continue;
        if (t.m.addr[51:8] != o.addr[51:8]) continue;
        if (!kind_fits(t, o)) continue;
        if (try_lookup(t, o, 0)) begin
          x = t;
          break;
        end
        // an older lookup answered at once may still have its response queued behind credits
        if (!is_maybe(t)) begin
          lookup(t, 1);
          if (t.exp_cmd.size() == 0 && t.wait_evict == null) begin
            execute(t);
            continue;
          end
        end
        // this is the oldest waiting txn of its sector, so nothing later may go first
        fail($sformatf("message does not fit the oldest open txn %0d (%s) on its line: %s",
                       t.id, msg_text(t.m), msg_text(o)));
        return null;
      end
      if (x == null) begin
        fail($sformatf("unexpected forward: %s", msg_text(o)));
        return null;
      end
      execute(x);
      x.tag = tag;
      tagmap[tag] = x;
      forward_seen(x, o);
      return x;
    endfunction

    function void forward_seen(txn_c x, msg_t o);
      if (!addr_ok(x, o)) fail($sformatf("address differs from txn %0d: %s", x.id, msg_text(o)));
      if (x.wait_evict != null && !x.wait_evict.complete())
        fail($sformatf("memory probe txn %0d sent a probe before eviction txn %0d of its sector completed: %s", x.id,
                       x.wait_evict.id, msg_text(o)));
      void'(exp_match(x, o, 1));
      if ((x.sent_to & o.dst) != 0)
        fail($sformatf("unit probed twice for txn %0d: %s", x.id, msg_text(o)));
      x.sent_to |= o.dst;
      x.owed |= o.dst;
      if (x.t_first_out < 0) begin
        x.t_first_out = now;
        if (latency_track && (x.kind == K_SOCKET || x.kind == K_BOARD))
          if (int'(now - x.t_in) > max_miss_latency) max_miss_latency = int'(now - x.t_in);
      end
    endfunction

    function txn_c on_flush(msg_t o);
      logic [42:0] sec = o.addr[51:9];
      logic [7:0] set = sec[7:0];
      txn_c e;
      logic [7:0] u;
      int unexec = 0;
      if (!dir_res.exists(sec)) begin
        fail($sformatf("flush of a sector the directory does not hold: %s", msg_text(o)));
        return null;
      end
      if (sector_busy(sec, 1, null))
        fail($sformatf("flush of a sector with a transaction in flight: %s", msg_text(o)));
      if (dir_cap[set] < 8)
        fail($sformatf("flush in set %0d, which has an unusable way: %s", set, msg_text(o)));
      foreach (txns[i])
        if (!txns[i].executed && txns[i].kind == K_BOARD && txns[i].set == set &&
            txns[i].m.cmd != WB) unexec++;
      // an invalid way still held by a transaction in flight may be passed over, also when a later
      // request has given its sector a new way. The entry is held until its final response leaves,
      // which can wait for response credits, and the flush itself may have waited in its queue since
      // the lookup.
      begin
        bit seen[logic [42:0]];
        foreach (txns[i]) begin
          txn_c t = txns[i];
          if (!t.executed || !t.is_dir || t.set != set || t.kind == K_EVICT) continue;
          if ((dir_res.exists(t.sector) && !t.emptied) || seen.exists(t.sector)) continue;
          if (t.t_release(now) < (fwd_queued_after < now ? fwd_queued_after : now) - 8) continue;
          seen[t.sector] = 1;
          unexec++;
        end
      end
      if (dir_occ[set] + unexec <= dir_cap[set])
        fail($sformatf("flush in set %0d with a free way (%0d held, %0d of %0d): %s",
                       set, dir_occ[set], unexec, dir_cap[set], msg_text(o)));
      e = new(next_id++);
      e.kind = K_EVICT;
      e.chan = -1;
      e.is_dir = 1;
      e.sector = sec;
      e.set = set;
      e.m = o;
      e.t_in = now;
      e.executed = 1;
      e.t_exec = now;
      if (sec == trace_sector) $display("trace %0d: flush %s", now, msg_text(o));
      u = (dir_st0[sec] != D_I ? dir_p0[sec] : 8'h00) | (dir_st1[sec] != D_I ? dir_p1[sec] : 8'h00);
      exp_add(e, PRB_FLUSH, 11'(u), 0, 0);
      e.tag = tag_index(o.tid);
      tagmap[e.tag] = e;
      txns.push_back(e);
      dir_res.delete(sec);
      if (dir_maybe.exists(sec)) dir_maybe.delete(sec);
      dir_occ[set]--;
      c_flushes++;
      last_flush_sector = sec;
      flush_log.push_back(sec);
      if (!exp_match(e, o, 0))
        fail($sformatf("flush destination %03h, presence union %02h: %s", o.dst, u, msg_text(o)));
      forward_seen(e, o);
      return e;
    endfunction

    // response output message
    function txn_c on_response(msg_t o);
      txn_c x = null;
      int unit = -1;
      for (int i = 0; i < 11; i++) if (o.dst[i]) unit = i;
      if (ones(o.dst) != 1) fail($sformatf("response not to one unit: %s", msg_text(o)));
      if (o.vc != 2'd3) fail($sformatf("response on channel %0d: %s", o.vc, msg_text(o)));
      if (o.cmd == RSP_ACK && o.rtag != 0) fail($sformatf("rtag set in a probe response: %s", msg_text(o)));
      if (o.cmd == RSP_DONE) begin
        if (unit == UNIT_MEMORY) check_epoch(o.tid, "tid", o);
        x = post_done_of(unit, o.tid);
        if (x != null) begin
          if (o.rtag != 0) fail($sformatf("rtag set in a passed-on RSP_DONE: %s", msg_text(o)));
          x.post_seen = 1;
          x.t_post = now;
          x.post_msg = o;
          return null;
        end
      end
      foreach (txns[i]) begin
        txn_c t = txns[i];
        if (t.kind == K_EVICT || t.final_seen) continue;
        if (t.m.src == unit && t.m.tid == o.tid) begin
          x = t;
          break;
        end
      end
      if (x == null) begin
        if (o.cmd == RSP_DONE && (unit == UNIT_MEMORY || unit < 8))
          fail($sformatf("RSP_DONE matches no acknowledged transaction: %s", msg_text(o)));
        else
          fail($sformatf("response matches no open request or probe: %s", msg_text(o)));
        return null;
      end
      if (!x.executed) begin
        // probes of one sector are looked up in arrival order, and an older one may still have its probes queued
        // behind forward credits
        foreach (txns[i]) begin
          txn_c t = txns[i];
          if (t != x && !t.executed && t.kind == x.kind && t.chan == x.chan && t.sector == x.sector && t.id < x.id &&
              (t.chan == CH_LPRB || t.chan == CH_RPRB)) begin
            lookup(t, 1);
            execute(t);
          end
        end
        if (!try_lookup(x, o, 1) && !(o.cmd == RSP_ACK && fits_before(x))) begin
          fail($sformatf("response where txn %0d (%s) expects forwards first: %s",
                         x.id, msg_text(x.m), msg_text(o)));
          lookup(x, 1);
        end
        execute(x);
        if (x.t_first_out < 0) x.t_first_out = now;
      end
      check_final(x, o);
      if (x.needs_ack) check_rtag(x, o);
      else if (o.rtag != 0) fail($sformatf("rtag set in a final response that is not acknowledged: %s", msg_text(o)));
      return x;
    endfunction

    // passed-on RSP_DONE
    function txn_c post_done_of(int unit, int tid);
      foreach (txns[i]) begin
        txn_c t = txns[i];
        if (!t.post_needed || t.post_seen || t.post_unit != unit || !t.final_seen) continue;
        if (unit == UNIT_MEMORY) begin
          if (tag_index(8'(tid)) != t.tag) continue;
        end else if (tid != t.home_rtag) begin
          continue;
        end
        if (!t.ack_seen)
          fail($sformatf("RSP_DONE of txn %0d (%s) passed on before the requester's acknowledgement", t.id,
                         msg_text(t.m)));
        return t;
      end
      return null;
    endfunction

    // rtag of an acknowledged response
    function void check_rtag(txn_c x, msg_t o);
      int tag = tag_index(o.rtag);
      check_epoch(o.rtag, "rtag", o);
      if (x.tag >= 0) begin
        if (tag != x.tag)
          fail($sformatf("rtag %0d of txn %0d differs from its tag %0d: %s", tag, x.id, x.tag, msg_text(o)));
        return;
      end
      if (tag >= pending_entries) fail($sformatf("rtag %0d out of range: %s", tag, msg_text(o)));
      if (tagmap.exists(tag) && tagmap[tag] != x && !tagmap[tag].freed())
        fail($sformatf("rtag %0d also held by open txn %0d: %s", tag, tagmap[tag].id, msg_text(o)));
      x.tag = tag;
      tagmap[tag] = x;
    endfunction

    function void check_final(txn_c x, msg_t o);
      bit exp_dirty;
      x.final_seen = 1;
      x.t_final = now;
      x.fin_msg = o;
      // a WB that writes nothing answers only after its board has answered the memory probes it met
      if (!x.probes_answered()) begin
        foreach (x.owed_probes[i])
          if (x.owed_probes[i].owes(x.m.src))
            fail($sformatf("RSP_DONE of txn %0d (%s), which writes nothing, before memory probe txn %0d (%s) had board %0d's response: %s",
                           x.id, msg_text(x.m), x.owed_probes[i].id, msg_text(x.owed_probes[i].m), x.m.src, msg_text(o)));
        x.owed_probes.delete();
      end
      if (x.wait_evict != null && !x.wait_evict.complete())
        fail($sformatf("memory probe txn %0d (%s) answered before eviction txn %0d of its sector completed (MEM_WR sent %0d, owed %03h): %s",
                       x.id, msg_text(x.m), x.wait_evict.id, x.wait_evict.sent_to[UNIT_MEMORY], x.wait_evict.owed,
                       msg_text(o)));
      if (x.passed_read != null && x.passed_read.owes_boards())
        fail($sformatf("memory probe txn %0d (%s) answered before read txn %0d that it passed had its board responses (owed %02h): %s",
                       x.id, msg_text(x.m), x.passed_read.id, x.passed_read.owed[7:0], msg_text(o)));
      // messages still expected are dropped once reported, so the transaction can close
      if (!x.complete()) begin
        fail($sformatf("final response before txn %0d (%s) collected every response (owed %03h): %s",
                       x.id, msg_text(x.m), x.owed, msg_text(o)));
        foreach (x.exp_must[i]) x.exp_must[i] = 0;
      end
      if (o.cmd != x.fin_cmd)
        fail($sformatf("final response of txn %0d (%s) should be %s: %s", x.id, msg_text(x.m),
                       cmd_name(x.fin_cmd), msg_text(o)));
      // a passing memory probe takes the read's dirty board responses, and the read keeps the memory data's flag.
      // A second probe that passes the same read may or may not see them.
      exp_dirty = x.dirty;
      if (x.passed_by != null) exp_dirty = x.memory_dirty;
      if (x.passed_read != null && x.passed_read.passed_by == x) exp_dirty = x.dirty | x.passed_read.board_dirty;
      if (o.dirty != exp_dirty &&
          !(x.passed_read != null && x.passed_read.passed_by != x && o.dirty == (x.dirty | x.passed_read.board_dirty)))
        fail($sformatf("final response of txn %0d (%s) dirty should be %0d: %s", x.id, msg_text(x.m),
                       exp_dirty, msg_text(o)));
      if (x.fin_from_data) begin
        if (o.shared != x.data_sh || o.excl != x.data_ex || o.hit != 0)
          fail($sformatf("final response of txn %0d (%s) flags should follow the home (s%0d e%0d): %s",
                         x.id, msg_text(x.m), x.data_sh, x.data_ex, msg_text(o)));
      end else if (o.shared != x.fin_sh || o.excl != x.fin_ex || o.hit != x.fin_hit) begin
        fail($sformatf("final response of txn %0d (%s) flags should be s%0d e%0d h%0d: %s",
                       x.id, msg_text(x.m), x.fin_sh, x.fin_ex, x.fin_hit, msg_text(o)));
      end
      if (!x.needs_ack && x.tag >= 0 && tagmap.exists(x.tag) && tagmap[x.tag] == x) tagmap.delete(x.tag);
      // completion order among transactions closed by a response
      if (x.t_last_delivery >= 0 && x.wait_evict == null && !x.install_waits) begin
        foreach (txns[i]) begin
          txn_c t = txns[i];
          if (t == x || t.final_seen || t.kind == K_EVICT || t.wait_evict != null || t.install_waits) continue;
          if (t.t_last_delivery >= 0 && t.complete() && t.t_complete() < x.t_complete() - 1) begin
            // one error for the first, then a count, so that other checks still run
            if (order_violations++ == 0)
              fail($sformatf("final response of txn %0d (%s, complete at %0d) left ahead of txn %0d (%s, complete at %0d)",
                             x.id, msg_text(x.m), x.t_complete(), t.id, msg_text(t.m), t.t_complete()));
          end
        end
      end
    endfunction

    // a response delivered to the slice
    function void on_delivery(resp_item r);
      int unit = r.m.src;
      txn_c x = r.txn;
      c_prsp_all++;
      if (r.bogus) return;
      c_received++;
      if (r.ack) begin
        if (!x.needs_ack || x.ack_seen || !x.final_seen)
          fail($sformatf("bench acknowledged a data response that txn %0d did not send: %s", x.id, msg_text(r.m)));
        x.ack_seen = 1;
        x.t_ack = now;
        if (!x.post_needed && x.tag >= 0 && tagmap.exists(x.tag) && tagmap[x.tag] == x) tagmap.delete(x.tag);
        return;
      end
      if (!x.owed[unit]) begin
        fail($sformatf("bench delivered a response the txn does not owe: %s", msg_text(r.m)));
        return;
      end
      x.owed[unit] = 1'b0;
      x.t_answered[unit] = now;
      x.dirty |= r.m.dirty;
      if (unit < 8) begin
        x.board_dirty |= r.m.dirty;
        x.t_boards_answered = now;
      end
      if (unit == UNIT_MEMORY) x.memory_dirty |= r.m.dirty;
      if (r.m.cmd == RSP_DATA) begin
        x.data_sh = r.m.shared;
        x.data_ex = r.m.excl;
        x.t_data = now;
      end
      x.t_last_delivery = now;
      if (x.kind == K_EVICT && x.owed == 0 && x.messages_done() && x.dirty && !x.memwr_added) evict_write(x);
    endfunction

    // a dirty flush always goes to memory
    function void evict_write(txn_c e);
      e.memwr_added = 1;
      exp_add(e, MEM_WR, 11'(1) << UNIT_MEMORY, 0, 0);
    endfunction

    // a memory probe that arrived before an eviction completed may be looked up much later
    function bit probe_behind(txn_c e);
      foreach (txns[i])
        if (txns[i].kind == K_MEMPRB && !txns[i].executed && txns[i].sector == e.sector &&
            txns[i].t_in < e.t_complete() + 8) return 1;
      return 0;
    endfunction

    // a probe that met a request of its sector may be looked up much later, once its output queues have space,
    // so the request is kept for probe_may_wait until then
    function bit probe_behind_request(txn_c t);
      foreach (txns[i]) begin
        txn_c p = txns[i];
        if (p.executed || !(p.kind == K_MEMPRB || p.kind == K_HOMEPRB) || p.sector != t.sector || p.is_dir != t.is_dir)
          continue;
        if (p.t_in < t.t_release(now) + 8) return 1;
      end
      return 0;
    endfunction

    // drop finished transactions
    function void retire();
      txn_c keep[$];
      foreach (txns[i]) begin
        txn_c t = txns[i];
        bit done;
        if (t.kind == K_EVICT) done = t.complete() && (now - t.t_complete() > 64) && !probe_behind(t);
        // a directory transaction is kept longer, for the flush check of a lookup that may have held its
        // way while the flush then waited in its output queue
        else done = t.final_seen && t.freed() && (!t.post_needed || t.post_seen) &&
                    (now - t.t_final > (t.is_dir ? 512 : 64)) && (now - t.t_ack > 64) && (now - t.t_post > 64) &&
                    !probe_behind_request(t);
        if (!done) keep.push_back(t);
      end
      txns = keep;
    endfunction

    function bit txn_closed(txn_c t);
      if (!t.final_seen) return 0;
      if (t.needs_ack && !t.ack_seen) return 0;
      if (t.post_needed && !t.post_seen) return 0;
      return 1;
    endfunction

    function int open_count();
      int n = 0;
      foreach (txns[i]) begin
        if (txns[i].kind == K_EVICT) begin
          if (!txns[i].complete()) n++;
        end else if (!txn_closed(txns[i])) n++;
      end
      return n;
    endfunction

    function void report_open();
      int n = 0;
      foreach (txns[i]) begin
        txn_c t = txns[i];
        if ((t.kind == K_EVICT && t.complete()) || (t.kind != K_EVICT && txn_closed(t))) continue;
        if (n++ < 12)
          $display("  open txn %0d kind %0d executed %0d tag %0d owed %03h done %0d final %0d ack %0d passed on %0d: %s",
                   t.id, t.kind, t.executed, t.tag, t.owed, t.messages_done(), t.final_seen, t.ack_seen,
                   t.post_seen, msg_text(t.m));
      end
    endfunction

    // the array check once every transaction closed
    function void check_quiet();
      for (int s = 0; s < 256; s++) begin
        if (dir_occ[s] - dir_absent_owed[s] > dir_cap[s])
          fail($sformatf("directory set %0d holds %0d ways of %0d: a miss never got a way", s,
                         dir_occ[s], dir_cap[s]));
      end
    endfunction
  endclass

endpackage
