module ds_bist (
  input  logic             clk,
  input  logic             reset,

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

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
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

  // a start seen during a core reset waits here for the reset to end
  always_ff @(posedge clk) begin
    if (tap_reset_sync)
      start_pending <= 1'b0;
    else if (start && state == IDLE)
      start_pending <= 1'b1;
    else if (state == MARCH)
      start_pending <= 1'b0;
  end

  assign running = start_pending || (state != IDLE);

  // sequence
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start_pending && !tap_reset_sync)
          state_next = HOLD;
      end
      HOLD: begin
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
    if (state == IDLE || state == HOLD) begin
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

  // command stage
  always_ff @(posedge clk) begin
    if (reset) begin
      select    <= 1'b0;
      rf_ce     <= 1'b0;
      bist_hold <= 1'b0;
      finish    <= 1'b0;
    end else begin
      select    <= marching || zeroing;
      rf_ce     <= marching && (step[7:6] == 2'b00);
      bist_hold <= (state != IDLE) || (state_next != IDLE);
      finish    <= zeroing && last_step && !aborted;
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

  // results
  always_ff @(posedge clk) begin
    if (tap_reset_sync || state == HOLD)
      fail <= '0;
    else
      fail <= fail | (record & macro_fail);
  end

  always_ff @(posedge clk) begin
    if (tap_reset_sync || state == HOLD) begin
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
    if (state == HOLD)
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
