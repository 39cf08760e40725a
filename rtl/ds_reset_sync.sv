module ds_reset_sync #(
  parameter bit TEST_BYPASS = 1'b1
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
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

  // In scan test the port drives the reset directly, so that one capture cycle
  // can assert it and the next release it. The two flops are not scanned.
  if (TEST_BYPASS) begin : g_bypass
    // The selection is built from kit cells, because synthesis maps a plain mux
    // with a redundant term through which timing and the crossing check see the
    // port reach every register in functional use.
    logic test_mode_n;

    INVx1_ASAP7_75t_R u_select_inv (
      .A (test_mode),
      .Y (test_mode_n)
    );

    AO22x1_ASAP7_75t_R u_select (
      .A1 (test_mode),
      .A2 (reset_in_n),
      .B1 (test_mode_n),
      .B2 (reset_out_n),
      .Y  (reset_n)
    );
  end else begin : g_synchronized
    assign reset_n = reset_out_n;

    logic unused_test_mode;
    assign unused_test_mode = test_mode;
  end

endmodule
