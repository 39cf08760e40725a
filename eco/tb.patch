diff -ruN a/tb/dir_slice_tb.sv b/tb/dir_slice_tb.sv
--- a/tb/dir_slice_tb.sv
+++ b/tb/dir_slice_tb.sv
@@ -126,10 +126,17 @@
   event tick_done;
 
   initial begin
+    int entries;
+    int offset;
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("trace=%h", model.trace_sector));
+    if ($value$plusargs("pending_entries=%d", entries)) model.size_table(entries);
+    // release 1.1 sends every tag in epoch zero
+    model.epoch_fixed = $test$plusargs("epoch_fixed");
+    // a wrong expected epoch, which every tag check must refuse
+    if ($value$plusargs("epoch_offset=%d", offset)) model.epoch_offset = offset;
   end
 
   initial begin
@@ -266,6 +273,10 @@
   int err_other;
   int prsp_proto;
 
+  // a response driven at one edge whether or not a credit is held
+  msg_t stray_response;
+  longint stray_edge = -1;
+
   function automatic msg_t mk(logic [3:0] cmd, int src, logic [51:0] addr);
     msg_t m = '0;
     m.cmd = cmd;
@@ -369,7 +380,7 @@
     end
   endfunction
 
-  // the memory controller's own tags sit above the slice's, so the two readings of its RSP_DONE differ
+  // the memory controller's own rtag, which the slice ignores
   int memory_tag_next = 64;
 
   function automatic logic [7:0] memory_rtag();
@@ -464,8 +475,11 @@
     txn_c x;
     ds_ref_pkg::now = cyc;
 
-    // resets
+    // resets, and the tag epoch that they leave. The epoch is followed at the ports, which holds while the two
+    // resets either overlap there or lie further apart than their synchronizers' delay.
     if (!core_rst_n) begin
+      if (!ctrl_rst_n) model.epoch_clear();
+      else if (!core_in_reset) model.epoch_advance();
       if (!core_in_reset) begin
         core_in_reset = 1;
         core_assert_cycle = cyc;
@@ -591,6 +605,11 @@
       drive_port(1);
       drive_responses();
     end
+    if (core_rst_n && stray_edge == cyc + 1) begin
+      xb_prsp_valid <= 1'b1;
+      xb_prsp_data <= stray_response;
+      model.c_prsp_all++;
+    end
     ds_ref_pkg::now = cyc;
   endtask
 
@@ -2796,7 +2815,7 @@
     m = '0;
     m.cmd = RSP_ACK;
     m.src = 4'(other_board(1));
-    m.tid = 8'd5;
+    m.tid = model.full_tag(5);
     send_bogus(m);
     model.c_dropped++;
     err_other++;
@@ -2807,7 +2826,7 @@
     m = '0;
     m.cmd = RSP_DATA;
     m.src = 4'(other_board(3));
-    m.tid = 8'(s1.txn.tag);
+    m.tid = model.full_tag(s1.txn.tag);
     s1.txn.hold++;
     send_bogus(m, s1.txn);
     model.c_dropped++;
@@ -2836,7 +2855,7 @@
       m = '0;
       m.cmd = RSP_DONE;
       m.src = 4'(other_board(3));
-      m.tid = 8'(s1.txn.tag);
+      m.tid = model.full_tag(s1.txn.tag);
       send_bogus(m);
       model.c_dropped++;
       err_other++;
@@ -2963,7 +2982,7 @@
     m = '0;
     m.cmd = RSP_ACK;
     m.src = 4'(other_board(1));
-    m.tid = 8'd9;
+    m.tid = model.full_tag(9);
     send_bogus(m);
     model.c_dropped++;
     err_other++;
@@ -3093,7 +3112,7 @@
           msg_t m = '0;
           m.cmd = RSP_ACK;
           m.src = 4'(u);
-          m.tid = 8'(t.tag);
+          m.tid = model.full_tag(t.tag);
           t.hold++;
           send_bogus(m, t);
           model.c_dropped++;
@@ -3411,6 +3430,319 @@
     check_counters("resets");
   endtask
 
+  // late responses and the tag epoch
+
+  send_item fillers[$];
+
+  // held requests in the lowest entries, so that the next transaction takes entry count
+  task automatic hold_fillers(int count, int set);
+    fillers.delete();
+    for (int i = 0; i < count; i++) begin
+      fillers.push_back(push(mk(RD_SH, 8 + i % 2, line_addr(remote_home(i), set + i, 3, 0)), CH_LREQ, 0, 1));
+      wait_txn_exec(fillers[$], 200, "held request");
+    end
+  endtask
+
+  function automatic void release_fillers();
+    foreach (fillers[i]) if (fillers[i].txn != null) release_txn(fillers[i].txn, cyc + 2 + i);
+  endfunction
+
+  // requests still in flight when a reset comes
+  task automatic traffic_burst(int set);
+    for (int i = 0; i < 4; i++) begin
+      void'(push(mk(i % 2 ? RD_EX : RD_SH, other_board(i + 2), line_addr(model.board_id, set + i, 4, 0)), CH_RREQ));
+      void'(push(mk(RD_SH, 8 + i % 2, line_addr(remote_home(i + 1), set + i, 5, 0)), CH_LREQ));
+    end
+    wait_cycles(12);
+  endtask
+
+  function automatic bit held_response(txn_c x, int unit, output msg_t m);
+    foreach (pool[i])
+      if (pool[i].txn == x && !pool[i].ack && int'(pool[i].m.src) == unit) begin
+        m = pool[i].m;
+        return 1;
+      end
+    return 0;
+  endfunction
+
+  task automatic read_count(int index, output logic [31:0] value);
+    reg_read(R_COUNT0 + 16'(4 * index), value);
+  endtask
+
+  // the response from before the reset reaches the entry ahead of the new transaction's own
+  task automatic deliver_late(msg_t late, txn_c x, string name);
+    logic [31:0] dropped_first;
+    logic [31:0] dropped_then;
+    bit completed;
+    clear_errors();
+    read_count(14, dropped_first);
+    $display("%s: %s sent before the core reset, txn %0d now holds entry %0d with tid %0d", name, msg_text(late),
+             x.id, x.tag, model.full_tag(x.tag));
+    send_bogus(late);
+    model.c_dropped++;
+    err_other++;
+    wait_cycles(40);
+    expect_that(!x.final_seen, name, $sformatf("txn %0d (%s) completed on the response from before the core reset",
+                                               x.id, msg_text(x.m)));
+    expect_errors(0, err_other, name);
+    expect_log(E_RESP, 0, 0, name);
+    reg_expect(R_IRQ_STATUS, 32'hFF, 32'h40, $sformatf("%s: IRQ_STATUS", name));
+    read_count(14, dropped_then);
+    expect_that(dropped_then == dropped_first + 1, name,
+                $sformatf("COUNT14 went from %0d to %0d, one drop expected", dropped_first, dropped_then));
+
+    // the same entry and responder in every other epoch
+    completed = x.final_seen;
+    clear_errors();
+    for (int e = 0; e < model.epoch_count(); e++) begin
+      msg_t m = late;
+      if (e == model.expected_epoch() || e == int'(late.tid) >> model.index_bits) continue;
+      m.tid = 8'((e << model.index_bits) | x.tag);
+      send_bogus(m);
+      model.c_dropped++;
+      err_other++;
+    end
+    wait_cycles(20);
+    expect_that(completed || !x.final_seen, name, $sformatf("txn %0d (%s) completed on a response of another epoch",
+                                                            x.id, msg_text(x.m)));
+    expect_errors(0, err_other, name);
+  endtask
+
+  // a read's memory data held across a core reset, and a read after it in the same entry
+  task automatic late_memory_data(int fill);
+    string name = "late RSP_DATA from the memory controller";
+    logic [51:0] a = line_addr(model.board_id, 20, 1, 0);
+    send_item old_read;
+    send_item new_read;
+    msg_t late;
+    int index;
+    $display("scenario %s", name);
+    hold_fillers(fill, 30);
+    old_read = push(mk(RD_SH, other_board(1), a), CH_RREQ);
+    wait_sent(old_read, name);
+    if (old_read.txn == null) return;
+    old_read.txn.hold_mem = 1;
+    wait_txn_exec(old_read, 200, name);
+    index = old_read.txn.tag;
+    traffic_burst(40);
+    if (!held_response(old_read.txn, UNIT_MEMORY, late)) begin
+      fail($sformatf("%s: no memory data held for txn %0d", name, old_read.txn.id));
+      return;
+    end
+
+    fresh(3'd2, 40);
+    hold_fillers(fill, 30);
+    new_read = push(mk(RD_SH, other_board(2), a), CH_RREQ);
+    wait_sent(new_read, name);
+    if (new_read.txn == null) return;
+    new_read.txn.hold_mem = 1;
+    wait_txn_exec(new_read, 200, name);
+    if (new_read.txn.tag != index)
+      fail($sformatf("%s: the read after the reset took entry %0d, not %0d, so the case was not reached", name,
+                     new_read.txn.tag, index));
+    else
+      deliver_late(late, new_read.txn, name);
+    release_memory(new_read.txn, cyc + 2);
+    wait_final(new_read, 300, name);
+    expect_that(new_read.txn.t_final > new_read.txn.t_data, name, "final response ahead of the read's own memory data");
+    release_fillers();
+    wait_quiet(3000, name);
+  endtask
+
+  // a memory probe's answer from a board held across a core reset, and a probe after it in the same entry
+  task automatic late_probe_answer(int fill);
+    string name = "late RSP_ACK from a board";
+    logic [51:0] a = line_addr(model.board_id, 21, 2, 0);
+    int board = other_board(3);
+    send_item old_probe;
+    send_item new_probe;
+    msg_t late;
+    int index;
+    $display("scenario %s", name);
+    step_board(RD_EX, board, a);
+    hold_fillers(fill, 50);
+    old_probe = push(mk(PRB_INV, UNIT_MEMORY, a), CH_LPRB, 0, 1);
+    wait_txn_exec(old_probe, 200, name);
+    if (old_probe.txn == null) return;
+    index = old_probe.txn.tag;
+    traffic_burst(60);
+    if (!held_response(old_probe.txn, board, late)) begin
+      fail($sformatf("%s: no answer from board %0d held for txn %0d", name, board, old_probe.txn.id));
+      return;
+    end
+
+    fresh(3'd2, 40);
+    step_board(RD_EX, board, a);
+    hold_fillers(fill, 50);
+    new_probe = push(mk(PRB_INV, UNIT_MEMORY, a), CH_LPRB, 0, 1);
+    wait_txn_exec(new_probe, 200, name);
+    if (new_probe.txn == null) return;
+    if (new_probe.txn.tag != index)
+      fail($sformatf("%s: the probe after the reset took entry %0d, not %0d, so the case was not reached", name,
+                     new_probe.txn.tag, index));
+    else
+      deliver_late(late, new_probe.txn, name);
+    release_txn(new_probe.txn, cyc + 2);
+    wait_final(new_probe, 300, name);
+    expect_that(new_probe.txn.t_final > new_probe.txn.t_answered[board], name, "RSP_ACK ahead of the board's own answer");
+    release_fillers();
+    wait_quiet(3000, name);
+  endtask
+
+  // two core resets close together, then single ones until the epoch has wrapped
+  task automatic back_to_back_resets();
+    string name = "back-to-back core resets";
+    int wraps = 0;
+    int last;
+    $display("scenario %s", name);
+    traffic_burst(80);
+    @(tick_done);
+    #(0.13);
+    core_rst_n = 1'b0;
+    repeat (30) @(posedge core_clk);
+    #(0.29);
+    core_rst_n = 1'b1;
+    repeat (8) @(posedge core_clk);
+    #(0.31);
+    core_rst_n = 1'b0;
+    repeat (6) @(posedge core_clk);
+    #(0.29);
+    core_rst_n = 1'b1;
+    hold_all = 0;
+    pool.delete();
+    model.reset_core();
+    wait_links();
+    $display("%s: tags in epoch %0d", name, model.expected_epoch());
+    set_config(3'd2, 40);
+    step_board(RD_SH, other_board(4), line_addr(model.board_id, 90, 6, 0));
+    step_socket(RD_EX, 8, line_addr(remote_home(2), 91, 6, 0));
+
+    for (int i = 1; i <= model.epoch_count() && wraps == 0; i++) begin
+      last = model.epoch;
+      fresh(3'd2, 40);
+      if (model.epoch < last) wraps++;
+      step_board(RD_EX, other_board(i), line_addr(model.board_id, 92, 6, 0));
+      $display("%s: %0d more, tags in epoch %0d", name, i, model.expected_epoch());
+    end
+    if (!model.epoch_fixed) expect_that(wraps == 1, name, "the epoch did not wrap");
+  endtask
+
+  // a read's memory data held across a control reset is still counted
+  task automatic control_reset_alone();
+    string name = "control reset alone";
+    send_item held;
+    $display("scenario %s", name);
+    if (model.epoch == 0) fresh(3'd2, 40);
+    held = push(mk(RD_SH, other_board(5), line_addr(model.board_id, 100, 7, 0)), CH_RREQ);
+    wait_sent(held, name);
+    if (held.txn == null) return;
+    held.txn.hold_mem = 1;
+    wait_txn_exec(held, 200, name);
+    traffic_burst(101);
+    #(0.21);
+    ctrl_rst_n = 1'b0;
+    wait_cycles(10);
+    #(0.33);
+    ctrl_rst_n = 1'b1;
+    err_ce = 0;
+    err_other = 0;
+    release_memory(held.txn, cyc + 2);
+    wait_quiet(3000, name);
+    expect_that(held.txn.final_seen && held.txn.t_final > held.txn.t_data, name,
+                "read not completed by its memory data from before the control reset");
+    reg_expect(R_ERR_COUNT, 32'hFFFF_FFFF, 32'h0, $sformatf("%s: ERR_COUNT", name));
+    step_board(RD_SH, other_board(6), line_addr(model.board_id, 105, 7, 0));
+  endtask
+
+  // a reset of both ports in mid-traffic, as at power-on
+  task automatic both_resets();
+    string name = "both resets together";
+    $display("scenario %s", name);
+    // from a nonzero epoch, so that the clear shows in the tags
+    if (model.epoch == 0) fresh(3'd2, 40);
+    traffic_burst(110);
+    @(tick_done);
+    #(0.13);
+    core_rst_n = 1'b0;
+    ctrl_rst_n = 1'b0;
+    repeat (8) @(posedge core_clk);
+    #(0.29);
+    core_rst_n = 1'b1;
+    ctrl_rst_n = 1'b1;
+    hold_all = 0;
+    pool.delete();
+    model.reset_core();
+    err_ce = 0;
+    err_other = 0;
+    wait_links();
+    set_config(3'd2, 40);
+    step_board(RD_SH, other_board(1), line_addr(model.board_id, 115, 8, 0));
+    step_socket(RD_SH, 9, line_addr(remote_home(3), 116, 8, 0));
+  endtask
+
+  // The core registers leave reset at the third edge after the port rises, and the fourth is the first at
+  // which they take a message. The slice holds no credit yet, so a response there is PROTO, not RESP.
+  task automatic response_after_reset();
+    string name = "response in the first cycle after a core reset";
+    send_item old_read;
+    msg_t late;
+    $display("scenario %s", name);
+    old_read = push(mk(RD_SH, other_board(2), line_addr(model.board_id, 120, 9, 0)), CH_RREQ);
+    wait_sent(old_read, name);
+    if (old_read.txn == null) return;
+    old_read.txn.hold_mem = 1;
+    wait_txn_exec(old_read, 200, name);
+    if (!held_response(old_read.txn, UNIT_MEMORY, late)) begin
+      fail($sformatf("%s: no memory data held for txn %0d", name, old_read.txn.id));
+      return;
+    end
+    clear_errors();
+    @(tick_done);
+    #(0.13);
+    core_rst_n = 1'b0;
+    repeat (6) @(posedge core_clk);
+    #(0.29);
+    core_rst_n = 1'b1;
+    stray_response = late;
+    stray_edge = cyc + 4;
+    hold_all = 0;
+    pool.delete();
+    model.reset_core();
+    err_other++;
+    prsp_proto++;
+    wait_links();
+    stray_edge = -1;
+    expect_errors(0, err_other, name);
+    expect_log(E_PROTO, 0, 0, name);
+    reg_expect(R_IRQ_STATUS, 32'hFF, 32'h80, $sformatf("%s: IRQ_STATUS", name));
+    set_config(3'd2, 40);
+    step_board(RD_SH, other_board(3), line_addr(model.board_id, 120, 9, 0));
+  endtask
+
+  task automatic run_late_response();
+    start_run(3'd2, 40);
+    resp_delay_min = 2;
+    resp_delay_max = 6;
+    dirty_percent = 0;
+    late_memory_data(3);
+    late_probe_answer(5);
+    control_reset_alone();
+    back_to_back_resets();
+    both_resets();
+    response_after_reset();
+
+    // the counters from a clear, since a control reset clears them
+    reg_write(R_COUNT_CTRL, 32'h1);
+    model.clear_counts();
+    for (int i = 0; i < 6; i++) begin
+      void'(push(mk(i % 2 ? RD_EX : RD_SH, other_board(i), line_addr(model.board_id, 130 + i, 10, 0)), CH_RREQ));
+      void'(push(mk(RD_SH, 8 + i % 2, line_addr(remote_home(i), 130 + i, 11, 0)), CH_LREQ));
+    end
+    wait_quiet(3000, "traffic after the resets");
+    check_counters("late_response");
+  endtask
+
+
   // TAP and memory BIST
   task automatic bist_start();
     logic [3:0] cap;
@@ -3617,7 +3949,8 @@
     rng_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
     if (rng_state == 0) rng_state = 1;
     $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);
-    if (!(test_name inside {"workload", "sector", "protocol", "full", "errors", "resets", "bist", "random"})) begin
+    if (!(test_name inside {"workload", "sector", "protocol", "full", "errors", "resets", "late_response", "bist",
+                            "random"})) begin
       fail($sformatf("no run named %s", test_name));
       end_run();
     end
@@ -3671,6 +4004,14 @@
       end_run();
     end
   end
+
+  initial begin
+    #(0.02);
+    if (test_name == "late_response") begin
+      run_late_response();
+      end_run();
+    end
+  end
 
   initial begin
     #(0.02);
diff -ruN a/tb/ds_ref_pkg.sv b/tb/ds_ref_pkg.sv
--- a/tb/ds_ref_pkg.sv
+++ b/tb/ds_ref_pkg.sv
@@ -348,9 +348,15 @@
     logic [42:0] last_flush_sector;
     logic [42:0] flush_log[$];
     logic [42:0] last_absent_sector;
-    int pending_entries = 64;
+    int pending_entries = 32;
     int order_violations;
 
+    // tag epoch, the tid bits above the entry index
+    int index_bits = 5;
+    int epoch;
+    int epoch_offset;
+    bit epoch_fixed;
+
     function new();
       reset_core();
       clear_counts();
@@ -403,6 +409,42 @@
       tagmap.delete();
     endfunction
 
+    function void size_table(int entries);
+      pending_entries = entries;
+      index_bits = $clog2(entries);
+    endfunction
+
+    function int epoch_count();
+      return 1 << (8 - index_bits);
+    endfunction
+
+    function void epoch_clear();
+      epoch = 0;
+    endfunction
+
+    function void epoch_advance();
+      if (!epoch_fixed) epoch = (epoch + 1) % epoch_count();
+    endfunction
+
+    function int expected_epoch();
+      return (epoch + epoch_offset) % epoch_count();
+    endfunction
+
+    function int tag_index(logic [7:0] tid);
+      return int'(tid) % (1 << index_bits);
+    endfunction
+
+    // the tid of a response to the slice's own entry
+    function logic [7:0] full_tag(int index);
+      return 8'((expected_epoch() << index_bits) | index);
+    endfunction
+
+    function void check_epoch(logic [7:0] tid, string field, msg_t o);
+      int seen = int'(tid) >> index_bits;
+      if (seen != expected_epoch())
+        fail($sformatf("%s %0d carries epoch %0d, expected %0d: %s", field, tid, seen, expected_epoch(), msg_text(o)));
+    endfunction
+
     function logic [2:0] home_of(logic [51:0] addr);
       return 3'((addr >> home_shift) & 52'h7);
     endfunction
@@ -1019,7 +1061,8 @@
     // forward output message
     function txn_c on_forward(msg_t o);
       txn_c x = null;
-      int tag = o.tid;
+      int tag = tag_index(o.tid);
+      check_epoch(o.tid, "tid", o);
       if (tag >= pending_entries) fail($sformatf("tag %0d out of range: %s", tag, msg_text(o)));
       if (o.vc != vc_of(o.cmd, o.dst))
         fail($sformatf("wrong channel: %s", msg_text(o)));
@@ -1140,8 +1183,8 @@
       if (sec == trace_sector) $display("trace %0d: flush %s", now, msg_text(o));
       u = (dir_st0[sec] != D_I ? dir_p0[sec] : 8'h00) | (dir_st1[sec] != D_I ? dir_p1[sec] : 8'h00);
       exp_add(e, PRB_FLUSH, 11'(u), 0, 0);
-      e.tag = o.tid;
-      tagmap[o.tid] = e;
+      e.tag = tag_index(o.tid);
+      tagmap[e.tag] = e;
       txns.push_back(e);
       dir_res.delete(sec);
       if (dir_maybe.exists(sec)) dir_maybe.delete(sec);
@@ -1164,6 +1207,7 @@
       if (o.vc != 2'd3) fail($sformatf("response on channel %0d: %s", o.vc, msg_text(o)));
       if (o.cmd != RSP_DATA && o.rtag != 0) fail($sformatf("rtag set outside RSP_DATA: %s", msg_text(o)));
       if (o.cmd == RSP_DONE) begin
+        if (unit == UNIT_MEMORY) check_epoch(o.tid, "tid", o);
         x = post_done_of(unit, o.tid);
         if (x != null) begin
           x.post_seen = 1;
@@ -1206,7 +1250,7 @@
         txn_c t = txns[i];
         if (!t.post_needed || t.post_seen || t.post_unit != unit || !t.final_seen) continue;
         if (unit == UNIT_MEMORY) begin
-          if (tid != t.tag && tid != t.mem_rtag) continue;
+          if (tag_index(8'(tid)) != t.tag) continue;
         end else if (tid != t.home_rtag) begin
           continue;
         end
@@ -1220,7 +1264,8 @@
 
     // rtag of a data response
     function void check_rtag(txn_c x, msg_t o);
-      int tag = o.rtag;
+      int tag = tag_index(o.rtag);
+      check_epoch(o.rtag, "rtag", o);
       if (x.tag >= 0) begin
         if (tag != x.tag)
           fail($sformatf("rtag %0d of txn %0d differs from its tag %0d: %s", tag, x.id, x.tag, msg_text(o)));
