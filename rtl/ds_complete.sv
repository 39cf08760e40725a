module ds_complete
  import ds_pkg::*;
#(
  parameter int ENTRIES = 48
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [7:0]         tag_base,
  input  logic [2:0]         board_id,
  input  logic [5:0]         home_shift,

  input  logic [ENTRIES-1:0] complete,
  input  logic [ENTRIES-1:0] entry_victim,
  input  logic [ENTRIES-1:0] entry_dirty,
  input  logic [ENTRIES-1:0] entry_shared,
  input  logic [ENTRIES-1:0] entry_excl,
  input  logic [ENTRIES-1:0] entry_hit,
  input  logic [ENTRIES-1:0] entry_acknowledged,
  input  logic [ENTRIES-1:0] entry_acknowledge,
  input  logic [ENTRIES-1:0] entry_onward,
  input  logic [ENTRIES-1:0] entry_home_side,
  input  logic [51:6]        entry_addr [ENTRIES],
  input  logic [3:0]         entry_src [ENTRIES],
  input  logic [7:0]         entry_home_tag [ENTRIES],
  output logic               free_valid,
  output logic [5:0]         free_entry,

  // an entry that now waits for an acknowledgement
  output logic               answer_valid,
  output logic [5:0]         answer_entry,
  output logic [10:0]        answer_owed,

  // payload read
  output logic               pay_ren,
  output logic [5:0]         pay_raddr,
  input  logic [2:0][63:0]   pay_rdata,

  // memory write of a dirty victim
  input  logic               request_space,
  output logic               request_reserve,
  output logic               request_push,
  output logic [95:0]        request_data,

  // final response
  input  logic               response_space,
  output logic               response_reserve,
  output logic               response_push,
  output logic [95:0]        response_data,

  output logic               busy
);

  localparam int POINTER_BITS = $clog2(ENTRIES);

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer, input logic [1:0] step);
    logic [POINTER_BITS:0] sum;
    sum = {1'b0, pointer} + {{(POINTER_BITS - 1){1'b0}}, step};
    advance = (sum >= (POINTER_BITS + 1)'(ENTRIES)) ? POINTER_BITS'(sum - (POINTER_BITS + 1)'(ENTRIES)) : sum[POINTER_BITS-1:0];
  endfunction

  // entries that became complete in the last cycle, at most two
  logic [ENTRIES-1:0] complete_seen;
  logic [ENTRIES-1:0] rising;
  logic               rising_any;
  logic [5:0]         rising_low;
  logic [5:0]         rising_high;
  logic               rising_two;

  assign rising = complete & ~complete_seen;
  assign rising_any = |rising;

  always_comb begin
    rising_low = 6'd0;
    rising_high = 6'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (rising[e]) begin
        rising_low = 6'(e);
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (rising[e]) begin
        rising_high = 6'(e);
      end
    end
    rising_two = rising_any & (rising_low != rising_high);
  end

  // completed tags in completion order
  logic [6:0]              order [ENTRIES];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [6:0]              queued;
  logic                    head_valid;
  logic [5:0]              head;
  logic                    head_write_back;
  logic                    pop;
  logic                    low_write_back;
  logic                    high_write_back;

  assign head_valid = (queued != 7'd0);
  assign {head_write_back, head} = order[read_pointer];

  // a dirty victim writes memory, and a memory probe waiting on it is looked up after the write
  assign low_write_back = entry_victim[rising_low[POINTER_BITS-1:0]] & entry_dirty[rising_low[POINTER_BITS-1:0]];
  assign high_write_back = entry_victim[rising_high[POINTER_BITS-1:0]] & entry_dirty[rising_high[POINTER_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      complete_seen <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      queued <= 7'd0;
    end else begin
      complete_seen <= complete;
      if (rising_any) begin
        write_pointer <= advance(write_pointer, rising_two ? 2'd2 : 2'd1);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer, 2'd1);
      end
      queued <= queued + {5'd0, rising_any, 1'b0} - {6'd0, rising_any & ~rising_two} - {6'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (rising_any) begin
      order[write_pointer] <= {low_write_back, rising_low};
    end
    if (rising_two) begin
      order[advance(write_pointer, 2'd1)] <= {high_write_back, rising_high};
    end
  end

  // An acknowledged entry is released first, then a parked write-back victim whose MEM_WR has a
  // place, else the head leaves when its queue has a place. A write-back victim at the head with no
  // place for its MEM_WR is parked, so that the final responses behind it do not wait for the
  // forward request channel, which a home's acknowledgements can depend on.
  logic [ENTRIES-1:0] release_candidates;
  logic               release_found;
  logic [5:0]         release_index;
  logic               release_onward;
  logic               release_go;
  logic [ENTRIES-1:0] parked;
  logic [ENTRIES-1:0] park_candidates;
  logic               park_found;
  logic [5:0]         park_index;
  logic               write_go;
  logic               head_park;
  logic               head_write;
  logic               silent;
  logic               head_acknowledge;
  logic               head_go;
  logic               onward;
  logic               onward_home_side;
  logic [7:0]         onward_tag;
  logic               onward_push;
  logic [95:0]        onward_data;
  message_t           onward_message;
  logic [5:0]         build_entry;
  logic [5:0]         chosen;
  logic               respond;
  logic               build_valid;
  logic [3:0]         flags;
  logic [ENTRIES-1:0] picked;
  logic [51:6]        write_addr;

  always_comb begin
    release_candidates = entry_acknowledged & ~picked;
    release_found = 1'b0;
    release_index = 6'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (release_candidates[e]) begin
        release_found = 1'b1;
        release_index = 6'(e);
      end
    end
  end

  always_comb begin
    park_candidates = parked & ~picked;
    park_found = 1'b0;
    park_index = 6'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (park_candidates[e]) begin
        park_found = 1'b1;
        park_index = 6'(e);
      end
    end
  end

  assign silent = entry_victim[head[POINTER_BITS-1:0]];
  assign head_acknowledge = entry_acknowledge[head[POINTER_BITS-1:0]];
  assign release_onward = entry_onward[release_index[POINTER_BITS-1:0]];
  assign release_go = release_found & (~release_onward | response_space);
  assign write_go = ~release_go & park_found & request_space;
  assign head_go = ~release_go & ~write_go & head_valid & (silent | response_space);
  assign head_write = head_go & head_write_back & request_space;
  assign head_park = head_go & head_write_back & ~request_space;
  assign pop = head_go;
  assign chosen = release_go ? release_index : (write_go ? park_index : head);
  assign response_reserve = (head_go & ~silent) | (release_go & release_onward);
  assign request_reserve = head_write | write_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
      answer_valid <= 1'b0;
      request_push <= 1'b0;
      picked <= '0;
      respond <= 1'b0;
      onward <= 1'b0;
      onward_home_side <= 1'b0;
      onward_push <= 1'b0;
      pay_ren <= 1'b0;
      pay_raddr <= 6'd0;
      build_valid <= 1'b0;
      flags <= 4'd0;
    end else begin
      free_valid <= release_go | (head_go & ~head_write_back & ~head_acknowledge);
      answer_valid <= head_write | write_go | (head_go & head_acknowledge);
      request_push <= head_write | write_go;
      onward <= release_go & release_onward;
      onward_home_side <= entry_home_side[release_index[POINTER_BITS-1:0]];
      onward_push <= onward;
      picked <= (release_go | write_go | head_go) ? (ENTRIES'(1) << chosen) : '0;
      respond <= head_go & ~silent;
      pay_ren <= head_go & ~silent;
      pay_raddr <= head;
      build_valid <= respond;
      flags <= {|(picked & entry_dirty), |(picked & entry_shared), |(picked & entry_excl), |(picked & entry_hit)};
    end
  end

  // contents, qualified by free_valid, answer_valid, request_push, onward_push and build_valid
  // parked write-back victims
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (rst) begin
        parked[e] <= 1'b0;
      end else if (head_park & (head == 6'(e))) begin
        parked[e] <= 1'b1;
      end else if (write_go & (park_index == 6'(e))) begin
        parked[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    free_entry <= chosen;
    answer_entry <= write_go ? park_index : head;
    answer_owed <= (write_go | head_write_back) ? MASK_MEMORY : 11'(11'd1 << entry_src[head[POINTER_BITS-1:0]]);
    write_addr <= entry_addr[chosen[POINTER_BITS-1:0]];
    onward_tag <= entry_home_side[release_index[POINTER_BITS-1:0]] ? (tag_base | {2'd0, release_index})
                                                                   : entry_home_tag[release_index[POINTER_BITS-1:0]];
    onward_data <= onward_message;
    build_entry <= pay_raddr;
  end

  // the acknowledgement passed on: to memory at the home, to the line's home at a remote slice
  logic [2:0] home_board;

  assign home_board = 3'({write_addr, 6'd0} >> home_shift);

  always_comb begin
    onward_message = '0;
    onward_message.cmd = CMD_RSP_DONE;
    onward_message.src = {1'b0, board_id};
    onward_message.tid = onward_tag;
    onward_message.dst = onward_home_side ? MASK_MEMORY : 11'(11'd1 << home_board);
    onward_message.addr = {write_addr, 6'd0};
    onward_message.vc = 2'(VC_RESPONSE);
  end

  always_comb begin
    message_t write;
    write = '0;
    write.cmd = CMD_MEM_WR;
    write.src = {1'b0, board_id};
    write.tid = tag_base | {2'd0, answer_entry};
    write.dst = MASK_MEMORY;
    write.addr = {write_addr, 6'd0};
    request_data = write;
  end

  // payload words: request in 0 and 1, response command and destination in 2
  message_t request;
  message_t response;

  assign request = message_t'({pay_rdata[1][31:0], pay_rdata[0]});

  always_comb begin
    response = '0;
    response.cmd = pay_rdata[2][3:0];
    response.src = {1'b0, board_id};
    response.tid = request.tid;
    response.dst = pay_rdata[2][14:4];
    response.addr = request.addr;
    response.dirty = flags[3];
    response.shared = flags[2];
    response.excl = flags[1];
    response.hit = flags[0];
    response.vc = 2'(VC_RESPONSE);
    if ((response.cmd == CMD_RSP_DATA) | (response.cmd == CMD_RSP_DONE)) begin
      response.rtag = tag_base | {2'd0, build_entry};
    end
  end

  assign response_push = build_valid | onward_push;
  assign response_data = onward_push ? onward_data : response;
  assign busy = free_valid | build_valid | head_valid | (|parked) | request_push | onward | onward_push;

  logic unused_payload;
  assign unused_payload = ^{pay_rdata[1][63:32], pay_rdata[2][63:15], request.cmd, request.src, request.dst, request.dirty,
                            request.shared, request.excl, request.hit, request.vc, request.reserved, request.rtag};

  property completion_order_fits;
    @(posedge clk) disable iff (rst !== 1'b0) (queued <= 7'(ENTRIES));
  endproperty
  assert property (completion_order_fits);

endmodule
