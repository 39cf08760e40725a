diff -ruN a/rtl/dir_slice.sv b/rtl/dir_slice.sv
--- a/rtl/dir_slice.sv
+++ b/rtl/dir_slice.sv
@@ -144,6 +144,29 @@
 
   assign core_reset = !core_reset_n;
 
+  // Tag epoch: the upper bits of every tag that the slice sends, which the entry
+  // index leaves unused. Each core reset alone advances it by one in its first
+  // cycle, so that a response sent before the reset carries another epoch and is
+  // dropped. A control reset alone keeps it. It is cleared only while both resets
+  // are in effect, as at power-on.
+  localparam int TAG_INDEX_BITS = $clog2(PENDING_ENTRIES);
+  localparam int TAG_EPOCH_BITS = 8 - TAG_INDEX_BITS;
+
+  logic [TAG_EPOCH_BITS-1:0] tag_epoch;
+  logic                      core_reset_seen;
+  logic [7:0]                tag_base;
+
+  always_ff @(posedge core_clk) begin
+    core_reset_seen <= core_reset;
+    if (core_reset && !ctrl_reset_core_n) begin
+      tag_epoch <= '0;
+    end else if (core_reset && !core_reset_seen) begin
+      tag_epoch <= tag_epoch + 1'b1;
+    end
+  end
+
+  assign tag_base = {tag_epoch, TAG_INDEX_BITS'(0)};
+
   ds_reset_sync u_ctrl_reset_sync (
     .clk        (ctrl_clk),
     .reset_in_n (ctrl_rst_n),
@@ -186,6 +209,7 @@
   ) u_core (
     .clk            (core_clk),
     .rst            (core_reset),
+    .tag_base       (tag_base),
     .lreq_valid     (xb_lreq_valid),
     .lreq_data      (xb_lreq_data),
     .lreq_credit    (xb_lreq_credit),
diff -ruN a/rtl/ds_complete.sv b/rtl/ds_complete.sv
--- a/rtl/ds_complete.sv
+++ b/rtl/ds_complete.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic               clk,
   input  logic               rst,
+  input  logic [7:0]         tag_base,
   input  logic [2:0]         board_id,
   input  logic [5:0]         home_shift,
 
@@ -214,7 +215,7 @@
     answer_entry <= head;
     answer_owed <= head_write_back ? MASK_MEMORY : 11'(11'd1 << entry_src[head[POINTER_BITS-1:0]]);
     write_addr <= entry_addr[chosen[POINTER_BITS-1:0]];
-    onward_tag <= entry_home_side[release_index[POINTER_BITS-1:0]] ? {2'd0, release_index}
+    onward_tag <= entry_home_side[release_index[POINTER_BITS-1:0]] ? (tag_base | {2'd0, release_index})
                                                                    : entry_home_tag[release_index[POINTER_BITS-1:0]];
     onward_data <= onward_message;
     build_entry <= pay_raddr;
@@ -240,7 +241,7 @@
     write = '0;
     write.cmd = CMD_MEM_WR;
     write.src = {1'b0, board_id};
-    write.tid = {2'd0, answer_entry};
+    write.tid = tag_base | {2'd0, answer_entry};
     write.dst = MASK_MEMORY;
     write.addr = {write_addr, 6'd0};
     request_data = write;
@@ -265,7 +266,7 @@
     response.hit = flags[0];
     response.vc = 2'(VC_RESPONSE);
     if (response.cmd == CMD_RSP_DATA) begin
-      response.rtag = {2'd0, build_entry};
+      response.rtag = tag_base | {2'd0, build_entry};
     end
   end
 
diff -ruN a/rtl/ds_core.sv b/rtl/ds_core.sv
--- a/rtl/ds_core.sv
+++ b/rtl/ds_core.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic         clk,
   input  logic         rst,
+  input  logic [7:0]   tag_base,
 
   // crossbar inputs
   input  logic         lreq_valid,
@@ -436,6 +437,7 @@
   ds_lookup u_lookup (
     .clk(clk),
     .rst(rst),
+    .tag_base(tag_base),
     .board_id(cfg_board_id),
     .home_shift(cfg_home_shift),
     .init_done(init_done_core),
@@ -524,6 +526,7 @@
   ) u_resp (
     .clk(clk),
     .rst(rst),
+    .tag_base(tag_base),
     .head_valid(response_head_valid[0]),
     .head_data(response_head_data[0]),
     .pop(response_pop[0]),
@@ -557,6 +560,7 @@
   ) u_complete (
     .clk(clk),
     .rst(rst),
+    .tag_base(tag_base),
     .board_id(cfg_board_id),
     .home_shift(cfg_home_shift),
     .complete(complete),
diff -ruN a/rtl/ds_lookup.sv b/rtl/ds_lookup.sv
--- a/rtl/ds_lookup.sv
+++ b/rtl/ds_lookup.sv
@@ -3,6 +3,7 @@
 (
   input  logic              clk,
   input  logic              rst,
+  input  logic [7:0]        tag_base,
   input  logic [2:0]        board_id,
   input  logic [5:0]        home_shift,
   output logic              init_done,
@@ -555,6 +556,7 @@
     .install_wide(s3.install_wide),
     .narrowed(s3.narrowed),
     .board_id(board_id),
+    .tag_base(tag_base),
     .way_data(s3_way_data),
     .tag_match(s3_tag_match),
     .uncorrectable(s3_uncorrectable),
diff -ruN a/rtl/ds_resp.sv b/rtl/ds_resp.sv
--- a/rtl/ds_resp.sv
+++ b/rtl/ds_resp.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic        clk,
   input  logic        rst,
+  input  logic [7:0]  tag_base,
 
   input  logic        head_valid,
   input  logic [95:0] head_data,
@@ -25,12 +26,20 @@
   output logic        dropped
 );
 
+  // A tag is the entry index below the epoch that the slice sent it with. The entry is the tag with
+  // the epoch taken off, which leaves the index of a response of the current epoch.
+  localparam int INDEX_BITS = $clog2(ENTRIES);
+
   message_t message;
   logic     in_range;
+  logic     index_in_range;
+  logic     epoch_matches;
   logic     pending;
 
   assign pop = head_valid;
   assign message = message_t'(head_data);
+  assign index_in_range = 9'(message.tid[INDEX_BITS-1:0]) < 9'(ENTRIES);
+  assign epoch_matches = ((message.tid ^ tag_base) >> INDEX_BITS) == 8'd0;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -38,13 +47,13 @@
       in_range <= 1'b0;
     end else begin
       pending <= head_valid;
-      in_range <= (message.tid < 8'(ENTRIES));
+      in_range <= index_in_range & epoch_matches;
     end
   end
 
   // response contents, read only with response_valid
   always_ff @(posedge clk) begin
-    response_entry <= message.tid[5:0];
+    response_entry <= message.tid[5:0] ^ tag_base[5:0];
     response_src <= message.src;
     response_dirty <= message.dirty;
     response_shared <= message.shared;
diff -ruN a/rtl/ds_update.sv b/rtl/ds_update.sv
--- a/rtl/ds_update.sv
+++ b/rtl/ds_update.sv
@@ -17,6 +17,7 @@
   input  logic             install_wide,
   input  logic             narrowed,
   input  logic [2:0]       board_id,
+  input  logic [7:0]       tag_base,
 
   // set as read in S2
   input  logic [7:0][56:0] way_data,
@@ -371,14 +372,14 @@
     request_message = '0;
     request_message.cmd = request_cmd;
     request_message.src = {1'b0, board_id};
-    request_message.tid = {2'd0, entry};
+    request_message.tid = tag_base | {2'd0, entry};
     request_message.dst = request_dst;
     request_message.addr = addr;
 
     socket_probe_message = '0;
     socket_probe_message.cmd = cmd;
     socket_probe_message.src = {1'b0, board_id};
-    socket_probe_message.tid = {2'd0, entry};
+    socket_probe_message.tid = tag_base | {2'd0, entry};
     socket_probe_message.dst = MASK_SOCKETS;
     socket_probe_message.addr = addr;
 
@@ -388,12 +389,12 @@
     board_probe_message.src = {1'b0, board_id};
     if (victim_insert) begin
       board_probe_message.cmd = CMD_PRB_FLUSH;
-      board_probe_message.tid = {2'd0, victim_entry};
+      board_probe_message.tid = tag_base | {2'd0, victim_entry};
       board_probe_message.dst = {3'd0, flush_boards};
       board_probe_message.addr = {victim_addr, 6'd0};
     end else begin
       board_probe_message.cmd = board_probe_cmd;
-      board_probe_message.tid = {2'd0, entry};
+      board_probe_message.tid = tag_base | {2'd0, entry};
       board_probe_message.dst = {3'd0, board_probe_dst};
       board_probe_message.addr = addr;
     end
