module ds_complete
  import ds_pkg::*;
#(
  parameter int ENTRIES = 48
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [2:0]         board_id,

  input  logic [ENTRIES-1:0] complete,
  input  logic [ENTRIES-1:0] entry_victim,
  input  logic [ENTRIES-1:0] entry_dirty,
  input  logic [ENTRIES-1:0] entry_shared,
  input  logic [ENTRIES-1:0] entry_excl,
  input  logic [ENTRIES-1:0] entry_hit,
  output logic               free_valid,
  output logic [5:0]         free_entry,

  // payload read
  output logic               pay_ren,
  output logic [5:0]         pay_raddr,
  input  logic [2:0][63:0]   pay_rdata,

  // final response
  input  logic               response_space,
  output logic               response_reserve,
  output logic               response_push,
  output logic [95:0]        response_data,

  output logic               busy
);

  logic [ENTRIES-1:0] candidates;
  logic               found;
  logic [5:0]         index;
  logic               silent;
  logic               go;
  logic               pick_silent;
  logic               build_valid;
  logic [3:0]         flags;

  // the entry freed in this cycle is still valid in the table
  logic [ENTRIES-1:0] freeing;
  logic [ENTRIES-1:0] picked;

  always_comb begin
    candidates = complete & ~freeing;
    found = 1'b0;
    index = 6'd0;
    silent = 1'b0;
    picked = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (candidates[e]) begin
        found = 1'b1;
        index = 6'(e);
        silent = entry_victim[e];
        picked = '0;
        picked[e] = 1'b1;
      end
    end
  end

  // victim entries finish without a response
  assign go = found & (silent | response_space);
  assign response_reserve = go & ~silent;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
      free_entry <= 6'd0;
      freeing <= '0;
      pick_silent <= 1'b0;
      pay_ren <= 1'b0;
      pay_raddr <= 6'd0;
      build_valid <= 1'b0;
      flags <= 4'd0;
    end else begin
      free_valid <= go;
      free_entry <= index;
      freeing <= go ? picked : '0;
      pick_silent <= silent;
      pay_ren <= go & ~silent;
      pay_raddr <= index;
      build_valid <= free_valid & ~pick_silent;
      flags <= {|(freeing & entry_dirty), |(freeing & entry_shared), |(freeing & entry_excl), |(freeing & entry_hit)};
    end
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
  end

  assign response_push = build_valid;
  assign response_data = response;
  assign busy = free_valid | build_valid;

  logic unused_payload;
  assign unused_payload = ^{pay_rdata[1][63:32], pay_rdata[2][63:15], request.cmd, request.src, request.dst, request.dirty,
                            request.shared, request.excl, request.hit, request.vc, request.reserved};

endmodule
