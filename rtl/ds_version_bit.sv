module ds_version_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic level
);

  logic high;
  logic low;

  // Both cells are kept, and the one that does not drive the bit stays beside it
  // with its output open, so that a metal change can set the bit.
  TIEHIx1_ASAP7_75t_R u_high (
    .H (high)
  );

  TIELOx1_ASAP7_75t_R u_low (
    .L (low)
  );

  assign level = VALUE ? high : low;

endmodule
