module ds_reset_sync #(
  parameter bit TEST_BYPASS = 1'b1
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_early_n,
  output logic reset_n
);

  logic stage_n;
  logic reset_out_n;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_n     <= 1'b0;
      reset_out_n <= 1'b0;
    end else begin
      stage_n     <= 1'b1;
      reset_out_n <= stage_n;
    end
  end

  // In scan test the port takes the place of the synchronizer, so that capture
  // cycles can assert and release the reset. The synchronizer is not scanned.
  if (TEST_BYPASS) begin : g_bypass
    // The selection is built from kit cells, because synthesis maps a plain mux
    // with a redundant term through which timing and the crossing check see the
    // port reach every register in functional use.
    logic test_mode_n;
    logic selected_n;

    INVx1_ASAP7_75t_R u_select_inv (
      .A (test_mode),
      .Y (test_mode_n)
    );

    AO22x1_ASAP7_75t_R u_select (
      .A1 (test_mode),
      .A2 (reset_in_n),
      .B1 (test_mode_n),
      .B2 (reset_out_n),
      .Y  (selected_n)
    );

    // The registers take their reset from a flop behind the selection. Seen
    // from the port or test_mode, a reset term in a register's enable would be
    // untimed, and synthesis would then leave that enable without a clock gate.
    logic stage_out_n;

    always_ff @(posedge clk) begin
      stage_out_n <= selected_n;
    end

    assign reset_early_n = selected_n;
    assign reset_n = stage_out_n;
  end else begin : g_synchronized
    assign reset_early_n = reset_out_n;
    assign reset_n = reset_out_n;

    logic unused_test_mode;
    assign unused_test_mode = test_mode;
  end

  // The units disable their assertions while their reset is unknown, so the reset
  // itself must stay known once it has been. It is first known when it asserts.
  property reset_stays_known;
    @(posedge clk) !$isunknown($past(reset_n)) |-> !$isunknown(reset_n);
  endproperty
  assert property (reset_stays_known);

endmodule
