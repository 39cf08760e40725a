module ds_bist (
  input  logic             clk,
  input  logic             reset,
  input  logic             control_reset,

  // tap side
  input  logic             tap_request,
  input  logic             tap_reset,
  output logic             acknowledge,
  output logic             done,
  output logic             pass,
  output logic [11:0]      fail,
  output logic [11:0][7:0] fail_address,
  output logic             running,

  // core handshake
  output logic             request_hold,
  output logic             bist_hold,
  input  logic             core_idle,

  // macro wrappers
  output logic             select,
  output logic             rf_ce,
  output logic             write,
  output logic [7:0]       address,
  output logic [1:0]       pattern,
  output logic             array_check,
  output logic             rf_check,
  output logic [1:0]       expected,
  input  logic [11:0]      macro_fail
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    SETTLE,
    MARCH,
    ZERO
  } state_t;

  state_t          state;
  state_t          state_next;
  logic            request_sync;
  logic            tap_reset_sync;
  logic            start;
  logic            start_pending;
  logic            aborted;
  logic            finish;

  logic            background;
  logic [2:0]      element;
  logic [7:0]      step;
  logic            second;
  logic            two_operations;
  logic            last_step;
  logic            element_end;
  logic            march_end;

  logic            marching;
  logic            zeroing;
  logic            descending;
  logic            write_operation;
  logic            value;
  logic [7:0]      march_address;
  logic            even_bit;
  logic            odd_bit;

  logic [7:0]      check_address;
  logic            record_array;
  logic            record_rf;
  logic [7:0]      record_address;
  logic [11:0]     record;
  logic [8:0][7:0] array_fail_address;
  logic [2:0][5:0] rf_fail_address;

  // The start request is a tck level that is synchronized here and echoed back
  // as acknowledge, a four-phase handshake, so the tap drops it once the echo
  // arrives. Results change only between an accepted start and done. The tap
  // samples them without synchronizers, and only while its synchronized copy of
  // done is high and no request or echo is in flight.
  ds_sync #(
    .WIDTH (2)
  ) u_tap_sync (
    .clk (clk),
    .d   ({tap_reset, tap_request}),
    .q   ({tap_reset_sync, request_sync})
  );

  always_ff @(posedge clk)
    acknowledge <= request_sync;

  assign start = request_sync && !acknowledge && !tap_reset_sync;

  // An accepted start is held until its run has zeroed the arrays. A core reset
  // keeps it, so a run that the reset stops starts again once the arrays are
  // initialized. Both resets together are a power-on and drop it.
  always_ff @(posedge clk) begin
    if (tap_reset_sync || (reset && control_reset))
      start_pending <= 1'b0;
    else if (start)
      start_pending <= 1'b1;
    else if (finish)
      start_pending <= 1'b0;
  end

  assign running = start_pending || (state != IDLE);

  // The request channels are held in DRAIN until the core is idle. Issue then
  // stops altogether, and the march begins once the core is seen idle again, so
  // that no operation issued in the last DRAIN cycle is still in the pipeline.
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start_pending && !finish && !tap_reset_sync)
          state_next = DRAIN;
      end
      DRAIN: begin
        if (tap_reset_sync)
          state_next = IDLE;
        else if (core_idle)
          state_next = SETTLE;
      end
      SETTLE: begin
        if (tap_reset_sync)
          state_next = IDLE;
        else if (core_idle)
          state_next = MARCH;
      end
      MARCH: begin
        if (tap_reset_sync || march_end)
          state_next = ZERO;
      end
      ZERO: begin
        if (last_step)
          state_next = IDLE;
      end
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset)
      state <= IDLE;
    else
      state <= state_next;
  end

  // march position
  assign two_operations = (element != 3'd0) && (element != 3'd5);
  assign last_step      = (step == 8'd255);
  assign element_end    = last_step && (second || !two_operations);
  assign march_end      = element_end && (element == 3'd5) && background;

  always_ff @(posedge clk) begin
    if (state == IDLE || state == DRAIN || state == SETTLE) begin
      background <= 1'b0;
      element    <= 3'd0;
      step       <= 8'd0;
      second     <= 1'b0;
    end else if (state == MARCH && tap_reset_sync) begin
      step       <= 8'd0;
      second     <= 1'b0;
    end else if (state == MARCH && two_operations && !second) begin
      second     <= 1'b1;
    end else begin
      second     <= 1'b0;
      step       <= step + 8'd1;
      if (state == MARCH && element_end) begin
        if (element == 3'd5) begin
          element    <= 3'd0;
          background <= !background;
        end else begin
          element    <= element + 3'd1;
        end
      end
    end
  end

  // march c-: w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0
  assign marching        = (state == MARCH);
  assign zeroing         = (state == ZERO);
  assign descending      = (element == 3'd3) || (element == 3'd4);
  assign write_operation = (element == 3'd0) || second;
  assign value           = second ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  assign march_address   = step ^ {8{descending}};

  // The checkerboard flips between neighbouring columns and rows. A descending
  // register-file address (63 - step) shares its low bit with 255 - step, so
  // one pattern serves every macro.
  assign even_bit = value ^ (background && march_address[0]);
  assign odd_bit  = even_bit ^ background;

  // command stage and issue holds
  always_ff @(posedge clk) begin
    if (reset) begin
      select        <= 1'b0;
      rf_ce         <= 1'b0;
      request_hold  <= 1'b0;
      bist_hold     <= 1'b0;
      finish        <= 1'b0;
    end else begin
      select        <= marching || zeroing;
      rf_ce         <= marching && (step[7:6] == 2'b00);
      request_hold  <= (state_next != IDLE) || zeroing;
      bist_hold     <= (state_next == SETTLE) || (state_next == MARCH) || (state_next == ZERO) || zeroing;
      finish        <= zeroing && last_step && !aborted;
    end
  end

  always_ff @(posedge clk) begin
    write   <= zeroing || (marching && write_operation);
    address <= zeroing ? step : march_address;
    pattern <= zeroing ? 2'b00 : {odd_bit, even_bit};
  end

  // read compare pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      array_check  <= 1'b0;
      rf_check     <= 1'b0;
      record_array <= 1'b0;
      record_rf    <= 1'b0;
    end else begin
      array_check  <= select && !write;
      rf_check     <= rf_ce && !write;
      record_array <= array_check;
      record_rf    <= rf_check;
    end
  end

  always_ff @(posedge clk) begin
    expected       <= pattern;
    check_address  <= address;
    record_address <= check_address;
  end

  assign record = {{3{record_rf}}, {9{record_array}}};

  // results, kept through a core reset
  always_ff @(posedge clk) begin
    if (tap_reset_sync || state == DRAIN)
      fail <= '0;
    else
      fail <= fail | (record & macro_fail);
  end

  always_ff @(posedge clk) begin
    if (tap_reset_sync || state == DRAIN) begin
      array_fail_address <= '0;
      rf_fail_address    <= '0;
    end else begin
      for (int i = 0; i < 9; i++) begin
        if (record[i] && macro_fail[i] && !fail[i])
          array_fail_address[i] <= record_address;
      end
      for (int i = 0; i < 3; i++) begin
        if (record[9 + i] && macro_fail[9 + i] && !fail[9 + i])
          rf_fail_address[i] <= record_address[5:0];
      end
    end
  end

  assign fail_address = {{2'b00, rf_fail_address[2]}, {2'b00, rf_fail_address[1]}, {2'b00, rf_fail_address[0]}, array_fail_address};

  always_ff @(posedge clk) begin
    if (state == DRAIN)
      aborted <= 1'b0;
    else if (tap_reset_sync && (marching || zeroing))
      aborted <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (tap_reset_sync || start) begin
      done <= 1'b0;
      pass <= 1'b0;
    end else if (finish) begin
      done <= 1'b1;
      pass <= (fail == '0);
    end
  end

endmodule
