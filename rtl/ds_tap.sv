module ds_tap (
  input  logic        tck,
  input  logic        reset_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // bist
  output logic        bist_request,
  output logic        reset_state,
  input  logic        bist_acknowledge,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [11:0] bist_fail,
  input  logic [95:0] bist_fail_address
);

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR_SCAN   = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR_SCAN   = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  localparam logic [3:0]  IDCODE       = 4'h1;
  localparam logic [3:0]  BIST_CTRL    = 4'h2;
  localparam logic [3:0]  BIST_STATUS  = 4'h3;
  localparam logic [31:0] IDCODE_VALUE = 32'h0D15_0001;
  localparam int          DR_BITS      = 110;

  tap_state_t         state;
  tap_state_t         state_next;
  logic [3:0]         instruction;
  logic [3:0]         instruction_shift;
  logic [DR_BITS-1:0] data_shift;
  logic [DR_BITS-1:0] capture_value;
  logic [DR_BITS-1:0] shift_value;
  logic               done_sync;
  logic               acknowledge_sync;
  logic               status_valid;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      state       <= TEST_LOGIC_RESET;
      reset_state <= 1'b1;
    end else begin
      state       <= state_next;
      reset_state <= (state_next == TEST_LOGIC_RESET);
    end
  end

  // instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR)
      instruction_shift <= 4'b0101;
    else if (state == SHIFT_IR)
      instruction_shift <= {tdi, instruction_shift[3:1]};
  end

  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n)
      instruction <= IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IDCODE;
    else if (state == UPDATE_IR)
      instruction <= instruction_shift;
  end

  // bist status from the core clock domain
  ds_sync #(
    .WIDTH (2)
  ) u_bist_sync (
    .clk (tck),
    .d   ({bist_done, bist_acknowledge}),
    .q   ({done_sync, acknowledge_sync})
  );

  assign status_valid = done_sync && !bist_request && !acknowledge_sync;

  // data registers share one shift register, entered at the selected length
  always_comb begin
    case (instruction)
      IDCODE:      capture_value = {{(DR_BITS - 32){1'b0}}, IDCODE_VALUE};
      BIST_STATUS: capture_value = status_valid ? {bist_fail_address, bist_fail, bist_pass, 1'b1} : '0;
      default:     capture_value = '0;
    endcase
  end

  always_comb begin
    shift_value = {tdi, data_shift[DR_BITS-1:1]};
    if (instruction == IDCODE)
      shift_value[31] = tdi;
    else if (instruction != BIST_STATUS)
      shift_value[0] = tdi;
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR)
      data_shift <= capture_value;
    else if (state == SHIFT_DR)
      data_shift <= shift_value;
  end

  // bist start
  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n)
      bist_request <= 1'b0;
    else if (state == TEST_LOGIC_RESET || acknowledge_sync)
      bist_request <= 1'b0;
    else if (state == UPDATE_DR && instruction == BIST_CTRL && data_shift[0])
      bist_request <= 1'b1;
  end

  // test data out
  always_ff @(negedge tck or negedge reset_n) begin
    if (!reset_n)
      tdo <= 1'b0;
    else if (state == SHIFT_DR)
      tdo <= data_shift[0];
    else if (state == SHIFT_IR)
      tdo <= instruction_shift[0];
    else
      tdo <= 1'b0;
  end

endmodule
