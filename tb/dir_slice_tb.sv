`timescale 1ns / 1ps

module dir_slice_tb #(
  // the slice's table size, which make bench-sizes sets here and in the slice alike
  parameter int PENDING_ENTRIES = 32
);
  import ds_ref_pkg::*;

  // ports

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic ctrl_phase = 1'b0;
  logic xb_lreq_valid = 1'b0;
  logic [95:0] xb_lreq_data = '0;
  logic [1:0] xb_lreq_credit;
  logic xb_rreq_valid = 1'b0;
  logic [95:0] xb_rreq_data = '0;
  logic [1:0] xb_rreq_credit;
  logic xb_prsp_valid = 1'b0;
  logic [95:0] xb_prsp_data = '0;
  logic xb_prsp_credit;
  logic xb_fwd_valid;
  logic [95:0] xb_fwd_data;
  logic [2:0] xb_fwd_credit = '0;
  logic xb_rsp_valid;
  logic [95:0] xb_rsp_data;
  logic xb_rsp_credit = 1'b0;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [15:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = 4'hF;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [15:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic irq;
  logic tap_tck = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;
  logic tap_trst_n = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  dir_slice dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .ctrl_phase(ctrl_phase),
    .xb_lreq_valid(xb_lreq_valid),
    .xb_lreq_data(xb_lreq_data),
    .xb_lreq_credit(xb_lreq_credit),
    .xb_rreq_valid(xb_rreq_valid),
    .xb_rreq_data(xb_rreq_data),
    .xb_rreq_credit(xb_rreq_credit),
    .xb_prsp_valid(xb_prsp_valid),
    .xb_prsp_data(xb_prsp_data),
    .xb_prsp_credit(xb_prsp_credit),
    .xb_fwd_valid(xb_fwd_valid),
    .xb_fwd_data(xb_fwd_data),
    .xb_fwd_credit(xb_fwd_credit),
    .xb_rsp_valid(xb_rsp_valid),
    .xb_rsp_data(xb_rsp_data),
    .xb_rsp_credit(xb_rsp_credit),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .irq(irq),
    .tap_tck(tap_tck),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .tap_trst_n(tap_trst_n),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // register map
  localparam logic [15:0] R_VERSION = 16'h000;
  localparam logic [15:0] R_CONFIG = 16'h004;
  localparam logic [15:0] R_STATUS = 16'h008;
  localparam logic [15:0] R_IRQ_STATUS = 16'h00C;
  localparam logic [15:0] R_IRQ_ENABLE = 16'h010;
  localparam logic [15:0] R_ERR_INJECT = 16'h014;
  localparam logic [15:0] R_ERR_ADDR = 16'h018;
  localparam logic [15:0] R_ERR_INFO = 16'h01C;
  localparam logic [15:0] R_ERR_COUNT = 16'h020;
  localparam logic [15:0] R_ERR_CLEAR = 16'h024;
  localparam logic [15:0] R_COUNT_CTRL = 16'h080;
  localparam logic [15:0] R_COUNT0 = 16'h0C0;

  ds_model model = new();

  // clocks

  real period_ns = 1.111;
  string test_name = "workload";
  int seed = 1;
  longint cyc = 0;
  event tick_done;

  initial begin
    int offset;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%h", model.trace_sector));
    model.size_table(PENDING_ENTRIES);
    // release 1.1 sends every tag in epoch zero
    model.epoch_fixed = $test$plusargs("epoch_fixed");
    // a wrong expected epoch, which every tag check must refuse
    if ($value$plusargs("epoch_offset=%d", offset)) model.epoch_offset = offset;
  end

  initial begin
    #(0.25);
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(3.3);
    forever #(10.0) tap_tck = ~tap_tck;
  end

  always @(posedge core_clk) cyc <= cyc + 1;

  // core edges since core_rst_n last fell or rose, counting the edge that has just passed
  int core_edges_low;
  int core_edges_high;

  realtime core_edge_time;
  realtime core_edge_before;

  always @(posedge core_clk) begin
    core_edge_before = core_edge_time;
    core_edge_time = $realtime;
    if (!core_rst_n) begin
      core_edges_high = 0;
      if (core_edges_low < 1000) core_edges_low++;
    end else begin
      core_edges_low = 0;
      if (core_edges_high < 1000) core_edges_high++;
    end
  end

  always @(negedge core_clk) ctrl_phase <= ~ctrl_phase;

  // random numbers, the same in every simulator
  logic [31:0] rng_state = 32'h1234_5678;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  // watchdog
  longint watchdog_cycles = 400000;

  always @(posedge core_clk) begin
    if (cyc > watchdog_cycles) begin
      $display("ERROR watchdog: run %s still going after %0d cycles", test_name, cyc);
      model.report_open();
      $display("BENCH FAIL");
      $finish;
    end
  end

  always @(posedge core_clk) begin
    if (ds_ref_pkg::errors > 200) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // crossbar ends
  bit quiet_busy;
  int quiet_timeout;
  string quiet_what;
  longint quiet_start;
  int quiet_calm;

  class send_item;
    msg_t m;
    int chan;
    longint not_before;
    bit bad;
    int hold;
    bit no_credit;
    bit sent;
    longint t_sent;
    txn_c txn;
  endclass

  // queue operations go through methods to avoid a Verilator fault with queues reached through an array
  class send_queue;
    send_item q[$];

    function void add(send_item s);
      q.push_back(s);
    endfunction

    function void add_front(send_item s);
      q.push_front(s);
    endfunction

    function send_item take();
      send_item s = q[0];
      q.delete(0);
      return s;
    endfunction

    function void clear();
      q.delete();
    endfunction

    function void release_holds();
      foreach (q[i]) q[i].hold = 0;
    endfunction
  endclass


  send_queue sendq[5];
  send_queue issued[5];
  resp_item pool[$];
  int depth[5] = '{4, 4, 4, 4, 8};
  int in_credit[5];
  longint in_sent[5];
  longint in_returned[5];
  bit init_seen[5];
  int out_credit[4];
  int out_pending[4];
  int out_target[4] = '{15, 15, 15, 15};
  int out_cap[4] = '{-1, -1, -1, -1};
  int out_granted[4];
  int out_sent[4];
  bit hold_all;
  int resp_delay_min = 2;
  int resp_delay_max = 2;
  int dirty_percent = 0;
  int grant_excl_percent = 0;
  // shared and excl of the memory controller's data, {shared, excl}, or -1 for the grant that the read asks for
  int memory_grant = -1;
  int force_dirty;
  int resp_seq;
  longint core_release_cycle = -1000000;
  longint core_assert_cycle = -1000000;
  bit core_in_reset = 1;
  bit links_ready;
  bit init_seen_any;
  bit traffic_bogus = 1;
  bit checks_on;
  longint prsp_busy_cycles;
  longint busy_at[$];
  longint issue_times[$];
  realtime issue_ns[$];
  bit record_issues;
  bit record_deliveries;
  bit record_forwards;
  int forward_channels[$];
  int tid_next[16];
  longint first_credit[5];
  int err_ce;
  int err_other;
  int prsp_proto;

  // a message driven at one edge whether or not a credit is held
  msg_t stray_response;
  longint stray_edge = -1;
  int stray_chan = CH_PRSP;

  // inputs driven through the window of a core reset, and output credits granted at the first edge after it
  bit reset_noise;
  bit edge_credits;

  function automatic msg_t mk(logic [3:0] cmd, int src, logic [51:0] addr);
    msg_t m = '0;
    m.cmd = cmd;
    m.src = 4'(src);
    m.tid = 8'(tid_next[src]);
    tid_next[src] = (tid_next[src] + 1) % 256;
    m.addr = addr;
    return m;
  endfunction

  function automatic send_item push(msg_t m, int chan, longint not_before = 0, int hold = 0);
    send_item s = new();
    s.m = m;
    s.chan = chan;
    s.not_before = not_before;
    s.hold = hold;
    sendq[chan].add(s);
    return s;
  endfunction

  function automatic send_item push_bad(msg_t m, int chan);
    send_item s = push(m, chan);
    s.bad = 1;
    return s;
  endfunction

  // addresses: the home field sits at HOME_SHIFT, the index fills the other tag bits
  function automatic logic [51:0] line_addr(logic [2:0] home, int set, int index, bit line);
    logic [51:0] upper;
    logic [51:0] a;
    int hs = model.home_shift;
    upper = 52'(index) << 17;
    a = (upper & ((52'(1) << hs) - 1)) | ((upper >> hs) << (hs + 3)) | (52'(home) << hs);
    a[16:9] = 8'(set);
    a[8] = line;
    a[7:6] = model.slice_bits;
    a[5:0] = 6'(rnd());
    return a;
  endfunction

  function automatic logic [2:0] remote_home(int salt);
    logic [2:0] h = 3'((model.board_id + 1 + (salt % 7)) % 8);
    return h;
  endfunction

  // one board other than this one
  function automatic int other_board(int salt);
    return int'((model.board_id + 1 + (salt % 7)) % 8);
  endfunction

  // responder: every unit in the destination answers
  function automatic void respond(msg_t o, txn_c x);
    for (int u = 0; u < 11; u++) begin
      if (!o.dst[u]) continue;
      begin
        resp_item r = new();
        r.txn = x;
        r.m = '0;
        r.m.src = 4'(u);
        r.m.tid = o.tid;
        r.m.addr = o.addr;
        case (o.cmd)
          MEM_RD: begin
            r.m.cmd = RSP_DATA;
            r.m.shared = 1;
            if (memory_grant >= 0) {r.m.shared, r.m.excl} = 2'(memory_grant);
            r.m.rtag = memory_rtag();
            if (x != null) x.mem_rtag = r.m.rtag;
          end
          MEM_RDX: begin
            r.m.cmd = RSP_DATA;
            r.m.excl = 1;
            if (memory_grant >= 0) {r.m.shared, r.m.excl} = 2'(memory_grant);
            r.m.rtag = memory_rtag();
            if (x != null) x.mem_rtag = r.m.rtag;
          end
          RD_SH: begin
            r.m.cmd = RSP_DATA;
            if (rnd_range(0, 99) < grant_excl_percent) r.m.excl = 1;
            else r.m.shared = 1;
            r.m.dirty = rnd_range(0, 99) < dirty_percent;
            r.m.rtag = home_rtag(u);
            if (x != null) x.home_rtag = r.m.rtag;
          end
          RD_EX: begin
            r.m.cmd = RSP_DATA;
            r.m.excl = 1;
            r.m.dirty = rnd_range(0, 99) < dirty_percent;
            r.m.rtag = home_rtag(u);
            if (x != null) x.home_rtag = r.m.rtag;
          end
          MEM_WR: r.m.cmd = RSP_DONE;
          WB: begin
            r.m.cmd = RSP_DONE;
            r.m.rtag = home_rtag(u);
            if (x != null) x.home_rtag = r.m.rtag;
          end
          default: begin
            r.m.cmd = RSP_ACK;
            r.m.dirty = rnd_range(0, 99) < dirty_percent;
            if (force_dirty > 0 || holds_victim(u, o)) r.m.dirty = 1;
          end
        endcase
        r.t_ready = cyc + rnd_range(resp_delay_min, resp_delay_max);
        r.seq = resp_seq++;
        pool.push_back(r);
      end
    end
  endfunction

  // A socket or board that has sent a WB answers probes of the line from its victim buffer until its
  // acknowledgement of the slice's RSP_DONE has gone, and a flush of the sector finds either line there.
  function automatic bit holds_victim(int unit, msg_t o);
    foreach (model.txns[i]) begin
      txn_c t = model.txns[i];
      if (t.m.cmd != WB || int'(t.m.src) != unit || t.ack_seen) continue;
      if (o.cmd == PRB_FLUSH ? t.sector == o.addr[51:9] : t.m.addr[51:6] == o.addr[51:6]) return 1;
    end
    for (int c = 0; c < 4; c++)
      foreach (sendq[c].q[i]) begin
        msg_t m = sendq[c].q[i].m;
        if (m.cmd != WB || int'(m.src) != unit) continue;
        if (o.cmd == PRB_FLUSH ? m.addr[51:9] == o.addr[51:9] : m.addr[51:6] == o.addr[51:6]) return 1;
      end
    return 0;
  endfunction

  // the memory controller's own rtag, which the slice ignores
  int memory_tag_next = 64;

  function automatic logic [7:0] memory_rtag();
    logic [7:0] t;
    bit used;
    do begin
      t = 8'(memory_tag_next);
      memory_tag_next = memory_tag_next == 255 ? 64 : memory_tag_next + 1;
      used = 0;
      foreach (model.txns[i]) if (model.txns[i].mem_rtag == t && !model.txn_closed(model.txns[i])) used = 1;
    end while (used);
    return t;
  endfunction

  // a home's tag must not be mistaken for the tid of an open request from that board
  function automatic logic [7:0] home_rtag(int home);
    logic [7:0] t = 8'(tid_next[home] + 128);
    bit used;
    do begin
      t = t + 8'd1;
      used = 0;
      foreach (model.txns[i]) begin
        txn_c o = model.txns[i];
        if (model.txn_closed(o)) continue;
        if (o.home_rtag == t || (o.m.src == home && o.m.tid == t)) used = 1;
      end
    end while (used);
    return t;
  endfunction

  // acknowledgement of a data response, or of the RSP_DONE of a WB once the victim buffer is dropped
  function automatic void acknowledge(msg_t o, txn_c x);
    resp_item r = new();
    int unit = 0;
    for (int u = 0; u < 11; u++) if (o.dst[u]) unit = u;
    r.txn = x;
    r.ack = 1;
    r.m = '0;
    r.m.cmd = RSP_DONE;
    r.m.src = 4'(unit);
    r.m.tid = o.rtag;
    r.m.addr = o.addr;
    r.t_ready = cyc + rnd_range(resp_delay_min, resp_delay_max);
    r.seq = resp_seq++;
    pool.push_back(r);
  endfunction

  function automatic bit is_held(resp_item r);
    if (r.bogus || r.released) return 0;
    if (hold_all) return 1;
    if (r.txn == null) return 0;
    if (r.txn.hold > 0) return 1;
    if (r.ack) return r.txn.hold_ack > 0;
    return r.m.src == UNIT_MEMORY && r.txn.hold_mem > 0;
  endfunction

  function automatic void release_txn(txn_c x, longint at);
    foreach (pool[i])
      if (pool[i].txn == x) pool[i].t_ready = at;
    x.hold = 0;
  endfunction

  // output checks
  function automatic void check_output(msg_t o, bit is_rsp);
    if (o.rsvd != 0) fail($sformatf("reserved bits set: %s", msg_text(o)));
    if (!is_rsp && o.rtag != 0) fail($sformatf("rtag set on the forward output: %s", msg_text(o)));
    if (o.src != {1'b0, model.board_id})
      fail($sformatf("source is not this board (%0d): %s", model.board_id, msg_text(o)));
    if (o.dst == 0) fail($sformatf("empty destination: %s", msg_text(o)));
    if (is_rsp) begin
      if (!(o.cmd inside {RSP_ACK, RSP_DATA, RSP_DONE}))
        fail($sformatf("non-response on the response output: %s", msg_text(o)));
    end else begin
      if (!(o.cmd inside {RD_SH, RD_EX, WB, MEM_RD, MEM_RDX, MEM_WR, PRB_SH, PRB_INV, PRB_FLUSH}))
        fail($sformatf("bad command on the forward output: %s", msg_text(o)));
      if (o.vc == 2'd3) fail($sformatf("response channel on the forward output: %s", msg_text(o)));
      if (o.cmd < 8 && ones(o.dst) != 1) fail($sformatf("request to several units: %s", msg_text(o)));
      if (o.cmd >= 8 && o.dst[10:8] != 0 && o.dst[7:0] != 0)
        fail($sformatf("one probe to sockets and boards: %s", msg_text(o)));
    end
  endfunction

  // the crossbar, once a core cycle at the falling edge

  always @(negedge core_clk) begin
    xbar_tick();
    ->tick_done;
  end

  task automatic xbar_tick();
    msg_t o;
    txn_c x;
    ds_ref_pkg::now = cyc;

    // resets, and the tag epoch that they leave. The epoch is followed at the ports, which holds while the two
    // resets either overlap there or lie further apart than their synchronizers' delay.
    if (!core_rst_n) begin
      if (!ctrl_rst_n) model.epoch_clear();
      else if (!core_in_reset) model.epoch_advance();
      if (!core_in_reset) begin
        core_in_reset = 1;
        core_assert_cycle = cyc;
      end
      links_ready = 0;
      init_seen_any = 0;
      for (int c = 0; c < 5; c++) begin
        in_credit[c] = 0;
        init_seen[c] = 0;
        in_sent[c] = 0;
        in_returned[c] = 0;
        sendq[c].clear();
        issued[c].clear();
      end
      for (int c = 0; c < 4; c++) begin
        out_credit[c] = 0;
        out_pending[c] = 0;
        out_granted[c] = 0;
        out_sent[c] = 0;
      end
    end else if (core_in_reset) begin
      core_in_reset = 0;
      core_release_cycle = cyc;
    end

    // outputs seen at this edge, which are low from the second edge of a core reset, where the reset stage asserts
    if (checks_on && (core_edges_low >= 2 || core_rst_n)) begin
      if ($isunknown(xb_fwd_valid) || $isunknown(xb_rsp_valid) || $isunknown(xb_lreq_credit) ||
          $isunknown(xb_rreq_credit) || $isunknown(xb_prsp_credit))
        fail("unknown value on a crossbar control output");
    end
    if (checks_on && !core_rst_n && core_edges_low >= 2) begin
      if (xb_fwd_valid === 1'b1 || xb_rsp_valid === 1'b1) fail("message sent during core reset");
      if (xb_lreq_credit !== 2'b00 || xb_rreq_credit !== 2'b00 || xb_prsp_credit !== 1'b0)
        fail("credit granted during core reset");
    end
    if (core_rst_n && checks_on) begin
      if (xb_fwd_valid === 1'b1) begin
        o = xb_fwd_data;
        check_output(o, 0);
        if (o.vc < 3) begin
          if (out_credit[o.vc] <= 0) fail($sformatf("forward sent without a credit: %s", msg_text(o)));
          else out_credit[o.vc]--;
          out_sent[o.vc]++;
        end
        if (record_forwards) forward_channels.push_back(int'(o.vc));
        if (o.cmd >= 8) model.c_probes++;
        else model.c_forwards++;
        x = model.on_forward(o);
        respond(o, x);
      end
      if (xb_rsp_valid === 1'b1) begin
        o = xb_rsp_data;
        check_output(o, 1);
        if (out_credit[3] <= 0) fail($sformatf("response sent without a credit: %s", msg_text(o)));
        else out_credit[3]--;
        out_sent[3]++;
        model.c_responses++;
        x = model.on_response(o);
        if (x != null && (o.cmd == RSP_DATA || o.cmd == RSP_DONE)) acknowledge(o, x);
      end
    end

    // credits returned by the slice
    if (core_rst_n) begin
      for (int c = 0; c < 5; c++) begin
        bit pulse;
        case (c)
          CH_LREQ: pulse = xb_lreq_credit[0];
          CH_LPRB: pulse = xb_lreq_credit[1];
          CH_RREQ: pulse = xb_rreq_credit[0];
          CH_RPRB: pulse = xb_rreq_credit[1];
          default: pulse = xb_prsp_credit;
        endcase
        if (pulse === 1'b1) begin
          if (checks_on && cyc - core_release_cycle < 256)
            fail($sformatf("credit on channel %0d while the arrays initialize", c));
          if (in_returned[c] == 0) first_credit[c] = cyc;
          if (in_returned[c] >= depth[c] && issued[c].q.size() > 0) begin
            send_item s = issued[c].take();
            if (s.txn != null) s.txn.t_issue = cyc;
          end
          if (record_issues && (c == CH_LREQ || c == CH_RREQ)) begin
            issue_times.push_back(cyc);
            issue_ns.push_back($realtime);
          end
          in_returned[c]++;
          in_credit[c]++;
          if (checks_on && in_returned[c] > depth[c] + in_sent[c])
            fail($sformatf("channel %0d credit granted twice: %0d returned, %0d sent, depth %0d", c,
                           in_returned[c], in_sent[c], depth[c]));
          if (in_returned[c] == depth[c]) init_seen[c] = 1;
        end
      end
      if (in_returned[0] + in_returned[1] + in_returned[2] + in_returned[3] + in_returned[4] > 0) init_seen_any = 1;
      if (!links_ready && init_seen[0] && init_seen[1] && init_seen[2] && init_seen[3] && init_seen[4])
        links_ready = 1;
    end

    // output credits sampled at this edge become usable at the next
    for (int c = 0; c < 4; c++) begin
      out_credit[c] += out_pending[c];
      out_pending[c] = 0;
    end

    model.retire();
    if (quiet_busy) quiet_step();

    // drive the next edge
    ds_ref_pkg::now = cyc + 1;
    xb_fwd_credit <= '0;
    xb_rsp_credit <= 1'b0;
    xb_lreq_valid <= 1'b0;
    xb_rreq_valid <= 1'b0;
    xb_prsp_valid <= 1'b0;
    if (core_rst_n && init_seen_any) begin
      logic [2:0] fc = '0;
      for (int c = 0; c < 4; c++) begin
        if (out_cap[c] >= 0 && out_granted[c] >= out_cap[c]) continue;
        if (out_credit[c] + out_pending[c] < out_target[c] && out_credit[c] < 15) begin
          out_pending[c] = 1;
          out_granted[c]++;
          if (c < 3) fc[c] = 1'b1;
          else xb_rsp_credit <= 1'b1;
        end
      end
      xb_fwd_credit <= fc;
      drive_port(0);
      drive_port(1);
      drive_responses();
    end
    // the window runs to the third edge after the port rises, and the fourth is the first after the reset
    if (reset_noise && (!core_rst_n || core_edges_high <= 2)) drive_noise(core_rst_n && core_edges_high == 2);
    if (reset_noise && core_rst_n && core_edges_high == 3) begin
      xb_lreq_data <= '0;
      xb_rreq_data <= '0;
      xb_prsp_data <= '0;
    end
    if (edge_credits && core_rst_n && core_edges_high == 3) begin
      xb_fwd_credit <= 3'b001;
      xb_rsp_credit <= 1'b1;
      out_pending[0] = 1;
      out_pending[3] = 1;
      out_granted[0]++;
      out_granted[3]++;
    end
    if (core_rst_n && stray_edge == cyc + 1) begin
      case (stray_chan)
        CH_LREQ, CH_LPRB: begin
          xb_lreq_valid <= 1'b1;
          xb_lreq_data <= stray_response;
        end
        CH_RREQ, CH_RPRB: begin
          xb_rreq_valid <= 1'b1;
          xb_rreq_data <= stray_response;
        end
        default: begin
          xb_prsp_valid <= 1'b1;
          xb_prsp_data <= stray_response;
          model.c_prsp_all++;
        end
      endcase
    end
    ds_ref_pkg::now = cyc;
  endtask

  // Messages, unknown values and credit pulses that the slice must ignore. The last edge of the window gets a
  // message on every input and a pulse on every credit.
  task automatic drive_noise(bit last);
    for (int port = 0; port < 3; port++) begin
      logic valid;
      logic [95:0] data;
      msg_t m;
      case (last ? 2 : rnd_range(0, 3))
        0: begin
          valid = 1'bx;
          data = 'x;
        end
        1: begin
          valid = 1'b1;
          data = {rnd(), rnd(), rnd()};
        end
        2: begin
          case (port)
            0: m = mk(RD_SH, 8 + rnd_range(0, 1), line_addr(remote_home(rnd_range(0, 6)), rnd_range(0, 255), 500, 0));
            1: m = mk(RD_EX, other_board(rnd_range(0, 6)), line_addr(model.board_id, rnd_range(0, 255), 501, 0));
            default: begin
              m = mk(RSP_ACK, other_board(rnd_range(0, 6)), line_addr(model.board_id, rnd_range(0, 255), 502, 0));
              m.tid = model.full_tag(rnd_range(0, model.pending_entries - 1));
            end
          endcase
          valid = 1'b1;
          data = m;
        end
        default: begin
          valid = 1'b0;
          data = 'x;
        end
      endcase
      case (port)
        0: begin
          xb_lreq_valid <= valid;
          xb_lreq_data <= data;
        end
        1: begin
          xb_rreq_valid <= valid;
          xb_rreq_data <= data;
        end
        default: begin
          xb_prsp_valid <= valid;
          xb_prsp_data <= data;
        end
      endcase
    end
    if (last) begin
      xb_fwd_credit <= 3'b111;
      xb_rsp_credit <= 1'b1;
    end else begin
      xb_fwd_credit <= rnd_range(0, 3) == 0 ? 3'bxxx : 3'(rnd());
      xb_rsp_credit <= rnd_range(0, 3) == 0 ? 1'bx : 1'(rnd());
    end
  endtask

  function automatic bit ready_to_send(int c);
    send_item s;
    if (sendq[c].q.size() == 0) return 0;
    s = sendq[c].q[0];
    if (s.not_before > cyc + 1) return 0;
    return in_credit[c] > 0 || s.no_credit;
  endfunction

  function automatic int pick_chan(int port);
    int prb;
    int req;
    prb = port ? CH_RPRB : CH_LPRB;
    req = port ? CH_RREQ : CH_LREQ;
    if (ready_to_send(prb)) return prb;
    if (ready_to_send(req)) return req;
    return -1;
  endfunction

  task automatic drive_port(int port);
    int c;
    send_item s;
    c = pick_chan(port);
    if (c < 0) return;
    s = sendq[c].take();
    s.sent = 1;
    s.t_sent = cyc + 1;
    if (!s.no_credit) begin
      in_credit[c]--;
      in_sent[c]++;
      issued[c].add(s);
    end
    if (!s.bad) begin
      s.txn = model.add_input(s.m, c, cyc + 1);
      s.txn.hold = s.hold;
    end
    if (port == 0) begin
      xb_lreq_valid <= 1'b1;
      xb_lreq_data <= s.m;
    end else begin
      xb_rreq_valid <= 1'b1;
      xb_rreq_data <= s.m;
    end
  endtask

  task automatic drive_responses();
    int best = -1;
    resp_item r;
    foreach (pool[i]) begin
      if (pool[i].t_ready > cyc + 1 || is_held(pool[i])) continue;
      if (best < 0 || pool[i].t_ready < pool[best].t_ready ||
          (pool[i].t_ready == pool[best].t_ready && pool[i].seq < pool[best].seq))
        best = i;
    end
    if (best < 0) return;
    prsp_busy_cycles++;
    if (in_credit[CH_PRSP] <= 0) begin
      return;
    end
    r = pool[best];
    pool.delete(best);
    in_credit[CH_PRSP]--;
    in_sent[CH_PRSP]++;
    if (record_deliveries) busy_at.push_back(prsp_busy_cycles);
    xb_prsp_valid <= 1'b1;
    xb_prsp_data <= r.m;
    if (r.txn != null || r.bogus) model.on_delivery(r);
    else model.c_prsp_all++;
    if (r.bogus && r.txn != null && r.txn.hold > 0) r.txn.hold--;
  endtask

  // AXI4-Lite master on the control clock, whose edge parity is learnt from the outputs
  class axi_op;
    bit write;
    logic [15:0] addr;
    logic [31:0] data;
    bit done;
    logic [1:0] resp;
    longint address_taken = -1;
  endclass

  axi_op axi_q[$];
  axi_op axi_cur;
  int ctrl_parity = -1;
  logic [38:0] axi_prev_out;
  bit awready_prev;
  bit wready_prev;
  bit arready_prev;
  bit bvalid_prev;
  bit rvalid_prev;
  logic [31:0] rdata_prev;
  logic [1:0] rresp_prev;
  logic [1:0] bresp_prev;
  longint ctrl_assert_cycle = -1000000;
  longint ctrl_release_cycle = -1000000;
  bit ctrl_in_reset = 1;

  always @(negedge core_clk) axi_tick();

  // control edges, and control edges since ctrl_rst_n fell
  realtime ctrl_edge_time = -1.0;
  int ctrl_edges_low;

  always @(posedge core_clk) begin
    bit edge_now;
    edge_now = ctrl_parity >= 0 && int'((cyc + 1) % 2) == ctrl_parity;
    if (edge_now) ctrl_edge_time = $realtime;
    if (ctrl_rst_n) ctrl_edges_low = 0;
    else if (edge_now && ctrl_edges_low < 1000) ctrl_edges_low++;
  end

  // The readies are registers on the control clock, so they may move only in the time step of a control edge.
  // The check runs on every change rather than once a cycle, because a fall between edges that the next edge
  // does not see still reaches a master as a taken transfer.
  int ready_off_edge;
  realtime ready_off_edge_time = -1.0;

  always @(axi_awready or axi_wready or axi_arready)
    if (checks_on && ctrl_parity >= 0 && $realtime != ctrl_edge_time && $realtime != ready_off_edge_time) begin
      ready_off_edge++;
      ready_off_edge_time = $realtime;
      fail($sformatf("AXI readies moved to aw %b w %b ar %b at %0.3f ns, between control edges (last at %0.3f ns)",
                     axi_awready, axi_wready, axi_arready, $realtime, ctrl_edge_time));
    end

  task automatic axi_tick();
    logic [38:0] outs;
    bit ctrl_edge;
    if (!ctrl_rst_n) begin
      if (!ctrl_in_reset) ctrl_assert_cycle = cyc;
      ctrl_in_reset = 1;
    end else if (ctrl_in_reset) begin
      ctrl_in_reset = 0;
      ctrl_release_cycle = cyc;
    end

    // the readies are low after the control edge at which either register group takes its reset
    if (checks_on) begin
      bit ready = axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1;
      bit at_ctrl_edge = ctrl_parity >= 0 && int'(cyc % 2) == ctrl_parity;
      if (ready && at_ctrl_edge && !core_rst_n && core_edges_low >= 2)
        fail($sformatf("AXI ready high after the control edge at the core edge %0d after core_rst_n fell", core_edges_low));
      if (ready && at_ctrl_edge && !ctrl_rst_n && ctrl_edges_low >= 2)
        fail($sformatf("AXI ready high after the control edge %0d after ctrl_rst_n fell", ctrl_edges_low));
      // and until the core registers have left a core reset, at the third edge after the port rises
      if (core_rst_n && core_edges_high <= 3 && ready)
        fail($sformatf("AXI ready high at the edge %0d after the core reset port rose", core_edges_high));
    end

    outs = {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, axi_rdata, axi_bresp[0], irq};
    ctrl_edge = 0;
    if (ctrl_rst_n && core_rst_n && outs !== axi_prev_out && !$isunknown(outs) && !$isunknown(axi_prev_out)) begin
      if (ctrl_parity < 0) ctrl_parity = int'(cyc % 2);
      else if (int'(cyc % 2) != ctrl_parity && checks_on)
        fail("AXI output changed between control clock edges");
    end
    axi_prev_out = outs;
    if (ctrl_parity >= 0) ctrl_edge = int'(cyc % 2) == ctrl_parity;

    if (checks_on && ctrl_rst_n && cyc - ctrl_release_cycle > 4 &&
        ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, irq})))
      fail("unknown value on an AXI output or irq");

    if (!ctrl_rst_n) begin
      awready_prev = 0;
      wready_prev = 0;
      arready_prev = 0;
      bvalid_prev = 0;
      rvalid_prev = 0;
      return;
    end

    // until the parity is known, hold the first access up until an output moves
    if (ctrl_parity < 0) begin
      if (axi_cur == null && axi_q.size() > 0) begin
        axi_cur = axi_q.pop_front();
        start_op();
      end
      return;
    end
    if (!ctrl_edge) return;

    // handshakes that happened at this control edge
    if (axi_cur != null) begin
      if (axi_cur.write) begin
        if (axi_awvalid && awready_prev) begin
          axi_awvalid <= 1'b0;
          axi_cur.address_taken = cyc;
        end
        if (axi_wvalid && wready_prev) begin
          axi_wvalid <= 1'b0;
        end
        if (axi_bready && bvalid_prev) begin
          axi_cur.resp = bresp_prev;
          finish_op();
        end
      end else begin
        if (axi_arvalid && arready_prev) begin
          axi_arvalid <= 1'b0;
          axi_cur.address_taken = cyc;
        end
        if (axi_rready && rvalid_prev) begin
          axi_cur.data = rdata_prev;
          axi_cur.resp = rresp_prev;
          finish_op();
        end
      end
    end
    if (axi_cur == null && axi_q.size() > 0) begin
      axi_cur = axi_q.pop_front();
      start_op();
    end
    awready_prev = axi_awready;
    wready_prev = axi_wready;
    arready_prev = axi_arready;
    bvalid_prev = axi_bvalid;
    rvalid_prev = axi_rvalid;
    rdata_prev = axi_rdata;
    rresp_prev = axi_rresp;
    bresp_prev = axi_bresp;
  endtask

  task automatic start_op();
    if (axi_cur.write) begin
      axi_awvalid <= 1'b1;
      axi_awaddr <= axi_cur.addr;
      axi_wvalid <= 1'b1;
      axi_wdata <= axi_cur.data;
      axi_wstrb <= 4'hF;
      axi_bready <= 1'b1;
    end else begin
      axi_arvalid <= 1'b1;
      axi_araddr <= axi_cur.addr;
      axi_rready <= 1'b1;
    end
  endtask

  task automatic finish_op();
    if (axi_cur.resp != 2'b00 && checks_on)
      fail($sformatf("AXI response %0d at address %03h", axi_cur.resp, axi_cur.addr));
    axi_cur.done = 1;
    axi_cur = null;
    axi_bready <= 1'b0;
    axi_rready <= 1'b0;
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    axi_arvalid <= 1'b0;
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    axi_op op = new();
    longint start = cyc;
    op.write = 1;
    op.addr = addr;
    op.data = data;
    axi_q.push_back(op);
    while (!op.done) begin
      @(tick_done);
      if (cyc - start > 2000) begin
        fail($sformatf("AXI write to %03h never completed", addr));
        return;
      end
    end
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    axi_op op = new();
    longint start = cyc;
    op.write = 0;
    op.addr = addr;
    axi_q.push_back(op);
    while (!op.done) begin
      @(tick_done);
      if (cyc - start > 2000) begin
        fail($sformatf("AXI read of %03h never completed", addr));
        data = '0;
        return;
      end
    end
    data = op.data;
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] d;
    reg_read(addr, d);
    if ((d & mask) !== (value & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, addr, d, value, mask));
  endtask

  // TAP
  task automatic tap_step(bit tms, bit tdi, output bit tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_reset_tms();
    bit d;
    repeat (6) tap_step(1, 0, d);
    tap_step(0, 0, d);
  endtask

  // from run-test/idle, back to run-test/idle
  task automatic tap_ir(logic [3:0] code, output logic [3:0] captured);
    bit d;
    tap_step(1, 0, d);
    tap_step(1, 0, d);
    tap_step(0, 0, d);
    tap_step(0, 0, d);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], d);
      captured[i] = d;
    end
    tap_step(1, 0, d);
    tap_step(0, 0, d);
  endtask

  longint tap_update_cycle;

  task automatic tap_dr(int length, logic [127:0] data_in, output logic [127:0] data_out);
    bit d;
    data_out = '0;
    tap_step(1, 0, d);
    tap_step(0, 0, d);
    tap_step(0, 0, d);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], d);
      data_out[i] = d;
    end
    tap_step(1, 0, d);
    tap_update_cycle = cyc;
    tap_step(0, 0, d);
  endtask

  // pause and exit paths of the TAP
  task automatic tap_paths();
    logic [3:0] cap;
    logic [127:0] out;
    bit d;
    tap_step(1, 0, d);
    tap_step(1, 0, d);
    tap_step(0, 0, d);
    tap_step(0, 0, d);
    for (int i = 0; i < 4; i++) begin
      logic [3:0] code = 4'h1;
      tap_step(i == 1 || i == 3, code[i], d);
      cap[i] = d;
      if (i == 1) begin
        tap_step(0, 0, d);
        tap_step(0, 0, d);
        tap_step(1, 0, d);
        tap_step(0, 0, d);
      end
    end
    tap_step(1, 0, d);
    tap_step(0, 0, d);
    if (cap !== 4'b0101) fail($sformatf("IR capture %b across Pause-IR", cap));
    for (int leave = 0; leave < 2; leave++) begin
      out = '0;
      tap_step(1, 0, d);
      tap_step(0, 0, d);
      tap_step(0, 0, d);
      for (int i = 0; i < 32; i++) begin
        tap_step(i == 12 || i == 31, 0, d);
        out[i] = d;
        if (i == 12) begin
          tap_step(0, 0, d);
          tap_step(0, 0, d);
          tap_step(1, 0, d);
          if (leave == 1) break;
          tap_step(0, 0, d);
        end
      end
      tap_step(1, 0, d);
      tap_step(0, 0, d);
      if (leave == 0 && out[31:0] !== 32'h0D15_0001) fail($sformatf("IDCODE %08h across Pause-DR", out[31:0]));
      if (leave == 1 && out[12:0] !== 13'h0001) fail($sformatf("IDCODE low bits %04h before an Exit2-DR to Update-DR", out[12:0]));
    end
    // Capture-DR straight to Exit1-DR, then Select-IR back to Test-Logic-Reset
    tap_step(1, 0, d);
    tap_step(0, 0, d);
    tap_step(1, 0, d);
    tap_step(1, 0, d);
    tap_step(0, 0, d);
    tap_step(1, 0, d);
    tap_step(1, 0, d);
    tap_step(1, 0, d);
    tap_step(0, 0, d);
    tap_dr(32, '0, out);
    if (out[31:0] !== 32'h0D15_0001) fail($sformatf("IDCODE %08h after Select-IR to Test-Logic-Reset", out[31:0]));
  endtask

  // waiting
  task automatic wait_cycles(int n);
    repeat (n) @(tick_done);
  endtask

  function automatic bit bench_idle();
    for (int c = 0; c < 5; c++) if (sendq[c].q.size() > 0) return 0;
    if (pool.size() > 0) return 0;
    if (model.open_count() > 0) return 0;
    return 1;
  endfunction

  // runs once a cycle from the crossbar process while a wait_quiet is pending
  function automatic void quiet_step();
    if (bench_idle()) quiet_calm++;
    else quiet_calm = 0;
    if (quiet_calm >= 12) begin
      model.check_quiet();
      for (int c = 0; c < 5; c++)
        if (in_credit[c] != depth[c])
          fail($sformatf("channel %0d: bench holds %0d credits when quiet, depth %0d", c, in_credit[c], depth[c]));
      quiet_busy = 0;
    end else if (cyc - quiet_start > quiet_timeout) begin
      fail($sformatf("%s did not finish within %0d cycles", quiet_what, quiet_timeout));
      model.report_open();
      for (int c = 0; c < 5; c++)
        if (sendq[c].q.size() > 0)
          $display("  channel %0d holds %0d unsent messages, %0d credits", c, sendq[c].q.size(), in_credit[c]);
      if (pool.size() > 0) $display("  %0d responses not delivered", pool.size());
      hold_all = 0;
      for (int c = 0; c < 5; c++) sendq[c].clear();
      pool.delete();
      model.drop_all();
      quiet_busy = 0;
    end
  endfunction

  task automatic wait_quiet(int timeout = 4000, string what = "traffic");
    quiet_timeout = timeout;
    quiet_what = what;
    quiet_start = cyc;
    quiet_calm = 0;
    quiet_busy = 1;
    while (quiet_busy) @(tick_done);
  endtask

  task automatic wait_txn_exec(send_item s, int timeout, string what);
    longint start = cyc;
    while (s.txn == null || !s.txn.executed) begin
      @(tick_done);
      if (cyc - start > timeout) begin
        fail($sformatf("%s: no output within %0d cycles", what, timeout));
        return;
      end
    end
  endtask

  task automatic wait_final(send_item s, int timeout, string what);
    longint start = cyc;
    while (s.txn == null || !s.txn.final_seen) begin
      @(tick_done);
      if (cyc - start > timeout) begin
        fail($sformatf("%s: no final response within %0d cycles", what, timeout));
        return;
      end
    end
  endtask

  // resets and configuration
  logic [31:0] config_value;

  task automatic set_config(logic [2:0] board, int shift);
    model.board_id = board;
    model.home_shift = shift;
    config_value = {18'd0, 6'(shift), 5'd0, board};
    reg_write(R_CONFIG, config_value);
    reg_expect(R_CONFIG, 32'hFFFF_FFFF, config_value, "CONFIG read back");
  endtask

  task automatic wait_links(int timeout = 2000);
    longint start = cyc;
    while (!links_ready) begin
      @(tick_done);
      if (cyc - start > timeout) begin
        fail("input credits were not granted after the core reset");
        return;
      end
    end
  endtask

  task automatic power_on();
    checks_on = 0;
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    #(0.37);
    checks_on = 1;
    repeat (4) @(posedge core_clk);
    #(0.41);
    ctrl_rst_n = 1'b1;
    core_rst_n = 1'b1;
    tap_trst_n = 1'b1;
    wait_links();
    reg_expect(R_STATUS, 32'h0000_0001, 32'h1, "STATUS initialized after power-on");
  endtask

  task automatic core_reset(int hold_cycles = 6);
    @(tick_done);
    #(0.13);
    core_rst_n = 1'b0;
    repeat (hold_cycles) @(posedge core_clk);
    #(0.29);
    core_rst_n = 1'b1;
    hold_all = 0;
    pool.delete();
    model.reset_core();
    wait_links();
  endtask

  task automatic start_run(logic [2:0] board, int shift);
    power_on();
    set_config(board, shift);
    reg_write(R_COUNT_CTRL, 32'h1);
    model.clear_counts();
  endtask

  task automatic fresh(logic [2:0] board, int shift);
    core_reset();
    set_config(board, shift);
  endtask

  // counters against the model
  task automatic check_counters(string what);
    logic [31:0] c[16];
    logic [31:0] ec;
    int waits_min;
    int waits_max;
    for (int i = 0; i < 16; i++) reg_read(R_COUNT0 + 16'(4 * i), c[i]);
    reg_read(R_ERR_COUNT, ec);
    if (c[6] != 32'(model.c_probes)) fail($sformatf("%s: COUNT6 probes sent %0d, model %0d", what, c[6], model.c_probes));
    if (c[7] != 32'(model.c_forwards)) fail($sformatf("%s: COUNT7 forwards sent %0d, model %0d", what, c[7], model.c_forwards));
    if (c[8] != 32'(model.c_responses)) fail($sformatf("%s: COUNT8 responses sent %0d, model %0d", what, c[8], model.c_responses));
    if (c[9] < 32'(model.c_received) || c[9] > 32'(model.c_prsp_all))
      fail($sformatf("%s: COUNT9 responses received %0d, model %0d to %0d", what, c[9], model.c_received, model.c_prsp_all));
    if (c[12] != 32'(model.c_ce)) fail($sformatf("%s: COUNT12 corrected errors %0d, model %0d", what, c[12], model.c_ce));
    if (c[13] < 32'(model.c_ue) || c[13] > 32'(model.c_ue + model.c_ue_extra)) fail($sformatf("%s: COUNT13 uncorrectable errors %0d, model %0d", what, c[13], model.c_ue));
    if (c[14] < 32'(model.c_dropped) || c[14] > 32'(model.c_dropped + prsp_proto)) fail($sformatf("%s: COUNT14 responses dropped %0d, model %0d", what, c[14], model.c_dropped));
    if (c[0] < 32'(model.c_lookups) || c[0] > 32'(model.c_lookups + c[10] + 64))
      fail($sformatf("%s: COUNT0 lookups %0d, model %0d plus %0d replays", what, c[0], model.c_lookups, c[10]));
    if (c[3] < 32'(model.c_rdc_hits))
      fail($sformatf("%s: COUNT3 RDC hits %0d, model served %0d hits", what, c[3], model.c_rdc_hits));
    if (c[5] < 32'(model.c_flushes))
      fail($sformatf("%s: COUNT5 evictions %0d, model %0d flushes", what, c[5], model.c_flushes));
    waits_min = int'(model.c_waited_min);
    waits_max = int'(model.c_waited_max);
    if (int'(c[11]) < waits_min || int'(c[11]) > waits_max)
      fail($sformatf("%s: COUNT11 waits %0d, model %0d to %0d", what, c[11], waits_min, waits_max));
    if (int'(c[10]) < waits_min)
      fail($sformatf("%s: COUNT10 replays %0d, below %0d waits", what, c[10], waits_min));
    if (ec[15:0] != 16'(err_ce) || ec[31:16] != 16'(err_other))
      fail($sformatf("%s: ERR_COUNT %08h, model %0d corrected and %0d other", what, ec, err_ce, err_other));
    $display("counters at %s: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", what,
             c[0], c[1], c[2], c[3], c[4], c[5], c[6], c[7], c[8], c[9], c[10], c[11], c[12], c[13], c[14], c[15]);
  endtask

  // tasks of the runs

  function automatic logic [51:0] sector_line(logic [42:0] sector, bit line);
    return {sector, line, model.slice_bits, 6'h00};
  endfunction

  task automatic step(msg_t m, int chan, string what = "step");
    void'(push(m, chan));
    wait_quiet(3000, what);
  endtask

  task automatic step_board(logic [3:0] cmd, int board, logic [51:0] a);
    step(mk(cmd, board, a), CH_RREQ, "board request");
  endtask

  task automatic step_socket(logic [3:0] cmd, int socket, logic [51:0] a);
    step(mk(cmd, socket, a), CH_LREQ, "socket request");
  endtask

  task automatic step_memory(logic [3:0] cmd, logic [51:0] a);
    step(mk(cmd, UNIT_MEMORY, a), CH_LPRB, "memory probe");
  endtask

  task automatic step_home(logic [3:0] cmd, logic [51:0] a);
    step(mk(cmd, model.home_of(a), a), CH_RPRB, "home probe");
  endtask

  // sectors filled one at a time, so the replacement history repeats after a reset
  task automatic fill_dir_set(int set, int base, int count, bit two_lines);
    for (int i = 0; i < count; i++) begin
      step_board(RD_EX, other_board(i), line_addr(model.board_id, set, base + i, 0));
      if (two_lines) step_board(RD_EX, other_board(i + 3), line_addr(model.board_id, set, base + i, 1));
    end
  endtask

  task automatic wait_flush(longint flushes_prior, int timeout, string what);
    longint start = cyc;
    while (model.c_flushes == flushes_prior) begin
      @(tick_done);
      if (cyc - start > timeout) begin
        fail($sformatf("%s: no eviction within %0d cycles", what, timeout));
        return;
      end
    end
  endtask

  task automatic expect_errors(int ce, int other, string what);
    logic [31:0] d;
    reg_read(R_ERR_COUNT, d);
    if (d[15:0] != 16'(ce) || d[31:16] != 16'(other))
      fail($sformatf("%s: ERR_COUNT %08h, expected %0d corrected and %0d other", what, d, ce, other));
  endtask

  task automatic expect_log(int cls, logic [10:0] where, bit check_where, string what);
    logic [31:0] d;
    reg_read(R_ERR_INFO, d);
    if (d[31] !== 1'b1 || d[3:0] !== 4'(cls))
      fail($sformatf("%s: ERR_INFO %08h, expected class %0d valid", what, d, cls));
    if (check_where) begin
      reg_read(R_ERR_ADDR, d);
      if (d[10:0] !== where)
        fail($sformatf("%s: ERR_ADDR %08h, expected way %0d set %0d", what, d, where[10:8], where[7:0]));
    end
  endtask

  task automatic clear_errors();
    reg_write(R_ERR_CLEAR, 32'h1);
    reg_write(R_IRQ_STATUS, 32'hFF);
    err_ce = 0;
    err_other = 0;
    reg_expect(R_ERR_INFO, 32'hFFFF_FFFF, 32'h0, "ERR_INFO after ERR_CLEAR");
    reg_expect(R_ERR_COUNT, 32'hFFFF_FFFF, 32'h0, "ERR_COUNT after ERR_CLEAR");
    reg_expect(R_IRQ_STATUS, 32'hFF, 32'h0, "IRQ_STATUS after clearing");
  endtask

  task automatic check_irq(bit value, string what);
    wait_cycles(6);
    if (irq !== value) fail($sformatf("%s: irq is %b, expected %b", what, irq, value));
  endtask

  // directed cases of the protocol and pipeline models

  task automatic scenario(string name, logic [2:0] board);
    $display("scenario %s", name);
    fresh(board, 40);
    model.slice_bits = 2'd0;
    resp_delay_min = 2;
    resp_delay_max = 6;
    dirty_percent = 0;
    force_dirty = 0;
  endtask

  task automatic scenarios_done();
    model.slice_bits = 2'd2;
    force_dirty = 0;
  endtask

  function automatic logic [51:0] case_line(int n, bit line = 0);
    return (52'(n) << 17) | (52'(line) << 8);
  endfunction

  function automatic msg_t mk_tid(logic [3:0] cmd, int src, logic [51:0] addr, int tid);
    msg_t m = mk(cmd, src, addr);
    m.tid = 8'(tid);
    return m;
  endfunction

  function automatic void expect_that(bit ok, string name, string what);
    if (!ok) fail($sformatf("%s: %s", name, what));
  endfunction

  task automatic wait_sent(send_item s, string what);
    longint start = cyc;
    while (s.txn == null) begin
      @(tick_done);
      if (cyc - start > 500) begin
        fail($sformatf("%s: message never sent", what));
        return;
      end
    end
  endtask

  task automatic wait_data(txn_c x, string what);
    longint start = cyc;
    while (x.t_data < 0) begin
      @(tick_done);
      if (cyc - start > 500) begin
        fail($sformatf("%s: data never delivered", what));
        return;
      end
    end
  endtask

  function automatic void release_ack(txn_c x, longint at);
    foreach (pool[i]) if (pool[i].ack && pool[i].txn == x) pool[i].t_ready = at;
    x.hold_ack = 0;
  endfunction

  function automatic void release_memory(txn_c x, longint at);
    foreach (pool[i]) if (!pool[i].ack && pool[i].txn == x && pool[i].m.src == UNIT_MEMORY) pool[i].t_ready = at;
    x.hold_mem = 0;
  endfunction

  function automatic txn_c eviction_of_sector(logic [42:0] sector);
    txn_c e = null;
    foreach (model.txns[i]) if (model.txns[i].kind == K_EVICT && model.txns[i].sector == sector) e = model.txns[i];
    return e;
  endfunction

  // M-1
  task automatic case_probe_passes_data_response();
    string name = "probe_passes_data_response";
    logic [51:0] x = case_line(1);
    send_item rd;
    send_item prb;
    scenario(name, 3'd2);
    rd = push(mk_tid(RD_SH, 8, x, 5), CH_LREQ);
    wait_sent(rd, name);
    if (rd.txn == null) return;
    rd.txn.hold_ack = 1;
    wait_final(rd, 300, name);
    prb = push(mk(PRB_INV, 0, x), CH_RPRB);
    wait_cycles(40);
    expect_that(prb.txn != null && !prb.txn.executed, name, "PRB_INV went to the sockets before socket 8 acknowledged its data");
    release_ack(rd.txn, cyc + 2);
    wait_quiet(2000, name);
    expect_that(rd.txn != null && rd.txn.post_seen, name, "RSP_DONE was not passed on to the home");
    expect_that(prb.txn != null && rd.txn != null && prb.txn.t_first_out > rd.txn.t_ack, name, "probe looked up before socket 8's RSP_DONE");
    expect_that(prb.txn != null && prb.txn.sent_to == 11'h300, name, "PRB_INV did not go to both sockets");
  endtask

  // M-4
  task automatic case_read_shared_without_data();
    string name = "read_shared_without_data";
    logic [51:0] x = case_line(1);
    send_item rd;
    scenario(name, 3'd0);
    step_board(RD_EX, 2, x);
    rd = push(mk(RD_SH, 1, x), CH_RREQ);
    wait_quiet(2000, name);
    expect_that(rd.txn != null && rd.txn.sent_to == 11'h404, name, "RD_SH in M did not send PRB_SH to board 2 and MEM_RD");
    step_board(RD_EX, 2, x);
    force_dirty = 1;
    rd = push(mk(RD_SH, 1, x), CH_RREQ);
    wait_quiet(2000, name);
    force_dirty = 0;
    expect_that(rd.txn != null && rd.txn.sent_to == 11'h404, name, "RD_SH in M with a dirty owner did not also send MEM_RD");
  endtask

  // M-2, read
  task automatic case_memory_probe_passes_read();
    string name = "memory_probe_passes_read";
    logic [51:0] x = case_line(1);
    send_item rd;
    send_item prb;
    scenario(name, 3'd0);
    step_board(RD_SH, 1, x);
    rd = push(mk(RD_EX, 1, x), CH_RREQ);
    wait_sent(rd, name);
    if (rd.txn == null) return;
    rd.txn.hold_ack = 1;
    wait_final(rd, 300, name);
    expect_that(rd.txn != null && rd.txn.sent_to == 11'h400, name, "RD_EX in S with P = {1} sent more than MEM_RDX");
    dirty_percent = 100;
    prb = push(mk_tid(PRB_SH, UNIT_MEMORY, x, 9), CH_LPRB);
    wait_cycles(40);
    expect_that(prb.txn != null && !prb.txn.executed, name, "PRB_SH looked up before board 1 acknowledged its data");
    release_ack(rd.txn, cyc + 2);
    wait_quiet(2000, name);
    expect_that(prb.txn != null && prb.txn.sent_to == 11'h002, name, "PRB_SH did not go to board 1");
    expect_that(prb.txn != null && rd.txn != null && prb.txn.t_first_out > rd.txn.t_ack, name, "PRB_SH sent before board 1's RSP_DONE");
    expect_that(rd.txn != null && rd.txn.post_seen && rd.txn.t_post >= rd.txn.t_ack, name, "no RSP_DONE to the memory controller after board 1's");
  endtask

  // M-2, write back
  task automatic case_memory_probe_passes_write_back();
    string name = "memory_probe_passes_write_back";
    logic [51:0] x = case_line(1);
    send_item wb;
    send_item prb;
    scenario(name, 3'd0);
    step_board(RD_EX, 1, x);
    wb = push(mk(WB, 1, x), CH_RREQ);
    wait_sent(wb, name);
    if (wb.txn == null) return;
    wb.txn.hold_mem = 1;
    wait_txn_exec(wb, 200, name);
    prb = push(mk_tid(PRB_SH, UNIT_MEMORY, x, 9), CH_LPRB);
    wait_cycles(40);
    expect_that(prb.txn != null && !prb.txn.final_seen, name, "RSP_ACK to the memory controller before it answered the MEM_WR");
    release_memory(wb.txn, cyc + 2);
    wait_quiet(2000, name);
    expect_that(prb.txn != null && wb.txn != null && prb.txn.t_final > wb.txn.t_last_delivery, name, "RSP_ACK left ahead of the MEM_WR's RSP_DONE");
    expect_that(prb.txn != null && prb.txn.sent_to == 0, name, "probe of a line written back was not answered at once");
  endtask

  // M-5
  task automatic case_memory_probe_meets_pending_read_exclusive();
    string name = "memory_probe_meets_pending_read_exclusive";
    logic [51:0] x = case_line(1);
    logic [51:0] y = case_line(2);
    send_item rd;
    send_item prb;
    scenario(name, 3'd0);
    rd = push(mk(RD_EX, 1, x), CH_RREQ);
    wait_sent(rd, name);
    if (rd.txn == null) return;
    rd.txn.hold_mem = 1;
    wait_txn_exec(rd, 200, name);
    prb = push(mk_tid(PRB_SH, UNIT_MEMORY, x, 9), CH_LPRB);
    wait_final(prb, 300, name);
    expect_that(prb.txn != null && prb.txn.sent_to == 11'h002, name, "first PRB_SH did not go to board 1");
    release_memory(rd.txn, cyc + 2);
    wait_quiet(2000, name);
    force_dirty = 1;
    prb = push(mk_tid(PRB_SH, UNIT_MEMORY, x, 9), CH_LPRB);
    wait_quiet(2000, name);
    force_dirty = 0;
    expect_that(prb.txn != null && prb.txn.sent_to == 11'h002, name, "second PRB_SH found X other than M with P = {1}");

    // PRB_INV keeps exactly the boards of such reads
    step_board(RD_SH, 3, y);
    step_board(RD_SH, 4, y);
    rd = push(mk(RD_EX, 5, y), CH_RREQ);
    wait_sent(rd, name);
    if (rd.txn == null) return;
    rd.txn.hold_mem = 1;
    wait_txn_exec(rd, 200, name);
    prb = push(mk(PRB_INV, UNIT_MEMORY, y), CH_LPRB);
    wait_final(prb, 300, name);
    expect_that(prb.txn != null && prb.txn.sent_to == 11'h020, name, "PRB_INV did not go to board 5 alone");
    release_memory(rd.txn, cyc + 2);
    wait_quiet(2000, name);
    prb = push(mk(PRB_SH, UNIT_MEMORY, y), CH_LPRB);
    wait_quiet(2000, name);
    expect_that(prb.txn != null && prb.txn.sent_to == 11'h020, name, "PRB_INV did not keep M with P = {5}");
  endtask

  // M-6
  task automatic case_install_pending_invisible();
    string name = "install_pending_invisible";
    logic [51:0] y = case_line(2);
    send_item busy[$];
    send_item rd;
    send_item prb;
    send_item other;
    scenario(name, 3'd0);
    for (int n = 3; n <= 10; n++) begin
      busy.push_back(push(mk(RD_EX, 1, case_line(n)), CH_RREQ, 0, 1));
      wait_txn_exec(busy[$], 200, name);
    end
    rd = push(mk(RD_SH, 2, y), CH_RREQ);
    wait_sent(rd, name);
    if (rd.txn == null) return;
    rd.txn.hold_mem = 1;
    wait_txn_exec(rd, 200, name);
    prb = push(mk_tid(PRB_INV, UNIT_MEMORY, y, 9), CH_LPRB);
    wait_final(prb, 300, name);
    expect_that(prb.txn != null && prb.txn.sent_to == 11'h004, name, "PRB_INV did not go to board 2 from the waiting install");

    // the same for PRB_SH and a waiting RD_EX
    other = push(mk(RD_EX, 3, case_line(11)), CH_RREQ);
    wait_sent(other, name);
    if (other.txn == null) return;
    other.txn.hold_mem = 1;
    wait_txn_exec(other, 200, name);
    prb = push(mk_tid(PRB_SH, UNIT_MEMORY, case_line(11), 11), CH_LPRB);
    wait_final(prb, 300, name);
    expect_that(prb.txn != null && prb.txn.sent_to == 11'h008, name, "PRB_SH did not go to board 3 from the waiting install");
    release_memory(other.txn, cyc + 2);

    // with its data in, the read waits for a way and the probe waits for the read
    release_memory(rd.txn, cyc + 2);
    wait_data(rd.txn, name);
    wait_cycles(20);
    prb = push(mk_tid(PRB_INV, UNIT_MEMORY, y, 10), CH_LPRB);
    wait_cycles(60);
    expect_that(rd.txn != null && !rd.txn.final_seen, name, "data response of a read sent before its install, with every way busy");
    expect_that(prb.txn != null && !prb.txn.executed, name, "second PRB_INV passed the read that waits to install");
    dirty_percent = 50;
    foreach (busy[i]) if (busy[i].txn != null) release_txn(busy[i].txn, cyc + 2 + 3 * i);
    wait_quiet(4000, name);
    expect_that(prb.txn != null && prb.txn.sent_to == 11'h004, name, "second PRB_INV did not go to board 2");
    expect_that(prb.txn != null && rd.txn != null && prb.txn.t_first_out > rd.txn.t_ack, name, "second PRB_INV sent before board 2 acknowledged its data");
  endtask

  // M-7
  task automatic case_eviction_flush_data_lost();
    string name = "eviction_flush_data_lost";
    send_item rd;
    send_item prb;
    send_item other;
    txn_c e;
    longint flushes_prior;
    logic [42:0] victim;
    longint start;
    scenario(name, 3'd0);
    step_board(RD_EX, 1, case_line(1));
    for (int n = 3; n <= 9; n++) step_board(RD_EX, 1, case_line(n));
    force_dirty = 1;
    flushes_prior = model.c_flushes;
    rd = push(mk(RD_SH, 2, case_line(2)), CH_RREQ);
    wait_flush(flushes_prior, 300, name);
    victim = model.last_flush_sector;
    e = eviction_of_sector(victim);
    if (e == null) begin
      fail($sformatf("%s: no eviction open after the flush", name));
      return;
    end
    e.hold_mem = 1;
    start = cyc;
    while (!e.sent_to[UNIT_MEMORY] && cyc - start < 300) @(tick_done);
    expect_that(e.sent_to[UNIT_MEMORY], name, "no MEM_WR after a dirty flush with no memory probe waiting");
    prb = push(mk_tid(PRB_SH, UNIT_MEMORY, sector_line(victim, 0), 9), CH_LPRB);
    wait_cycles(10);
    other = push(mk_tid(PRB_INV, UNIT_MEMORY, sector_line(victim, 1), 10), CH_LPRB);
    wait_cycles(30);
    expect_that(prb.txn != null && !prb.txn.final_seen, name, "memory probe answered while the flushed data was on its way to memory");
    expect_that(other.txn != null && !other.txn.final_seen, name, "probe of the other line answered while the flushed data was on its way to memory");
    release_memory(e, cyc + 2);
    wait_quiet(2000, name);
    force_dirty = 0;
    expect_that(prb.txn != null && prb.txn.wait_evict == e, name, "memory probe did not wait on the eviction");
    expect_that(prb.txn != null && prb.txn.t_final > e.t_last_delivery, name, "memory probe answered before the MEM_WR's RSP_DONE");
    expect_that(other.txn != null && other.txn.t_final > e.t_last_delivery, name, "probe of the other line answered before the MEM_WR's RSP_DONE");
    step_memory(PRB_SH, sector_line(victim, 0));
  endtask

  // M-8
  task automatic case_write_back_after_probe();
    string name = "write_back_after_probe";
    logic [51:0] x = case_line(1);
    send_item wb;
    send_item prb;
    scenario(name, 3'd0);
    force_dirty = 1;

    // the probe takes the data from board 2's victim buffer, then the write back arrives
    step_board(RD_EX, 2, x);
    prb = push(mk_tid(PRB_INV, UNIT_MEMORY, x, 9), CH_LPRB);
    wait_quiet(2000, name);
    expect_that(prb.txn != null && prb.txn.sent_to == 11'h004, name, "PRB_INV did not go to board 2");
    wb = push(mk_tid(WB, 2, x, 0), CH_RREQ);
    wait_quiet(2000, name);
    expect_that(wb.txn != null && wb.txn.writes_nothing && wb.txn.final_seen, name, "WB in I was not answered with RSP_DONE alone");

    // the write back arrives while board 2's answer to the probe is held
    step_board(RD_EX, 2, x);
    prb = push(mk_tid(PRB_INV, UNIT_MEMORY, x, 9), CH_LPRB, 0, 1);
    wait_txn_exec(prb, 200, name);
    wb = push(mk(WB, 2, x), CH_RREQ);
    wait_cycles(40);
    expect_that(wb.txn != null && !wb.txn.final_seen, name, "RSP_DONE to board 2 while its answer to the probe was held");
    if (prb.txn != null) release_txn(prb.txn, cyc + 2);
    wait_quiet(2000, name);
    force_dirty = 0;
    expect_that(wb.txn != null && wb.txn.writes_nothing && wb.txn.final_seen, name, "WB that met the probe was not answered with RSP_DONE alone");
    expect_that(wb.txn != null && prb.txn != null && wb.txn.t_final > prb.txn.t_answered[2], name,
                "RSP_DONE to board 2 before its answer to the probe");
  endtask

  // M-3
  task automatic case_memory_probe_class_full();
    string name = "memory_probe_class_full";
    send_item held[$];
    send_item rd;
    send_item prb;
    int sent;
    scenario(name, 3'd0);
    for (int n = 3; n <= 9; n++) begin
      held.push_back(push(mk(RD_EX, 1, case_line(n)), CH_RREQ, 0, 1));
      wait_txn_exec(held[$], 200, name);
    end
    rd = push(mk(RD_EX, 1, case_line(1)), CH_RREQ, 0, 1);
    wait_txn_exec(rd, 200, name);
    held.push_back(push(mk(RD_EX, 2, case_line(2)), CH_RREQ, 0, 1));
    wait_txn_exec(held[$], 200, name);
    fill_class(CH_RREQ, 20, sent, 1);
    $display("%s: %0d more remote requests sent to fill the home class", name, sent);
    prb = push(mk_tid(PRB_SH, UNIT_MEMORY, case_line(1), 9), CH_LPRB);
    wait_final(prb, 400, name);
    expect_that(rd.txn != null && rd.txn.owed[UNIT_MEMORY], name, "memory data of X delivered before the probe was answered");
    expect_that(prb.txn != null && prb.txn.final_seen, name, "memory probe got no entry with the home class full");
    release_all();
    wait_quiet(6000, name);
  endtask

  // the pipeline cases
  task automatic case_pipeline_bypass();
    string name = "pipeline_bypass";
    send_item prb;
    for (int gap = 0; gap < 4; gap++) begin
      scenario($sformatf("%s, Y %0d cycles behind X", name, gap), 3'd0);
      void'(push(mk(RD_SH, 1, case_line(1)), CH_RREQ));
      void'(push(mk(RD_SH, 2, case_line(2)), CH_RREQ, cyc + 2 + gap));
      wait_quiet(2000, name);
      prb = push(mk_tid(PRB_INV, UNIT_MEMORY, case_line(1), 9), CH_LPRB);
      wait_quiet(2000, name);
      expect_that(prb.txn != null && prb.txn.sent_to == 11'h002, name, "PRB_INV of X did not go to board 1, so Y took the way of X");
    end
  endtask

  task automatic case_pipeline_completion_mask();
    string name = "pipeline_completion_mask";
    logic [51:0] x = case_line(1);
    send_item first;
    send_item second;
    longint t;
    string released;
    scenario(name, 3'd0);
    resp_delay_min = 2;
    resp_delay_max = 2;
    // the memory data, then the acknowledgement, swept around the lookup of the second read
    for (int kind = 0; kind < 2; kind++)
      for (int d = -3; d <= 9; d++) begin
        first = push(mk(RD_SH, 1, x), CH_RREQ);
        wait_sent(first, name);
        if (kind == 0) begin
          if (first.txn == null) return;
          first.txn.hold_mem = 1;
          wait_txn_exec(first, 200, name);
        end else begin
          if (first.txn == null) return;
          first.txn.hold_ack = 1;
          wait_final(first, 300, name);
        end
        wait_cycles(4);
        t = cyc + 2;
        second = push(mk(RD_SH, 2, x), CH_RREQ);
        if (kind == 0) release_memory(first.txn, t + d);
        else release_ack(first.txn, t + d);
        released = kind == 0 ? "memory data" : "acknowledgement";
        wait_quiet(2000, $sformatf("%s, %s %0d cycles after the second read", name, released, d));
        expect_that(second.txn != null && second.txn.sent_to[UNIT_MEMORY], name, "second read sent no MEM_RD");
      end
  endtask

  // a probe squashed behind a write back must not move the wait of an unrelated request, whichever entry
  // that request holds
  task automatic case_wait_target_kept();
    string name;
    string released;
    send_item first;
    send_item second;
    send_item wb;
    send_item prb;
    send_item held[$];
    logic [51:0] a;
    int gap;
    int low_tag = -1;
    int high_tag = -1;
    for (int depth = 0; depth <= 24; depth++)
      for (int order = 0; order < 2; order++) begin
        gap = 1 + depth % 4;
        released = order ? "write back" : "first read";
        name = $sformatf("wait_target_kept, %0d home probes held, probe %0d cycles behind the write back, %s released first",
                         depth, gap, released);
        scenario(name, 3'd0);
        step_board(RD_EX, 3, case_line(51));

        // held home probes take the table's entries ahead of the reads
        held.delete();
        for (int i = 0; i < depth; i++) begin
          a = line_addr(remote_home(i), 60 + i, 160, 0);
          held.push_back(push(mk(PRB_SH, model.home_of(a), a), CH_RPRB, 0, 1));
          wait_txn_exec(held[$], 200, name);
        end

        first = push(mk(RD_SH, 1, case_line(50)), CH_RREQ, 0, 1);
        wait_txn_exec(first, 200, name);
        second = push(mk(RD_EX, 2, case_line(50, 1)), CH_RREQ);
        wait_cycles(20);
        wb = push(mk(WB, 3, case_line(51)), CH_RREQ, cyc + 2, 1);
        prb = push(mk(PRB_SH, UNIT_MEMORY, case_line(51)), CH_LPRB, cyc + 2 + gap);
        wait_cycles(40);
        expect_that(second.txn != null && !second.txn.executed, name, "second read looked up ahead of the first");
        expect_that(prb.txn != null && !prb.txn.final_seen, name, "probe answered ahead of the write back");

        if (order == 0) begin
          if (first.txn != null) release_txn(first.txn, cyc + 2);
          wait_txn_exec(second, 300, name);
          expect_that(prb.txn != null && !prb.txn.final_seen, name, "probe answered ahead of the write back");
          if (wb.txn != null) release_txn(wb.txn, cyc + 2);
        end else begin
          if (wb.txn != null) release_txn(wb.txn, cyc + 2);
          wait_final(prb, 300, name);
          wait_cycles(40);
          expect_that(second.txn != null && !second.txn.executed, name, "second read looked up when the write back completed");
          if (first.txn != null) release_txn(first.txn, cyc + 2);
          wait_txn_exec(second, 300, name);
        end

        if (second.txn != null && second.txn.tag >= 0) begin
          if (low_tag < 0 || second.txn.tag < low_tag) low_tag = second.txn.tag;
          if (second.txn.tag > high_tag) high_tag = second.txn.tag;
        end
        foreach (held[i]) if (held[i].txn != null) release_txn(held[i].txn, cyc + 2);
        wait_quiet(3000, name);
      end
    $display("wait_target_kept: the waiting read held tags %0d to %0d", low_tag, high_tag);
  endtask

  task automatic case_pipeline_victim_compare();
    string name = "pipeline_victim_compare";
    logic [42:0] victim;
    logic [51:0] target;
    send_item second;
    txn_c e;
    longint flushes_prior;
    string aim;
    for (int gap = 1; gap <= 3; gap++)
      for (int pass = 0; pass < 2; pass++) begin
        aim = pass ? "victim" : "neighbour";
        scenario($sformatf("%s, %s %0d cycles behind the miss", name, aim, gap), 3'd0);
        resp_delay_min = 3;
        resp_delay_max = 3;
        for (int n = 1; n <= 8; n++) step_board(RD_SH, other_board(n), case_line(n));
        resp_delay_min = 20;
        resp_delay_max = 20;
        target = pass == 0 ? case_line(8) : sector_line(victim, 0);
        flushes_prior = model.c_flushes;
        void'(push(mk(RD_SH, 1, case_line(9)), CH_RREQ));
        second = push(mk(RD_SH, 2, target), CH_RREQ, cyc + 2 + gap);
        wait_flush(flushes_prior, 300, name);
        e = eviction_of_sector(model.last_flush_sector);
        wait_quiet(3000, name);
        if (pass == 0) begin
          victim = model.last_flush_sector;
        end else if (e != null && e.sector == target[51:9]) begin
          expect_that(second.txn != null && second.txn.t_first_out > e.t_complete(), name, "read of the victim sent before the flush responses");
          expect_that(second.txn != null && second.txn.sent_to == 11'h400, name, "read of the victim was not looked up as a miss");
        end else begin
          $display("note: %s gap %0d: the read kept its sector from eviction", name, gap);
        end
      end
  endtask

  task automatic wait_closed(send_item s, int timeout, string what);
    longint start = cyc;
    while (s.txn == null || !model.txn_closed(s.txn)) begin
      @(tick_done);
      if (cyc - start > timeout) begin
        fail($sformatf("%s: transaction still open after %0d cycles", what, timeout));
        return;
      end
    end
  endtask

  // Eight misses in a full set with no busy way take each way once, and the k-th victim sits at tree position
  // k with its three bits reversed, whatever way the first fill took. The tree then points at position 0.
  function automatic logic [51:0] plru_line(int position);
    logic [2:0] p = 3'(position);
    return case_line(11 + int'({p[0], p[1], p[2]}));
  endfunction

  task automatic case_plru_skip();
    logic [7:0] busy_ways[6] = '{8'h01, 8'h03, 8'h0F, 8'hF0, 8'hC0, 8'h80};
    int touched[6][3] = '{'{1, 2, 4}, '{2, 4, -1}, '{4, -1, -1}, '{0, -1, -1}, '{4, 0, -1}, '{6, 4, 0}};
    int expected[6] = '{1, 3, 6, 2, 5, 6};
    string name;
    send_item held[$];
    send_item s;
    longint flushes_prior;
    for (int c = 0; c < 6; c++) begin
      name = $sformatf("plru_skip_busy_half, positions %02h busy, victim %0d", busy_ways[c], expected[c]);
      scenario(name, 3'd0);
      for (int n = 1; n <= 8; n++) step_board(RD_SH, n % 7 + 1, case_line(n));
      for (int k = 0; k < 8; k++) step_board(RD_SH, k % 7 + 1, case_line(11 + k));

      // reads held in the busy positions, then reads that complete in the others
      held.delete();
      for (int w = 0; w < 8; w++)
        if (busy_ways[c][w]) begin
          s = push(mk(RD_SH, (w + 3) % 7 + 1, plru_line(w)), CH_RREQ, 0, 1);
          wait_txn_exec(s, 300, name);
          held.push_back(s);
        end
      foreach (touched[c][i])
        if (touched[c][i] >= 0) begin
          s = push(mk(RD_SH, (touched[c][i] + 5) % 7 + 1, plru_line(touched[c][i])), CH_RREQ);
          wait_closed(s, 600, name);
        end
      wait_cycles(8);

      // the miss
      flushes_prior = model.c_flushes;
      void'(push(mk(RD_SH, 1, case_line(30)), CH_RREQ));
      wait_flush(flushes_prior, 400, name);
      expect_that(model.last_flush_sector == plru_line(expected[c]) >> 9, name,
                  $sformatf("flush of sector %h, expected %h", model.last_flush_sector, plru_line(expected[c]) >> 9));
      foreach (held[i]) if (held[i].txn != null) release_txn(held[i].txn, cyc + 2);
      wait_quiet(3000, name);
    end
  endtask

  // The replacement word is bypassed from S4 to S2 as the ways are, and it holds both arrays' trees. Two
  // lookups in one set, the second in S2 while the first writes its word in S4, must both count for the
  // pseudo-LRU, whichever array the second reads. The set is filled as in plru_skip_busy_half, so its tree
  // points at position 0. A read of position 0, then a read of position 4 leaves the victim at position 2;
  // a read of position 0, then an RDC read of the same set leaves it at position 4. Losing the first
  // lookup's tree leaves it at position 0 either way. The second read is offered 2 to 5 cycles after the
  // first, as in pipeline_bypass.
  task automatic case_pipeline_bypass_replacement();
    string name;
    int expected;
    longint flushes_prior;
    for (int kind = 0; kind < 2; kind++)
      for (int gap = 0; gap < 4; gap++) begin
        expected = kind == 0 ? 2 : 4;
        name = $sformatf("pipeline_bypass_replacement, %s %0d cycles behind, victim %0d",
                         kind == 0 ? "directory read" : "RDC read", gap, expected);
        scenario(name, 3'd0);
        for (int n = 1; n <= 8; n++) step_board(RD_SH, n % 7 + 1, case_line(n));
        for (int k = 0; k < 8; k++) step_board(RD_SH, k % 7 + 1, case_line(11 + k));

        void'(push(mk(RD_SH, 3, plru_line(0)), CH_RREQ));
        if (kind == 0) void'(push(mk(RD_SH, 5, plru_line(4)), CH_RREQ, cyc + 2 + gap));
        else void'(push(mk(RD_SH, 8, line_addr(3'd1, 0, 40, 0)), CH_LREQ, cyc + 2 + gap));
        wait_quiet(3000, name);

        // the miss
        flushes_prior = model.c_flushes;
        void'(push(mk(RD_SH, 1, case_line(30)), CH_RREQ));
        wait_flush(flushes_prior, 400, name);
        expect_that(model.last_flush_sector == plru_line(expected) >> 9, name,
                    $sformatf("flush of sector %h, expected %h", model.last_flush_sector, plru_line(expected) >> 9));
        wait_quiet(3000, name);
      end
  endtask

  // workload and figures

  task automatic run_workload();
    int d = 0;
    int r = 0;
    int k = 0;
    int kreq;
    int kresp;
    int mp = 0;
    int hp = 0;
    int sm = 0;
    longint phase_start;
    int last;
    start_run(3'd2, 40);
    resp_delay_min = 2;
    resp_delay_max = 2;
    dirty_percent = 20;

    // lone requests, then pairs on an idle slice
    model.latency_track = 1;
    for (int i = 0; i < 12; i++) begin
      step(mk(i % 3 == 2 ? RD_EX : RD_SH, 8 + i % 2, line_addr(remote_home(i), 200 + i, 1, 0)), CH_LREQ, "lone socket request");
      step(mk(i % 2 ? RD_EX : RD_SH, other_board(i), line_addr(model.board_id, 200 + i, 1, 0)), CH_RREQ, "lone board request");
    end
    for (int gap = 0; gap < 6; gap++) begin
      wait_cycles(gap);
      void'(push(mk(RD_SH, 9, line_addr(remote_home(gap), 230 + gap, 2, 0)), CH_LREQ));
      void'(push(mk(RD_EX, other_board(gap + 3), line_addr(model.board_id, 230 + gap, 2, 0)), CH_RREQ));
      wait_quiet(3000, "request pair");
    end
    model.latency_track = 0;

    // back-to-back lookups, directory and RDC mixed. An entry's credit returns when it issues.
    issue_times.delete();
    issue_ns.delete();
    record_issues = 1;
    while (k < 2400) begin
      @(tick_done);
      if (sendq[CH_RREQ].q.size() < 3) begin
        void'(push(mk(RD_SH, other_board(d / 140), line_addr(model.board_id, d % 140, 10, 0)), CH_RREQ));
        d++;
        k++;
      end
      if (sendq[CH_LREQ].q.size() < 3) begin
        void'(push(mk(r % 5 == 4 ? RD_EX : RD_SH, 8 + r % 2,
                      line_addr(remote_home(r % 64), 140 + r % 64, 11, (r / 64) % 2)), CH_LREQ));
        r++;
        k++;
      end
    end
    wait_quiet(10000, "workload lookups");
    record_issues = 0;
    if (issue_times.size() < k) begin
      fail($sformatf("workload: %0d of %0d lookups issued", issue_times.size(), k));
      kreq = 99999;
    end else begin
      kreq = int'(issue_times[1100] - issue_times[100]);
    end

    // The power window leaves out the first and last 100 issues, where the queues fill and drain.
    last = issue_ns.size() - 101;
    if (last > 100) begin
      $display("FIGURE lookup_start_ns %0.3f", issue_ns[100]);
      $display("FIGURE lookup_end_ns %0.3f", issue_ns[last]);
      for (int i = 101; i <= last; i++)
        if (issue_times[i] - issue_times[i - 1] > 2)
          fail($sformatf("workload: lookups %0d and %0d issued %0d cycles apart inside the power window",
                         i - 1, i, issue_times[i] - issue_times[i - 1]));
    end

    // responses: hold them until the table fills, then release at one per cycle
    resp_delay_min = 1;
    resp_delay_max = 1;
    busy_at.delete();
    record_deliveries = 1;
    hold_all = 1;
    phase_start = cyc;
    while (mp < 140 || hp < 320 || sm < 220) begin
      @(tick_done);
      if (hold_all && cyc - phase_start > 120) hold_all = 0;
      if (sendq[CH_LPRB].q.size() < 2 && mp < 140) begin
        void'(push(mk(PRB_INV, UNIT_MEMORY, line_addr(model.board_id, mp, 10, 0)), CH_LPRB));
        mp++;
      end
      if (sendq[CH_RPRB].q.size() < 2 && hp < 320) begin
        logic [51:0] a = line_addr(remote_home(hp % 64), 140 + hp % 64, 11, (hp / 64) % 2);
        void'(push(mk(hp % 3 == 0 ? PRB_SH : PRB_INV, model.home_of(a), a), CH_RPRB));
        hp++;
      end
      if (sendq[CH_LREQ].q.size() < 2 && sm < 220) begin
        void'(push(mk(RD_EX, 8 + sm % 2, line_addr(remote_home(sm), sm, 12, 0)), CH_LREQ));
        sm++;
      end
    end
    wait_quiet(10000, "workload responses");
    record_deliveries = 0;
    if (busy_at.size() < 1001) begin
      fail($sformatf("workload: only %0d responses delivered", busy_at.size()));
      kresp = 99999;
    end else begin
      kresp = int'(busy_at[1000] - busy_at[0]);
    end

    $display("FIGURE cycles_per_kreq %0d", kreq);
    $display("FIGURE cycles_per_kresp %0d", kresp);
    $display("FIGURE miss_latency_max %0d", model.max_miss_latency);
    if (kreq > 2000) fail($sformatf("lookup rate: %0d cycles for 1000 lookups, limit 2000", kreq));
    if (kresp > 1000) fail($sformatf("response rate: %0d cycles for 1000 responses, limit 1000", kresp));
    if (model.max_miss_latency > 8) fail($sformatf("miss latency %0d cycles, limit 8", model.max_miss_latency));
    check_counters("workload");
  endtask

  // same line, same set and the pipeline hazards
  task automatic run_sector();
    logic [51:0] a;
    logic [51:0] b;
    logic [42:0] victim;
    send_item s[$];
    send_item s1;
    send_item s2;
    longint flushes_prior;
    longint t;
    start_run(3'd5, 36);
    case_pipeline_bypass();
    case_pipeline_completion_mask();
    case_pipeline_victim_compare();
    case_plru_skip();
    case_pipeline_bypass_replacement();
    case_wait_target_kept();
    scenarios_done();
    fresh(3'd5, 36);
    resp_delay_min = 3;
    resp_delay_max = 12;
    dirty_percent = 30;
    grant_excl_percent = 30;

    // back-to-back requests to one line and to its sector
    a = line_addr(model.board_id, 7, 40, 0);
    b = line_addr(model.board_id, 7, 40, 1);
    void'(push(mk(RD_SH, other_board(0), a), CH_RREQ));
    void'(push(mk(RD_EX, other_board(1), a), CH_RREQ));
    void'(push(mk(RD_SH, other_board(2), a), CH_RREQ));
    void'(push(mk(WB, other_board(1), a), CH_RREQ));
    void'(push(mk(RD_SH, other_board(3), b), CH_RREQ));
    void'(push(mk(RD_EX, other_board(4), a), CH_RREQ));
    void'(push(mk(RD_EX, other_board(5), b), CH_RREQ));
    void'(push(mk(RD_SH, other_board(0), a), CH_RREQ));
    wait_quiet(4000, "same-line board requests");
    a = line_addr(remote_home(1), 7, 41, 0);
    b = {a[51:9], 1'b1, a[7:0]};
    void'(push(mk(RD_SH, 8, a), CH_LREQ));
    void'(push(mk(RD_EX, 9, a), CH_LREQ));
    void'(push(mk(RD_SH, 8, a), CH_LREQ));
    void'(push(mk(RD_SH, 9, b), CH_LREQ));
    void'(push(mk(WB, 9, a), CH_LREQ));
    void'(push(mk(RD_EX, 8, a), CH_LREQ));
    void'(push(mk(RD_EX, 8, a), CH_LREQ));
    void'(push(mk(RD_SH, 9, a), CH_LREQ));
    wait_quiet(4000, "same-line socket requests");

    // one set, more sectors than ways
    for (int i = 0; i < 12; i++)
      void'(push(mk(RD_SH, other_board(i), line_addr(model.board_id, 9, 60 + i, i % 2)), CH_RREQ));
    wait_quiet(4000, "same-set board requests");
    for (int i = 0; i < 12; i++)
      void'(push(mk(i % 2 ? RD_EX : RD_SH, other_board(i + 2), line_addr(model.board_id, 9, 60 + (i * 5) % 12, 0)), CH_RREQ));
    for (int i = 0; i < 8; i++)
      void'(push(mk(RD_SH, 8 + i % 2, line_addr(remote_home(i), 9, 80 + i, 0)), CH_LREQ));
    wait_quiet(4000, "same-set mixed requests");

    // DR-14: two requests together on an idle slice, in both pipeline phases
    for (int gap = 0; gap < 6; gap++) begin
      wait_cycles(gap);
      s1 = push(mk(RD_SH, 8, line_addr(remote_home(gap), 100 + gap, 3, 0)), CH_LREQ);
      s2 = push(mk(RD_SH, other_board(gap), line_addr(model.board_id, 100 + gap, 3, 0)), CH_RREQ);
      wait_quiet(3000, "DR-14 pair");
      if (s1.txn == null || s2.txn == null || s1.txn.t_first_out - s1.txn.t_in > 8 || s2.txn.t_first_out - s2.txn.t_in > 8)
        fail($sformatf("DR-14: forwards of a pair after %0d and %0d cycles, limit 8",
                       s1.txn == null ? -1 : s1.txn.t_first_out - s1.txn.t_in,
                       s2.txn == null ? -1 : s2.txn.t_first_out - s2.txn.t_in));
    end

    // DR-5: a completion swept across the lookup of a request to its line
    for (int d = -3; d <= 9; d++) begin
      a = line_addr(model.board_id, 110 + d + 3, 70, 0);
      s1 = push(mk(RD_SH, other_board(d + 3), a), CH_RREQ, 0, 1);
      wait_txn_exec(s1, 200, "DR-5 first request");
      wait_cycles(4);
      t = cyc + 2;
      s2 = push(mk(d % 2 ? RD_EX : RD_SH, other_board(d + 4), a), CH_RREQ);
      if (s1.txn != null) release_txn(s1.txn, t + d);
      wait_quiet(2000, $sformatf("DR-5 request with the completion %0d cycles after it", d));
    end

    // DR-1: learn the victim of a full set with a second request close behind the miss, then repeat
    // the same history with that request aimed at the victim
    for (int gap = 1; gap <= 10; gap++) begin
      logic [51:0] target;
      for (int pass = 0; pass < 2; pass++) begin
        fresh(3'd5, 36);
        resp_delay_min = 3;
        resp_delay_max = 3;
        fill_dir_set(30, 100, 8, 0);
        resp_delay_min = 20;
        resp_delay_max = 20;
        target = pass == 0 ? line_addr(model.board_id, 30, 107, 0) : sector_line(victim, 0);
        flushes_prior = model.c_flushes;
        void'(push(mk(RD_SH, other_board(2), line_addr(model.board_id, 30, 200, 0)), CH_RREQ));
        void'(push(mk(gap % 2 ? RD_SH : RD_EX, other_board(4), target), CH_RREQ, cyc + 2 + gap));
        wait_quiet(3000, "DR-1 request to the victim");
        if (model.c_flushes == flushes_prior) fail("DR-1: a miss in a full set evicted nothing");
        else if (pass == 0) victim = model.flush_log[flushes_prior];
        else if (model.flush_log[flushes_prior] != victim)
          $display("note: DR-1 gap %0d: the request kept its sector %011h from eviction, %011h went instead", gap,
                   victim, model.flush_log[flushes_prior]);
      end
    end

    // DR-2: evict a sector whose two lines sit on different boards, then ask for each line
    fresh(3'd5, 36);
    resp_delay_min = 3;
    resp_delay_max = 6;
    fill_dir_set(31, 120, 8, 1);
    resp_delay_min = 25;
    resp_delay_max = 25;
    flushes_prior = model.c_flushes;
    void'(push(mk(RD_SH, other_board(5), line_addr(model.board_id, 31, 220, 0)), CH_RREQ));
    wait_flush(flushes_prior, 300, "DR-2");
    victim = model.last_flush_sector;
    void'(push(mk(RD_SH, other_board(6), sector_line(victim, 0)), CH_RREQ));
    void'(push(mk(RD_EX, other_board(6), sector_line(victim, 1)), CH_RREQ));
    wait_quiet(3000, "DR-2 requests to both lines of the victim");

    // DR-11: every way of an RDC set busy, then a ninth miss
    resp_delay_min = 3;
    resp_delay_max = 6;
    s.delete();
    for (int i = 0; i < 8; i++) s.push_back(push(mk(RD_SH, 8 + i % 2, line_addr(remote_home(i), 32, 130 + i, 0)), CH_LREQ, 0, 1));
    foreach (s[i]) wait_txn_exec(s[i], 300, "DR-11 filling request");
    wait_cycles(10);
    a = line_addr(remote_home(3), 32, 140, 0);
    s1 = push(mk(RD_SH, 9, a), CH_LREQ);
    wait_txn_exec(s1, 100, "DR-11 ninth miss");
    if (s1.txn != null && s1.txn.t_first_out - s1.txn.t_in > 8)
      fail($sformatf("DR-11: miss in a busy set forwarded after %0d cycles, limit 8", s1.txn.t_first_out - s1.txn.t_in));
    foreach (s[i]) if (s[i].txn != null) release_txn(s[i].txn, cyc + 1 + 3 * i);
    wait_quiet(3000, "DR-11 release");
    step_socket(RD_SH, 8, a);
    for (int i = 0; i < 8; i++) step_socket(RD_SH, 9, line_addr(remote_home(i), 32, 130 + i, 0));
    check_counters("sector");
  endtask

  // table rows and protocol corner cases
  task automatic run_protocol();
    logic [51:0] h0;
    logic [51:0] h1;
    logic [51:0] a;
    logic [51:0] r0;
    logic [51:0] r1;
    send_item s1;
    send_item s2;
    longint flushes_prior;
    logic [42:0] victim;
    int b[8];
    int r24_met;
    start_run(3'd1, 44);
    case_probe_passes_data_response();
    case_read_shared_without_data();
    case_memory_probe_passes_read();
    case_memory_probe_passes_write_back();
    case_memory_probe_meets_pending_read_exclusive();
    case_install_pending_invisible();
    case_eviction_flush_data_lost();
    case_write_back_after_probe();
    scenarios_done();
    fresh(3'd1, 44);
    resp_delay_min = 2;
    resp_delay_max = 9;
    dirty_percent = 40;
    grant_excl_percent = 40;
    for (int i = 0; i < 7; i++) b[i] = other_board(i);

    // directory rows
    h0 = line_addr(model.board_id, 40, 1, 0);
    h1 = line_addr(model.board_id, 40, 1, 1);
    step_board(RD_SH, b[0], h0);
    step_board(RD_SH, b[1], h0);
    step_board(RD_SH, b[2], h1);
    step_board(RD_EX, b[0], h0);
    step_board(RD_SH, b[3], h0);
    step_board(RD_SH, b[4], h0);
    step_board(RD_EX, b[3], h0);
    step_board(RD_SH, b[3], h0);
    step_board(WB, b[3], h0);
    step_board(RD_EX, b[1], h0);
    step_board(WB, b[2], h0);
    step_board(WB, b[1], h0);
    step_board(RD_EX, b[0], h1);
    a = line_addr(model.board_id, 41, 2, 0);
    step_board(RD_SH, b[4], a);
    step_board(RD_EX, b[4], a);
    step_board(WB, b[5], a);
    step_board(RD_SH, b[5], a);
    step_board(WB, b[5], a);
    step_board(WB, b[4], a);
    step_board(WB, b[6], line_addr(model.board_id, 41, 3, 0));
    a = line_addr(model.board_id, 41, 4, 0);
    step_board(RD_SH, b[0], a);
    step_board(WB, b[0], a);

    // memory-controller probes
    step_memory(PRB_SH, line_addr(model.board_id, 42, 5, 0));
    step_memory(PRB_SH, h0);
    step_memory(PRB_SH, a);
    step_memory(PRB_SH, h1);
    a = line_addr(model.board_id, 42, 6, 0);
    step_board(RD_EX, b[2], a);
    step_board(RD_SH, b[3], a);
    step_memory(PRB_SH, a);
    step_memory(PRB_INV, line_addr(model.board_id, 42, 7, 0));
    step_memory(PRB_INV, h0);
    step_memory(PRB_INV, a);
    step_board(RD_EX, b[5], a);
    a = line_addr(model.board_id, 42, 8, 0);
    step_board(RD_EX, b[2], a);
    step_board(RD_SH, b[3], a);
    step_memory(PRB_INV, a);
    step_board(RD_SH, b[4], a);
    a = line_addr(model.board_id, 42, 9, 0);
    step_board(RD_EX, b[6], a);
    step_memory(PRB_INV, a);
    step_board(RD_EX, b[1], a);

    // RDC rows
    r0 = line_addr(remote_home(2), 43, 10, 0);
    r1 = {r0[51:9], 1'b1, r0[7:0]};
    step_socket(RD_SH, 8, r0);
    step_socket(RD_SH, 9, r0);
    step_socket(RD_EX, 8, r0);
    step_socket(RD_EX, 9, r0);
    step_socket(RD_SH, 8, r0);
    step_socket(RD_SH, 9, r1);
    step_home(PRB_SH, r0);
    step_socket(RD_SH, 9, r0);
    step_socket(RD_EX, 8, r0);
    step_home(PRB_SH, r1);
    step_socket(RD_SH, 8, r1);
    step_home(PRB_SH, line_addr(remote_home(3), 43, 11, 0));
    step_home(PRB_INV, r0);
    step_socket(RD_SH, 9, r0);
    step_home(PRB_FLUSH, r1);
    step_socket(RD_EX, 9, r1);
    step_socket(WB, 9, r1);
    step_socket(RD_SH, 8, r1);
    step_socket(WB, 8, line_addr(remote_home(4), 43, 12, 0));
    step_socket(WB, 8, r0);
    step_socket(RD_EX, 9, r0);

    // DR-3: the home probes the board whose fetch it is serving
    a = line_addr(remote_home(5), 44, 13, 0);
    s1 = push(mk(RD_EX, 8, a), CH_LREQ, 0, 1);
    wait_txn_exec(s1, 200, "DR-3 remote fetch");
    s2 = push(mk(PRB_INV, model.home_of(a), a), CH_RPRB);
    wait_final(s2, 300, "DR-3 home probe while the fetch is pending");
    if (s1.txn != null) release_txn(s1.txn, cyc + 2);
    wait_quiet(2000, "DR-3");
    step_socket(RD_SH, 9, a);

    // a probe is looked up while an older probe of the other line of its sector waits for its answers
    a = line_addr(model.board_id, 49, 7, 0);
    step_board(RD_SH, b[1], a);
    step_board(RD_SH, b[2], {a[51:9], 1'b1, a[7:0]});
    s1 = push(mk(PRB_INV, UNIT_MEMORY, a), CH_LPRB, 0, 1);
    wait_txn_exec(s1, 200, "first memory probe of a sector");
    s2 = push(mk(PRB_INV, UNIT_MEMORY, {a[51:9], 1'b1, a[7:0]}), CH_LPRB);
    wait_txn_exec(s2, 100, "memory probe while a probe of its sector waits");
    if (s1.txn != null) release_txn(s1.txn, cyc + 2);
    wait_quiet(2000, "memory probes of one sector");
    a = line_addr(remote_home(6), 49, 8, 0);
    step_socket(RD_SH, 8, a);
    step_socket(RD_SH, 9, {a[51:9], 1'b1, a[7:0]});
    s1 = push(mk(PRB_SH, model.home_of(a), a), CH_RPRB, 0, 1);
    wait_txn_exec(s1, 200, "first home probe of a sector");
    s2 = push(mk(PRB_INV, model.home_of(a), {a[51:9], 1'b1, a[7:0]}), CH_RPRB);
    wait_txn_exec(s2, 100, "home probe while a probe of its sector waits");
    if (s1.txn != null) release_txn(s1.txn, cyc + 2);
    wait_quiet(2000, "home probes of one sector");

    // a home probe that meets a pending write back is looked up once the write back completes, with the
    // completion swept over the probe's arrival
    for (int d = -3; d <= 12; d++) begin
      longint t0;
      a = line_addr(remote_home(4), 49, 20 + d, 0);
      step_socket(RD_EX, 8, a);
      s1 = push(mk(WB, 8, a), CH_LREQ);
      wait_sent(s1, "write back met by a home probe");
      if (s1.txn == null) continue;
      s1.txn.hold = 1;
      wait_txn_exec(s1, 200, "write back met by a home probe");
      t0 = cyc + 4;
      s2 = push(mk(d % 2 ? PRB_INV : PRB_FLUSH, model.home_of(a), a), CH_RPRB, t0);
      release_txn(s1.txn, t0 + d);
      wait_txn_exec(s2, 150, $sformatf("home probe with the write back it met completing %0d cycles after it", d));
      wait_quiet(2000, "home probe after a write back");
    end

    // two probes that waited on the same request are looked up when it completes, the second not held
    // behind the first
    for (int side = 0; side < 2; side++) begin
      send_item rd;
      a = side ? line_addr(model.board_id, 49, 9, 0) : line_addr(remote_home(5), 49, 10, 0);
      if (side) step_board(RD_SH, b[3], {a[51:9], 1'b1, a[7:0]});
      else step_socket(RD_SH, 8, {a[51:9], 1'b1, a[7:0]});
      rd = side ? push(mk(RD_SH, b[4], a), CH_RREQ) : push(mk(RD_SH, 9, {a[51:9], 1'b1, a[7:0]}), CH_LREQ);
      wait_sent(rd, "read for two waiting probes");
      if (rd.txn == null) continue;
      rd.txn.hold_ack = 1;
      wait_final(rd, 300, "read for two waiting probes");
      if (side) begin
        s1 = push(mk(PRB_SH, UNIT_MEMORY, a), CH_LPRB, 0, 1);
        wait_cycles(10);
        s2 = push(mk(PRB_INV, UNIT_MEMORY, {a[51:9], 1'b1, a[7:0]}), CH_LPRB);
      end else begin
        s1 = push(mk(PRB_SH, model.home_of(a), a), CH_RPRB, 0, 1);
        wait_cycles(10);
        s2 = push(mk(PRB_INV, model.home_of(a), {a[51:9], 1'b1, a[7:0]}), CH_RPRB);
      end
      wait_cycles(10);
      release_ack(rd.txn, cyc + 2);
      wait_txn_exec(s1, 100, side ? "first memory probe that waited on a read" : "first home probe that waited on a read");
      wait_txn_exec(s2, 100, side ? "second memory probe that waited on a read, held behind the first" :
                                    "second home probe that waited on a read, held behind the first");
      if (s1.txn != null) release_txn(s1.txn, cyc + 2);
      wait_quiet(2000, "two probes that waited on a read");
    end

    // a memory-controller probe that meets a directory eviction
    fresh(3'd1, 44);
    resp_delay_min = 2;
    resp_delay_max = 4;
    fill_dir_set(45, 30, 8, 0);
    resp_delay_min = 30;
    resp_delay_max = 30;
    force_dirty = 1;
    flushes_prior = model.c_flushes;
    void'(push(mk(RD_SH, b[5], line_addr(model.board_id, 45, 60, 0)), CH_RREQ));
    wait_flush(flushes_prior, 300, "probe meets eviction");
    victim = model.last_flush_sector;
    s1 = push(mk(PRB_SH, UNIT_MEMORY, sector_line(victim, 0)), CH_LPRB);
    wait_quiet(3000, "memory probe behind an eviction");
    if (s1.txn != null && s1.txn.wait_evict == null)
      fail("memory probe to a sector under eviction did not wait for it");
    force_dirty = 0;

    // a local write's probe that meets a pending remote read
    resp_delay_min = 2;
    resp_delay_max = 6;
    a = line_addr(model.board_id, 46, 61, 0);
    s1 = push(mk(RD_SH, b[2], a), CH_RREQ, 0, 1);
    wait_txn_exec(s1, 200, "pending remote read");
    s2 = push(mk(PRB_INV, UNIT_MEMORY, a), CH_LPRB);
    wait_final(s2, 300, "local write probe");
    if (s1.txn != null) release_txn(s1.txn, cyc + 2);
    wait_quiet(2000, "pending remote read");
    step_memory(PRB_INV, a);
    step_memory(PRB_INV, a);

    // requests that wait behind an eviction and are replayed after it
    fresh(3'd1, 44);
    resp_delay_min = 2;
    resp_delay_max = 4;
    fill_dir_set(47, 70, 8, 1);
    resp_delay_min = 20;
    resp_delay_max = 24;
    flushes_prior = model.c_flushes;
    void'(push(mk(RD_EX, b[4], line_addr(model.board_id, 47, 90, 0)), CH_RREQ));
    wait_flush(flushes_prior, 300, "replay meets eviction");
    victim = model.last_flush_sector;
    void'(push(mk(RD_SH, b[5], sector_line(victim, 0)), CH_RREQ));
    void'(push(mk(RD_EX, b[6], sector_line(victim, 0)), CH_RREQ));
    void'(push(mk(RD_SH, b[0], sector_line(victim, 1)), CH_RREQ));
    wait_quiet(3000, "requests behind an eviction");

    // R2-4: a request waiting behind another meets an eviction of its line before its replay. The history is
    // repeated until the eviction picks the waiting request's sector, for several arrival times of the miss.
    r24_met = 0;
    for (int d = -6; d <= 6; d++) begin
      int target = 70;
      bit met = 0;
      for (int pass = 0; pass < 6 && !met; pass++) begin
        send_item blocked;
        fresh(3'd1, 44);
        resp_delay_min = 2;
        resp_delay_max = 2;
        fill_dir_set(48, 70, 8, 0);
        s1 = push(mk(RD_SH, b[1], line_addr(model.board_id, 48, target, 0)), CH_RREQ, 0, 1);
        wait_txn_exec(s1, 200, "R2-4 first request");
        blocked = push(mk(RD_EX, b[2], line_addr(model.board_id, 48, target, 0)), CH_RREQ);
        wait_cycles(8);
        for (int i = 0; i < 8; i++) begin
          if (70 + i == target) continue;
          s2 = push(mk(RD_SH, b[3 + i % 3], line_addr(model.board_id, 48, 70 + i, 0)), CH_RREQ);
          wait_final(s2, 300, "R2-4 touch");
        end
        resp_delay_min = 20;
        resp_delay_max = 20;
        flushes_prior = model.c_flushes;
        // the first request's entry frees with its acknowledgement, which is timed against the miss
        if (s1.txn != null) begin
          s1.txn.hold_ack = 1;
          release_txn(s1.txn, cyc + 4);
          wait_final(s1, 300, "R2-4 first request");
          release_ack(s1.txn, cyc + 4);
        end
        void'(push(mk(RD_SH, b[6], line_addr(model.board_id, 48, 95, 0)), CH_RREQ, cyc + 4 + d));
        wait_quiet(3000, "R2-4 replay meets eviction");
        if (model.c_flushes == flushes_prior) begin
          fail("R2-4: a miss in a full set evicted nothing");
          break;
        end
        victim = model.flush_log[flushes_prior];
        if (victim == line_addr(model.board_id, 48, target, 0) >> 9) met = 1;
        else target = int'((victim >> 8) & 43'hFFF);
      end
      r24_met += met;
    end
    $display("R2-4: the waiting request's line was evicted before its replay for %0d of 13 arrival times", r24_met);
    if (r24_met == 0) fail("R2-4: no arrival time of the miss evicted the line of a waiting request");

    // a new home field and board number
    set_config(3'd6, 22);
    resp_delay_min = 2;
    resp_delay_max = 9;
    for (int i = 0; i < 6; i++) begin
      step_board(i % 2 ? RD_EX : RD_SH, other_board(i), line_addr(model.board_id, 50 + i, 5, 0));
      step_socket(i % 2 ? RD_EX : RD_SH, 8 + i % 2, line_addr(remote_home(i), 50 + i, 6, 0));
    end
    check_counters("protocol");
  endtask

  // full table and credits
  task automatic fill_class(int chan, int first_index, output int sent, input bit hold);
    longint quiet_since = cyc;
    longint last_returned = in_returned[chan];
    int n = 0;
    while (cyc - quiet_since < 60 && n < 200) begin
      @(tick_done);
      if (in_returned[chan] != last_returned) begin
        last_returned = in_returned[chan];
        quiet_since = cyc;
      end
      if (sendq[chan].q.size() < 2) begin
        logic [51:0] a;
        case (chan)
          CH_LREQ: begin
            a = line_addr(remote_home(n), (first_index + n) % 256, 150, 0);
            void'(push(mk(RD_SH, 8 + n % 2, a), chan, 0, hold));
          end
          CH_RREQ: begin
            a = line_addr(model.board_id, (first_index + n) % 256, 151, 0);
            void'(push(mk(RD_SH, other_board(n), a), chan, 0, hold));
          end
          default: begin
            a = line_addr(remote_home(n), (first_index + n) % 256, 152, 0);
            void'(push(mk(PRB_SH, model.home_of(a), a), chan, 0, hold));
          end
        endcase
        n++;
      end
    end
    sent = n;
  endtask

  function automatic void release_all();
    foreach (model.txns[i]) if (model.txns[i].hold > 0) release_txn(model.txns[i], cyc + 1 + i % 5);
    for (int c = 0; c < 5; c++) sendq[c].release_holds();
  endfunction

  task automatic case_forward_round_robin();
    string name = "forward_round_robin";
    logic [51:0] a;
    longint start;
    int drain;
    out_target[0] = 2;
    out_target[1] = 0;
    out_target[2] = 0;
    scenario(name, 3'd0);

    // owners for the memory probes
    for (int i = 0; i < 4; i++) step_board(RD_EX, i + 1, case_line(40 + i));

    // spend the request credits that the slice still holds
    out_target[0] = 0;
    wait_cycles(2);
    drain = out_credit[0] + out_pending[0];
    for (int i = 0; i < drain; i++) void'(push(mk(RD_SH, 8, line_addr(remote_home(i), 7, 70 + i, 0)), CH_LREQ));
    wait_cycles(100);
    expect_that(out_credit[0] == 0, name, "request credits left after the drain");

    // four messages queued on each forward channel
    for (int i = 0; i < 4; i++) begin
      void'(push(mk(RD_SH, 8 + i % 2, line_addr(remote_home(i), 6, 60 + i, 0)), CH_LREQ));
      a = line_addr(remote_home(i + 1), 5, 50 + i, 0);
      void'(push(mk(PRB_SH, model.home_of(a), a), CH_RPRB));
      void'(push(mk(PRB_SH, UNIT_MEMORY, case_line(40 + i)), CH_LPRB));
    end
    wait_cycles(200);

    // all three channels get credits in the same cycles
    forward_channels.delete();
    record_forwards = 1;
    out_target[0] = 15;
    out_target[1] = 15;
    out_target[2] = 15;
    start = cyc;
    while (forward_channels.size() < 12 && cyc - start < 300) @(tick_done);
    record_forwards = 0;
    if (forward_channels.size() < 12) begin
      fail($sformatf("%s: %0d of 12 forwards sent", name, forward_channels.size()));
    end else begin
      string order = "";
      bit ok = forward_channels[0] != forward_channels[1] && forward_channels[1] != forward_channels[2] &&
               forward_channels[0] != forward_channels[2];
      for (int i = 3; i < 12; i++) ok &= forward_channels[i] == forward_channels[i - 3];
      foreach (forward_channels[i]) order = {order, $sformatf(" %0d", forward_channels[i])};
      expect_that(ok, name, $sformatf("channels sent in the order%s", order));
    end
    wait_quiet(3000, name);
  endtask

  task automatic run_full();
    int sent_local;
    int sent_home;
    int sent_probe;
    logic [31:0] st;
    logic [31:0] c15;
    send_item s1;
    send_item probes[$];
    logic [51:0] a;
    int used;
    start_run(3'd6, 38);
    case_memory_probe_class_full();
    case_forward_round_robin();
    scenarios_done();
    fresh(3'd6, 38);
    reg_write(R_IRQ_ENABLE, 32'hFF);
    resp_delay_min = 2;
    resp_delay_max = 8;
    dirty_percent = 20;

    // lines shared by boards for the memory probes below
    for (int i = 0; i < 6; i++) begin
      step_board(RD_SH, other_board(i), line_addr(model.board_id, 60 + i, 9, 0));
      step_board(RD_SH, other_board(i + 1), line_addr(model.board_id, 60 + i, 9, 0));
    end

    // fill the local and home classes, with more requests waiting in the queues
    fill_class(CH_LREQ, 0, sent_local, 1);
    fill_class(CH_RREQ, 0, sent_home, 1);
    reg_read(R_STATUS, st);
    $display("pending entries in use with local and home classes full: %0d (%0d local, %0d home sent)",
             st[15:8], sent_local, sent_home);

    // DR-4: probes from a remote home are still served
    for (int i = 0; i < 6; i++) begin
      a = line_addr(remote_home(i), 70 + i, 20, 0);
      probes.push_back(push(mk(i % 2 ? PRB_INV : PRB_SH, model.home_of(a), a), CH_RPRB));
    end
    foreach (probes[i]) wait_final(probes[i], 400, "DR-4 probe with the table full");

    // then fill both probe classes too, and read the table size. The memory probes invalidate shared lines
    // and wait for the boards' answers.
    fill_class(CH_RPRB, 80, sent_probe, 1);
    for (int i = 0; i < 6; i++)
      void'(push(mk(PRB_INV, UNIT_MEMORY, line_addr(model.board_id, 60 + i, 9, 0)), CH_LPRB, 0, 1));
    wait_cycles(80);
    reg_read(R_STATUS, st);
    used = st[15:8];
    $display("pending entries in use with every class full: %0d", used);
    if (used < PENDING_ENTRIES - 1 || used > PENDING_ENTRIES)
      fail($sformatf("full pending table shows %0d entries in use, expected %0d or %0d", used, PENDING_ENTRIES - 1,
                     PENDING_ENTRIES));
    reg_read(R_COUNT0 + 16'd60, c15);
    if (c15 == 0) fail("COUNT15 did not count cycles with a class full");
    release_all();
    wait_quiet(6000, "full table drain");
    reg_expect(R_STATUS, 32'h0000_FF00, 32'h0, "STATUS entries in use when idle");

    // request channel out of credits: probes on the other channels still flow
    out_target[0] = 0;
    for (int i = 0; i < 40; i++)
      void'(push(mk(RD_SH, 8 + i % 2, line_addr(remote_home(i), 90 + i, 21, 0)), CH_LREQ));
    wait_cycles(200);
    probes.delete();
    for (int i = 0; i < 4; i++) begin
      a = line_addr(remote_home(i), 140 + i, 22, 0);
      probes.push_back(push(mk(PRB_INV, model.home_of(a), a), CH_RPRB));
      probes.push_back(push(mk(PRB_INV, UNIT_MEMORY, line_addr(model.board_id, 60 + i, 9, 0)), CH_LPRB));
    end
    foreach (probes[i]) wait_final(probes[i], 400, "probe while the request channel has no credit");

    // a message beyond the credits held is dropped
    if (in_credit[CH_LREQ] != 0) fail("local request queue did not fill with the request channel blocked");
    s1 = new();
    s1.m = mk(RD_SH, 8, line_addr(remote_home(7), 200, 23, 0));
    s1.chan = CH_LREQ;
    s1.bad = 1;
    s1.no_credit = 1;
    sendq[CH_LREQ].add_front(s1);
    err_other++;
    wait_cycles(20);

    // one credit at a time, then plenty
    out_target[0] = 1;
    wait_cycles(300);
    out_target[0] = 15;
    wait_quiet(6000, "request channel drain");
    expect_errors(0, err_other, "no-credit message");
    reg_expect(R_IRQ_STATUS, 32'h80, 32'h80, "PROTO logged for a message without credit");

    // response channel out of credits
    out_target[3] = 0;
    for (int i = 0; i < 30; i++) void'(push(mk(RD_SH, 8 + i % 2, line_addr(remote_home(i), 90 + i, 21, 0)), CH_LREQ));
    for (int i = 0; i < 6; i++) void'(push(mk(RD_SH, other_board(i), line_addr(model.board_id, 100 + i, 24, 0)), CH_RREQ));
    wait_cycles(300);
    out_target[3] = 2;
    wait_cycles(100);
    out_target[3] = 15;
    wait_quiet(6000, "response channel drain");

    // completion order with no response credit, one at a time and plenty
    for (int credits = 0; credits <= 15; credits += (credits == 0 ? 1 : 14)) begin
      int order[10] = '{4, 1, 9, 5, 0, 7, 3, 8, 2, 6};
      send_item misses[$];
      for (int i = 0; i < 10; i++)
        misses.push_back(push(mk(RD_SH, 8 + i % 2, line_addr(remote_home(i), 150 + i, 25 + credits, 0)), CH_LREQ, 0, 1));
      foreach (misses[i]) wait_txn_exec(misses[i], 300, "completion order miss");
      wait_cycles(10);
      out_target[3] = credits;
      for (int i = 0; i < 20; i++) void'(push(mk(RD_SH, 8 + i % 2, line_addr(remote_home(i), 90 + i, 21, 0)), CH_LREQ));
      wait_cycles(80);
      for (int k = 0; k < 10; k++) if (misses[order[k]].txn != null) release_txn(misses[order[k]].txn, cyc + 2 + k);
      wait_cycles(60);
      out_target[3] = 15;
      wait_quiet(2000, "completion order");
    end

    // DR-12: a nearly full table with evictions
    resp_delay_min = 2;
    resp_delay_max = 4;
    for (int s = 0; s < 3; s++) fill_dir_set(110 + s, 40, 8, 0);
    fill_class(CH_LREQ, 120, sent_local, 1);
    s1 = push(mk(RD_SH, other_board(1), line_addr(model.board_id, 130, 41, 0)), CH_RREQ, 0, 1);
    wait_txn_exec(s1, 200, "DR-12 held request");
    resp_delay_min = 10;
    resp_delay_max = 30;
    for (int i = 0; i < 9; i++)
      void'(push(mk(i % 2 ? RD_EX : RD_SH, other_board(i), line_addr(model.board_id, 110 + i % 3, 50 + i, 0)), CH_RREQ));
    wait_cycles(600);
    release_all();
    wait_quiet(6000, "DR-12");
    check_counters("full");
  endtask

  // errors, logs and interrupts
  task automatic inject(int array_index, int way, logic [6:0] mask);
    reg_write(R_ERR_INJECT, {19'd0, mask, 3'(way), 2'(array_index), 1'b1});
  endtask

  task automatic send_bad(msg_t m, int chan);
    logic [31:0] d;
    void'(push_bad(m, chan));
    err_other++;
    wait_quiet(500, "dropped message");
    reg_read(R_ERR_COUNT, d);
    if (d[31:16] != 16'(err_other)) fail($sformatf("not counted as PROTO: %s on channel %0d", msg_text(m), chan));
  endtask

  function automatic void send_bogus(msg_t m, txn_c x = null);
    resp_item r = new();
    r.m = m;
    r.bogus = 1;
    r.txn = x;
    r.t_ready = cyc + 1;
    r.seq = resp_seq++;
    pool.push_back(r);
  endfunction

  // a miss in a set with an unusable way and no invalid way waits until a probe frees one
  task automatic read_waits_for_way(msg_t m);
    send_item s;
    send_item p;
    logic [42:0] free_sector = '0;
    bit found = 0;
    s = push(m, CH_RREQ);
    wait_txn_exec(s, 200, "read in a set with an unusable way");
    wait_cycles(150);
    if (s.txn != null && s.txn.final_seen)
      fail("read in a full set with an unusable way answered before a way was free");
    foreach (model.dir_res[k])
      if (!found && k[7:0] == m.addr[16:9] && k != m.addr[51:9] && !model.sector_busy(k, 1, null)) begin
        free_sector = k;
        found = 1;
      end
    p = push(mk(PRB_INV, UNIT_MEMORY, sector_line(free_sector, model.dir_st0[free_sector] == D_I)), CH_LPRB);
    wait_quiet(2000, "read in a set with an unusable way");
    if (s.txn != null && p.txn != null && s.txn.t_final < p.txn.t_exec)
      fail("read in a full set with an unusable way answered before the probe freed a way");
  endtask

  // AXI4-Lite sequence driven by hand while the agent is idle
  task automatic next_ctrl_edge();
    do @(tick_done); while (int'(cyc % 2) != ctrl_parity);
  endtask

  // The read goes out with the write or once the write response is up. Either may be served first, but
  // never both at once, so the read data must wait while the response is held.
  task automatic read_behind_write(logic [15:0] write_addr, logic [31:0] write_data, logic [15:0] read_addr,
                                   logic [31:0] expected, bit together);
    string name = $sformatf("read_behind_write_response, write %03h, read %03h", write_addr, read_addr);
    bit aw_ready, w_ready, ar_ready, r_valid;
    bit aw_done, w_done, ar_done, r_done, r_presented;
    logic [31:0] r_data;
    logic [1:0] b_resp;
    logic [1:0] r_resp;
    int edges;

    if (together) name = {name, " in the same cycle"};
    $display("scenario %s", name);
    while (axi_cur != null || axi_q.size() > 0) @(tick_done);
    next_ctrl_edge();

    // write, with its response left pending
    axi_awaddr <= write_addr;
    axi_awvalid <= 1'b1;
    axi_wdata <= write_data;
    axi_wstrb <= 4'hF;
    axi_wvalid <= 1'b1;
    axi_bready <= 1'b0;
    if (together) begin
      axi_araddr <= read_addr;
      axi_arvalid <= 1'b1;
      axi_rready <= 1'b1;
      r_presented = 1;
    end
    aw_ready = axi_awready;
    w_ready = axi_wready;
    ar_ready = axi_arready;
    edges = 0;
    while (!(aw_done && w_done && axi_bvalid === 1'b1)) begin
      next_ctrl_edge();
      if (!aw_done && aw_ready) begin
        aw_done = 1;
        axi_awvalid <= 1'b0;
      end
      if (!w_done && w_ready) begin
        w_done = 1;
        axi_wvalid <= 1'b0;
      end
      if (r_presented && !ar_done && ar_ready) begin
        ar_done = 1;
        axi_arvalid <= 1'b0;
      end
      if (r_presented && !r_done && r_valid) begin
        r_done = 1;
        axi_rready <= 1'b0;
      end
      expect_that(!(axi_rvalid === 1'b1 && axi_bvalid === 1'b1), name, "read data and write response valid together");
      aw_ready = axi_awready;
      w_ready = axi_wready;
      ar_ready = axi_arready;
      r_valid = axi_rvalid;
      if (!r_done) begin
        r_data = axi_rdata;
        r_resp = axi_rresp;
      end
      if (++edges > 40) begin
        fail($sformatf("%s: no write response", name));
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
        axi_arvalid <= 1'b0;
        axi_rready <= 1'b0;
        return;
      end
    end

    // the read must not be served while the response waits
    if (!r_presented) begin
      axi_araddr <= read_addr;
      axi_arvalid <= 1'b1;
      axi_rready <= 1'b1;
      ar_ready = axi_arready;
    end
    for (int i = 0; i < 32; i++) begin
      next_ctrl_edge();
      if (!ar_done && ar_ready) begin
        ar_done = 1;
        axi_arvalid <= 1'b0;
      end
      if (!r_done) expect_that(axi_rvalid === 1'b0, name, "read data returned while the write response is pending");
      expect_that(axi_bvalid === 1'b1, name, "write response withdrawn before it was accepted");
      ar_ready = axi_arready;
    end

    // accept the write response, then the read completes
    b_resp = axi_bresp;
    axi_bready <= 1'b1;
    ar_ready = axi_arready;
    next_ctrl_edge();
    axi_bready <= 1'b0;
    expect_that(b_resp == 2'b00, name, "write response not OKAY");
    r_valid = 0;
    edges = 0;
    while (!r_done) begin
      if (!ar_done && ar_ready) begin
        ar_done = 1;
        axi_arvalid <= 1'b0;
      end
      if (r_valid) begin
        r_done = 1;
        axi_rready <= 1'b0;
      end else begin
        expect_that(axi_bvalid === 1'b0, name, "write response still valid after it was accepted");
        ar_ready = axi_arready;
        r_valid = axi_rvalid;
        r_data = axi_rdata;
        r_resp = axi_rresp;
        next_ctrl_edge();
      end
      if (++edges > 40) begin
        fail($sformatf("%s: the read never completed", name));
        axi_arvalid <= 1'b0;
        axi_rready <= 1'b0;
        return;
      end
    end
    if (r_data !== expected || r_resp !== 2'b00)
      fail($sformatf("%s: read %08h response %0d, expected %08h OKAY", name, r_data, r_resp, expected));
    next_ctrl_edge();
  endtask

  task automatic run_errors();
    logic [31:0] d;
    int ue_extra = 0;
    logic [51:0] a;
    msg_t m;
    send_item s1;
    start_run(3'd4, 42);
    resp_delay_min = 2;
    resp_delay_max = 6;
    dirty_percent = 25;

    // registers
    reg_expect(R_VERSION, 32'hFFFF_FFFF, 32'h0001_0500, "VERSION");
    for (int i = 0; i < 7; i++) begin
      logic [15:0] unmapped[7] = '{16'h028, 16'h07C, 16'h084, 16'h0BC, 16'h100, 16'h800, 16'hFFFC};
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'hFFFF_FFFF, 32'h0, "unmapped address");
    end
    reg_write(R_CONFIG, 32'hFFFF_FFFF);
    reg_expect(R_CONFIG, 32'hFFFF_FFFF, 32'h0000_3F07, "CONFIG fields");
    set_config(3'd4, 42);
    reg_write(R_IRQ_ENABLE, 32'hFFFF_FFA5);
    reg_expect(R_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_00A5, "IRQ_ENABLE");
    reg_write(R_ERR_INJECT, 32'hFFFF_FFFE);
    reg_expect(R_ERR_INJECT, 32'hFFFF_FFFF, 32'h0000_1FFE, "ERR_INJECT unarmed");
    reg_write(R_ERR_INJECT, 32'h0);
    reg_expect(R_STATUS, 32'h0000_FF03, 32'h1, "STATUS idle");
    read_behind_write(16'h028, 32'hFFFF_FFFF, R_CONFIG, config_value, 0);
    read_behind_write(16'h028, 32'hFFFF_FFFF, R_CONFIG, config_value, 1);
    read_behind_write(R_IRQ_ENABLE, 32'h0000_005A, R_IRQ_ENABLE, 32'h0000_005A, 0);
    read_behind_write(R_IRQ_ENABLE, 32'h0000_00A5, R_IRQ_ENABLE, 32'h0000_00A5, 1);
    reg_write(R_IRQ_ENABLE, 32'hFF);
    clear_errors();
    check_irq(0, "no error yet");

    // messages that break the accepted-message table
    send_bad(mk(RD_SH, 3, line_addr(remote_home(0), 1, 1, 0)), CH_LREQ);
    send_bad(mk(RD_SH, 8, line_addr(model.board_id, 1, 2, 0)), CH_LREQ);
    send_bad(mk(MEM_WR, 9, line_addr(remote_home(1), 1, 3, 0)), CH_LREQ);
    send_bad(mk(4'd6, 8, line_addr(remote_home(1), 1, 3, 0)), CH_LREQ);
    send_bad(mk(PRB_FLUSH, UNIT_MEMORY, line_addr(model.board_id, 1, 4, 0)), CH_LPRB);
    send_bad(mk(PRB_SH, 9, line_addr(model.board_id, 1, 4, 0)), CH_LPRB);
    send_bad(mk(PRB_INV, UNIT_MEMORY, line_addr(remote_home(2), 1, 5, 0)), CH_LPRB);
    send_bad(mk(4'd15, UNIT_MEMORY, line_addr(model.board_id, 1, 4, 0)), CH_LPRB);
    send_bad(mk(RD_EX, 8, line_addr(model.board_id, 1, 6, 0)), CH_RREQ);
    send_bad(mk(RD_SH, other_board(1), line_addr(remote_home(3), 1, 7, 0)), CH_RREQ);
    send_bad(mk(MEM_RD, other_board(2), line_addr(model.board_id, 1, 8, 0)), CH_RREQ);
    a = line_addr(remote_home(4), 1, 9, 0);
    send_bad(mk(PRB_INV, other_board(4 + 1), a), CH_RPRB);
    send_bad(mk(PRB_SH, other_board(2), line_addr(model.board_id, 1, 10, 0)), CH_RPRB);
    send_bad(mk(RSP_ACK, model.home_of(a), a), CH_RPRB);
    send_bad(mk(4'd11, model.home_of(a), a), CH_RPRB);
    // the same messages back to back
    clear_errors();
    void'(push_bad(mk(RD_SH, 3, line_addr(remote_home(0), 1, 1, 0)), CH_LREQ));
    void'(push_bad(mk(RD_SH, 8, line_addr(model.board_id, 1, 2, 0)), CH_LREQ));
    void'(push_bad(mk(MEM_WR, 9, line_addr(remote_home(1), 1, 3, 0)), CH_LREQ));
    void'(push_bad(mk(4'd6, 8, line_addr(remote_home(1), 1, 3, 0)), CH_LREQ));
    void'(push_bad(mk(PRB_FLUSH, UNIT_MEMORY, line_addr(model.board_id, 1, 4, 0)), CH_LPRB));
    void'(push_bad(mk(PRB_SH, 9, line_addr(model.board_id, 1, 4, 0)), CH_LPRB));
    void'(push_bad(mk(PRB_INV, UNIT_MEMORY, line_addr(remote_home(2), 1, 5, 0)), CH_LPRB));
    void'(push_bad(mk(4'd15, UNIT_MEMORY, line_addr(model.board_id, 1, 4, 0)), CH_LPRB));
    void'(push_bad(mk(RD_EX, 8, line_addr(model.board_id, 1, 6, 0)), CH_RREQ));
    void'(push_bad(mk(RD_SH, other_board(1), line_addr(remote_home(3), 1, 7, 0)), CH_RREQ));
    void'(push_bad(mk(MEM_RD, other_board(2), line_addr(model.board_id, 1, 8, 0)), CH_RREQ));
    void'(push_bad(mk(PRB_INV, other_board(4 + 1), a), CH_RPRB));
    void'(push_bad(mk(PRB_SH, other_board(2), line_addr(model.board_id, 1, 10, 0)), CH_RPRB));
    void'(push_bad(mk(RSP_ACK, model.home_of(a), a), CH_RPRB));
    void'(push_bad(mk(4'd11, model.home_of(a), a), CH_RPRB));
    err_other += 15;
    wait_quiet(2000, "dropped messages");
    expect_errors(0, err_other, "fifteen drops back to back");

    // two drops in one cycle, on both request inputs and the response input
    clear_errors();
    void'(push_bad(mk(RD_SH, 3, line_addr(remote_home(0), 1, 1, 0)), CH_LREQ));
    void'(push_bad(mk(RD_EX, 8, line_addr(model.board_id, 1, 6, 0)), CH_RREQ));
    m = mk(4'd7, other_board(3), a);
    send_bogus(m);
    err_other += 3;
    prsp_proto += 1;
    wait_quiet(2000, "dropped messages");
    expect_errors(0, err_other, "three drops in one cycle");
    m = mk(RD_SH, other_board(3), a);
    send_bogus(m);
    m = mk(4'd7, other_board(3), a);
    send_bogus(m);
    err_other += 2;
    prsp_proto += 2;
    wait_quiet(2000, "dropped responses");
    wait_quiet(2000, "dropped responses");
    expect_errors(0, err_other, "PROTO drops");
    expect_log(E_PROTO, 0, 0, "PROTO drop");
    reg_expect(R_IRQ_STATUS, 32'hFF, 32'h80, "IRQ_STATUS after PROTO drops");
    check_irq(1, "PROTO with every class enabled");
    reg_write(R_IRQ_ENABLE, 32'h7F);
    check_irq(0, "PROTO not enabled");
    reg_write(R_IRQ_ENABLE, 32'hFF);
    check_irq(1, "PROTO enabled again");
    reg_write(R_IRQ_STATUS, 32'h80);
    check_irq(0, "PROTO cleared");
    clear_errors();

    // unexpected responses: free entry, unexpected unit, second response
    m = '0;
    m.cmd = RSP_ACK;
    m.src = 4'(other_board(1));
    m.tid = model.full_tag(5);
    send_bogus(m);
    model.c_dropped++;
    err_other++;
    wait_quiet(1000, "response to a free entry");
    a = line_addr(model.board_id, 2, 11, 0);
    s1 = push(mk(RD_SH, other_board(2), a), CH_RREQ, 0, 1);
    wait_txn_exec(s1, 200, "request for the unexpected response");
    m = '0;
    m.cmd = RSP_DATA;
    m.src = 4'(other_board(3));
    m.tid = model.full_tag(s1.txn.tag);
    s1.txn.hold++;
    send_bogus(m, s1.txn);
    model.c_dropped++;
    err_other++;
    wait_cycles(10);
    release_txn(s1.txn, cyc + 2);
    wait_quiet(1000, "unexpected responder");
    m.src = 4'(UNIT_MEMORY);
    send_bogus(m);
    model.c_dropped++;
    err_other++;
    wait_quiet(1000, "second response");
    m.tid = 8'd200;
    send_bogus(m);
    model.c_dropped++;
    err_other++;
    wait_quiet(1000, "response to a tag beyond the table");

    // an acknowledgement from another board, then a second one from the reader
    a = line_addr(model.board_id, 2, 12, 0);
    s1 = push(mk(RD_SH, other_board(2), a), CH_RREQ);
    wait_sent(s1, "read for the stray acknowledgements");
    if (s1.txn != null) begin
      s1.txn.hold_ack = 1;
      wait_final(s1, 300, "read for the stray acknowledgements");
      m = '0;
      m.cmd = RSP_DONE;
      m.src = 4'(other_board(3));
      m.tid = model.full_tag(s1.txn.tag);
      send_bogus(m);
      model.c_dropped++;
      err_other++;
      wait_cycles(10);
      release_ack(s1.txn, cyc + 2);
      wait_quiet(1000, "acknowledgement from another board");
      m.src = 4'(other_board(2));
      send_bogus(m);
      model.c_dropped++;
      err_other++;
      wait_quiet(1000, "second acknowledgement");
    end
    expect_errors(0, err_other, "RESP drops");
    expect_log(E_RESP, 0, 0, "RESP drop");
    reg_expect(R_IRQ_STATUS, 32'hFF, 32'h40, "IRQ_STATUS after RESP drops");
    clear_errors();

    // directory, corrected
    a = line_addr(model.board_id, 60, 12, 0);
    step_board(RD_SH, other_board(0), a);
    inject(0, 2, 7'h01);
    step_board(RD_SH, other_board(1), a);
    reg_expect(R_ERR_INJECT, 32'h1, 32'h0, "ERR_INJECT disarmed after its write");
    step_board(RD_SH, other_board(2), a);
    err_ce++;
    model.c_ce++;
    step_board(RD_EX, other_board(3), a);
    expect_errors(err_ce, err_other, "directory corrected error");
    expect_log(E_DIR_CE, {3'd2, 8'd60}, 1, "directory corrected error");
    reg_expect(R_IRQ_STATUS, 32'hFF, 32'h01, "IRQ_STATUS DIR_CE");
    check_irq(1, "DIR_CE");
    clear_errors();

    // directory, uncorrectable: the way is lost and never used again
    fill_dir_set(61, 20, 8, 0);
    inject(0, 5, 7'h11);
    step_board(RD_SH, other_board(4), line_addr(model.board_id, 61, 20, 0));
    model.dir_cap[61] = 7;
    foreach (model.dir_res[k]) if (k[7:0] == 8'd61) model.dir_maybe[k] = 1;
    model.dir_absent_owed[61] = 1;
    err_other++;
    model.c_ue++;
    for (int i = 1; i < 8; i++) step_memory(PRB_SH, line_addr(model.board_id, 61, 20 + i, 0));
    step_memory(PRB_SH, line_addr(model.board_id, 61, 20, 0));
    // a way left bad is found again on later reads of its set, which the log may count again
    reg_read(R_ERR_COUNT, d);
    if (d[15:0] != 16'(err_ce) || d[31:16] < 16'(err_other) || d[31:16] > 16'(err_other + 8))
      fail($sformatf("directory uncorrectable error: ERR_COUNT %08h, expected %0d corrected and %0d to %0d other",
                     d, err_ce, err_other, err_other + 8));
    ue_extra += int'(d[31:16]) - err_other;
    expect_log(E_DIR_UE, {3'd5, 8'd61}, 1, "directory uncorrectable error");
    reg_expect(R_IRQ_STATUS, 32'hFF, 32'h02, "IRQ_STATUS DIR_UE");
    read_waits_for_way(mk(RD_SH, other_board(5), line_addr(model.board_id, 61, 40, 0)));
    read_waits_for_way(mk(RD_EX, other_board(6), sector_line(model.last_absent_sector, 0)));
    step_memory(PRB_INV, line_addr(model.board_id, 61, 41, 0));
    reg_read(R_ERR_COUNT, d);
    ue_extra += int'(d[31:16]) - err_other;
    fresh(3'd4, 42);
    clear_errors();

    // RDC tags, corrected
    a = line_addr(remote_home(1), 62, 13, 0);
    step_socket(RD_SH, 8, a);
    inject(1, 1, 7'h40);
    step_socket(RD_EX, 8, a);
    step_socket(RD_SH, 9, a);
    err_ce++;
    model.c_ce++;
    step_socket(RD_EX, 9, a);
    expect_errors(err_ce, err_other, "tag corrected error");
    expect_log(E_TAG_CE, {3'd1, 8'd62}, 1, "tag corrected error");
    reg_expect(R_IRQ_STATUS, 32'hFF, 32'h04, "IRQ_STATUS TAG_CE");
    clear_errors();

    // RDC tags, uncorrectable: the way reads as invalid
    for (int i = 0; i < 8; i++) step_socket(RD_SH, 8 + i % 2, line_addr(remote_home(i), 63, 30 + i, 0));
    inject(1, 6, 7'h03);
    step_socket(RD_EX, 8, line_addr(remote_home(0), 63, 30, 0));
    foreach (model.rdc_res[k]) if (k[7:0] == 8'd63) model.rdc_maybe[k] = 1;
    model.rdc_absent_owed[63] = 1;
    model.rdc_occ[63]--;
    err_other++;
    model.c_ue++;
    for (int i = 0; i < 8; i++) step_socket(RD_SH, 9, line_addr(remote_home(i), 63, 30 + i, 0));
    expect_errors(err_ce, err_other, "tag uncorrectable error");
    expect_log(E_TAG_UE, {3'd6, 8'd63}, 1, "tag uncorrectable error");
    reg_expect(R_IRQ_STATUS, 32'hFF, 32'h08, "IRQ_STATUS TAG_UE");
    clear_errors();

    // replacement words
    a = line_addr(model.board_id, 64, 14, 0);
    step_board(RD_SH, other_board(0), a);
    inject(2, 0, 7'h04);
    step_board(RD_SH, other_board(1), a);
    step_board(RD_SH, other_board(2), a);
    err_ce++;
    model.c_ce++;
    expect_errors(err_ce, err_other, "replacement corrected error");
    expect_log(E_REP_CE, {3'd0, 8'd64}, 0, "replacement corrected error");
    reg_read(R_ERR_ADDR, d);
    if (d[7:0] != 8'd64) fail($sformatf("replacement corrected error: ERR_ADDR %08h, expected set 64", d));
    reg_expect(R_IRQ_STATUS, 32'hFF, 32'h10, "IRQ_STATUS REP_CE");
    clear_errors();
    inject(2, 0, 7'h24);
    step_board(RD_SH, other_board(3), a);
    step_board(RD_SH, other_board(4), a);
    err_other++;
    model.c_ue++;
    expect_errors(err_ce, err_other, "replacement uncorrectable error");
    expect_log(E_REP_UE, {3'd0, 8'd64}, 0, "replacement uncorrectable error");
    reg_expect(R_IRQ_STATUS, 32'hFF, 32'h20, "IRQ_STATUS REP_UE");
    fill_dir_set(64, 70, 9, 0);
    step_board(RD_SH, other_board(5), a);
    clear_errors();

    // the first error stays in the log
    a = line_addr(model.board_id, 65, 15, 0);
    step_board(RD_SH, other_board(0), a);
    inject(0, 3, 7'h02);
    step_board(RD_SH, other_board(1), a);
    step_board(RD_SH, other_board(2), a);
    err_ce++;
    model.c_ce++;
    m = '0;
    m.cmd = RSP_ACK;
    m.src = 4'(other_board(1));
    m.tid = model.full_tag(9);
    send_bogus(m);
    model.c_dropped++;
    err_other++;
    wait_quiet(1000, "second error");
    expect_errors(err_ce, err_other, "two errors");
    expect_log(E_DIR_CE, {3'd3, 8'd65}, 1, "first of two errors");
    reg_expect(R_IRQ_STATUS, 32'hFF, 32'h41, "IRQ_STATUS two errors");
    model.c_ue_extra = ue_extra;
    check_counters("errors");
  endtask

  // random traffic against the model
  logic [51:0] home_pool[$];
  logic [51:0] remote_pool[$];
  bit traffic_run;
  bit traffic_regs;
  bit traffic_active;

  class probe_hold;
    send_item probe;
    txn_c held[$];
  endclass

  probe_hold probe_holds[$];

  function automatic void build_pools(int home_sets, int home_sectors, int remote_sets, int remote_sectors);
    int sets[$];
    home_pool.delete();
    remote_pool.delete();
    for (int s = 0; s < home_sets + remote_sets; s++) begin
      int v;
      do v = rnd_range(0, 255); while (v inside {sets});
      sets.push_back(v);
    end
    for (int s = 0; s < home_sets; s++)
      for (int i = 0; i < home_sectors; i++)
        for (int l = 0; l < 2; l++) home_pool.push_back(line_addr(model.board_id, sets[s], 300 + i, l));
    for (int s = 0; s < remote_sets; s++)
      for (int i = 0; i < remote_sectors; i++) begin
        logic [2:0] h = remote_home(rnd_range(0, 6));
        for (int l = 0; l < 2; l++) remote_pool.push_back(line_addr(h, sets[home_sets + s], 400 + i, l));
      end
  endfunction

  function automatic bit unexec_on(logic [42:0] sector, int kind);
    foreach (model.txns[i])
      if (!model.txns[i].executed && model.txns[i].kind == kind && model.txns[i].sector == sector) return 1;
    for (int c = 0; c < 4; c++)
      foreach (sendq[c].q[i])
        if (sendq[c].q[i].m.addr[51:9] == sector && chan_kind(c) == kind) return 1;
    return 0;
  endfunction

  function automatic bit unexec_in_set(logic [7:0] set, int kind);
    foreach (model.txns[i])
      if (!model.txns[i].executed && model.txns[i].kind == kind && model.txns[i].set == set) return 1;
    for (int c = 0; c < 4; c++)
      foreach (sendq[c].q[i])
        if (sendq[c].q[i].m.addr[16:9] == set && chan_kind(c) == kind) return 1;
    return 0;
  endfunction

  function automatic int chan_kind(int c);
    case (c)
      CH_LREQ: return K_SOCKET;
      CH_LPRB: return K_MEMPRB;
      CH_RREQ: return K_BOARD;
      CH_RPRB: return K_HOMEPRB;
      default: return -1;
    endcase
  endfunction

  function automatic logic [3:0] pick_request();
    int r = rnd_range(0, 99);
    if (r < 45) return RD_SH;
    if (r < 80) return RD_EX;
    return WB;
  endfunction

  function automatic bit random_op();
    int kind = rnd_range(0, 99);
    logic [51:0] a;
    if (kind < 38) begin
      a = remote_pool[rnd_range(0, remote_pool.size() - 1)];
      if (sendq[CH_LREQ].q.size() >= 3 || unexec_on(a[51:9], K_HOMEPRB)) return 0;
      void'(push(mk(pick_request(), 8 + rnd_range(0, 1), a), CH_LREQ));
      return 1;
    end
    if (kind < 74) begin
      a = home_pool[rnd_range(0, home_pool.size() - 1)];
      if (sendq[CH_RREQ].q.size() >= 3 || unexec_in_set(a[16:9], K_MEMPRB)) return 0;
      void'(push(mk(pick_request(), other_board(rnd_range(0, 6)), a), CH_RREQ));
      return 1;
    end
    if (kind < 86) begin
      probe_hold ph;
      a = home_pool[rnd_range(0, home_pool.size() - 1)];
      if (sendq[CH_LPRB].q.size() >= 2 || unexec_in_set(a[16:9], K_BOARD)) return 0;
      // reads of the sector that still wait for memory data keep waiting until the probe is looked up, so K is known
      ph = new();
      foreach (model.txns[i]) begin
        txn_c t = model.txns[i];
        if (t.kind == K_BOARD && t.executed && t.sector == a[51:9] && t.waits_for_data()) begin
          t.hold_mem++;
          ph.held.push_back(t);
        end
      end
      ph.probe = push(mk(rnd_range(0, 1) ? PRB_SH : PRB_INV, UNIT_MEMORY, a), CH_LPRB);
      probe_holds.push_back(ph);
      return 1;
    end
    if (kind < 97) begin
      logic [3:0] cmd;
      a = remote_pool[rnd_range(0, remote_pool.size() - 1)];
      if (sendq[CH_RPRB].q.size() >= 2 || unexec_on(a[51:9], K_SOCKET)) return 0;
      cmd = kind % 3 == 0 ? PRB_SH : (kind % 3 == 1 ? PRB_INV : PRB_FLUSH);
      void'(push(mk(cmd, model.home_of(a), a), CH_RPRB));
      return 1;
    end
    if (!traffic_bogus) return 0;
    foreach (model.txns[i]) begin
      txn_c t = model.txns[i];
      if (t.kind == K_EVICT || !t.executed || t.tag < 0 || t.owed == 0 || !t.messages_done()) continue;
      for (int u = 0; u < 8; u++) begin
        if (t.sent_to[u]) continue;
        begin
          msg_t m = '0;
          m.cmd = RSP_ACK;
          m.src = 4'(u);
          m.tid = model.full_tag(t.tag);
          t.hold++;
          send_bogus(m, t);
          model.c_dropped++;
          err_other++;
          return 1;
        end
      end
    end
    return 0;
  endfunction

  task automatic release_probe_holds();
    probe_hold keep[$];
    foreach (probe_holds[i]) begin
      probe_hold ph = probe_holds[i];
      if (ph.probe.txn != null && ph.probe.txn.executed) begin
        foreach (ph.held[j]) if (ph.held[j].hold_mem > 0) ph.held[j].hold_mem--;
      end else begin
        keep.push_back(ph);
      end
    end
    probe_holds = keep;
  endtask

  task automatic random_traffic(int ops);
    int done = 0;
    longint next_change = cyc + 150;
    longint next_reg = cyc + 500;
    logic [31:0] st;
    traffic_active = 1;
    while (done < ops && traffic_run) begin
      @(tick_done);
      release_probe_holds();
      if (cyc >= next_change) begin
        next_change = cyc + 150;
        for (int c = 0; c < 4; c++) begin
          int r = rnd_range(0, 99);
          out_target[c] = r < 8 ? 0 : (r < 35 ? rnd_range(1, 3) : 15);
        end
      end
      if (traffic_regs && cyc >= next_reg) begin
        next_reg = cyc + 500;
        reg_read(R_STATUS, st);
        if (st[0] !== 1'b1 || st[1] !== 1'b0 || st[15:8] > 64)
          fail($sformatf("STATUS %08h during traffic", st));
      end
      if (rnd_range(0, 99) < 70)
        if (random_op()) done++;
    end
    for (int c = 0; c < 4; c++) out_target[c] = 15;
    while (probe_holds.size() > 0) begin
      @(tick_done);
      release_probe_holds();
    end
    traffic_active = 0;
  endtask

  task automatic run_random();
    logic [2:0] board = 3'(seed * 5 + 1);
    int shift = 17 + (seed * 11) % 30;
    start_run(board, shift);
    reg_write(R_IRQ_ENABLE, 32'h40);
    resp_delay_min = 1;
    resp_delay_max = 24;
    dirty_percent = 30;
    grant_excl_percent = 25;
    build_pools(3, 11, 4, 6);
    traffic_run = 1;
    traffic_regs = 1;
    random_traffic(5000);
    wait_quiet(10000, "random traffic");
    check_counters("random");
    reg_expect(R_STATUS, 32'h0000_FF03, 32'h1, "STATUS after random traffic");
    reg_expect(R_IRQ_STATUS, 32'hFF, err_other > 0 ? 32'h40 : 32'h0, "IRQ_STATUS after random traffic");
    if (err_other > 0) check_irq(1, "RESP enabled");
    expect_errors(0, err_other, "random traffic");
  endtask

  // core reset in mid-transaction
  task automatic resets_mid_transaction();
    string kinds[14] = '{"a read waiting for memory data", "a read waiting for probe responses",
                         "a read waiting for its acknowledgement", "a write back waiting for MEM_WR",
                         "an RDC miss waiting for the home", "an RDC miss waiting for its acknowledgement",
                         "an RDC hit waiting for its acknowledgement", "a home probe waiting for the sockets",
                         "a memory probe waiting for the boards", "a memory probe waiting on a read",
                         "an eviction waiting for its flush", "an eviction waiting for MEM_WR",
                         "an install waiting for a way", "full output queues"};
    logic [51:0] a;
    logic [51:0] r;
    send_item s;
    txn_c e;
    longint flushes_prior;
    longint start;
    for (int k = 0; k < 14; k++) begin
      fresh(3'd3, 33);
      resp_delay_min = 2;
      resp_delay_max = 4;
      dirty_percent = 30;
      a = line_addr(model.board_id, 90 + k, 7, 0);
      r = line_addr(remote_home(k), 90 + k, 8, 0);
      case (k)
        0, 2: begin
          s = push(mk(RD_SH, other_board(k), a), CH_RREQ);
          wait_sent(s, kinds[k]);
          if (s.txn != null) begin
            if (k == 0) s.txn.hold_mem = 1;
            else s.txn.hold_ack = 1;
          end
          if (k == 0) wait_txn_exec(s, 200, kinds[k]);
          else wait_final(s, 300, kinds[k]);
        end
        1: begin
          step_board(RD_SH, other_board(1), a);
          s = push(mk(RD_EX, other_board(2), a), CH_RREQ, 0, 1);
          wait_txn_exec(s, 200, kinds[k]);
        end
        3: begin
          step_board(RD_EX, other_board(3), a);
          s = push(mk(WB, other_board(3), a), CH_RREQ);
          wait_sent(s, kinds[k]);
          if (s.txn != null) s.txn.hold_mem = 1;
          wait_txn_exec(s, 200, kinds[k]);
        end
        4, 5: begin
          s = push(mk(RD_EX, 8, r), CH_LREQ, 0, k == 4);
          wait_sent(s, kinds[k]);
          if (s.txn != null && k == 5) s.txn.hold_ack = 1;
          if (k == 4) wait_txn_exec(s, 200, kinds[k]);
          else wait_final(s, 300, kinds[k]);
        end
        6: begin
          step_socket(RD_SH, 8, r);
          s = push(mk(RD_SH, 9, r), CH_LREQ);
          wait_sent(s, kinds[k]);
          if (s.txn != null) s.txn.hold_ack = 1;
          wait_final(s, 300, kinds[k]);
        end
        7: begin
          s = push(mk(PRB_INV, model.home_of(r), r), CH_RPRB, 0, 1);
          wait_txn_exec(s, 200, kinds[k]);
        end
        8: begin
          step_board(RD_EX, other_board(4), a);
          s = push(mk(PRB_INV, UNIT_MEMORY, a), CH_LPRB, 0, 1);
          wait_txn_exec(s, 200, kinds[k]);
        end
        9: begin
          s = push(mk(RD_EX, other_board(5), a), CH_RREQ);
          wait_sent(s, kinds[k]);
          if (s.txn != null) s.txn.hold_ack = 1;
          wait_final(s, 300, kinds[k]);
          void'(push(mk(PRB_SH, UNIT_MEMORY, a), CH_LPRB));
          wait_cycles(20);
        end
        10, 11: begin
          fill_dir_set(90 + k, 10, 8, 0);
          force_dirty = k == 11;
          flushes_prior = model.c_flushes;
          void'(push(mk(RD_SH, other_board(6), line_addr(model.board_id, 90 + k, 30, 0)), CH_RREQ));
          wait_flush(flushes_prior, 300, kinds[k]);
          e = eviction_of_sector(model.last_flush_sector);
          if (e != null) begin
            if (k == 10) e.hold = 1;
            else e.hold_mem = 1;
          end
          start = cyc;
          while (k == 11 && e != null && !e.sent_to[UNIT_MEMORY] && cyc - start < 200) @(tick_done);
          force_dirty = 0;
        end
        12: begin
          for (int i = 0; i < 8; i++) begin
            s = push(mk(RD_EX, other_board(i), line_addr(model.board_id, 90 + k, 40 + i, 0)), CH_RREQ, 0, 1);
            wait_txn_exec(s, 200, kinds[k]);
          end
          s = push(mk(RD_SH, other_board(1), a), CH_RREQ, 0, 1);
          wait_txn_exec(s, 200, kinds[k]);
        end
        default: begin
          for (int c = 0; c < 4; c++) out_target[c] = 0;
          for (int i = 0; i < 12; i++) begin
            void'(push(mk(RD_SH, 8 + i % 2, line_addr(remote_home(i), 90 + i, 9, 0)), CH_LREQ));
            void'(push(mk(RD_EX, other_board(i), line_addr(model.board_id, 90 + i, 9, 0)), CH_RREQ));
          end
          wait_cycles(150);
        end
      endcase
      wait_cycles(3);
      $display("core reset during %s", kinds[k]);
      core_reset();
      for (int c = 0; c < 4; c++) out_target[c] = 15;
      set_config(3'd3, 33);
      reg_expect(R_STATUS, 32'h0000_FF03, 32'h1, $sformatf("STATUS after a core reset during %s", kinds[k]));
      step_board(RD_EX, other_board(k + 1), a);
      step_socket(RD_SH, 8, r);
      step_memory(PRB_SH, a);
      step_home(PRB_INV, r);
    end
  endtask

  // each reset alone in mid-traffic

  task automatic run_resets();
    logic [31:0] d;
    logic [127:0] out;
    logic [3:0] cap;
    resp_item late[$];
    send_item s1;
    axi_op op;
    bit tdo;
    start_run(3'd3, 33);
    traffic_bogus = 0;
    resp_delay_min = 1;
    resp_delay_max = 16;
    dirty_percent = 30;
    build_pools(3, 10, 4, 6);
    traffic_run = 1;
    traffic_regs = 0;
    fork
      random_traffic(100000);
    join_none
    wait_cycles(800);

    // control reset: the pipeline goes on
    #(0.21);
    ctrl_rst_n = 1'b0;
    wait_cycles(6);
    op = new();
    op.addr = R_CONFIG;
    axi_q.push_back(op);
    wait_cycles(10);
    #(0.33);
    ctrl_rst_n = 1'b1;
    err_ce = 0;
    err_other = 0;
    while (!op.done) @(tick_done);
    if (op.data !== config_value) fail($sformatf("CONFIG %08h after a control reset, expected %08h", op.data, config_value));
    reg_expect(R_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after control reset");
    reg_expect(R_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after control reset");
    reg_expect(R_ERR_INFO, 32'hFFFF_FFFF, 32'h0, "ERR_INFO after control reset");
    reg_expect(R_ERR_INJECT, 32'hFFFF_FFFF, 32'h0, "ERR_INJECT after control reset");
    reg_read(R_COUNT0, d);
    if (d > 32'(model.c_lookups)) fail($sformatf("COUNT0 %0d after a control reset exceeds %0d lookups", d, model.c_lookups));
    if (irq !== 1'b0) fail("irq high after control reset");
    wait_cycles(600);

    // TAP reset: access right after it, traffic untouched
    @(negedge tap_tck);
    #(3.1);
    tap_trst_n = 1'b0;
    #(27.0);
    tap_trst_n = 1'b1;
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_dr(32, '0, out);
    if (out[31:0] !== 32'h0D15_0001) fail($sformatf("IDCODE %08h right after a TAP reset", out[31:0]));
    tap_ir(4'h1, cap);
    if (cap !== 4'b0101) fail($sformatf("IR capture %b after a TAP reset", cap));
    wait_cycles(400);

    // core reset: late responses are dropped
    traffic_run = 0;
    while (traffic_active) @(tick_done);
    foreach (pool[i]) if (!pool[i].bogus && pool[i].m.src != UNIT_MEMORY && late.size() < 6) late.push_back(pool[i]);
    #(0.17);
    core_rst_n = 1'b0;
    wait_cycles(5);
    op = new();
    op.addr = R_STATUS;
    axi_q.push_back(op);
    wait_cycles(10);
    #(0.23);
    core_rst_n = 1'b1;
    hold_all = 0;
    pool.delete();
    model.reset_core();
    for (int c = 0; c < 5; c++) first_credit[c] = -1;
    s1 = push(mk(RD_SH, 1, line_addr(3'd0, 77, 5, 0)), CH_RREQ);
    while (!op.done) @(tick_done);
    wait_links();
    if (s1.t_sent != first_credit[CH_RREQ] + 1)
      fail($sformatf("first request after core reset sent at %0d, first credit at %0d", s1.t_sent, first_credit[CH_RREQ]));
    reg_expect(R_CONFIG, 32'hFFFF_FFFF, 32'h0000_2800, "CONFIG after core reset");
    wait_quiet(2000, "first request after core reset");
    foreach (late[i]) begin
      resp_item r = new();
      r.m = late[i].m;
      r.bogus = 1;
      r.t_ready = cyc + 1 + i;
      r.seq = resp_seq++;
      pool.push_back(r);
      model.c_dropped++;
      err_other++;
    end
    if (late.size() == 0) $display("note: no response was in flight at the core reset");
    wait_quiet(2000, "late responses");
    expect_errors(0, err_other, "late responses after core reset");
    if (late.size() > 0) begin
      expect_log(E_RESP, 0, 0, "late response");
      reg_expect(R_IRQ_STATUS, 32'h40, 32'h40, "IRQ_STATUS after late responses");
    end

    resets_mid_transaction();

    // traffic again, then the counters from a clear
    set_config(3'd3, 33);
    build_pools(3, 10, 4, 6);
    traffic_run = 1;
    random_traffic(400);
    wait_quiet(6000, "traffic after resets");
    reg_write(R_COUNT_CTRL, 32'h1);
    model.clear_counts();
    random_traffic(300);
    wait_quiet(6000, "traffic after counter clear");
    check_counters("resets");
  endtask

  // late responses and the tag epoch

  send_item fillers[$];

  // held requests in the lowest entries, so that the next transaction takes entry count
  task automatic hold_fillers(int count, int set);
    fillers.delete();
    for (int i = 0; i < count; i++) begin
      fillers.push_back(push(mk(RD_SH, 8 + i % 2, line_addr(remote_home(i), set + i, 3, 0)), CH_LREQ, 0, 1));
      wait_txn_exec(fillers[$], 200, "held request");
    end
  endtask

  function automatic void release_fillers();
    foreach (fillers[i]) if (fillers[i].txn != null) release_txn(fillers[i].txn, cyc + 2 + i);
  endfunction

  // requests still in flight when a reset comes
  task automatic traffic_burst(int set);
    for (int i = 0; i < 4; i++) begin
      void'(push(mk(i % 2 ? RD_EX : RD_SH, other_board(i + 2), line_addr(model.board_id, set + i, 4, 0)), CH_RREQ));
      void'(push(mk(RD_SH, 8 + i % 2, line_addr(remote_home(i + 1), set + i, 5, 0)), CH_LREQ));
    end
    wait_cycles(12);
  endtask

  function automatic bit held_response(txn_c x, int unit, output msg_t m);
    foreach (pool[i])
      if (pool[i].txn == x && !pool[i].ack && int'(pool[i].m.src) == unit) begin
        m = pool[i].m;
        return 1;
      end
    return 0;
  endfunction

  task automatic read_count(int index, output logic [31:0] value);
    reg_read(R_COUNT0 + 16'(4 * index), value);
  endtask

  // the response from before the reset reaches the entry ahead of the new transaction's own
  task automatic deliver_late(msg_t late, txn_c x, string name);
    logic [31:0] dropped_first;
    logic [31:0] dropped_then;
    bit completed;
    clear_errors();
    read_count(14, dropped_first);
    $display("%s: %s sent before the core reset, txn %0d now holds entry %0d with tid %0d", name, msg_text(late),
             x.id, x.tag, model.full_tag(x.tag));
    send_bogus(late);
    model.c_dropped++;
    err_other++;
    wait_cycles(40);
    expect_that(!x.final_seen, name, $sformatf("txn %0d (%s) completed on the response from before the core reset",
                                               x.id, msg_text(x.m)));
    expect_errors(0, err_other, name);
    expect_log(E_RESP, 0, 0, name);
    reg_expect(R_IRQ_STATUS, 32'hFF, 32'h40, $sformatf("%s: IRQ_STATUS", name));
    read_count(14, dropped_then);
    expect_that(dropped_then == dropped_first + 1, name,
                $sformatf("COUNT14 went from %0d to %0d, one drop expected", dropped_first, dropped_then));

    // the same entry and responder in every other epoch
    completed = x.final_seen;
    clear_errors();
    for (int e = 0; e < model.epoch_count(); e++) begin
      msg_t m = late;
      if (e == model.expected_epoch() || e == int'(late.tid) >> model.index_bits) continue;
      m.tid = 8'((e << model.index_bits) | x.tag);
      send_bogus(m);
      model.c_dropped++;
      err_other++;
    end
    wait_cycles(20);
    expect_that(completed || !x.final_seen, name, $sformatf("txn %0d (%s) completed on a response of another epoch",
                                                            x.id, msg_text(x.m)));
    expect_errors(0, err_other, name);
  endtask

  // a read's memory data held across a core reset, and a read after it in the same entry
  task automatic late_memory_data(int fill);
    string name = "late RSP_DATA from the memory controller";
    logic [51:0] a = line_addr(model.board_id, 20, 1, 0);
    send_item old_read;
    send_item new_read;
    msg_t late;
    int index;
    $display("scenario %s", name);
    hold_fillers(fill, 30);
    old_read = push(mk(RD_SH, other_board(1), a), CH_RREQ);
    wait_sent(old_read, name);
    if (old_read.txn == null) return;
    old_read.txn.hold_mem = 1;
    wait_txn_exec(old_read, 200, name);
    index = old_read.txn.tag;
    traffic_burst(40);
    if (!held_response(old_read.txn, UNIT_MEMORY, late)) begin
      fail($sformatf("%s: no memory data held for txn %0d", name, old_read.txn.id));
      return;
    end

    fresh(3'd2, 40);
    hold_fillers(fill, 30);
    new_read = push(mk(RD_SH, other_board(2), a), CH_RREQ);
    wait_sent(new_read, name);
    if (new_read.txn == null) return;
    new_read.txn.hold_mem = 1;
    wait_txn_exec(new_read, 200, name);
    if (new_read.txn.tag != index)
      fail($sformatf("%s: the read after the reset took entry %0d, not %0d, so the case was not reached", name,
                     new_read.txn.tag, index));
    else
      deliver_late(late, new_read.txn, name);
    release_memory(new_read.txn, cyc + 2);
    wait_final(new_read, 300, name);
    expect_that(new_read.txn.t_final > new_read.txn.t_data, name, "final response ahead of the read's own memory data");
    release_fillers();
    wait_quiet(3000, name);
  endtask

  // a memory probe's answer from a board held across a core reset, and a probe after it in the same entry
  task automatic late_probe_answer(int fill);
    string name = "late RSP_ACK from a board";
    logic [51:0] a = line_addr(model.board_id, 21, 2, 0);
    int board = other_board(3);
    send_item old_probe;
    send_item new_probe;
    msg_t late;
    int index;
    $display("scenario %s", name);
    step_board(RD_EX, board, a);
    hold_fillers(fill, 50);
    old_probe = push(mk(PRB_INV, UNIT_MEMORY, a), CH_LPRB, 0, 1);
    wait_txn_exec(old_probe, 200, name);
    if (old_probe.txn == null) return;
    index = old_probe.txn.tag;
    traffic_burst(60);
    if (!held_response(old_probe.txn, board, late)) begin
      fail($sformatf("%s: no answer from board %0d held for txn %0d", name, board, old_probe.txn.id));
      return;
    end

    fresh(3'd2, 40);
    step_board(RD_EX, board, a);
    hold_fillers(fill, 50);
    new_probe = push(mk(PRB_INV, UNIT_MEMORY, a), CH_LPRB, 0, 1);
    wait_txn_exec(new_probe, 200, name);
    if (new_probe.txn == null) return;
    if (new_probe.txn.tag != index)
      fail($sformatf("%s: the probe after the reset took entry %0d, not %0d, so the case was not reached", name,
                     new_probe.txn.tag, index));
    else
      deliver_late(late, new_probe.txn, name);
    release_txn(new_probe.txn, cyc + 2);
    wait_final(new_probe, 300, name);
    expect_that(new_probe.txn.t_final > new_probe.txn.t_answered[board], name, "RSP_ACK ahead of the board's own answer");
    release_fillers();
    wait_quiet(3000, name);
  endtask

  // two core resets close together, then single ones until the epoch has wrapped
  task automatic back_to_back_resets();
    string name = "back-to-back core resets";
    int wraps = 0;
    int last;
    $display("scenario %s", name);
    traffic_burst(80);
    @(tick_done);
    #(0.13);
    core_rst_n = 1'b0;
    repeat (30) @(posedge core_clk);
    #(0.29);
    core_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    #(0.31);
    core_rst_n = 1'b0;
    repeat (6) @(posedge core_clk);
    #(0.29);
    core_rst_n = 1'b1;
    hold_all = 0;
    pool.delete();
    model.reset_core();
    wait_links();
    $display("%s: tags in epoch %0d", name, model.expected_epoch());
    set_config(3'd2, 40);
    step_board(RD_SH, other_board(4), line_addr(model.board_id, 90, 6, 0));
    step_socket(RD_EX, 8, line_addr(remote_home(2), 91, 6, 0));

    for (int i = 1; i <= model.epoch_count() && wraps == 0; i++) begin
      last = model.epoch;
      fresh(3'd2, 40);
      if (model.epoch < last) wraps++;
      step_board(RD_EX, other_board(i), line_addr(model.board_id, 92, 6, 0));
      $display("%s: %0d more, tags in epoch %0d", name, i, model.expected_epoch());
    end
    if (!model.epoch_fixed) expect_that(wraps == 1, name, "the epoch did not wrap");
  endtask

  // a read's memory data held across a control reset is still counted
  task automatic control_reset_alone();
    string name = "control reset alone";
    send_item held;
    $display("scenario %s", name);
    if (model.epoch == 0) fresh(3'd2, 40);
    held = push(mk(RD_SH, other_board(5), line_addr(model.board_id, 100, 7, 0)), CH_RREQ);
    wait_sent(held, name);
    if (held.txn == null) return;
    held.txn.hold_mem = 1;
    wait_txn_exec(held, 200, name);
    traffic_burst(101);
    #(0.21);
    ctrl_rst_n = 1'b0;
    wait_cycles(10);
    #(0.33);
    ctrl_rst_n = 1'b1;
    err_ce = 0;
    err_other = 0;
    release_memory(held.txn, cyc + 2);
    wait_quiet(3000, name);
    expect_that(held.txn.final_seen && held.txn.t_final > held.txn.t_data, name,
                "read not completed by its memory data from before the control reset");
    reg_expect(R_ERR_COUNT, 32'hFFFF_FFFF, 32'h0, $sformatf("%s: ERR_COUNT", name));
    step_board(RD_SH, other_board(6), line_addr(model.board_id, 105, 7, 0));
  endtask

  // a reset of both ports in mid-traffic, as at power-on
  task automatic both_resets();
    string name = "both resets together";
    $display("scenario %s", name);
    // from a nonzero epoch, so that the clear shows in the tags
    if (model.epoch == 0) fresh(3'd2, 40);
    traffic_burst(110);
    @(tick_done);
    #(0.13);
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    #(0.29);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    hold_all = 0;
    pool.delete();
    model.reset_core();
    err_ce = 0;
    err_other = 0;
    wait_links();
    set_config(3'd2, 40);
    step_board(RD_SH, other_board(1), line_addr(model.board_id, 115, 8, 0));
    step_socket(RD_SH, 9, line_addr(remote_home(3), 116, 8, 0));
  endtask

  // The core registers leave reset at the third edge after the port rises, and the fourth is the first at
  // which they take a message. The slice holds no credit yet, so a response there is PROTO, not RESP.
  task automatic response_after_reset();
    string name = "response in the first cycle after a core reset";
    send_item old_read;
    msg_t late;
    $display("scenario %s", name);
    old_read = push(mk(RD_SH, other_board(2), line_addr(model.board_id, 120, 9, 0)), CH_RREQ);
    wait_sent(old_read, name);
    if (old_read.txn == null) return;
    old_read.txn.hold_mem = 1;
    wait_txn_exec(old_read, 200, name);
    if (!held_response(old_read.txn, UNIT_MEMORY, late)) begin
      fail($sformatf("%s: no memory data held for txn %0d", name, old_read.txn.id));
      return;
    end
    clear_errors();
    @(tick_done);
    #(0.13);
    core_rst_n = 1'b0;
    repeat (6) @(posedge core_clk);
    #(0.29);
    core_rst_n = 1'b1;
    stray_response = late;
    stray_edge = cyc + 4;
    hold_all = 0;
    pool.delete();
    model.reset_core();
    err_other++;
    prsp_proto++;
    wait_links();
    stray_edge = -1;
    expect_errors(0, err_other, name);
    expect_log(E_PROTO, 0, 0, name);
    reg_expect(R_IRQ_STATUS, 32'hFF, 32'h80, $sformatf("%s: IRQ_STATUS", name));
    set_config(3'd2, 40);
    step_board(RD_SH, other_board(3), line_addr(model.board_id, 120, 9, 0));
  endtask

  task automatic run_late_response();
    start_run(3'd2, 40);
    resp_delay_min = 2;
    resp_delay_max = 6;
    dirty_percent = 0;
    late_memory_data(3);
    late_probe_answer(5);
    control_reset_alone();
    back_to_back_resets();
    both_resets();
    response_after_reset();

    // the counters from a clear, since a control reset clears them
    reg_write(R_COUNT_CTRL, 32'h1);
    model.clear_counts();
    for (int i = 0; i < 6; i++) begin
      void'(push(mk(i % 2 ? RD_EX : RD_SH, other_board(i), line_addr(model.board_id, 130 + i, 10, 0)), CH_RREQ));
      void'(push(mk(RD_SH, 8 + i % 2, line_addr(remote_home(i), 130 + i, 11, 0)), CH_LREQ));
    end
    wait_quiet(3000, "traffic after the resets");
    check_counters("late_response");
  endtask


  // TAP and memory BIST
  task automatic bist_start();
    logic [3:0] cap;
    logic [127:0] out;
    tap_ir(4'h2, cap);
    tap_dr(1, 128'h1, out);
  endtask

  // Each STATUS read is sampled between its request and its data, so the window from the data of the first
  // read that shows the run to the request of the last one lies inside the run.
  realtime running_from_ns;
  realtime running_to_ns;

  task automatic bist_wait_done(longint start, output longint done_cycle, input int timeout);
    logic [31:0] st;
    bit seen_running = 0;
    realtime asked;
    do begin
      asked = $realtime;
      reg_read(R_STATUS, st);
      if (st[1]) begin
        if (!seen_running) running_from_ns = $realtime;
        running_to_ns = asked;
        seen_running = 1;
      end
      if (cyc - start > timeout) begin
        fail($sformatf("BIST still running after %0d cycles", timeout));
        break;
      end
    end while (st[1] || !seen_running);
    done_cycle = cyc;
  endtask

  task automatic bist_status(bit done, bit pass, string what);
    logic [3:0] cap;
    logic [127:0] out;
    tap_ir(4'h3, cap);
    tap_dr(110, '0, out);
    if (out[0] !== done || out[1] !== pass || (pass && out[109:2] !== '0))
      fail($sformatf("%s: BIST_STATUS done %b pass %b fail %03h addresses %024h", what, out[0], out[1], out[13:2],
                     out[109:14]));
  endtask

  // one message more than the credits on a full queue
  task automatic send_extra(int c);
    send_item extra = new();
    extra.m = mk(c == CH_LPRB ? PRB_INV : RD_SH, c == CH_LPRB ? UNIT_MEMORY : (c == CH_LREQ ? 9 : other_board(6)),
                 line_addr(c == CH_LREQ ? remote_home(6) : model.board_id, 44 + c, 9, 0));
    if (c == CH_RPRB) extra.m = mk(PRB_INV, remote_home(6), line_addr(remote_home(6), 44 + c, 9, 0));
    extra.chan = c;
    extra.bad = 1;
    extra.no_credit = 1;
    if (in_credit[c] != 0) fail($sformatf("channel %0d: queue not full while BIST runs", c));
    sendq[c].add(extra);
    err_other++;
    wait_cycles(4);
  endtask

  task automatic run_bist();
    logic [3:0] cap;
    logic [127:0] out;
    longint done_cycle;
    longint start;
    logic [31:0] st;
    send_item held[$];
    send_item queued[$];
    send_item probes[$];
    longint ret_l;
    longint ret_r;
    longint ret_p;
    longint ret_m;
    bit tdo;
    start_run(3'd1, 40);
    resp_delay_min = 2;
    resp_delay_max = 8;

    // IDCODE, IR capture, BYPASS
    tap_step(0, 0, tdo);
    tap_dr(32, '0, out);
    if (out[31:0] !== 32'h0D15_0001) fail($sformatf("IDCODE after reset %08h", out[31:0]));
    tap_ir(4'h1, cap);
    if (cap !== 4'b0101) fail($sformatf("IR capture %b", cap));
    tap_dr(32, '0, out);
    if (out[31:0] !== 32'h0D15_0001) fail($sformatf("IDCODE %08h", out[31:0]));
    for (int i = 0; i < 4; i++) begin
      logic [3:0] code[4] = '{4'hF, 4'h0, 4'h7, 4'hC};
      tap_ir(code[i], cap);
      tap_dr(12, 128'hA5C, out);
      if (out[11:0] !== 12'h4B8) fail($sformatf("BYPASS with IR %h shifted out %03h", code[i], out[11:0]));
    end
    tap_reset_tms();
    tap_dr(32, '0, out);
    if (out[31:0] !== 32'h0D15_0001) fail($sformatf("IDCODE after Test-Logic-Reset %08h", out[31:0]));
    tap_paths();
    bist_status(0, 0, "flushes_prior any run");

    // a run from the TAP
    for (int i = 0; i < 8; i++) step_board(RD_SH, other_board(i), line_addr(model.board_id, i, 3, 0));
    bist_start();
    start = tap_update_cycle;
    bist_wait_done(start, done_cycle, 40000);
    model.clear_arrays();
    $display("FIGURE bist_cycles %0d", done_cycle - start);
    $display("FIGURE march_start_ns %0.3f", running_from_ns);
    $display("FIGURE march_end_ns %0.3f", running_to_ns);
    if (done_cycle - start > 40000) fail("BIST over 40,000 cycles");
    bist_status(1, 1, "after a run");
    for (int i = 0; i < 8; i++) step_board(RD_EX, other_board(i + 1), line_addr(model.board_id, i, 3, 0));

    // DR-9: a run started with traffic in flight
    for (int i = 0; i < 3; i++) begin
      held.push_back(push(mk(RD_SH, other_board(i), line_addr(model.board_id, 20 + i, 4, 0)), CH_RREQ, 0, 1));
      held.push_back(push(mk(RD_SH, 8 + i % 2, line_addr(remote_home(i), 20 + i, 5, 0)), CH_LREQ, 0, 1));
    end
    foreach (held[i]) wait_txn_exec(held[i], 300, "request in flight at BIST start");
    bist_start();
    start = tap_update_cycle;
    do reg_read(R_STATUS, st); while (!st[1] && cyc - start < 2000);
    if (!st[1]) fail("STATUS does not show BIST running");
    for (int i = 0; i < 3; i++) begin
      queued.push_back(push(mk(RD_SH, 8 + i % 2, line_addr(remote_home(i), 30 + i, 6, 0)), CH_LREQ));
      queued.push_back(push(mk(RD_EX, other_board(i), line_addr(model.board_id, 30 + i, 7, 0)), CH_RREQ));
    end
    queued.push_back(push(mk(RD_SH, 8, line_addr(remote_home(5), 35, 6, 0)), CH_LREQ));
    queued.push_back(push(mk(RD_SH, other_board(5), line_addr(model.board_id, 35, 7, 0)), CH_RREQ));

    // probes still issue while the run waits for the drain
    probes.push_back(push(mk(PRB_INV, model.home_of(line_addr(remote_home(4), 34, 8, 0)), line_addr(remote_home(4), 34, 8, 0)), CH_RPRB));
    probes.push_back(push(mk(PRB_SH, UNIT_MEMORY, line_addr(model.board_id, 34, 8, 0)), CH_LPRB));
    foreach (probes[i]) wait_final(probes[i], 400, "probe while BIST waits for the drain");

    // both request queues full, then one message more on each without a credit
    wait_cycles(20);
    for (int c = 0; c < 4; c += 2) send_extra(c);
    ret_l = in_returned[CH_LREQ];
    ret_r = in_returned[CH_RREQ];
    wait_cycles(100);
    foreach (held[i]) if (held[i].txn != null) release_txn(held[i].txn, cyc + 1 + i);
    foreach (held[i]) wait_final(held[i], 400, "request in flight at BIST start");
    model.clear_arrays();

    // once the held work has closed the march runs, and every issue stops: the probe queues fill too
    begin
      longint since = cyc;
      bit open;
      do begin
        @(tick_done);
        open = 0;
        foreach (held[i]) if (held[i].txn != null && !model.txn_closed(held[i].txn)) open = 1;
      end while (open && cyc - since < 400);
    end
    wait_cycles(40);
    for (int i = 0; i < 4; i++) begin
      logic [51:0] a = line_addr(remote_home(i), 36 + i, 8, 0);
      queued.push_back(push(mk(PRB_SH, model.home_of(a), a), CH_RPRB));
    end
    for (int i = 0; i < 4; i++)
      queued.push_back(push(mk(PRB_SH, UNIT_MEMORY, line_addr(model.board_id, 40 + i, 8, 0)), CH_LPRB));
    wait_cycles(20);
    for (int c = 1; c < 4; c += 2) send_extra(c);
    ret_p = in_returned[CH_RPRB];
    ret_m = in_returned[CH_LPRB];
    do begin
      reg_read(R_STATUS, st);
      if (st[1]) begin
        if (in_returned[CH_LREQ] != ret_l || in_returned[CH_RREQ] != ret_r || in_returned[CH_RPRB] != ret_p ||
            in_returned[CH_LPRB] != ret_m)
          fail("credit returned for a queued message while BIST runs");
        foreach (queued[i]) if (queued[i].txn != null && queued[i].txn.executed)
          fail("queued message issued while BIST runs");
      end
    end while (st[1] && cyc - start < 40000);
    wait_quiet(3000, "queued messages after BIST");
    expect_errors(0, err_other, "messages without a credit while BIST runs");
    bist_status(1, 1, "run with traffic in flight");

    // TAP reset during a run
    bist_start();
    start = tap_update_cycle;
    wait_cycles(1500);
    reg_read(R_STATUS, st);
    if (!st[1]) fail("BIST not running 1500 cycles after its start");
    #(1.3);
    tap_trst_n = 1'b0;
    #(31.0);
    tap_trst_n = 1'b1;
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    start = cyc;
    do reg_read(R_STATUS, st); while (st[1] && cyc - start < 3000);
    if (st[1]) fail("BIST still running after a TAP reset");
    model.clear_arrays();
    bist_status(0, 0, "after a TAP reset during a run");
    for (int i = 0; i < 6; i++) step_socket(i % 2 ? RD_EX : RD_SH, 8 + i % 2, line_addr(remote_home(i), 40 + i, 9, 0));
    bist_start();
    start = tap_update_cycle;
    bist_wait_done(start, done_cycle, 40000);
    model.clear_arrays();
    bist_status(1, 1, "run after a TAP reset");
    for (int i = 0; i < 4; i++) step_board(RD_SH, other_board(i), line_addr(model.board_id, 40 + i, 9, 0));
    check_counters("bist");
  endtask

  // core reset with the ports driven

  // A core reset alone with transactions open and the crossbar inputs driven through the reset window. The
  // third edge after the release falls on a control edge or between two, as on_control_edge says.
  task automatic core_reset_ports(bit on_control_edge);
    string name = "core_reset_ports, third edge after the release between two control edges";
    logic [2:0] board = on_control_edge ? 3'd5 : 3'd6;
    int shift = on_control_edge ? 29 : 35;
    logic [31:0] written = {18'd0, 6'(shift), 5'd0, board};
    int caps[4] = '{3, 2, 1, 6};
    logic [31:0] counts_before[16];
    logic [31:0] counts_after[16];
    logic [51:0] a;
    logic [51:0] owned[2];
    send_item s;
    send_item open[$];
    send_item extra;
    resp_item late[$];
    axi_op write_op;
    msg_t m;
    longint start;
    if (on_control_edge) name = "core_reset_ports, third edge after the release on a control edge";
    $display("scenario %s", name);
    fresh(3'd3, 33);
    reg_write(R_IRQ_ENABLE, 32'hFF);
    clear_errors();
    resp_delay_min = 2;
    resp_delay_max = 6;
    dirty_percent = 0;

    // transactions left open: a board's answer to a memory probe, a home's data, memory data and an
    // acknowledgement
    a = line_addr(model.board_id, 140, 3, 0);
    step_board(RD_EX, other_board(1), a);
    open.push_back(push(mk(PRB_INV, UNIT_MEMORY, a), CH_LPRB, 0, 1));
    open.push_back(push(mk(RD_SH, 8, line_addr(remote_home(2), 141, 3, 0)), CH_LREQ, 0, 1));
    s = push(mk(RD_SH, other_board(2), line_addr(model.board_id, 142, 3, 0)), CH_RREQ);
    wait_sent(s, name);
    if (s.txn != null) s.txn.hold_mem = 1;
    open.push_back(s);
    s = push(mk(RD_EX, other_board(3), line_addr(model.board_id, 143, 3, 0)), CH_RREQ);
    wait_sent(s, name);
    if (s.txn != null) s.txn.hold_ack = 1;
    open.push_back(s);
    foreach (open[i]) wait_txn_exec(open[i], 300, name);
    wait_final(open[3], 300, name);
    wait_cycles(40);
    foreach (pool[i]) if (!pool[i].bogus && pool[i].txn != null) late.push_back(pool[i]);
    if (late.size() != 4) fail($sformatf("%s: %0d responses held across the reset, expected 4", name, late.size()));
    for (int i = 0; i < 16; i++) read_count(i, counts_before[i]);

    // a message at the last edge before the reset stage acts, which the reset discards
    start = cyc;
    while ((in_credit[CH_RREQ] == 0 || sendq[CH_LREQ].q.size() + sendq[CH_LPRB].q.size() + sendq[CH_RREQ].q.size() +
            sendq[CH_RPRB].q.size() > 0) && cyc - start < 200)
      @(tick_done);
    for (int c = 0; c < 4; c++) out_cap[c] = caps[c];
    @(tick_done);
    #(0.13);
    m = mk(RD_SH, other_board(4), line_addr(model.board_id, 144, 3, 0));
    xb_rreq_valid = 1'b1;
    xb_rreq_data = m;
    core_rst_n = 1'b0;
    reset_noise = 1;

    // CONFIG is presented while the AXI readies are low, so that it is taken at the first edge at which they rise
    wait_cycles(6);
    write_op = new();
    write_op.write = 1;
    write_op.addr = R_CONFIG;
    write_op.data = written;
    axi_q.push_back(write_op);
    repeat (10) @(posedge core_clk);
    #(0.29);
    if ((int'((cyc + 3) % 2) == ctrl_parity) != on_control_edge) begin
      @(posedge core_clk);
      #(0.29);
    end
    if (axi_cur != write_op || axi_awvalid !== 1'b1)
      fail($sformatf("%s: the CONFIG write is not presented when the reset ends", name));
    core_rst_n = 1'b1;

    // a message at the first edge after the reset, for which the bench holds no credit
    stray_chan = CH_LREQ;
    stray_response = mk(RD_SH, 9, line_addr(remote_home(3), 145, 3, 0));
    stray_edge = cyc + 4;
    edge_credits = 1;
    hold_all = 0;
    pool.delete();
    model.reset_core();
    err_other++;
    for (int c = 0; c < 5; c++) first_credit[c] = -1;

    // the readies rise at the first control edge after the third edge, where the core registers leave reset
    start = cyc;
    while (axi_awready !== 1'b1 && cyc - start < 20) @(tick_done);
    if (core_edges_high != (on_control_edge ? 5 : 4))
      fail($sformatf("%s: AXI readies rose at the edge %0d after the port, expected %0d", name, core_edges_high,
                     on_control_edge ? 5 : 4));
    while (!write_op.done && cyc - start < 300) @(tick_done);
    if (!write_op.done) fail($sformatf("%s: the CONFIG write was not taken after the reset", name));
    else $display("%s: CONFIG written %0d cycles after the port rose", name, cyc - start);
    model.board_id = board;
    model.home_shift = shift;
    config_value = written;
    reg_expect(R_CONFIG, 32'hFFFF_FFFF, written, $sformatf("%s: CONFIG written at the first ready edge", name));

    // nothing that the window carried is counted, queued, logged or credited
    for (int i = 0; i < 16; i++) begin
      read_count(i, counts_after[i]);
      if (counts_after[i] != counts_before[i])
        fail($sformatf("%s: COUNT%0d went from %0d to %0d across the reset", name, i, counts_before[i], counts_after[i]));
    end
    wait_links();
    stray_edge = -1;
    stray_chan = CH_PRSP;
    edge_credits = 0;
    reset_noise = 0;
    wait_cycles(20);
    for (int c = 0; c < 5; c++)
      if (in_returned[c] != depth[c])
        fail($sformatf("%s: channel %0d granted %0d credits after initialization, expected %0d", name, c,
                       in_returned[c], depth[c]));
    expect_errors(0, err_other, $sformatf("%s: message at the first edge after the reset", name));
    expect_log(E_PROTO, 0, 0, name);
    reg_expect(R_IRQ_STATUS, 32'hFF, 32'h80, $sformatf("%s: IRQ_STATUS", name));
    reg_write(R_COUNT_CTRL, 32'h1);
    model.clear_counts();

    // two lines held by boards, for memory probes below
    owned[0] = line_addr(model.board_id, 150, 4, 0);
    owned[1] = line_addr(model.board_id, 151, 4, 0);
    void'(push(mk(RD_EX, other_board(1), owned[0]), CH_RREQ));
    void'(push(mk(RD_EX, other_board(2), owned[1]), CH_RREQ));
    wait_quiet(2000, name);

    // more messages than credits on every output channel, and the local request queue full
    for (int i = 0; i < 2; i++) void'(push(mk(PRB_INV, UNIT_MEMORY, owned[i]), CH_LPRB));
    for (int i = 0; i < 12; i++) void'(push(mk(RD_SH, 8 + i % 2, line_addr(remote_home(i), 160 + i, 4, 0)), CH_LREQ));
    for (int i = 0; i < 4; i++) begin
      a = line_addr(remote_home(i + 2), 180 + i, 4, 0);
      void'(push(mk(PRB_SH, model.home_of(a), a), CH_RPRB));
    end
    wait_cycles(300);
    for (int c = 0; c < 4; c++)
      if (out_sent[c] != caps[c])
        fail($sformatf("%s: output channel %0d sent %0d messages on exactly %0d credits", name, c, out_sent[c], caps[c]));
    if (in_credit[CH_LREQ] != 0 || sendq[CH_LREQ].q.size() == 0)
      fail($sformatf("%s: the local request queue did not fill", name));
    extra = new();
    extra.m = mk(RD_SH, 8, line_addr(remote_home(5), 190, 4, 0));
    extra.chan = CH_LREQ;
    extra.bad = 1;
    extra.no_credit = 1;
    sendq[CH_LREQ].add_front(extra);
    err_other++;
    wait_cycles(30);
    expect_errors(0, err_other, $sformatf("%s: message beyond the queue's depth", name));
    for (int c = 0; c < 4; c++) out_cap[c] = -1;
    wait_quiet(4000, name);
    for (int c = 0; c < 4; c++)
      if (out_sent[c] <= caps[c])
        fail($sformatf("%s: output channel %0d had nothing waiting beyond its %0d credits", name, c, caps[c]));

    // the responses held across the reset carry the old epoch
    foreach (late[i]) begin
      send_bogus(late[i].m);
      model.c_dropped++;
      err_other++;
    end
    wait_quiet(2000, name);
    expect_errors(0, err_other, $sformatf("%s: late responses", name));
    expect_log(E_PROTO, 0, 0, $sformatf("%s: first error", name));
    reg_expect(R_IRQ_STATUS, 32'hFF, 32'hC0, $sformatf("%s: IRQ_STATUS after late responses", name));
    check_counters(name);
    step_board(RD_SH, other_board(5), line_addr(model.board_id, 152, 4, 0));
    step_socket(RD_EX, 8, line_addr(remote_home(6), 153, 4, 0));
    step_memory(PRB_SH, owned[0]);
    step_home(PRB_INV, line_addr(remote_home(1), 154, 4, 0));
  endtask

  task automatic run_core_reset_ports();
    start_run(3'd3, 33);
    core_reset_ports(1);
    core_reset_ports(0);
  endtask

  // BIST around resets

  longint bist_length;
  send_item waiting[$];
  logic [51:0] owned_lines[$];
  int owners[$];

  task automatic bist_read(output logic [127:0] status);
    logic [3:0] cap;
    tap_ir(4'h3, cap);
    if (cap !== 4'b0101) fail($sformatf("IR capture %b before a BIST_STATUS scan", cap));
    tap_dr(110, '0, status);
  endtask

  // BIST_STATUS captures zero until done is set
  function automatic void bist_check(logic [127:0] status, bit done, bit pass, logic [11:0] failed, string what);
    if (status[0] !== done || status[1] !== pass || (done && status[13:2] !== failed))
      fail($sformatf("%s: BIST_STATUS done %b pass %b fail %03h, expected done %b pass %b fail %03h", what,
                     status[0], status[1], status[13:2], done, pass, failed));
    if (!done && status[109:0] !== '0)
      fail($sformatf("%s: BIST_STATUS %028h without done", what, status[109:0]));
    for (int macro = 0; macro < 12; macro++)
      if (done && !failed[macro] && status[14 + 8 * macro +: 8] !== 8'h00)
        fail($sformatf("%s: macro %0d passed with a failing address 0x%02h", what, macro, status[14 + 8 * macro +: 8]));
  endfunction

  // The TAP leaves reset at the second TCK edge after tap_trst_n rises, so the third edge moves it to
  // run-test/idle, the first access after the reset. tap_trst_n rises just after a rising edge.
  task automatic tap_reset_release();
    bit d;
    repeat (2) @(posedge tap_tck);
    #(0.1);
    tap_trst_n = 1'b1;
    tap_step(1, 0, d);
    tap_step(1, 0, d);
    tap_step(0, 0, d);
  endtask

  task automatic tap_reset_pulse();
    @(negedge tap_tck);
    #(3.1);
    tap_trst_n = 1'b0;
    tap_reset_release();
  endtask

  // from Test-Logic-Reset, where power-on leaves the TAP, to run-test/idle
  task automatic tap_idle();
    bit d;
    tap_step(0, 0, d);
  endtask

  task automatic wait_bist_running(int timeout, string what);
    logic [31:0] st;
    longint start = cyc;
    do reg_read(R_STATUS, st); while (!st[1] && cyc - start < timeout);
    if (!st[1]) fail($sformatf("%s: STATUS does not show BIST running", what));
  endtask

  task automatic wait_bist_idle(int timeout, string what);
    logic [31:0] st;
    longint start = cyc;
    do reg_read(R_STATUS, st); while (st[1] && cyc - start < timeout);
    if (st[1]) fail($sformatf("%s: BIST still running after %0d cycles", what, timeout));
  endtask

  // a clean run, whose length places the resets below
  task automatic bist_measure();
    longint done_cycle;
    bist_start();
    bist_wait_done(tap_update_cycle, done_cycle, 40000);
    bist_length = done_cycle - tap_update_cycle;
    model.clear_arrays();
    bist_status(1, 1, "clean run");
    $display("BIST run of %0d cycles from its Update-DR to STATUS", bist_length);
  endtask

  // requests on both request inputs, which stay in their queues while a run goes on
  function automatic void queue_requests(int set, int count);
    for (int i = 0; i < count; i++) begin
      waiting.push_back(push(mk(RD_SH, 8 + i % 2, line_addr(remote_home(i), set + i, 12, 0)), CH_LREQ));
      waiting.push_back(push(mk(RD_EX, other_board(i), line_addr(model.board_id, set + i, 13, 0)), CH_RREQ));
    end
  endfunction

  function automatic void queue_probes(int set);
    logic [51:0] a = line_addr(remote_home(4), set, 14, 0);
    waiting.push_back(push(mk(PRB_INV, model.home_of(a), a), CH_RPRB));
    waiting.push_back(push(mk(PRB_SH, UNIT_MEMORY, line_addr(model.board_id, set, 14, 0)), CH_LPRB));
  endfunction

  // every STATUS read that shows the run going finds the waiting messages unissued and their credits held
  task automatic hold_through_run(int timeout, string what);
    logic [31:0] st;
    longint start = cyc;
    longint returned[4];
    bit unsent;
    do begin
      @(tick_done);
      unsent = 0;
      foreach (waiting[i]) if (!waiting[i].sent) unsent = 1;
    end while (unsent && cyc - start < 2000);
    wait_cycles(12);
    for (int c = 0; c < 4; c++) returned[c] = in_returned[c];
    do begin
      reg_read(R_STATUS, st);
      if (st[1]) begin
        foreach (waiting[i])
          if (waiting[i].txn != null && waiting[i].txn.executed)
            fail($sformatf("%s: %s issued while BIST runs", what, msg_text(waiting[i].m)));
        for (int c = 0; c < 4; c++)
          if (in_returned[c] != returned[c]) fail($sformatf("%s: channel %0d returned a credit while BIST runs", what, c));
      end
    end while (st[1] && cyc - start < timeout);
    if (st[1]) fail($sformatf("%s: BIST still running after %0d cycles", what, timeout));
  endtask

  task automatic expect_waiting_done(string what);
    foreach (waiting[i])
      if (waiting[i].txn == null || !waiting[i].txn.final_seen)
        fail($sformatf("%s: %s never completed", what, msg_text(waiting[i].m)));
  endtask

  // lines that boards hold in M, which a later read must probe while the directory keeps them
  task automatic own_lines(int set);
    owned_lines.delete();
    owners.delete();
    for (int i = 0; i < 3; i++) begin
      owned_lines.push_back(line_addr(model.board_id, set + i, 15, 0));
      owners.push_back(other_board(i));
      step_board(RD_EX, owners[i], owned_lines[i]);
    end
  endtask

  task automatic check_owned(bit kept, string what);
    string missed = "probed";
    if (kept) missed = "did not probe";
    foreach (owned_lines[i]) begin
      send_item s = push(mk(RD_SH, other_board(i + 3), owned_lines[i]), CH_RREQ);
      wait_quiet(3000, what);
      if (s.txn != null && s.txn.sent_to[owners[i]] != kept)
        fail($sformatf("%s: a read of a line that board %0d held %s it", what, owners[i], missed));
    end
  endtask

  // BIST_CTRL through Update-DR, then tap_trst_n falls a given time after the core edge that follows the TCK
  // edge leaving Update-DR. A negative time places the fall before that core edge.
  task automatic start_then_tap_reset(int core_edge, real offset_ns);
    logic [3:0] cap;
    realtime leave;
    realtime period;
    realtime first_edge;
    realtime fall;
    bit d;
    tap_ir(4'h2, cap);
    tap_step(1, 0, d);
    tap_step(0, 0, d);
    tap_step(0, 0, d);
    tap_step(1, 1, d);
    tap_step(1, 0, d);
    @(negedge tap_tck);
    tap_tms = 1'b0;
    @(posedge tap_tck);
    tap_update_cycle = cyc;
    leave = $realtime;
    period = core_edge_time - core_edge_before;
    first_edge = core_edge_time + period;
    if (first_edge <= leave) first_edge += period;
    fall = first_edge + (core_edge - 1) * period + offset_ns;
    if (fall <= leave) fall = (leave + first_edge) / 2.0;
    #(fall - leave);
    tap_trst_n = 1'b0;
    tap_tms = 1'b1;
    tap_reset_release();
  endtask

  task automatic run_bist_tap_reset();
    string name;
    logic [31:0] st;
    logic [127:0] bs;
    send_item held;
    send_item probe;
    longint returned[4];
    longint start;
    int edges[3] = '{1, 1, 4};
    real offsets[3] = '{-0.15, 0.3, -0.15};
    string cases[3] = '{"just before the first core edge", "just after the first core edge",
                        "just before the fourth core edge"};
    start_run(3'd1, 40);
    tap_idle();
    resp_delay_min = 2;
    resp_delay_max = 8;
    bist_measure();

    // waiting for the drain, with requests queued behind a held read
    name = "bist_tap_reset, TAP reset while the run waits for the drain";
    $display("scenario %s", name);
    own_lines(40);
    held = push(mk(RD_SH, other_board(5), line_addr(model.board_id, 50, 15, 0)), CH_RREQ);
    wait_sent(held, name);
    if (held.txn != null) held.txn.hold_mem = 1;
    wait_txn_exec(held, 200, name);
    bist_start();
    wait_bist_running(500, name);
    waiting.delete();
    queue_requests(60, 2);
    probe = push(mk(PRB_INV, model.home_of(line_addr(remote_home(5), 65, 15, 0)), line_addr(remote_home(5), 65, 15, 0)),
                 CH_RPRB);
    wait_final(probe, 500, $sformatf("%s: home probe", name));
    wait_cycles(40);
    for (int c = 0; c < 4; c++) returned[c] = in_returned[c];
    wait_cycles(60);
    foreach (waiting[i])
      if (waiting[i].txn != null && waiting[i].txn.executed)
        fail($sformatf("%s: %s issued before the drain", name, msg_text(waiting[i].m)));
    if (in_returned[CH_LREQ] != returned[CH_LREQ] || in_returned[CH_RREQ] != returned[CH_RREQ])
      fail($sformatf("%s: request credit returned before the drain", name));
    tap_reset_pulse();
    bist_read(bs);
    bist_check(bs, 0, 0, '0, name);
    wait_bist_idle(100, name);
    foreach (waiting[i]) wait_final(waiting[i], 600, name);
    if (held.txn != null) expect_that(!held.txn.final_seen, name, "the held read completed before its memory data");
    if (held.txn != null) release_memory(held.txn, cyc + 2);
    wait_quiet(3000, name);
    check_owned(1, name);

    // in the march and in the zeroing, which zero the arrays again
    for (int when = 0; when < 2; when++) begin
      name = "bist_tap_reset, TAP reset in the march";
      if (when) name = "bist_tap_reset, TAP reset in the zeroing";
      $display("scenario %s", name);
      own_lines(70 + 10 * when);
      bist_start();
      start = tap_update_cycle;
      waiting.delete();
      queue_requests(90 + 10 * when, 2);
      while (cyc < start + (when ? bist_length - 128 : 1500)) @(tick_done);
      tap_reset_pulse();
      bist_read(bs);
      bist_check(bs, 0, 0, '0, name);
      wait_bist_idle(600, name);
      model.clear_arrays();
      wait_quiet(3000, name);
      expect_waiting_done(name);
      check_owned(0, name);
    end

    // just after the Update-DR of BIST_CTRL: the start is discarded, or the run ends before its march
    foreach (cases[k]) begin
      name = $sformatf("bist_tap_reset, TAP reset %s after the Update-DR of BIST_CTRL", cases[k]);
      $display("scenario %s", name);
      own_lines(110 + 5 * k);
      start_then_tap_reset(edges[k], offsets[k]);
      start = cyc;
      do begin
        reg_read(R_STATUS, st);
        if (st[1]) fail($sformatf("%s: BIST running %0d cycles after the TAP reset", name, cyc - start));
      end while (cyc - start < 600 && !st[1]);
      bist_read(bs);
      bist_check(bs, 0, 0, '0, name);
      check_owned(1, name);
    end

    // a full run afterwards
    bist_measure();
    step_socket(RD_SH, 8, line_addr(remote_home(1), 130, 15, 0));
    step_board(RD_EX, other_board(2), line_addr(model.board_id, 131, 15, 0));
    check_counters("bist_tap_reset");
  endtask

  // A core reset during BIST work. STATUS is read at the first control edge at which the AXI port is ready again,
  // BIST_STATUS is captured at the first TCK edge after the core registers leave reset, and requests are sent
  // with the first input credits. With start set BIST_CTRL starts a run while the reset is held, and with
  // tap_reset the TAP is reset inside it.
  task automatic bist_core_reset(bit both, bit start, bit tap_reset, output logic [31:0] status_reg,
                                 output logic [127:0] status_bist);
    axi_op op;
    logic [3:0] cap;
    longint wait_start;
    bit d;
    @(tick_done);
    #(0.13);
    core_rst_n = 1'b0;
    if (both) ctrl_rst_n = 1'b0;
    if (start) bist_start();
    if (tap_reset) tap_reset_pulse();
    tap_ir(4'h3, cap);
    if (cap !== 4'b0101) fail($sformatf("IR capture %b inside a core reset", cap));
    wait_cycles(8);
    op = new();
    op.addr = R_STATUS;
    axi_q.push_back(op);
    tap_step(1, 0, d);
    tap_step(0, 0, d);
    @(negedge tap_tck);
    tap_tms = 1'b0;
    @(posedge core_clk);
    #(0.29);
    core_rst_n = 1'b1;
    if (both) ctrl_rst_n = 1'b1;
    hold_all = 0;
    pool.delete();
    model.reset_core();
    if (both) begin
      err_ce = 0;
      err_other = 0;
    end
    for (int c = 0; c < 5; c++) first_credit[c] = -1;
    waiting.delete();
    queue_requests(200, 2);
    @(posedge tap_tck);
    status_bist = '0;
    for (int i = 0; i < 110; i++) begin
      tap_step(i == 109, 0, d);
      status_bist[i] = d;
    end
    tap_step(1, 0, d);
    tap_step(0, 0, d);
    wait_start = cyc;
    while (!op.done && cyc - wait_start < 500) @(tick_done);
    if (!op.done) fail("STATUS read after a core reset never completed");
    status_reg = op.data;
  endtask

  // the first cycle after a core reset of BIST work, then the requests and probes queued behind the new run or the
  // kept result
  task automatic check_after_core_reset(string name, bit restart, bit kept, logic [31:0] st, logic [127:0] bs);
    logic [127:0] after;
    if (st[0] !== 1'b0 || st[1] !== restart || st[15:8] !== 8'h00)
      fail($sformatf("%s: STATUS %08h in the first cycle after the reset, expected %08h", name, st, {30'd0, restart, 1'b0}));
    bist_check(bs, kept, kept, '0, $sformatf("%s, first cycle after the reset", name));

    // the first credits carry requests, then probes once the march has begun
    wait_links();
    foreach (waiting[i])
      if (i < 2 && waiting[i].t_sent != first_credit[waiting[i].chan] + 1)
        fail($sformatf("%s: %s sent at %0d, first credit at %0d", name, msg_text(waiting[i].m), waiting[i].t_sent,
                       first_credit[waiting[i].chan]));
    wait_cycles(60);
    queue_probes(60);
    if (restart) begin
      hold_through_run(20000, name);
      model.clear_arrays();
      bist_read(after);
      bist_check(after, 1, 1, '0, $sformatf("%s, after the new run", name));
      wait_quiet(3000, name);
    end else begin
      wait_quiet(2000, name);
      reg_expect(R_STATUS, 32'h0000_0003, 32'h1, $sformatf("%s: STATUS with no new run", name));
      bist_read(after);
      bist_check(after, kept, kept, '0, $sformatf("%s, with no new run", name));
    end
    expect_waiting_done(name);
  endtask

  task automatic run_bist_core_reset();
    string kinds[7] = '{"while the run waits for the drain", "in the march", "in the zeroing",
                        "with a start request seen during it", "after done", "with a TAP reset inside it",
                        "of both ports in the march"};
    string name;
    logic [31:0] st;
    logic [127:0] bs;
    send_item held;
    longint start;
    longint done_cycle;
    bit restart;
    bit kept;
    start_run(3'd1, 40);
    tap_idle();
    resp_delay_min = 2;
    resp_delay_max = 8;
    bist_measure();
    for (int k = 0; k < 7; k++) begin
      name = $sformatf("bist_core_reset, core reset %s", kinds[k]);
      $display("scenario %s", name);
      restart = k inside {0, 1, 2, 3};
      kept = k == 4;

      // mid-traffic: a held read, or requests queued behind the run
      if (k == 0) begin
        held = push(mk(RD_SH, other_board(5), line_addr(model.board_id, 20, 16, 0)), CH_RREQ);
        wait_sent(held, name);
        if (held.txn != null) held.txn.hold_mem = 1;
        wait_txn_exec(held, 200, name);
      end
      if (k != 3) begin
        bist_start();
        start = tap_update_cycle;
      end
      if (k == 0) wait_bist_running(500, name);
      if (k == 4) begin
        bist_wait_done(start, done_cycle, 40000);
        model.clear_arrays();
        bist_status(1, 1, name);
        traffic_burst(30);
      end else begin
        waiting.delete();
        queue_requests(40, 2);
        if (k inside {1, 5, 6}) while (cyc < start + 1500) @(tick_done);
        if (k == 2) while (cyc < start + bist_length - 128) @(tick_done);
        if (k == 3) wait_cycles(12);
      end
      bist_core_reset(k == 6, k == 3, k == 5, st, bs);
      check_after_core_reset(name, restart, kept, st, bs);
      step_board(RD_EX, other_board(k), line_addr(model.board_id, 100 + k, 16, 0));
    end

    // the counters from a clear, since the resets above dropped work that they had counted
    reg_write(R_COUNT_CTRL, 32'h1);
    model.clear_counts();
    for (int i = 0; i < 4; i++) begin
      step_board(RD_SH, other_board(i), line_addr(model.board_id, 110 + i, 16, 0));
      step_socket(RD_EX, 8 + i % 2, line_addr(remote_home(i), 110 + i, 16, 0));
    end
    check_counters("bist_core_reset");
  endtask

  // a home read waits for the memory controller, which answers its own probe first
  task automatic run_bist_drain_probe();
    string name = "bist_drain_probe";
    logic [51:0] x;
    logic [31:0] st;
    logic [127:0] bs;
    send_item rd;
    send_item prb;
    longint start;
    start_run(3'd2, 40);
    tap_idle();
    resp_delay_min = 2;
    resp_delay_max = 6;
    $display("scenario %s", name);
    x = line_addr(model.board_id, 170, 17, 0);
    step_board(RD_SH, other_board(1), x);
    rd = push(mk(RD_EX, other_board(2), x), CH_RREQ);
    wait_sent(rd, name);
    if (rd.txn == null) return;
    rd.txn.hold_mem = 1;
    wait_txn_exec(rd, 200, name);
    bist_start();
    wait_bist_running(500, name);
    waiting.delete();
    queue_requests(180, 2);
    prb = push(mk(PRB_INV, UNIT_MEMORY, x), CH_LPRB);
    wait_final(prb, 600, $sformatf("%s: memory probe while the run waits for the drain", name));
    expect_that(!rd.txn.final_seen, name, "the read completed before its memory data");
    reg_read(R_STATUS, st);
    expect_that(st[1] === 1'b1, name, "BIST not running while the read waits");
    release_memory(rd.txn, cyc + 2);
    wait_final(rd, 400, name);
    model.clear_arrays();
    hold_through_run(20000, name);
    bist_read(bs);
    bist_check(bs, 1, 1, '0, name);
    wait_quiet(3000, name);
    expect_waiting_done(name);
    expect_that(rd.txn.post_seen, name, "no RSP_DONE to the memory controller");
    step_board(RD_SH, other_board(3), x);
    step_memory(PRB_INV, x);
    check_counters(name);
  endtask

  // March C- reads each word five times in each of its two backgrounds, then the arrays are zeroed
  localparam int MARCH_READS = 10;
  localparam int MARCH_CYCLES = 5120;
  localparam int ZERO_CYCLES = 256;

  // the march cycle of a word's read, counted from 0, or the end of the march after the last read
  function automatic int march_read_cycle(int word, int read);
    int element_start[5] = '{256, 768, 1280, 1792, 2304};
    int element = read % 5;
    int position = word;
    if (read >= MARCH_READS) return MARCH_CYCLES;
    if (element inside {2, 3}) position = 255 - word;
    if (element < 4) position *= 2;
    return MARCH_CYCLES / 2 * (read / 5) + element_start[element] + position;
  endfunction

  // Bit 1 of the faulty word is clear, so a recorded address bit stuck at one shows.
  localparam logic [7:0] FAULT_WORD = 8'h24;

  // The models of the nine 256-word macros read one bit of FAULT_WORD inverted for the first
  // +read_fault_reads reads of each. Every read of the first run fails and the rest fall in the march of the
  // second, which a core reset then stops. Lookups keep away from the word's set until the fault is used up,
  // because each would take a faulty read.
  task automatic run_bist_fault();
    string name = "bist_fault, a run with every read of the faulty word failing";
    string names[12] = '{"directory 0", "directory 1", "directory 2", "directory 3", "RDC tags 0", "RDC tags 1",
                         "RDC tags 2", "RDC tags 3", "replacement", "payload 0", "payload 1", "payload 2"};
    int reads = 0;
    int left;
    logic [31:0] st;
    logic [127:0] bs;
    longint start;
    longint done_cycle;
    longint reset_offset;
    void'($value$plusargs("read_fault_reads=%d", reads));
    left = reads - MARCH_READS;
    if (left < 1 || left > MARCH_READS) begin
      fail($sformatf("bist_fault: %0d faulty reads of each macro, expected %0d to %0d", reads, MARCH_READS + 1,
                     2 * MARCH_READS));
      left = left < 1 ? 1 : MARCH_READS;
    end
    start_run(3'd1, 40);
    tap_idle();
    resp_delay_min = 2;
    resp_delay_max = 6;

    // every 256-word macro fails, first at the faulty word
    $display("scenario %s", name);
    for (int i = 0; i < 4; i++) step_board(RD_SH, other_board(i), line_addr(model.board_id, 40 + i, 18, 0));
    bist_start();
    start = tap_update_cycle;
    bist_wait_done(start, done_cycle, 40000);
    bist_length = done_cycle - start;
    model.clear_arrays();
    bist_read(bs);
    for (int i = 0; i < 12; i++)
      if (bs[2 + i] !== 1'b0)
        $display("%s: macro %0d (%s) failed, first at 0x%02h", name, i, names[i], bs[14 + 8 * i +: 8]);
    bist_check(bs, 1, 0, 12'h1FF, name);
    for (int i = 0; i < 9; i++)
      if (bs[14 + 8 * i +: 8] !== FAULT_WORD)
        fail($sformatf("%s: macro %0d (%s) first failed at 0x%02h, expected 0x%02h", name, i, names[i],
                       bs[14 + 8 * i +: 8], FAULT_WORD));
    for (int i = 0; i < 4; i++) step_board(RD_EX, other_board(i + 1), line_addr(model.board_id, 40 + i, 18, 0));

    // The core reset falls halfway between the last faulty read and the next read of the word, at least 55 cycles
    // from either. The first run's length, less the march and the zeroing, places the march to within about 15
    // cycles. A reset before the last faulty read would leave it to the new run, which would then fail.
    name = "bist_fault, core reset in the march after the last failing read";
    $display("scenario %s", name);
    reset_offset = bist_length - MARCH_CYCLES - ZERO_CYCLES +
                   (march_read_cycle(FAULT_WORD, left - 1) + march_read_cycle(FAULT_WORD, left)) / 2;
    $display("%s: read %0d of the second march is the last to fail, core reset %0d cycles after the Update-DR",
             name, left, reset_offset);
    bist_start();
    start = tap_update_cycle;
    waiting.delete();
    queue_requests(40, 2);
    while (cyc < start + reset_offset) @(tick_done);
    bist_core_reset(0, 0, 0, st, bs);
    check_after_core_reset(name, 1, 0, st, bs);

    // the fault is used up, so lookups in its set find no error
    reg_write(R_COUNT_CTRL, 32'h1);
    model.clear_counts();
    for (int i = 0; i < 4; i++) begin
      step_board(RD_EX, other_board(i), line_addr(model.board_id, FAULT_WORD, 19 + i, 0));
      step_socket(RD_SH, 8 + i % 2, line_addr(remote_home(i), FAULT_WORD, 19 + i, 0));
    end
    check_counters("bist_fault");
  endtask

  task automatic end_run();
    wait_cycles(20);
    if (model.order_violations > 1)
      fail($sformatf("%0d final responses in all left ahead of a transaction that completed earlier",
                     model.order_violations));
    if (model.open_count() != 0) begin
      fail("transactions still open at the end of the run");
      model.report_open();
    end
    if (ds_ref_pkg::errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", ds_ref_pkg::errors);
    $finish;
  endtask

  // runs of the release 1.4 rules

  // Each case starts from a power-on rather than a core reset alone, so that the AXI readies, which a core reset
  // moves, play no part in the crossbar cases.
  task automatic directed_start(string name, logic [2:0] board);
    $display("scenario %s", name);
    hold_all = 0;
    pool.delete();
    model.reset_core();
    power_on();
    model.clear_counts();
    err_ce = 0;
    err_other = 0;
    set_config(board, 40);
    model.slice_bits = 2'd0;
    resp_delay_min = 2;
    resp_delay_max = 6;
    dirty_percent = 0;
    force_dirty = 0;
    memory_grant = -1;
  endtask

  // a string picked by a condition, since a conditional of two literals is padded to the longer by some simulators
  function automatic string choose(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  task automatic wait_answer(send_item s, int timeout);
    longint start = cyc;
    while ((s.txn == null || !s.txn.final_seen) && cyc - start <= timeout) @(tick_done);
  endtask

  function automatic bit answered(send_item s);
    return s.txn != null && s.txn.final_seen;
  endfunction

  // one held response of a transaction goes at once, with the dirty flag given
  function automatic bit release_unit(txn_c x, int unit, bit dirty);
    foreach (pool[i])
      if (pool[i].txn == x && !pool[i].ack && pool[i].m.src == unit) begin
        pool[i].m.dirty = dirty;
        pool[i].released = 1;
        pool[i].t_ready = cyc + 1;
        return 1;
      end
    return 0;
  endfunction

  task automatic wait_delivered(txn_c x, int unit, string name);
    longint start = cyc;
    while (x.owed[unit] && cyc - start < 100) @(tick_done);
    if (x.owed[unit]) fail($sformatf("%s: the response of unit %0d was never delivered", name, unit));
  endtask

  function automatic string verdict(int errors_at);
    return ds_ref_pkg::errors == errors_at ? "passed" : $sformatf("failed with %0d errors", ds_ref_pkg::errors - errors_at);
  endfunction

  // fault 1
  task automatic run_probe_passes_write_back();
    logic [3:0] probes[3] = '{PRB_INV, PRB_SH, PRB_FLUSH};
    logic [51:0] x = case_line(1);
    string name;
    send_item wb;
    send_item prb;
    int errors_at;
    longint sent_at;
    foreach (probes[i]) begin
      name = $sformatf("probe_passes_write_back, %s", cmd_name(probes[i]));
      directed_start(name, 3'd2);
      errors_at = ds_ref_pkg::errors;
      step_socket(RD_EX, 8, x);

      // the home holds its RSP_DONE of the WB until its own probe has been answered
      wb = push(mk(WB, 8, x), CH_LREQ, 0, 1);
      wait_txn_exec(wb, 200, name);
      if (wb.txn == null) continue;
      force_dirty = 1;
      prb = push(mk(probes[i], model.home_of(x), x), CH_RPRB);
      sent_at = cyc;
      wait_answer(prb, 300);
      expect_that(answered(prb), name, "no RSP_ACK to the home within 300 cycles while the forwarded WB waits for the home's RSP_DONE");
      if (answered(prb)) begin
        expect_that(prb.txn.sent_to == 11'h300, name, "the probe did not go to both sockets");
        expect_that(prb.txn.fin_msg.dirty == 1'b1, name, "RSP_ACK to the home without the dirty data of the victim buffer");
        expect_that(!wb.txn.final_seen, name, "RSP_DONE to socket 8 before the home's RSP_DONE");
      end
      release_txn(wb.txn, cyc + 2);
      wait_quiet(2000, name);
      force_dirty = 0;
      expect_that(wb.txn.final_seen, name, "the WB was not answered after the home's RSP_DONE");
      $display("%s: RSP_ACK %s, %s", name,
               answered(prb) ? $sformatf("%0d cycles after the probe", prb.txn.t_final - sent_at) : "missing",
               verdict(errors_at));
    end
    case_probe_passes_forwarded_write_back();
  endtask

  task automatic case_probe_passes_forwarded_write_back();
    string name = "probe_passes_forwarded_write_back";
    logic [51:0] x = case_line(1);
    send_item rd;
    send_item wb;
    send_item prb;
    int errors_at;
    directed_start(name, 3'd2);
    errors_at = ds_ref_pkg::errors;

    // steps 1 to 6
    rd = push(mk_tid(RD_EX, 8, x, 5), CH_LREQ);
    wait_quiet(2000, name);
    expect_that(answered(rd) && rd.txn.fin_msg.excl && rd.txn.sent_to == 11'h001, name,
                "socket 8's RD_EX did not go to home 0 and return exclusive");

    // steps 7 and 8, with the home's RSP_DONE held
    wb = push(mk_tid(WB, 8, x, 6), CH_LREQ, 0, 1);
    wait_txn_exec(wb, 200, name);
    if (wb.txn == null || !wb.txn.executed) return;
    expect_that(wb.txn.sent_to == 11'h001, name, "the WB was not forwarded to home 0");

    // step 9, then steps 10 to 13 with socket 8 answering from its victim buffer
    prb = push(mk(PRB_SH, 0, x), CH_RPRB, 0, 1);
    wait_txn_exec(prb, 300, name);
    if (prb.txn == null || !prb.txn.executed) begin
      fail($sformatf("%s: the home's PRB_SH sent nothing while the forwarded WB waits for the home's RSP_DONE", name));
      release_txn(wb.txn, cyc + 2);
      wait_quiet(2000, name);
      return;
    end
    expect_that(prb.txn.sent_to == 11'h300, name, "the probe did not go to both sockets");
    void'(release_unit(prb.txn, 8, 1));
    void'(release_unit(prb.txn, 9, 0));
    wait_answer(prb, 300);
    expect_that(answered(prb) && prb.txn.fin_msg.dirty, name, "no dirty RSP_ACK to the home");
    expect_that(!wb.txn.final_seen, name, "RSP_DONE to socket 8 before the home's RSP_DONE");

    // steps 14 and 15
    release_txn(wb.txn, cyc + 2);
    wait_quiet(2000, name);
    expect_that(wb.txn.final_seen && wb.txn.fin_msg.tid == 8'd6 && wb.txn.t_final > prb.txn.t_final, name,
                "no RSP_DONE with tid 6 to socket 8 after the probe's answer");
    $display("%s: PRB_SH to sockets %s, RSP_ACK %s, WB %s, %s", name, choose(prb.txn.sent_to == 11'h300, "8 and 9", "wrong"),
             answered(prb) ? $sformatf("dirty %0d", prb.txn.fin_msg.dirty) : "missing",
             choose(wb.txn.final_seen, "answered after the home's RSP_DONE", "not answered"), verdict(errors_at));
  endtask

  // fault 2
  task automatic run_memory_probe_read_dirty();
    logic [3:0] probes[2] = '{PRB_INV, PRB_SH};
    string moments[3] = '{"before the probe's lookup", "after the probe's lookup", "after the probe's own boards answered"};
    logic [51:0] x = case_line(1);
    string name;
    send_item rd;
    send_item prb;
    int errors_at;
    foreach (probes[p])
      for (int when = 0; when < 3; when++) begin
        name = $sformatf("memory_probe_read_dirty, %s, board 2's dirty answer %s", cmd_name(probes[p]), moments[when]);
        directed_start(name, 3'd0);
        errors_at = ds_ref_pkg::errors;
        step_board(RD_EX, 2, x);

        // board 4's read waits for the memory controller's data and for board 2
        rd = push(mk(RD_SH, 4, x), CH_RREQ, 0, 1);
        wait_txn_exec(rd, 200, name);
        if (rd.txn == null) continue;
        wait_cycles(20);
        expect_that(rd.txn.sent_to == 11'h404, name, "RD_SH in M did not send PRB_SH to board 2 and MEM_RD");

        if (when == 0) begin
          void'(release_unit(rd.txn, 2, 1));
          wait_delivered(rd.txn, 2, name);
        end
        prb = push(mk(probes[p], UNIT_MEMORY, x), CH_LPRB, 0, when == 2 ? 0 : 1);
        wait_txn_exec(prb, 200, name);
        if (prb.txn == null) continue;
        wait_cycles(10);
        if (when == 1) begin
          void'(release_unit(rd.txn, 2, 1));
          wait_delivered(rd.txn, 2, name);
        end
        if (when == 2) begin
          wait_cycles(20);
          expect_that(prb.txn.owed == 0, name, "boards 2 and 4 have not answered the probe");
          expect_that(!prb.txn.final_seen, name, "RSP_ACK to the memory controller before board 2 answered the read that the probe passed");
          void'(release_unit(rd.txn, 2, 1));
          wait_delivered(rd.txn, 2, name);
        end else begin
          release_txn(prb.txn, cyc + 2);
        end
        wait_answer(prb, 300);
        expect_that(answered(prb), name, "no RSP_ACK to the memory controller within 300 cycles");
        expect_that(answered(prb) && prb.txn.fin_msg.dirty == 1'b1, name,
                    "RSP_ACK to the memory controller without board 2's dirty answer to the read");

        // the read then completes with the memory controller's clean data
        release_txn(rd.txn, cyc + 2);
        wait_quiet(2000, name);
        expect_that(rd.txn.final_seen && rd.txn.fin_msg.dirty == 1'b0, name,
                    "RSP_DATA to board 4 has dirty set, so it carries board 2's data in place of memory's");
        $display("%s: RSP_ACK dirty %s, RSP_DATA dirty %s, %s", name,
                 answered(prb) ? $sformatf("%0d", prb.txn.fin_msg.dirty) : "missing",
                 rd.txn.final_seen ? $sformatf("%0d", rd.txn.fin_msg.dirty) : "missing", verdict(errors_at));
      end

    foreach (probes[p])
      for (int spacing = -4; spacing <= 12; spacing++) passed_read_spacing(probes[p], 0, spacing);
    for (int spacing = -4; spacing <= 12; spacing++) passed_read_spacing(PRB_INV, 1, spacing);
    case_memory_probe_waits_for_read_boards();
    case_memory_probe_takes_read_dirty();
    passed_read_entries();
  endtask

  // one held board response of a transaction, delivered at the given cycle
  function automatic void answer_at(txn_c x, int unit, bit dirty, longint at);
    foreach (pool[i])
      if (pool[i].txn == x && !pool[i].ack && pool[i].m.src == unit) begin
        pool[i].m.dirty = dirty;
        pool[i].released = 1;
        pool[i].t_ready = at;
      end
  endfunction

  // Board 2's answer to the passed read is placed from 4 cycles before the probe's arrival to 12 after it. The
  // read is board 4's RD_SH of a line M at board 2, whose answer is dirty, or board 1's RD_EX of a line S at board
  // 2, whose answer is clean and must reach the slice before the local socket is given the line.
  task automatic passed_read_spacing(logic [3:0] cmd, bit sharer, int spacing);
    logic [51:0] x = case_line(1);
    string name;
    send_item rd;
    send_item prb;
    longint arrival;
    int reader = sharer ? 1 : 4;
    int errors_at;
    name = $sformatf("memory_probe_read_dirty, %s passing %s, board 2's answer %0d cycles %s the probe's arrival",
                     cmd_name(cmd), choose(sharer, "RD_EX with a sharer", "RD_SH of a dirty line"),
                     spacing < 0 ? -spacing : spacing, choose(spacing < 0, "before", "after"));
    directed_start(name, 3'd0);
    errors_at = ds_ref_pkg::errors;
    step_board(sharer ? RD_SH : RD_EX, 2, x);
    rd = push(mk(sharer ? RD_EX : RD_SH, reader, x), CH_RREQ, 0, 1);
    wait_txn_exec(rd, 200, name);
    if (rd.txn == null || !rd.txn.executed) return;
    wait_cycles(20);

    arrival = cyc + 10;
    prb = push(mk(cmd, UNIT_MEMORY, x), CH_LPRB, arrival);
    answer_at(rd.txn, 2, !sharer, arrival + spacing);
    wait_answer(prb, 300);
    expect_that(answered(prb), name, "no RSP_ACK to the memory controller within 300 cycles");
    if (answered(prb)) begin
      expect_that(rd.txn.t_answered[2] >= 0 && prb.txn.t_final > rd.txn.t_answered[2], name,
                  "RSP_ACK to the memory controller before board 2 answered the read that the probe passed");
      expect_that(prb.txn.fin_msg.dirty == !sharer, name,
                  $sformatf("RSP_ACK to the memory controller has dirty %0d, board 2's answer to the read has %0d",
                            prb.txn.fin_msg.dirty, !sharer));
      expect_that(!rd.txn.final_seen, name, $sformatf("RSP_DATA to board %0d before the memory data", reader));
    end

    // the memory controller serves the read after the probe's answer, with its data clean
    release_txn(rd.txn, cyc + 2);
    wait_quiet(2000, name);
    expect_that(rd.txn.final_seen && rd.txn.fin_msg.dirty == 1'b0, name,
                $sformatf("RSP_DATA to board %0d is not clean as the memory data is", reader));
    $display("%s: answer delivered %0d cycles from the probe's arrival, RSP_ACK %s, RSP_DATA %s, %s", name,
             prb.t_sent >= 0 && rd.txn.t_answered[2] >= 0 ? rd.txn.t_answered[2] - prb.t_sent : 999,
             answered(prb) ? $sformatf("dirty %0d %0d cycles after the answer", prb.txn.fin_msg.dirty,
                                       prb.txn.t_final - rd.txn.t_answered[2]) : "missing",
             rd.txn.final_seen ? $sformatf("dirty %0d", rd.txn.fin_msg.dirty) : "missing", verdict(errors_at));
  endtask

  // The passed read is placed in each entry that a home request can reach, with the entries below it held open by
  // memory-controller probes, home requests, home probes and local requests, in that order, so that every class
  // keeps room for the read and its probe. With all but two entries held the read no longer issues, because a home
  // request also claims an entry for a possible eviction.
  task automatic passed_read_entries();
    string name;
    logic [51:0] owned[3];
    send_item held[$];
    send_item rd;
    send_item prb;
    logic [51:0] x;
    logic [51:0] a;
    int index;
    int errors_at;
    string reached = "";
    directed_start("memory_probe_read_dirty, passed read in each entry", 3'd0);

    // lines M at board 2 for the cases, and at board 3 for the held probes, each in a set of its own
    for (int k = 0; k < PENDING_ENTRIES - 2; k++) step_board(RD_EX, 2, line_addr(model.board_id, 100 + k, 60, 0));
    foreach (owned[j]) begin
      owned[j] = line_addr(model.board_id, 170 + j, 60, 0);
      step_board(RD_EX, 3, owned[j]);
    end

    for (int k = 0; k < PENDING_ENTRIES - 2; k++) begin
      name = $sformatf("memory_probe_read_dirty, passed read behind %0d held entries", k);
      errors_at = ds_ref_pkg::errors;
      x = line_addr(model.board_id, 100 + k, 60, 0);
      rd = push(mk(RD_SH, 4, x), CH_RREQ, 0, 1);
      wait_txn_exec(rd, 200, name);
      if (rd.txn == null || !rd.txn.executed) break;
      index = rd.txn.tag % PENDING_ENTRIES;
      prb = push(mk(PRB_INV, UNIT_MEMORY, x), CH_LPRB);
      wait_txn_exec(prb, 200, name);
      if (prb.txn == null || !prb.txn.executed) break;
      wait_cycles(10);
      void'(release_unit(rd.txn, 2, 1));
      wait_answer(prb, 300);
      expect_that(answered(prb) && rd.txn.t_answered[2] >= 0 && prb.txn.t_final > rd.txn.t_answered[2], name,
                  "no RSP_ACK to the memory controller after board 2 answered the read that the probe passed");
      expect_that(answered(prb) && prb.txn.fin_msg.dirty, name,
                  "RSP_ACK to the memory controller without board 2's dirty answer to the read");
      release_txn(rd.txn, cyc + 2);
      wait_closed(rd, 400, name);
      expect_that(rd.txn.final_seen && !rd.txn.fin_msg.dirty, name, "RSP_DATA to board 4 is not clean as the memory data is");
      wait_cycles(10);
      reached = {reached, $sformatf(" %0d", index)};
      $display("%s: read in entry %0d, RSP_ACK %s, RSP_DATA %s, %s", name, index,
               answered(prb) ? $sformatf("dirty %0d", prb.txn.fin_msg.dirty) : "missing",
               rd.txn.final_seen ? $sformatf("dirty %0d", rd.txn.fin_msg.dirty) : "missing", verdict(errors_at));
      if (k < 3) begin
        held.push_back(push(mk(PRB_INV, UNIT_MEMORY, owned[k]), CH_LPRB, 0, 1));
      end else if (k < 6) begin
        held.push_back(push(mk(RD_SH, other_board(k + 3), line_addr(model.board_id, 190 + k, 60, 0)), CH_RREQ, 0, 1));
      end else if (k < 10) begin
        a = line_addr(remote_home(k), 180 + k, 60, 0);
        held.push_back(push(mk(PRB_SH, model.home_of(a), a), CH_RPRB, 0, 1));
      end else begin
        held.push_back(push(mk(RD_SH, 8 + k % 2, line_addr(remote_home(k), 10 + k, 60, 0)), CH_LREQ, 0, 1));
      end
      wait_txn_exec(held[$], 200, name);
    end
    $display("memory_probe_read_dirty: passed read placed in entries%s", reached);

    foreach (held[i]) if (held[i].txn != null) release_txn(held[i].txn, cyc + 2 + i % 5);
    wait_quiet(3000, "memory_probe_read_dirty, held entries");
  endtask

  task automatic case_memory_probe_waits_for_read_boards();
    string name = "memory_probe_waits_for_read_boards";
    logic [51:0] x = case_line(1);
    send_item rd;
    send_item prb;
    int errors_at;
    directed_start(name, 3'd0);
    errors_at = ds_ref_pkg::errors;

    // X in S with P = {2}, then steps 1 to 3 with board 2's answer and the memory data held
    step_board(RD_SH, 2, x);
    rd = push(mk_tid(RD_EX, 1, x, 0), CH_RREQ, 0, 1);
    wait_txn_exec(rd, 200, name);
    if (rd.txn == null || !rd.txn.executed) return;
    wait_cycles(20);
    expect_that(rd.txn.sent_to == 11'h404, name, "RD_EX in S did not send PRB_INV to board 2 and MEM_RDX");

    // steps 4 to 6
    prb = push(mk_tid(PRB_INV, UNIT_MEMORY, x, 9), CH_LPRB);
    wait_txn_exec(prb, 200, name);
    if (prb.txn == null || !prb.txn.executed) return;
    wait_cycles(40);
    expect_that(prb.txn.sent_to == 11'h002, name, "the probe did not probe board 1 alone");
    expect_that(prb.txn.owed == 0, name, "board 1 has not answered the probe");
    expect_that(!answered(prb), name, "RSP_ACK to the memory controller while board 2 still holds X shared");

    // step 8, then step 7
    void'(release_unit(rd.txn, 2, 0));
    wait_answer(prb, 300);
    expect_that(answered(prb) && prb.txn.t_final > rd.txn.t_answered[2], name,
                "no RSP_ACK to the memory controller after board 2's answer");
    expect_that(answered(prb) && !prb.txn.fin_msg.dirty, name, "RSP_ACK dirty with clean board answers");
    release_txn(rd.txn, cyc + 2);
    wait_quiet(2000, name);
    expect_that(rd.txn.final_seen && rd.txn.fin_msg.excl && rd.txn.t_final > prb.txn.t_final, name,
                "board 1's RSP_DATA is not exclusive after the probe's answer");
    $display("%s: RSP_ACK %s, %s", name,
             answered(prb) ? $sformatf("%0d cycles after board 2's answer", prb.txn.t_final - rd.txn.t_answered[2]) :
                             "missing", verdict(errors_at));
  endtask

  task automatic case_memory_probe_takes_read_dirty();
    string name = "memory_probe_takes_read_dirty";
    logic [51:0] x = case_line(1);
    send_item rd;
    send_item prb;
    int errors_at;
    directed_start(name, 3'd0);
    errors_at = ds_ref_pkg::errors;

    // X in M at board 1, then steps 1 to 3 with board 1's answer and the memory data held
    step_board(RD_EX, 1, x);
    rd = push(mk_tid(RD_EX, 2, x, 0), CH_RREQ, 0, 1);
    wait_txn_exec(rd, 200, name);
    if (rd.txn == null || !rd.txn.executed) return;
    wait_cycles(20);
    expect_that(rd.txn.sent_to == 11'h402, name, "RD_EX in M did not send PRB_INV to board 1 and MEM_RDX");

    // steps 4 to 6
    prb = push(mk_tid(PRB_SH, UNIT_MEMORY, x, 9), CH_LPRB);
    wait_txn_exec(prb, 200, name);
    if (prb.txn == null || !prb.txn.executed) return;
    wait_cycles(40);
    expect_that(prb.txn.sent_to == 11'h004, name, "the probe did not probe board 2 alone");
    expect_that(!answered(prb), name, "RSP_ACK to the memory controller before board 1 answered the read");

    // step 7, then step 8 with board 1's data and step 10 with memory's
    void'(release_unit(rd.txn, 1, 1));
    wait_answer(prb, 300);
    expect_that(answered(prb) && prb.txn.t_final > rd.txn.t_answered[1], name,
                "no RSP_ACK to the memory controller after board 1's answer");
    expect_that(answered(prb) && prb.txn.fin_msg.dirty, name, "RSP_ACK to the memory controller without board 1's dirty data");
    release_txn(rd.txn, cyc + 2);
    wait_quiet(2000, name);
    expect_that(rd.txn.final_seen && rd.txn.fin_msg.excl && !rd.txn.fin_msg.dirty, name,
                "board 2's RSP_DATA is not exclusive and clean");
    $display("%s: RSP_ACK %s, RSP_DATA %s, %s", name,
             answered(prb) ? $sformatf("dirty %0d", prb.txn.fin_msg.dirty) : "missing",
             rd.txn.final_seen ? $sformatf("dirty %0d", rd.txn.fin_msg.dirty) : "missing", verdict(errors_at));
  endtask

  // fault 3
  task automatic run_directory_grant();
    string name;
    send_item rd;
    logic [3:0] cmd;
    int errors_at;
    directed_start("directory_grant", 3'd0);
    for (int c = 0; c < 2; c++)
      for (int grant = 0; grant < 4; grant++) begin
        cmd = c ? RD_EX : RD_SH;
        name = $sformatf("directory_grant, %s, memory data shared %0d excl %0d", cmd_name(cmd), grant / 2, grant % 2);
        errors_at = ds_ref_pkg::errors;
        memory_grant = grant;
        rd = push(mk(cmd, 1, case_line(20 + 4 * c + grant)), CH_RREQ);
        wait_quiet(2000, name);
        memory_grant = -1;
        expect_that(answered(rd), name, "no RSP_DATA to board 1");
        if (answered(rd))
          expect_that(rd.txn.fin_msg.shared == !c && rd.txn.fin_msg.excl == c, name,
                      $sformatf("RSP_DATA to board 1 has shared %0d excl %0d, the table gives shared %0d excl %0d",
                                rd.txn.fin_msg.shared, rd.txn.fin_msg.excl, !c, c));
        $display("%s: RSP_DATA %s, %s", name,
                 answered(rd) ? $sformatf("shared %0d excl %0d", rd.txn.fin_msg.shared, rd.txn.fin_msg.excl) : "missing",
                 verdict(errors_at));
      end
  endtask

  // fault 4
  task automatic run_squash_free_wake();
    logic [51:0] line0 = case_line(1, 0);
    logic [51:0] line1 = case_line(1, 1);
    string name;
    send_item first;
    send_item wb;
    send_item later;
    send_item prb;
    txn_c freed;
    int errors_at;
    longint t;
    for (int whose = 0; whose < 2; whose++)
      for (int gap = 0; gap <= 14; gap++) begin
        name = $sformatf("squash_free_wake, PRB_SH %0d cycles after board %0d's RSP_DONE", gap, whose ? 1 : 3);
        directed_start(name, 3'd0);
        errors_at = ds_ref_pkg::errors;

        // board 3's read has its data and waits for its acknowledgement, with a WB of board 1 and a read of board 2
        // behind it
        first = push(mk(RD_SH, 3, line1), CH_RREQ);
        wait_sent(first, name);
        if (first.txn == null) continue;
        first.txn.hold_ack = 1;
        wait_final(first, 300, name);
        wb = push(mk(WB, 1, line0), CH_RREQ);
        later = push(mk(RD_EX, 2, line1), CH_RREQ);
        wait_sent(later, name);
        if (later.txn == null || wb.txn == null) continue;
        later.txn.hold_mem = 1;
        if (whose) wb.txn.hold_ack = 1;
        wait_cycles(20);

        // The memory controller serves board 2's read only once its own probe has been answered. The WB, which
        // writes nothing, is freed at board 1's acknowledgement, so that free is placed around the probe as well.
        t = cyc + 2;
        release_ack(first.txn, t);
        freed = first.txn;
        if (whose) begin
          wait_final(wb, 300, name);
          t = cyc + 2;
          release_ack(wb.txn, t);
          freed = wb.txn;
        end
        prb = push(mk(PRB_SH, UNIT_MEMORY, line1), CH_LPRB, t + gap + 1);
        wait_answer(prb, 300);
        expect_that(answered(prb), name, "the memory controller's PRB_SH got no RSP_ACK within 300 cycles");
        release_memory(later.txn, cyc + 2);
        wait_answer(later, 300);
        expect_that(answered(later), name, "board 2's RD_EX got no RSP_DATA");
        wait_quiet(2000, name);
        $display("%s: probe sent %0d cycles after the acknowledgement, RSP_ACK %s, RD_EX %s, %s", name,
                 prb.txn != null && freed.t_ack >= 0 ? prb.txn.t_in - 1 - freed.t_ack : -1,
                 choose(answered(prb), "sent", "missing"), choose(answered(later), "completed", "not completed"),
                 verdict(errors_at));
      end
  endtask

  // fault 5
  task automatic run_eviction_other_line();
    logic [3:0] probes[2] = '{PRB_INV, PRB_SH};
    string name;
    send_item rd;
    send_item prb;
    txn_c e;
    logic [42:0] victim;
    longint flushes_prior;
    longint t;
    longint start;
    int errors_at;
    foreach (probes[p])
      for (int offset = -8; offset <= 4; offset++) begin
        name = $sformatf("eviction_other_line, %s of line 1 %0d cycles %s the flush answer", cmd_name(probes[p]),
                         offset < 0 ? -offset : offset, choose(offset < 0, "before", "after"));
        directed_start(name, 3'd0);
        errors_at = ds_ref_pkg::errors;

        // line 0 of every sector of set 0 is M at board 1, and a ninth sector evicts one of them
        step_board(RD_EX, 1, case_line(1));
        for (int n = 3; n <= 9; n++) step_board(RD_EX, 1, case_line(n));
        force_dirty = 1;
        flushes_prior = model.c_flushes;
        rd = push(mk(RD_SH, 2, case_line(2)), CH_RREQ);
        wait_flush(flushes_prior, 300, name);
        victim = model.last_flush_sector;
        e = eviction_of_sector(victim);
        if (e == null) begin
          fail($sformatf("%s: no eviction open after the flush", name));
          force_dirty = 0;
          wait_quiet(2000, name);
          continue;
        end
        e.hold = 1;
        e.hold_mem = 1;

        // the flush answer and the memory probe of the sector's other line
        t = cyc + 12;
        release_txn(e, t);
        prb = push(mk(probes[p], UNIT_MEMORY, sector_line(victim, 1)), CH_LPRB, t + offset);
        start = cyc;
        while (!e.sent_to[UNIT_MEMORY] && cyc - start < 100) @(tick_done);
        force_dirty = 0;
        expect_that(e.sent_to[UNIT_MEMORY], name, "no MEM_WR after board 1's dirty flush answer");
        wait_cycles(20);
        expect_that(!answered(prb), name, "RSP_ACK to the memory controller before the MEM_WR was answered");
        release_memory(e, cyc + 2);
        wait_answer(prb, 300);
        expect_that(answered(prb), name, "no RSP_ACK to the memory controller");
        expect_that(answered(prb) && prb.txn.fin_msg.dirty == 1'b0, name,
                    "RSP_ACK to the memory controller has dirty set for a line that the eviction wrote to memory");
        wait_quiet(2000, name);
        $display("%s: MEM_WR %s, RSP_ACK %s, %s", name, choose(e.sent_to[UNIT_MEMORY], "sent", "missing"),
                 answered(prb) ? $sformatf("dirty %0d", prb.txn.fin_msg.dirty) : "missing", verdict(errors_at));
      end
    case_eviction_dirty_other_line();
  endtask

  task automatic case_eviction_dirty_other_line();
    string name = "eviction_dirty_other_line";
    logic [51:0] x = case_line(1);
    send_item rd;
    send_item prb;
    txn_c e;
    logic [42:0] victim;
    longint flushes_prior;
    longint start;
    int errors_at;
    directed_start(name, 3'd0);
    errors_at = ds_ref_pkg::errors;

    // X is M at board 1 and seven other sectors fill set 0
    step_board(RD_EX, 1, x);
    for (int n = 3; n <= 9; n++) step_board(RD_EX, 3, case_line(n));

    // steps 1 to 3
    flushes_prior = model.c_flushes;
    rd = push(mk_tid(RD_SH, 2, case_line(2), 0), CH_RREQ);
    wait_flush(flushes_prior, 300, name);
    victim = model.last_flush_sector;
    e = eviction_of_sector(victim);
    if (e == null) begin
      fail($sformatf("%s: no eviction open after the flush", name));
      wait_quiet(2000, name);
      return;
    end
    e.hold = 1;
    e.hold_mem = 1;
    expect_that(victim == x[51:9], name, $sformatf("the flush named sector %011h, not X's", victim));

    // step 4, then board 1's dirty answer of step 5
    prb = push(mk_tid(PRB_INV, UNIT_MEMORY, sector_line(victim, 1), 9), CH_LPRB);
    wait_cycles(20);
    expect_that(!answered(prb), name, "RSP_ACK to the memory controller before the flush was answered");
    void'(release_unit(e, 1, 1));
    e.hold = 0;
    start = cyc;
    while (!e.sent_to[UNIT_MEMORY] && cyc - start < 100) @(tick_done);
    expect_that(e.sent_to[UNIT_MEMORY], name, "no MEM_WR after board 1's dirty flush answer");
    wait_cycles(20);
    expect_that(!answered(prb), name, "RSP_ACK to the memory controller before the MEM_WR was answered");

    // RSP_DONE from the memory controller, then step 6 without dirty
    release_memory(e, cyc + 2);
    wait_answer(prb, 300);
    expect_that(answered(prb) && prb.txn.t_final > e.t_answered[UNIT_MEMORY] && !prb.txn.fin_msg.dirty, name,
                "no clean RSP_ACK to the memory controller after the eviction's RSP_DONE");
    wait_quiet(2000, name);
    expect_that(answered(rd), name, "board 2's RD_SH of Y did not complete");
    $display("%s: victim %s, MEM_WR %s, RSP_ACK %s, %s", name, choose(victim == x[51:9], "X's sector", "another sector"),
             choose(e.sent_to[UNIT_MEMORY], "sent", "missing"),
             answered(prb) ? $sformatf("dirty %0d", prb.txn.fin_msg.dirty) : "missing", verdict(errors_at));
  endtask

  // falls of core_rst_n alone after a core edge between control edges and after a control edge, falls of both
  // ports, and accesses taken at the first control edge after a fall of core_rst_n alone
  int axi_ready_falls[4];

  // fault 6: a reset that falls between the control edge that presents an access and the one that takes it
  task automatic axi_reset_between_edges(bit write, real delay_ns, bit both, logic [7:0] value);
    string name;
    string taken;
    axi_op op = new();
    longint fall_cycle;
    longint start;
    int off_before = ready_off_edge;
    int errors_at = ds_ref_pkg::errors;
    bit after_control;
    realtime fall_ns;
    longint first_edge = -1;
    realtime first_edge_ns;
    longint answer_cycle = -1;
    int answer_edges = -1;
    bit answer_in_reset;
    bit taken_at_first;
    name = $sformatf("axi_ready_edges, %s, %s falling %0.2f ns after the valid", choose(write, "write", "read"),
                     choose(both, "core_rst_n and ctrl_rst_n", "core_rst_n"), delay_ns);
    $display("scenario %s", name);
    if (!write) reg_write(R_IRQ_ENABLE, {24'd0, value});
    op.write = write;
    op.addr = R_IRQ_ENABLE;
    op.data = {24'd0, value};
    axi_q.push_back(op);
    if (write) @(posedge axi_awvalid);
    else @(posedge axi_arvalid);

    #(delay_ns);
    fall_cycle = cyc;
    fall_ns = $realtime;
    after_control = core_edge_time == ctrl_edge_time;
    core_rst_n = 1'b0;
    if (both) begin
      // the master is reset with the control reset and gives the access up
      ctrl_rst_n = 1'b0;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      axi_cur = null;
    end

    // the readies are low from the first control edge after the fall
    repeat (6) begin
      @(posedge core_clk);
      #(0.05);
      if (first_edge < 0 && core_edge_time == ctrl_edge_time) begin
        first_edge = cyc;
        first_edge_ns = core_edge_time - fall_ns;
        if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
          fail($sformatf("%s: readies aw %b w %b ar %b after the first control edge after the fall", name,
                         axi_awready, axi_wready, axi_arready));
      end
      if (answer_cycle < 0 && !both && (axi_bvalid === 1'b1 || axi_rvalid === 1'b1)) begin
        answer_cycle = cyc;
        answer_in_reset = 1;
      end
    end
    #(0.24);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    hold_all = 0;
    pool.delete();
    model.reset_core();
    if (both) begin
      model.clear_counts();
      err_ce = 0;
      err_other = 0;
    end

    start = cyc;
    if (!both)
      while (!op.done && cyc - start < 400) begin
        @(tick_done);
        if (answer_cycle < 0 && (axi_bvalid === 1'b1 || axi_rvalid === 1'b1)) begin
          answer_cycle = cyc;
          answer_edges = core_edges_high;
        end
      end

    // an access taken at that edge waits for the core registers, which leave reset at the third edge after the rise
    taken_at_first = op.address_taken >= 0 && op.address_taken == first_edge;
    if (!both && taken_at_first && answer_cycle >= 0 && (answer_in_reset || answer_edges < 4))
      fail($sformatf("%s: %s while the core registers were in reset", name, choose(write, "axi_bvalid", "axi_rvalid")));
    if (op.address_taken > first_edge && op.address_taken <= first_edge + 6)
      fail($sformatf("%s: access taken %0d cycles after the first control edge after the fall", name,
                     op.address_taken - first_edge));
    if (both) axi_ready_falls[2]++;
    else axi_ready_falls[after_control]++;
    if (!both && taken_at_first) axi_ready_falls[3]++;
    taken = op.address_taken < 0 ? "never" :
            $sformatf("%0d cycles %s the fall", op.address_taken > fall_cycle ? op.address_taken - fall_cycle :
                      fall_cycle - op.address_taken, choose(op.address_taken > fall_cycle, "after", "before"));
    if (!both && !op.done) begin
      if (op.address_taken >= 0)
        fail($sformatf("%s: the master saw the %s address taken %s and got no %s within 400 cycles", name,
                       choose(write, "write", "read"), taken, choose(write, "axi_bvalid", "axi_rvalid")));
      else
        fail($sformatf("%s: the access was not taken within 400 cycles of the reset", name));

      // the control reset clears the stuck port, with the master
      checks_on = 0;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      axi_cur = null;
      ctrl_rst_n = 1'b0;
      repeat (6) @(posedge core_clk);
      #(0.29);
      ctrl_rst_n = 1'b1;
      wait_cycles(8);
      checks_on = 1;
      model.clear_counts();
      err_ce = 0;
      err_other = 0;
    end else if (!both && write) begin
      reg_expect(R_IRQ_ENABLE, 32'hFF, {24'd0, value}, $sformatf("%s: the write taken across the reset", name));
    end else if (!both) begin
      expect_that(op.data[7:0] == value, name, $sformatf("the read taken across the reset returned %02h, IRQ_ENABLE holds %02h",
                                                         op.data[7:0], value));
    end
    wait_links();
    set_config(3'd0, 40);
    reg_write(R_IRQ_ENABLE, {24'd0, ~value});
    reg_expect(R_IRQ_ENABLE, 32'hFF, {24'd0, ~value}, $sformatf("%s: IRQ_ENABLE after the reset", name));
    reg_write(R_IRQ_ENABLE, 32'h0);
    $display("%s: fall after a %s, readies low after the control edge %0.3f ns after it, address taken %s%s, %s, readies moved between control edges %0d times, %s",
             name, choose(after_control, "control edge", "core edge between control edges"), first_edge_ns, taken,
             choose(taken_at_first, " (at that control edge)", ""),
             choose(both, "given up with the master's reset",
                    op.done ? $sformatf("answered from the core edge %0d after the rise", answer_edges) : "not answered"),
             ready_off_edge - off_before, verdict(errors_at));
  endtask

  task automatic run_axi_ready_edges();
    real delays[8] = '{0.05, 0.3, 0.5, 0.6, 0.9, 1.3, 1.6, 1.66};
    axi_ready_falls = '{0, 0, 0, 0};
    start_run(3'd0, 40);
    for (int both = 0; both < 2; both++)
      for (int write = 1; write >= 0; write--)
        foreach (delays[i]) axi_reset_between_edges(write, delays[i], both, 8'(8'h11 * (i + 1) + write));
    $display("axi_ready_edges: core_rst_n alone fell %0d times after a control edge and %0d times after a core edge between control edges, with %0d accesses taken at the first control edge after the fall; both ports fell %0d times",
             axi_ready_falls[1], axi_ready_falls[0], axi_ready_falls[3], axi_ready_falls[2]);
    if (axi_ready_falls[0] == 0 || axi_ready_falls[1] == 0 || axi_ready_falls[3] == 0)
      fail("axi_ready_edges: a fall after each kind of core edge, and an access taken at the first control edge after it, are not all covered");
  endtask

  // An RDC miss in a set whose eight ways are busy installs only when a way frees, and a home probe of its sector
  // that arrives after the home's RSP_DATA must wait for the socket's acknowledgement.
  task automatic run_deferred_install_probe();
    logic [3:0] probes[2] = '{PRB_INV, PRB_FLUSH};
    string name;
    logic [51:0] a;
    send_item fill[$];
    send_item rd;
    send_item prb;
    send_item again;
    int errors_at;
    foreach (probes[p]) begin
      name = $sformatf("deferred_install_probe, %s", cmd_name(probes[p]));
      directed_start(name, 3'd5);
      errors_at = ds_ref_pkg::errors;

      // eight held misses take every way of RDC set 32, and a ninth gets the home's data
      fill.delete();
      for (int i = 0; i < 8; i++)
        fill.push_back(push(mk(RD_SH, 8 + i % 2, line_addr(remote_home(i), 32, 130 + i, 0)), CH_LREQ, 0, 1));
      foreach (fill[i]) wait_txn_exec(fill[i], 300, name);
      wait_cycles(10);
      a = line_addr(remote_home(3), 32, 140, 0);
      rd = push(mk(RD_SH, 9, a), CH_LREQ);
      wait_sent(rd, name);
      if (rd.txn == null) continue;
      rd.txn.hold_ack = 1;
      wait_data(rd.txn, name);
      wait_cycles(10);
      expect_that(!answered(rd), name, "RSP_DATA to socket 9 before a way of its set was free");

      // the home's probe of the sector waits while the install waits and then for the acknowledgement
      prb = push(mk(probes[p], model.home_of(a), a), CH_RPRB);
      wait_cycles(40);
      expect_that(prb.txn != null && prb.txn.t_first_out < 0, name, "the probe went out while the install waits for a way");
      foreach (fill[i]) if (fill[i].txn != null) release_txn(fill[i].txn, cyc + 1 + 3 * i);
      wait_final(rd, 400, name);
      wait_cycles(30);
      expect_that(prb.txn != null && prb.txn.t_first_out < 0, name,
                  "the probe went out before socket 9 acknowledged its RSP_DATA");
      release_ack(rd.txn, cyc + 2);
      wait_answer(prb, 300);
      expect_that(answered(prb) && rd.txn.t_ack >= 0 && prb.txn.t_first_out > rd.txn.t_ack &&
                  prb.txn.t_final > rd.txn.t_ack, name, "no RSP_ACK to the home after socket 9's RSP_DONE");
      expect_that(answered(prb) && prb.txn.sent_to[9], name, "the probe did not reach socket 9");
      wait_quiet(3000, name);

      // the line is gone from the RDC, so a new read goes to the home
      again = push(mk(RD_SH, 9, a), CH_LREQ);
      wait_quiet(3000, name);
      expect_that(again.txn != null && again.txn.sent_to[model.home_of(a)], name,
                  "a read after the probe was answered from the RDC");
      $display("%s: RSP_DATA %0d cycles after the home's data, probe out %0d and RSP_ACK %0d cycles after socket 9's RSP_DONE, next read %s, %s",
               name, rd.txn.t_final - rd.txn.t_data,
               prb.txn != null ? prb.txn.t_first_out - rd.txn.t_ack : -1,
               answered(prb) ? prb.txn.t_final - rd.txn.t_ack : -1,
               choose(again.txn != null && again.txn.sent_to[model.home_of(a)], "forwarded to the home", "not forwarded"),
               verdict(errors_at));
    end
  endtask

  // BIST started while a request waits in the table behind a home read of its sector whose memory data is held
  task automatic run_bist_drain_parked();
    string name = "bist_drain_parked";
    logic [51:0] x;
    logic [31:0] st;
    logic [127:0] bs;
    send_item rd;
    send_item parked;
    longint start;
    longint done_cycle;
    start_run(3'd2, 40);
    tap_idle();
    resp_delay_min = 2;
    resp_delay_max = 6;
    $display("scenario %s", name);
    x = line_addr(model.board_id, 170, 17, 0);
    rd = push(mk(RD_EX, other_board(2), x), CH_RREQ);
    wait_sent(rd, name);
    if (rd.txn == null) return;
    rd.txn.hold_mem = 1;
    wait_txn_exec(rd, 200, name);

    // the second request has issued, so it waits in the table
    parked = push(mk(RD_SH, other_board(3), {x[51:9], 1'b1, x[7:0]}), CH_RREQ);
    start = cyc;
    while ((parked.txn == null || parked.txn.t_issue < 0) && cyc - start < 200) @(tick_done);
    expect_that(parked.txn != null && parked.txn.t_issue >= 0, name, "the second request did not issue");
    if (parked.txn == null) return;
    wait_cycles(20);

    bist_start();
    wait_bist_running(500, name);
    wait_cycles(200);
    reg_read(R_STATUS, st);
    expect_that(st[1] === 1'b1, name, "BIST not running while the read waits");
    expect_that(!rd.txn.final_seen && !parked.txn.executed, name, "a request of the sector went on without the memory data");

    // both complete, and the march starts only after them
    release_memory(rd.txn, cyc + 2);
    wait_final(rd, 400, name);
    wait_final(parked, 400, name);
    wait_cycles(20);
    model.clear_arrays();
    bist_wait_done(cyc, done_cycle, 20000);
    expect_that(parked.txn.final_seen && done_cycle - parked.txn.t_final >= MARCH_CYCLES, name,
                $sformatf("BIST done %0d cycles after the parked request's RSP_DATA, shorter than the march",
                          done_cycle - parked.txn.t_final));
    bist_read(bs);
    bist_check(bs, 1, 1, '0, name);
    wait_quiet(3000, name);
    expect_that(rd.txn.post_seen && parked.txn.post_seen, name, "no RSP_DONE to the memory controller");
    step_board(RD_SH, other_board(4), x);
    step_memory(PRB_INV, x);
    check_counters(name);
    $display("%s: parked request answered %0d cycles after the read, BIST done %0d cycles after it, %s", name,
             parked.txn.t_final - rd.txn.t_final, done_cycle - parked.txn.t_final,
             choose(bs[1] === 1'b1, "passed", "failed"));
  endtask

  // runs of the release 1.5 rules

  // At remote slice 5, socket 8's WB of X is served by home 7, and the home's PRB_FLUSH of the sector of X and Y
  // comes after the slice has passed socket 8's acknowledgement on, or, from a home that does not wait, while
  // that acknowledgement is held.
  task automatic served_write_back_remote(bit early);
    string name;
    logic [51:0] x = (52'd7 << 40) | case_line(1, 0);
    logic [51:0] y = (52'd7 << 40) | case_line(1, 1);
    send_item rd;
    send_item wb;
    send_item prb;
    longint start;
    int errors_at;
    name = $sformatf("served_write_back_flush, remote slice, PRB_FLUSH %s",
                     choose(early, "while socket 8's RSP_DONE is held", "after the RSP_DONE to the home"));
    directed_start(name, 3'd5);
    errors_at = ds_ref_pkg::errors;

    // a core reset alone moves the tag epoch to 1, so that no tag of the slice reads as zero
    fresh(3'd5, 40);

    // X exclusive at socket 8, Y shared at socket 9
    rd = push(mk(RD_EX, 8, x), CH_LREQ);
    wait_quiet(2000, name);
    expect_that(answered(rd) && rd.txn.sent_to == 11'h080 && rd.txn.fin_msg.excl && rd.txn.post_seen, name,
                "socket 8's RD_EX of X did not go to home 7, return exclusive and pass its RSP_DONE on");
    rd = push(mk(RD_SH, 9, y), CH_LREQ);
    wait_quiet(2000, name);
    expect_that(answered(rd) && rd.txn.sent_to == 11'h080 && rd.txn.post_seen, name,
                "socket 9's RD_SH of Y did not go to home 7 and pass its RSP_DONE on");

    // the home serves the WB at once, and socket 8 holds its acknowledgement
    wb = push(mk(WB, 8, x), CH_LREQ);
    wait_sent(wb, name);
    if (wb.txn == null) return;
    wb.txn.hold_ack = 1;
    wait_final(wb, 300, name);
    if (!answered(wb)) begin
      release_ack(wb.txn, cyc + 2);
      wait_quiet(2000, name);
      return;
    end
    expect_that(wb.txn.sent_to == 11'h080, name, "the WB was not forwarded to home 7");
    expect_that(wb.txn.fin_msg.rtag == model.full_tag(wb.txn.tag), name,
                $sformatf("RSP_DONE to socket 8 has rtag %0d, not the slice's tag %0d", wb.txn.fin_msg.rtag,
                          model.full_tag(wb.txn.tag)));
    if (early) prb = push(mk(PRB_FLUSH, 7, x), CH_RPRB);
    wait_cycles(40);
    expect_that(!wb.txn.post_seen, name, "RSP_DONE to home 7 before socket 8's acknowledgement");
    if (early)
      expect_that(prb.txn != null && prb.txn.t_first_out < 0, name,
                  "PRB_FLUSH went out while the WB waited for socket 8's acknowledgement");

    // the acknowledgement goes on to the home with the home's tag
    release_ack(wb.txn, cyc + 2);
    start = cyc;
    while (!wb.txn.post_seen && cyc - start < 100) @(tick_done);
    expect_that(wb.txn.post_seen && wb.txn.t_post > wb.txn.t_ack && wb.txn.post_msg.tid == wb.txn.home_rtag, name,
                "no RSP_DONE to home 7 with the home's rtag after socket 8's acknowledgement");

    // socket 8 has dropped its victim buffer, so the flush finds no dirty copy
    if (!early) prb = push(mk(PRB_FLUSH, 7, x), CH_RPRB);
    wait_answer(prb, 300);
    expect_that(answered(prb) && prb.txn.sent_to == 11'h300, name, "PRB_FLUSH did not reach both sockets");
    expect_that(answered(prb) && prb.txn.t_first_out > wb.txn.t_ack, name, "PRB_FLUSH sent before socket 8's RSP_DONE");
    expect_that(answered(prb) && !prb.txn.fin_msg.dirty, name,
                "RSP_ACK to home 7 is dirty, so the old copy of X from socket 8's victim buffer went back to the home");
    wait_quiet(2000, name);
    $display("%s: RSP_DONE to socket 8 rtag %0d, to home 7 %s, PRB_FLUSH out %0d cycles after socket 8's RSP_DONE, RSP_ACK %s, %s",
             name, wb.txn.fin_msg.rtag,
             wb.txn.post_seen ? $sformatf("%0d cycles after socket 8's", wb.txn.t_post - wb.txn.t_ack) : "missing",
             prb.txn != null && prb.txn.t_first_out >= 0 ? prb.txn.t_first_out - wb.txn.t_ack : -1,
             answered(prb) ? $sformatf("dirty %0d", prb.txn.fin_msg.dirty) : "missing", verdict(errors_at));
  endtask

  // At home 5, board 7's WB of X' writes memory, and its RSP_DONE waits for board 7's acknowledgement. The
  // memory controller's PRB_INV of X' and the eviction of the sector of X' and Y' come after it. When the set is
  // filled while the acknowledgement is held, the busy way must not be the victim.
  task automatic served_write_back_home(bit fill_held);
    string name;
    logic [51:0] x = (52'd5 << 40) | case_line(1, 0);
    logic [51:0] y = (52'd5 << 40) | case_line(1, 1);
    send_item rd;
    send_item wb;
    send_item prb;
    txn_c e;
    logic [42:0] victim;
    longint flushes_prior;
    int errors_at;
    name = $sformatf("served_write_back_flush, home, %s",
                     choose(fill_held, "set filled while board 7's RSP_DONE is held", "memory PRB_INV and eviction"));
    directed_start(name, 3'd5);
    errors_at = ds_ref_pkg::errors;
    fresh(3'd5, 40);

    // X' M {7}, Y' S {7}
    rd = push(mk(RD_EX, 7, x), CH_RREQ);
    wait_quiet(2000, name);
    expect_that(answered(rd) && rd.txn.sent_to == 11'h400 && rd.txn.post_seen, name, "board 7's RD_EX of X' did not complete");
    rd = push(mk(RD_SH, 7, y), CH_RREQ);
    wait_quiet(2000, name);
    expect_that(answered(rd) && rd.txn.sent_to == 11'h400 && rd.txn.post_seen, name, "board 7's RD_SH of Y' did not complete");

    // the WB's MEM_WR and RSP_DONE, with board 7's acknowledgement held
    wb = push(mk(WB, 7, x), CH_RREQ);
    wait_sent(wb, name);
    if (wb.txn == null) return;
    wb.txn.hold_ack = 1;
    wait_final(wb, 300, name);
    if (!answered(wb)) begin
      release_ack(wb.txn, cyc + 2);
      wait_quiet(2000, name);
      return;
    end
    expect_that(wb.txn.sent_to == 11'h400, name, "the WB sent no MEM_WR");
    expect_that(wb.txn.fin_msg.rtag == model.full_tag(wb.txn.tag), name,
                $sformatf("RSP_DONE to board 7 has rtag %0d, not the slice's tag %0d", wb.txn.fin_msg.rtag,
                          model.full_tag(wb.txn.tag)));

    if (fill_held) begin
      // board 6 fills the set, and the eighth sector takes a way other than the busy one
      for (int n = 2; n <= 8; n++) begin
        rd = push(mk(RD_SH, 6, (52'd5 << 40) | case_line(n)), CH_RREQ);
        wait_closed(rd, 2000, name);
      end
      flushes_prior = model.c_flushes;
      rd = push(mk(RD_SH, 6, (52'd5 << 40) | case_line(9)), CH_RREQ);
      wait_flush(flushes_prior, 300, name);
      victim = model.last_flush_sector;
      e = eviction_of_sector(victim);
      expect_that(victim != x[51:9], name, "the eviction named the sector of X' while the WB waited for board 7's acknowledgement");
      wait_closed(rd, 2000, name);
      wait_cycles(20);
      release_ack(wb.txn, cyc + 2);
      wait_quiet(2000, name);
      expect_that(e == null || !(e.sector == x[51:9] && e.sent_to[UNIT_MEMORY]), name,
                  "MEM_WR wrote the old copy of X' from board 7's victim buffer");
      $display("%s: victim %s, MEM_WR %s, %s", name, choose(victim == x[51:9], "the sector of X'", "another sector"),
               choose(e != null && e.sent_to[UNIT_MEMORY], "sent", "none"), verdict(errors_at));
      return;
    end

    // the memory controller's PRB_INV of X' for a local write waits for board 7's acknowledgement
    prb = push(mk(PRB_INV, UNIT_MEMORY, x), CH_LPRB);
    wait_cycles(40);
    expect_that(prb.txn != null && !answered(prb) && prb.txn.t_first_out < 0, name,
                "the memory controller's PRB_INV was answered before board 7's acknowledgement");
    release_ack(wb.txn, cyc + 2);
    wait_answer(prb, 300);
    expect_that(answered(prb) && prb.txn.sent_to == 0 && prb.txn.t_final > wb.txn.t_ack &&
                prb.txn.t_final <= wb.txn.t_ack + 20, name,
                "the PRB_INV was not answered at once after board 7's acknowledgement, with no probe");
    wait_quiet(2000, name);

    // board 6 reads eight other sectors of the set, and the last one evicts the sector of X' and Y'
    for (int n = 2; n <= 8; n++) step_board(RD_SH, 6, (52'd5 << 40) | case_line(n));
    flushes_prior = model.c_flushes;
    rd = push(mk(RD_SH, 6, (52'd5 << 40) | case_line(9)), CH_RREQ);
    wait_flush(flushes_prior, 300, name);
    victim = model.last_flush_sector;
    e = eviction_of_sector(victim);
    wait_quiet(2000, name);
    expect_that(victim == x[51:9], name, $sformatf("the flush named sector %011h, not that of X' and Y'", victim));
    expect_that(e != null && e.sent_to == 11'h080 && e.t_first_out > wb.txn.t_ack, name,
                "the flush did not go to board 7 alone after its acknowledgement");
    expect_that(e != null && e.complete() && !e.sent_to[UNIT_MEMORY], name, "MEM_WR after board 7's clean flush answer");
    expect_that(answered(rd), name, "board 6's eighth read did not complete");
    $display("%s: RSP_DONE to board 7 rtag %0d, RSP_ACK %0d cycles after board 7's RSP_DONE, victim %s, flush to %03h, MEM_WR %s, %s",
             name, wb.txn.fin_msg.rtag, answered(prb) ? prb.txn.t_final - wb.txn.t_ack : -1,
             choose(victim == x[51:9], "the sector of X' and Y'", "another sector"), e != null ? e.sent_to : 11'h0,
             choose(e != null && e.sent_to[UNIT_MEMORY], "sent", "none"), verdict(errors_at));
  endtask

  task automatic run_served_write_back_flush();
    served_write_back_remote(0);
    served_write_back_remote(1);
    served_write_back_home(0);
    served_write_back_home(1);
  endtask

  // At slice 0, a dirty eviction of a home sector completes while the forward request queue is full and gets no
  // credits, and socket 8's WB of a line homed at board 7 completes behind it in the completion FIFO.
  task automatic run_parked_victim();
    string name = "parked_victim";
    string to_socket;
    string to_home;
    logic [51:0] x = (52'd7 << 40) | (52'd4 << 9) | case_line(1);
    send_item rd;
    send_item wb;
    send_item spend[$];
    send_item queued[$];
    txn_c e;
    logic [42:0] victim;
    longint flushes_prior;
    longint home_done_at;
    longint granted_at;
    longint write_at = -1;
    longint start;
    int held;
    int errors_at;
    bit waiting;
    directed_start(name, 3'd0);
    errors_at = ds_ref_pkg::errors;
    fresh(3'd0, 40);

    // set 0 full of sectors in M at board 1
    step_board(RD_EX, 1, case_line(1));
    for (int n = 3; n <= 9; n++) step_board(RD_EX, 1, case_line(n));

    // X exclusive at socket 8, then its WB with the home's RSP_DONE held
    rd = push(mk(RD_EX, 8, x), CH_LREQ);
    wait_quiet(2000, name);
    expect_that(answered(rd) && rd.txn.sent_to == 11'h080 && rd.txn.post_seen, name,
                "socket 8's RD_EX of X did not go to home 7 and complete");
    wb = push(mk(WB, 8, x), CH_LREQ, 0, 1);
    wait_txn_exec(wb, 200, name);
    if (wb.txn == null || !wb.txn.executed) return;
    expect_that(wb.txn.sent_to == 11'h080, name, "the WB was not forwarded to home 7");

    // board 2's read of a ninth sector evicts one, and board 1's flush answer is held
    flushes_prior = model.c_flushes;
    rd = push(mk(RD_SH, 2, case_line(2)), CH_RREQ);
    wait_flush(flushes_prior, 300, name);
    victim = model.last_flush_sector;
    e = eviction_of_sector(victim);
    if (e == null) begin
      fail($sformatf("%s: no eviction open after the flush", name));
      release_txn(wb.txn, cyc + 2);
      wait_quiet(2000, name);
      return;
    end
    e.hold = 1;
    wait_closed(rd, 500, name);

    // request credits withheld, the slice's own spent, and four RDC misses left in the request queue
    out_target[0] = 0;
    wait_cycles(2);
    held = out_credit[0] + out_pending[0];
    for (int i = 0; i < held; i++)
      spend.push_back(push(mk(RD_SH, 8 + i % 2, line_addr(remote_home(i), 40 + i, 160 + i, 0)), CH_LREQ));
    foreach (spend[i]) wait_closed(spend[i], 500, name);
    for (int i = 0; i < 4; i++)
      queued.push_back(push(mk(RD_SH, 8 + i % 2, line_addr(remote_home(i), 60 + i, 170 + i, 0)), CH_LREQ));
    wait_cycles(40);
    waiting = out_credit[0] == 0;
    foreach (queued[i]) waiting &= queued[i].txn != null && queued[i].txn.t_first_out < 0;
    expect_that(waiting, name, "the four RDC misses did not wait in the request queue");

    // board 1's dirty answer completes the eviction, whose MEM_WR finds no place
    void'(release_unit(e, 1, 1));
    e.hold = 0;
    wait_delivered(e, 1, name);
    wait_cycles(20);

    // the home's RSP_DONE, then the RSP_DONE to socket 8 and the one passed on to the home
    home_done_at = cyc + 2;
    release_txn(wb.txn, home_done_at);
    wait_answer(wb, 200);
    expect_that(answered(wb), name,
                "no RSP_DONE to socket 8 within 200 cycles of the home's while the request credits were withheld");
    start = cyc;
    while (!wb.txn.post_seen && cyc - start < 100) @(tick_done);
    expect_that(wb.txn.post_seen && wb.txn.t_post > wb.txn.t_ack && wb.txn.post_msg.tid == wb.txn.home_rtag, name,
                "no RSP_DONE to home 7 with the home's rtag after socket 8's acknowledgement with the credits withheld");
    wait_cycles(20);
    expect_that(!e.sent_to[UNIT_MEMORY], name, "MEM_WR of the victim before the request credits returned");

    // credits again: the four misses leave, then the MEM_WR
    granted_at = cyc;
    out_target[0] = 15;
    start = cyc;
    while (!e.sent_to[UNIT_MEMORY] && cyc - start < 200) @(tick_done);
    if (e.sent_to[UNIT_MEMORY]) write_at = cyc;
    expect_that(e.sent_to[UNIT_MEMORY], name, "no MEM_WR of the victim after the request credits returned");
    wait_quiet(3000, name);
    if (answered(wb))
      expect_that(wb.txn.fin_msg.rtag == model.full_tag(wb.txn.tag), name,
                  $sformatf("RSP_DONE to socket 8 has rtag %0d, not the slice's tag %0d", wb.txn.fin_msg.rtag,
                            model.full_tag(wb.txn.tag)));
    expect_that(e.complete() && e.t_answered[UNIT_MEMORY] > write_at, name,
                "the eviction was not completed by the memory controller's RSP_DONE");
    foreach (queued[i]) begin
      expect_that(answered(queued[i]), name, $sformatf("RDC miss %0d of the request queue did not complete", i));
      expect_that(queued[i].txn.t_first_out >= 0 && queued[i].txn.t_first_out < write_at, name,
                  $sformatf("MEM_WR of the victim left ahead of RDC miss %0d of the request queue", i));
    end
    if (!answered(wb)) to_socket = "missing";
    else if (wb.txn.t_final < granted_at)
      to_socket = $sformatf("%0d cycles after the home's with rtag %0d", wb.txn.t_final - home_done_at,
                            wb.txn.fin_msg.rtag);
    else to_socket = $sformatf("%0d cycles after the credits returned", wb.txn.t_final - granted_at);
    if (!wb.txn.post_seen) to_home = "missing";
    else if (wb.txn.t_post < granted_at)
      to_home = $sformatf("%0d cycles after socket 8's acknowledgement", wb.txn.t_post - wb.txn.t_ack);
    else to_home = $sformatf("%0d cycles after the credits returned", wb.txn.t_post - granted_at);
    $display("%s: RSP_DONE to socket 8 %s, to home 7 %s, MEM_WR %s, %s", name, to_socket, to_home,
             write_at < 0 ? "missing" : $sformatf("%0d cycles after the credits returned", write_at - granted_at),
             verdict(errors_at));
  endtask

  string runs[$];

  function automatic bit known_run(string name);
    return name inside {"workload", "sector", "protocol", "full", "errors", "resets", "late_response", "bist", "random",
                        "core_reset_ports", "bist_tap_reset", "bist_core_reset", "bist_drain_probe", "bist_fault",
                        "probe_passes_write_back", "memory_probe_read_dirty", "directory_grant", "squash_free_wake",
                        "eviction_other_line", "axi_ready_edges", "deferred_install_probe", "bist_drain_parked",
                        "served_write_back_flush", "parked_victim"};
  endfunction

  // +test=NAME, or several names joined by commas, which run one after the other from their own power-on
  function automatic void split_runs();
    int start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        runs.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // the bench's own settings as they stand at time zero
  task automatic bench_defaults();
    resp_delay_min = 2;
    resp_delay_max = 2;
    dirty_percent = 0;
    grant_excl_percent = 0;
    memory_grant = -1;
    force_dirty = 0;
    hold_all = 0;
    traffic_bogus = 1;
    traffic_run = 0;
    traffic_regs = 0;
    record_issues = 0;
    record_deliveries = 0;
    record_forwards = 0;
    for (int c = 0; c < 4; c++) begin
      out_target[c] = 15;
      out_cap[c] = -1;
    end
    err_ce = 0;
    err_other = 0;
    prsp_proto = 0;
    stray_edge = -1;
    stray_chan = CH_PRSP;
    reset_noise = 0;
    edge_credits = 0;
    pool.delete();
    model.reset_core();
    model.clear_counts();
    model.slice_bits = 2'd2;
  endtask

  initial begin
    for (int c = 0; c < 5; c++) begin
      sendq[c] = new();
      issued[c] = new();
    end
    checks_on = 0;
    for (int i = 0; i < 16; i++) tid_next[i] = i * 16;
    #(0.01);
    rng_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (rng_state == 0) rng_state = 1;
    $display("run %s seed %0d period %0.3f ns, %0d pending entries", test_name, seed, period_ns, PENDING_ENTRIES);
    split_runs();
    foreach (runs[i])
      if (!known_run(runs[i])) begin
        fail($sformatf("no run named %s", runs[i]));
        end_run();
      end
  end

  // the listed run that goes now
  int run_index;
  int errors_before_run;

  task automatic take_turn(int index);
    wait (run_index == index);
    errors_before_run = ds_ref_pkg::errors;
    if (runs.size() > 1) begin
      $display("run %s", runs[index]);
      bench_defaults();
    end
  endtask

  task automatic end_turn(int index);
    if (runs.size() > 1) $display("run %s: %0d errors", runs[index], ds_ref_pkg::errors - errors_before_run);
    run_index++;
    if (run_index == runs.size()) end_run();
  endtask

  // one process per run keeps each one's code apart
  initial begin
    #(0.02);
    foreach (runs[i])
      if (runs[i] == "workload") begin
        take_turn(i);
        run_workload();
        end_turn(i);
      end
  end

  initial begin
    #(0.02);
    foreach (runs[i])
      if (runs[i] == "sector") begin
        take_turn(i);
        run_sector();
        end_turn(i);
      end
  end

  initial begin
    #(0.02);
    foreach (runs[i])
      if (runs[i] == "protocol") begin
        take_turn(i);
        run_protocol();
        end_turn(i);
      end
  end

  initial begin
    #(0.02);
    foreach (runs[i])
      if (runs[i] == "full") begin
        take_turn(i);
        run_full();
        end_turn(i);
      end
  end

  initial begin
    #(0.02);
    foreach (runs[i])
      if (runs[i] == "errors") begin
        take_turn(i);
        run_errors();
        end_turn(i);
      end
  end

  initial begin
    #(0.02);
    foreach (runs[i])
      if (runs[i] == "resets") begin
        take_turn(i);
        run_resets();
        end_turn(i);
      end
  end

  initial begin
    #(0.02);
    foreach (runs[i])
      if (runs[i] == "late_response") begin
        take_turn(i);
        run_late_response();
        end_turn(i);
      end
  end

  initial begin
    #(0.02);
    foreach (runs[i])
      if (runs[i] == "bist") begin
        take_turn(i);
        run_bist();
        end_turn(i);
      end
  end

  initial begin
    #(0.02);
    foreach (runs[i])
      if (runs[i] == "random") begin
        take_turn(i);
        run_random();
        end_turn(i);
      end
  end

  initial begin
    #(0.02);
    foreach (runs[i])
      if (runs[i] == "core_reset_ports") begin
        take_turn(i);
        run_core_reset_ports();
        end_turn(i);
      end
  end

  initial begin
    #(0.02);
    foreach (runs[i])
      if (runs[i] == "bist_tap_reset") begin
        take_turn(i);
        run_bist_tap_reset();
        end_turn(i);
      end
  end

  initial begin
    #(0.02);
    foreach (runs[i])
      if (runs[i] == "bist_core_reset") begin
        take_turn(i);
        run_bist_core_reset();
        end_turn(i);
      end
  end

  initial begin
    #(0.02);
    foreach (runs[i])
      if (runs[i] == "bist_drain_probe") begin
        take_turn(i);
        run_bist_drain_probe();
        end_turn(i);
      end
  end

  initial begin
    #(0.02);
    foreach (runs[i])
      if (runs[i] == "bist_fault") begin
        take_turn(i);
        run_bist_fault();
        end_turn(i);
      end
  end

  initial begin
    #(0.02);
    foreach (runs[i])
      if (runs[i] == "probe_passes_write_back") begin
        take_turn(i);
        run_probe_passes_write_back();
        end_turn(i);
      end
  end

  initial begin
    #(0.02);
    foreach (runs[i])
      if (runs[i] == "memory_probe_read_dirty") begin
        take_turn(i);
        run_memory_probe_read_dirty();
        end_turn(i);
      end
  end

  initial begin
    #(0.02);
    foreach (runs[i])
      if (runs[i] == "directory_grant") begin
        take_turn(i);
        run_directory_grant();
        end_turn(i);
      end
  end

  initial begin
    #(0.02);
    foreach (runs[i])
      if (runs[i] == "squash_free_wake") begin
        take_turn(i);
        run_squash_free_wake();
        end_turn(i);
      end
  end

  initial begin
    #(0.02);
    foreach (runs[i])
      if (runs[i] == "eviction_other_line") begin
        take_turn(i);
        run_eviction_other_line();
        end_turn(i);
      end
  end

  initial begin
    #(0.02);
    foreach (runs[i])
      if (runs[i] == "axi_ready_edges") begin
        take_turn(i);
        run_axi_ready_edges();
        end_turn(i);
      end
  end

  initial begin
    #(0.02);
    foreach (runs[i])
      if (runs[i] == "deferred_install_probe") begin
        take_turn(i);
        run_deferred_install_probe();
        end_turn(i);
      end
  end

  initial begin
    #(0.02);
    foreach (runs[i])
      if (runs[i] == "bist_drain_parked") begin
        take_turn(i);
        run_bist_drain_parked();
        end_turn(i);
      end
  end

  initial begin
    #(0.02);
    foreach (runs[i])
      if (runs[i] == "served_write_back_flush") begin
        take_turn(i);
        run_served_write_back_flush();
        end_turn(i);
      end
  end

  initial begin
    #(0.02);
    foreach (runs[i])
      if (runs[i] == "parked_victim") begin
        take_turn(i);
        run_parked_victim();
        end_turn(i);
      end
  end

endmodule
