package ds_pkg;

  // message layout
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
    logic [2:0]  reserved;
    logic [7:0]  rtag;
  } message_t;

  // commands
  localparam logic [3:0] CMD_RD_SH     = 4'd0;
  localparam logic [3:0] CMD_RD_EX     = 4'd1;
  localparam logic [3:0] CMD_WB        = 4'd2;
  localparam logic [3:0] CMD_MEM_RD    = 4'd3;
  localparam logic [3:0] CMD_MEM_RDX   = 4'd4;
  localparam logic [3:0] CMD_MEM_WR    = 4'd5;
  localparam logic [3:0] CMD_PRB_SH    = 4'd8;
  localparam logic [3:0] CMD_PRB_INV   = 4'd9;
  localparam logic [3:0] CMD_PRB_FLUSH = 4'd10;
  localparam logic [3:0] CMD_RSP_ACK   = 4'd12;
  localparam logic [3:0] CMD_RSP_DATA  = 4'd13;
  localparam logic [3:0] CMD_RSP_DONE  = 4'd14;

  // units
  localparam logic [3:0] UNIT_SOCKET0 = 4'd8;
  localparam logic [3:0] UNIT_SOCKET1 = 4'd9;
  localparam logic [3:0] UNIT_MEMORY  = 4'd10;
  localparam logic [10:0] MASK_SOCKETS = 11'h300;
  localparam logic [10:0] MASK_MEMORY  = 11'h400;

  // output channels
  localparam int VC_REQUEST      = 0;
  localparam int VC_SOCKET_PROBE = 1;
  localparam int VC_BOARD_PROBE  = 2;
  localparam int VC_RESPONSE     = 3;

  // operation types, also the kind of a pending entry
  localparam logic [1:0] OP_LOCAL_REQUEST  = 2'd0;
  localparam logic [1:0] OP_REMOTE_REQUEST = 2'd1;
  localparam logic [1:0] OP_MEMORY_PROBE   = 2'd2;
  localparam logic [1:0] OP_REMOTE_PROBE   = 2'd3;

  // entry classes
  localparam logic [1:0] CLASS_LOCAL = 2'd0;
  localparam logic [1:0] CLASS_HOME  = 2'd1;
  localparam logic [1:0] CLASS_PROBE = 2'd2;
  localparam logic [1:0] CLASS_MEMORY = 2'd3;

  // line states
  localparam logic [1:0] DIR_I = 2'd0;
  localparam logic [1:0] DIR_S = 2'd1;
  localparam logic [1:0] DIR_O = 2'd2;
  localparam logic [1:0] DIR_M = 2'd3;
  localparam logic [1:0] RDC_I = 2'd0;
  localparam logic [1:0] RDC_S = 2'd1;
  localparam logic [1:0] RDC_E = 2'd2;

  // error classes
  localparam logic [3:0] ERR_DIR_CE = 4'd0;
  localparam logic [3:0] ERR_DIR_UE = 4'd1;
  localparam logic [3:0] ERR_TAG_CE = 4'd2;
  localparam logic [3:0] ERR_TAG_UE = 4'd3;
  localparam logic [3:0] ERR_REP_CE = 4'd4;
  localparam logic [3:0] ERR_REP_UE = 4'd5;
  localparam logic [3:0] ERR_RESP   = 4'd6;
  localparam logic [3:0] ERR_PROTO  = 4'd7;

  // event counters
  localparam int EVENT_LOOKUP         = 0;
  localparam int EVENT_DIR_HIT        = 1;
  localparam int EVENT_DIR_MISS       = 2;
  localparam int EVENT_RDC_HIT        = 3;
  localparam int EVENT_RDC_MISS       = 4;
  localparam int EVENT_EVICTION       = 5;
  localparam int EVENT_PROBE_SENT     = 6;
  localparam int EVENT_FORWARD_SENT   = 7;
  localparam int EVENT_RESPONSE_SENT  = 8;
  localparam int EVENT_RESPONSE_TAKEN = 9;
  localparam int EVENT_REPLAY         = 10;
  localparam int EVENT_WAITED         = 11;
  localparam int EVENT_CORRECTED      = 12;
  localparam int EVENT_UNCORRECTABLE  = 13;
  localparam int EVENT_RESPONSE_DROP  = 14;
  localparam int EVENT_CLASS_FULL     = 15;

  // pending table
  localparam int PROBE_RESERVE = 4;
  localparam int HOME_RESERVE = 4;
  localparam int MEMORY_RESERVE = 4;

  // array ways, 57 data bits under a (64,57) code
  typedef struct packed {
    logic [1:0]  spare;
    logic [7:0]  presence1;
    logic [1:0]  state1;
    logic [7:0]  presence0;
    logic [1:0]  state0;
    logic [34:0] tag;
  } directory_way_t;

  typedef struct packed {
    logic [17:0] spare;
    logic [1:0]  state1;
    logic [1:0]  state0;
    logic [34:0] tag;
  } cache_way_t;

  // (64,57) Hsiao code: check bit i covers the data bits whose column has bit i set.
  // the columns are every 7-bit value of odd weight 3, 5 or 7, in ascending order.
  localparam logic [6:0][56:0] ECC64_MASK = {
    57'h1fffffffc000000,
    57'h1fffe0003fff800,
    57'h1fe01fe03fc07f0,
    57'h1e1e1e1e3c3c78e,
    57'h19999999b33366d,
    57'h155555556aaad5b,
    57'h12cd2d32da65cb7
  };

  // (20,14): the first fourteen 6-bit values of weight 3, in ascending order
  localparam logic [5:0][13:0] ECC20_MASK = {
    14'h3c00,
    14'h03f0,
    14'h238e,
    14'h1a6d,
    14'h155b,
    14'h2cb7
  };

endpackage
